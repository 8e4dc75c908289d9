Both pipelines take one descriptor a cycle and hold no stage on ``vd_tready``, since a tap is ready only while its verdict lane has room for every descriptor in flight.
A descriptor accepted at edge 0 is in the tap register after that edge, so stage ``n`` below is the cycle after edge ``n``.
Each tap register has one skid entry behind it, because a pipeline stall is decided from registers early in the stalled cycle and ``tready`` comes from a register.
A stall of one cycle therefore takes ``tready`` low in the following cycle.
While ``tready`` is high, ``tdata`` is loaded into the tap register, or into the skid entry when stage 0 holds, whether ``tvalid`` is high or not.
Both loads depend only on registers (``tready`` and the stall), so ``tvalid`` reaches only the valid flags.
For the same reason the sequence count advances one cycle after each acceptance, and a descriptor takes the count plus that pending increment.

Request pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - tap register, opcode decode, request context read issued (QP[7] selects the macro), issue and completion pointer reads, span and next PSN of a read for each of the five MTUs
   * - 1
     - context data, merge from the write history and stage 3, span and next PSN selected by the QP's MTU
   * - 2
     - retry, overflow and fence checks and the new context, in a one-cycle loop with a bypass from stage 3
   * - 3
     - context write-back, issue pointer write, record write (or the setup's four invalidations)
   * - 4
     - verdict register, the input of the request lane
   * - 5
     - lane output register (``vd_tdata[63:0]``)

A PSN is a retry when the QP has retained a record and ``(next PSN - psn) mod 2^24`` lies between 1 and 2^23 - 1, a test against a constant window.
Stage 2 forms it from registers for the merged state and for the stage 3 state at once, each as the sign of a prefix tree of borrow terms, and the bypass selects one.
The last PSN is formed beside the loop.
The context read is issued from the tap register, a stage earlier than the architecture's table, which shortens the write-to-read distance to 3.

Response pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - tap register, opcode and syndrome decode, response context read issued, completion and issue pointer reads
   * - 1
     - context data, merge from the write history and stage 6, behind-E test (formed at each macro output and for each merge source), read mask
   * - 2
     - record read issued with its tag (sequence number and QP), or the read waits
   * - 3
     - bank access, bank data registered next to each bank pair at the end of the stage, QP compares against stage 5 and the newer acked-value history entry for use in stage 4
   * - 4
     - acked-value merge, compares in every bank, head views (the banks of slot ``c`` and slot ``c + 1``), tracker lookup by QP with the PSN and payload compares in every entry, the two lowest free entries, compares for the stage 5 bypass
   * - 5
     - checks and the new context, completion pointer and tracker entry, in a one-cycle loop with a bypass from stage 6
   * - 6
     - new expected PSN selected from registered candidates, context, completion pointer and acked-value write-back, verdict to the response lane
   * - 7
     - lane output register (``vd_tdata[127:64]``)

A First, Only or Atomic Acknowledge reads the bank of the head slot, ``(c + h(q)) mod 4`` as given under slot-to-bank mapping.
It reads all four banks when its PSN is behind E, or when a descriptor of the same QP is in stages 2 to 5, since that one can still move ``c`` or E.
Stage 4 checks every bank from its raw word and prepares two head views, because the descriptor one ahead can complete the head record, and stage 5 picks one.
Stage 4 works by bank, so the rotation from slot to bank is only the 2-bit head bank that selects the views, formed from the merged ``c`` and the QP's offset.
Stage 5 works by slot, since its outstanding test and its replay choice (the lowest slot that fits) count from ``c``.
It takes the registered per-bank replay, acked and value results back to slot order through a 4:1 selection by the offset, a register, so that selection runs beside the loop's choice of ``c``.
A read record carries its span less one above its last PSN in the value field, so the resume test is one subtraction and one compare.

A Middle or Last reads no bank while its read is tracked or untracked.
It is checked against the head record only when it finds no read in progress (segment state idle, or replayed with its PSN not behind E) and a request is outstanding, and it reads the head slot's bank in that case.
Stage 1 also looks at the descriptors of the same QP in stages 2 to 5, since they can still change that state:

- A First, Only, Atomic Acknowledge or Last ahead can end the read in progress and move ``c`` by one, so the segment reads the banks of slots ``c`` and ``c + 1``.
- Two or more of them, or a fatal NAK, can move ``c`` further, so it reads all four banks.
- A sequence-error NAK ahead ends the read without moving ``c``, so it reads the head bank.
- With the state replayed, any descriptor of the QP ahead (a Middle too) can end the replay, so it reads the head bank even when its own PSN is behind E.

A Middle never moves ``c``, so the segments of a tracked read read no bank once its First has passed stage 5.
Only the segments that follow their First within four cycles read two banks, and they wait for a bank where a start response would.
In the bench's mixed workload, with back-to-back segments of one QP three times in four, the response tap takes 0.83 descriptors per ns, against 0.91 for an RTL that gives segments no bank read and so misses these cases, and the atomics window holds no segments, so their reads play no part in it.

Stage 5 tests such a segment on the head view that a start uses.
Its PSN must lie after the head's PSN and at or before its last PSN, which is the resume range without the PSN equality, and both terms come registered from stage 4.
The segment then gives INCOMPLETE. A Last completes the record and a Middle sets the state to untracked, and both set E to the PSN plus one.
These are the updates of an untracked Last and of a tracked Middle, so the bypasses and write histories below need no new source.
A QP holds a tracker entry exactly while its read is tracked (an assertion checks this), so these cases leave the tracker operation alone, and the loop's tracker update does not wait for the head compares or behind-E.
A start response behind E that fits no record gives REPLAY with slot 0, and a First sets the state to replayed, as for a record that fits, so the replay choice only picks the slot and the cached value to check.

Every behind-E test takes the sign of the difference from a prefix tree of borrow terms, because synthesis mapped the plain subtraction as a carry chain on the record-read path.
The test against stage 6 is formed for each of its candidates and selected with them, in stage 1 and in stage 4.
The tracker loop in stage 5 is a 2:1 selection of precomputed compares (PSN against N, against the last PSN, payload against the Last's length) followed by the case table, so the 24-bit equalities are all computed in stage 4.
The compares against the descriptor one ahead are taken on the head view that it uses, which is known when both enter their next stages, so the loop does not wait for that choice.
Stage 5 registers the candidates for the new expected PSN (the PSN, the PSN plus one, the head record's last PSN plus one, or the old value) and a two-bit choice, and stage 6 selects among them.
The wide data inputs of stage 6 therefore do not wait for the check results.
The copies of the PSN and payload for the tracker lookup are reset, because synthesis would otherwise merge them with the stage 4 descriptor register.
A First takes the lowest free entry found in stage 4, or the second lowest when the descriptor one ahead took the lowest, or the entry that the descriptor one ahead freed.

Write histories and bypasses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipeline reads its context and pointer at stage 0 and writes them back later.
A write in cycle ``w`` is seen by a read issued in cycle ``w + 1`` or later, since a read and a write of one address in one cycle return the old data.
For an older descriptor of the same QP at distance ``d`` we therefore need the following sources.

.. list-table::
   :header-rows: 1

   * - state
     - write stage
     - ``d`` in the macro or table
     - other distances
   * - request context and issue pointer
     - 3
     - 4 and more
     - 3 from the history (one entry: the write of the previous cycle) and 2 from stage 3, both merged in stage 1; 1 bypassed in the stage 2 loop
   * - response context and completion pointer
     - 6
     - 7 and more
     - 6 from the history (one entry) and 5 from stage 6, merged in stage 1; 4, 3 and 2 forwarded from stage 6 into stages 2, 3 and 4 as the descriptor passes them; 1 bypassed in the stage 5 loop
   * - acked value of a record
     - 6 (write), 2 (read)
     - 5 and more
     - 4 and 3 from a two-entry acked-value history that shifts with stages 3 to 6, 2 from stage 6, merged by bank in stage 4; 1 bypassed by slot in the stage 5 loop
   * - tracker entry
     - 5 (flops)
     - 2 and more
     - 1 bypassed in stage 5 (allocated entry, N, last PSN and Last length of the descriptor ahead)

Forwarding from stage 6 runs in every cycle, also while a stage waits, so the response pipeline needs no deeper history when its front stages stall and bubbles enter stage 3.
While stage 1 waits it keeps its merged context in a hold register instead of issuing the macro read again.
The request pipeline stalls stages 0 to 3 together, so its distances never change.

An older acked-value write can never land on a record that a request has meanwhile replaced: a request reuses the slot only after it has read the completion pointer written in the same stage 6, at least 4 cycles after the acked-value write was issued, which is longer than the acked write's worst wait.

Record-bank arbitration
~~~~~~~~~~~~~~~~~~~~~~~

Each bank serves one access a cycle in this order: the held writes in issue order, then the read, then a new acked-value write, then a new request write.
Each bank has one holding entry for each write source.
A new write is presented only when its source's entry was free at the start of the cycle, so a write that loses always finds room.

- The request pipeline stalls stages 0 to 3 while the entry of its record's bank is full.
- The response pipeline stalls stages 3 to 6 while the acked entry of its bank is full. This back stall is predicted one cycle ahead, counting a pending read as granted, and the read is held back in that cycle, so no bank data arrives while stage 4 waits.
- The acked-value write mask leaves the response checker from a register, formed at the end of stage 5 from the check result and the stall prediction, so the record store's data selects depend on registers alone.
- A read waits while any of its banks holds a write. A four-bank read waits until all four are free in the same cycle. Stages 0 to 2 wait with it and the skid entry takes the next descriptor.

An exhaustive search of one bank under every arrival pattern, with the rules above, gives these worst cases.
While a read waits, only the descriptors in stages 3 to 6 can still bring acked-value writes, at most four.

.. list-table::
   :header-rows: 1

   * - access
     - worst wait from first attempt to bank access
     - worst stall of its pipeline
   * - request write
     - 4 cycles
     - 2 cycles
   * - acked-value write
     - 2 cycles
     - 1 cycle
   * - read
     - 1 cycle behind one held write, 10 cycles when request and acked-value writes to its bank alternate
     - equal to the wait

The 10-cycle case needs four Atomic Acknowledges ahead of the read completing records in the read's bank while every second cycle brings a request write to the same bank.
Each held write then delays the read by one cycle and makes the next new write lose and be held.

This order limits the response tap under atomics alone to about 0.53 descriptors a cycle (0.57 to 0.59 G/s in the bench's atomics window).
Each atomic takes a bank three times: its request writes the record, its Atomic Acknowledge reads it (all four banks while a descriptor of its QP is in stages 2 to 5), and four cycles later the acknowledge writes the acked value.
A write that meets the read waits in its holding entry and is served first in the next cycle, which holds the next read if it needs that bank, so reads and held writes take turns.
The acked-value writes also lose to reads and stall the back stages when the next acknowledge may write the same bank.
Counted over 6,000 cycles of atomics alone in the workload order (run atomic-rate-1), the response tap is not ready in 2,838 cycles: 1,334 reads wait for a held write, 839 cycles are back stalls and 630 reads wait for a predicted back stall.
A trial that read only the banks of slots ``c`` and ``c + 1`` behind one start of the QP reached 0.62 G/s in the same count and 0.57 G/s with the QPs in the order in which they fell due. It drops the four-bank read that a replay behind the start ahead needs, so it was not kept, and narrower reads alone would not reach the target in either order with margin.

Request tap hold
~~~~~~~~~~~~~~~~

The waits of one response add up when it stalls more than once, and the bench finds totals of 10 and 14 cycles behind five and seven acknowledges.
A response that waits 10 or more cycles in all writes its completion pointer in or after the cycle in which a request accepted 16 cycles behind it reads the pointer, which would break the ordering window between the taps (design review, finding 27).
Each stage of the response pipeline and its skid entry therefore keep the age of their descriptor, counted from 0 in the first cycle after acceptance and stopping at 15.
Any response of age 14 or more takes the request tap's ``tready`` low in the next cycle, so no request is accepted until every response accepted 16 or more cycles before it has written its pointer.
The flag is an OR of eight compares of registers into the ``tready`` register, so it cannot know whether an old response leaves in the current or the next cycle. It therefore starts the hold behind responses that waited 8 or 9 cycles as well, and costs the request tap nothing unless a response has waited 8 cycles.
The interface states the hold as seen at the ports.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - path
     - edge at which ``vd_tready`` takes the verdict
   * - every request class
     - tap register (edge 0), stage 3, verdict register (edge 4), lane output register (edge 5)
     - 6
   * - every response class, replays included
     - tap register (edge 0), stage 6 (edge 6), lane output register (edge 7)
     - 8

The verdict lane writes its output register directly when its FIFO is empty.
A replay reads its four banks in the same stage as a head read, so no class takes a longer path.
Each stall cycle adds one cycle to the descriptor that waits and to every younger one, and so does each cycle that a descriptor waits in stage 0 for the other tap (ordering between the taps, below).

Without bank stalls the order waits are bounded as follows.
A request accepted at edge ``e`` waits only for responses of its QP in response stages 1 to 6, and those left response stage 0 by edge ``e``, because a response waits for a request in the skid entry or stage 0.
They leave stage 6 by edge ``e + 6``, so the request leaves stage 0 by edge ``e + 7`` and its verdict can be taken at edge ``e + 12``.
This holds from the skid entry too.
The request ahead of it in stage 0 was already waiting in the cycle before edge ``e``, so the responses that it waits for leave stage 6 by edge ``e + 5``, and it leaves stage 0 by edge ``e + 6``.

A response accepted at edge ``a`` can be kept in stage 0 by requests of its QP that keep arriving.
At age 14, in cycle ``a + 15``, it holds the request tap, so the last request comes at edge ``a + 15``.
That request can itself wait, behind a request of another QP that waits for a response of its own QP, so it leaves stage 0 by edge ``a + 22`` and stage 3 by edge ``a + 25``.
The response leaves stage 0 by edge ``a + 26`` and its verdict can be taken by edge ``a + 33``.
A response accepted into the skid entry has the same bound, because the response ahead of it holds the request tap at least one cycle earlier.
The bench's ``race_latency`` measures 12 cycles for a request and 32 for a response, in a chain where the last read of the response's QP waits in the request skid entry behind a read of another QP that waits for its own Only.

QP setup
~~~~~~~~

A setup enters both pipelines as an operation behind the last descriptor accepted before the hold.
The response operation writes the response context and clears ``c`` in stage 6 and frees the QP's tracker entry in stage 5.
The request operation waits in stage 3 for the registered flag that the response operation has written back, and then writes the request context, clears ``i`` and invalidates the four records as request writes to the four banks.
The invalidations are therefore issued after every acked-value write of an older response, and they drain in issue order.

With ``setup_valid`` in cycle ``p``, the taps are not ready from cycle ``p + 1``, both operations enter stage 0 at edge ``p + 2``, the response operation reaches stage 6 in cycle ``p + 8``, and the request operation writes back in cycle ``p + 9``.
``tready`` rises at edge ``p + 10``, so the taps are held for 9 cycles, and ``setup_done`` is a pulse in cycle ``p + 10``.
A stall of an older descriptor still in either pipeline lengthens the hold by one cycle.

The order waits lengthen it as well, since each operation enters stage 0 behind the last descriptor of its tap.
The last request is accepted by edge ``p`` and leaves stage 0 by edge ``p + 7`` (latency, above), so the request operation enters stage 0 by then and reaches stage 3 in time.
The last response waits in stage 0 for the requests of its QP, which leave stage 3 by edge ``p + 10``, so it leaves by edge ``p + 11``, or a response behind it in the skid entry by edge ``p + 12``.
The response operation then enters stage 0 at edge ``p + 12`` at the latest, 10 cycles late, and ``tready`` rises by edge ``p + 20``: at most 19 cycles of hold without bank stalls.
The longest hold in the bench's ``setup_hold`` is 18 cycles.

Init sweep
~~~~~~~~~~

After the core reset the record store writes zero to all 256 addresses of the four banks in parallel, one address a cycle, and both checkers clear their two context macros during the first 128 of those cycles.
The sweep takes 256 cycles.
``sweep_done`` rises at the edge after the last write, and the taps become ready one cycle later.
The pointer tables and the tracker are cleared by the reset itself.

Ordering between the taps
~~~~~~~~~~~~~~~~~~~~~~~~~

The two pipelines share the pointers and the records of a QP.
A request reads ``c`` in the cycle in which it leaves stage 0, and writes ``i`` and issues its record write as it leaves stage 3.
A response reads ``i`` as it leaves stage 0, reads its banks in stage 2 or 3, and writes ``c`` and the acked value as it leaves stage 6.
Descriptors of one QP on the two taps are ordered by the cycle in which each leaves stage 0, and two waits make each of them see exactly the descriptors ordered ahead of it:

- A read or atomic request stays in stage 0 while a response of its QP that can move ``c`` (First, Only, Atomic Acknowledge, Last or fatal NAK) is in response stages 1 to 6.
- A response that reads ``i`` or moves ``c`` (every operation but an ignored one and a sequence-error NAK) stays in stage 0 while a read or atomic request of its QP is in the request skid entry or request stages 0 to 3.

Stage 1 of the waiting pipeline takes a bubble, so the descriptors ahead go on.
Both bypass schemes compare the QPs of the stages they merge from, so a bubble needs nothing more.

When the request leaves stage 0 first, the response leaves only after the request has left stage 3, so it reads the new ``i``.
Its bank read comes two or more cycles after the record write was issued, and that write has then either been performed or is held, which makes the read wait.
When the response leaves first, the request leaves only after the response has left stage 6, so it reads the new ``c``, and its record write is issued after the response's bank read and acked-value write.
The two never leave stage 0 in one cycle, because the response then sees the request in stage 0.
Any number of descriptors of one QP thereby take the order in which they leave stage 0, which keeps each tap's own order.

Neither wait can close a loop.
A response in stages 1 to 6 waits only for bank accesses, and a request in stages 1 to 3 only for its bank's write entry, and the banks serve held writes first.
A request waits for at most the responses of its QP in stages 1 to 6, and a response for the requests of its QP in the skid entry and stages 0 to 3, none of which waits for it.

A response therefore sees every request of its QP accepted at its own edge or before, and every one that reached request stage 0 before it left its own stage 0.
A request sees every response of its QP that left stage 0 before it did, which a response accepted 16 or more cycles earlier has done unless it waited.
A response can wait for long (below), so the request tap hold keeps every request out until the older responses have written their pointers.
The waits cost the bench's atomics window 1.5% of its response rate (0.5723 against 0.5809 descriptors per ns for the RTL without them, run atomic-rate-1).
