Kenyaite-RAC integration notes
==============================

Kenyaite-RAC checks the RoCEv2 reads and atomics of one 400G port, and the analyzer places eight copies of it, one per port.
Each copy is one flat hard block of 224.856 x 150.120 um (33,755.4 um2, 270,043 um2 for the eight) on ASAP7, with its own descriptor taps and verdict stream.
The eight copies share one register ring, which passes through each of them in turn.
What is seen at the ports is specified in the interface document (Kenyaite-RAC interface), and the block's structure and budgets in the plan (Kenyaite-RAC plan).

Both databases are signed off.
The frozen design is that of run route-9 (SIGNOFF PASS rac in signoff-8), and its kit-update ECO was signed off on the updated kit (SIGNOFF PASS rac_eco in signoff-10).
Both databases pass the release bars as release 1.1 (signoff-10).

Release 1.1 adds the request tap hold to the RTL of release 1.0, so ``rq_tready`` can also be low while an old response is still being checked (Kenyaite-RAC interface, Ordering between the taps).
Each figure below names the run that made it, route-9 or signoff-8 for the frozen design and signoff-10 for the ECO.
The pin spans were read from route-9's pin order file, which equals the ECO's, and the port budgets from the two SDCs.

Pins
----

Every signal pin sits on the die edge, on M4 on the west and east edges and on M5 on the north and south edges, as a 0.192 x 0.024 um shape.
The parser abuts on the west edge and the verdict aggregator is reached from the east edge.
The pin groups lie along the edges in this order, from the south end of the west and east edges and from the west end of the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order along the edge
     - count
     - span along the edge (um)
   * - west, south half
     - ``rs_tvalid``, ``rs_tready``, ``rs_tdata[0]`` to ``rs_tdata[255]``
     - 258
     - 2.1 to 72.9
   * - west, north half
     - ``rq_tvalid``, ``rq_tready``, ``rq_tdata[0]`` to ``rq_tdata[255]``
     - 258
     - 77.2 to 148.0
   * - north
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[63]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[63]``
     - 130
     - 75.2 to 149.6
   * - east
     - ``vd_tvalid``, ``vd_tready``, ``vd_tkeep[0]`` to ``[15]``, ``vd_tdata[0]`` to ``[127]``
     - 146
     - 2.3 to 99.6
   * - south
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 21
     - 158.8 to 221.3

The exact position of every pin is in the pin order file, ``build/views/rac_pins.csv``, which ``make views-pins`` writes from the frozen database (``scripts/pin_order.tcl``).
Each line gives the edge, the position in order along it, the pin, its direction and layer, and the centre and size of its shape in um from the die's lower-left corner.
The supply stripes follow as area pins.
The file of the ECO database is written the same way (``make views-eco-pins``), and ``make pin-order`` fails unless the two files are equal, so the ECO's views drop into the same floorplan.
In signoff-10 it found the 815 pins of the two databases equal.

Descriptor bits 255:192 of both taps are not read by the block, so those 128 pins have no load behind them.
The abstract view blocks every routing layer from M1 to M9 over the whole block, so no chip wiring crosses a copy.

Register ring
~~~~~~~~~~~~~

``ring_out_valid`` and ``ring_out_data`` of one copy drive ``ring_in_valid`` and ``ring_in_data`` of the next, and the ring master closes the loop.
Both groups lie near the middle of the north edge, the inputs west of the outputs.
Each node registers every beat, so each copy adds one ``ring_clk`` cycle to the ring, and the copies' order on the ring sets the hop count that reaches each one (Kenyaite-RAC interface, Register ring).

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - relation
   * - ``func``
     - 909 ps (1.1 GHz)
     - 5.0 ns (200 MHz)
     - asynchronous
   * - ``shift``
     - 10 ns from the tester
     - 10 ns from the tester
     - in phase, timed as one group

In ``func`` the two clocks have no phase relation.
Signals pass between them only through two-flop synchronizers and the two four-entry asynchronous FIFOs with Gray pointers, whose paths are bounded to one core period (909 ps) and have no hold check.
The chip may therefore take the two clocks from unrelated sources.
In ``shift`` the tester drives both clocks at 100 MHz, and they must reach the block's pins in phase.

Both modes take 27 ps of setup and 10 ps of hold uncertainty, 5% derates on cells and nets, and 10% on the macros.
Each clock has its own tree inside the block, so the chip sees its insertion delay (signoff-8, extracted).

.. list-table::
   :header-rows: 1

   * - clock tree
     - SS
     - TT
     - FF
   * - mean arrival of ``clk`` at the registers
     - 370.1 ps
     - 280.8 ps
     - 231.9 ps
   * - mean arrival of ``ring_clk`` at the registers
     - 363.6 ps
     - 267.8 ps
     - 212.9 ps

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node.
Both are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain, so the chip can drive them from any source and release them in any order.
Inside the block their delay to the synchronizers is bounded to 909 ps, and they have no hold requirement.
The two FIFOs between the domains are reset in order inside the block, the ring side first, so a pulse of any length on either pin leaves them consistent.

At power-up both resets are held asserted until the clocks run, and are then released in either order.
The taps need only ``clk``, but the QPs can only be set up through the ring, so checking starts only once both clocks run.

A reset of one domain alone has these effects at the chip (the full rules are in Kenyaite-RAC interface, Resets):

- Core reset: the taps are not ready and ``vd_tvalid`` is low until the memories have been swept, 260 cycles of ``clk`` after the release. Descriptors and verdicts in flight are lost, every counter and context is cleared, and every QP must be set up again. The ring keeps forwarding beats, and the node answers requests for its own copy with NOT_READY from the fall of ``rst_n`` until the end of the sweep has reached the ring domain, however short the pulse.
- Ring reset: the node forwards nothing and holds ``ring_out_valid`` low, so every beat that reaches it is lost, including beats for the copies beyond it. A ring reset of one copy therefore interrupts register access to every copy downstream until the node takes beats again at the third rising edge of ``ring_clk`` after release. The core keeps checking traffic, and a register access in flight is dropped without an answer, so the ring master must time out and repeat it.

In ``shift`` the tester holds both resets released.

Port budgets
------------

The block was closed to these budgets (``constraints/rac_func.sdc`` and ``constraints/rac_shift.sdc``).
Delays count from the mean arrival of the clock at the block's registers, so the chip's registers on the far side of each port must be clocked at that mean arrival (table above) for the budget to hold.
Every input was closed with a ``BUFx4_ASAP7_75t_R`` as its driver, and each output with the load given.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - budget outside the block (max, min)
     - load
   * - ``func``
     - ``rq_tvalid``, ``rq_tdata``, ``rs_tvalid``, ``rs_tdata`` (inputs)
     - ``clk``
     - 364 ps, 0
     -
   * - ``func``
     - ``rq_tready``, ``rs_tready`` (outputs)
     - ``clk``
     - 364 ps, 0
     - 2 fF
   * - ``func``
     - ``vd_tready`` (input)
     - ``clk``
     - 455 ps, 0
     -
   * - ``func``
     - ``vd_tvalid``, ``vd_tdata``, ``vd_tkeep`` (outputs)
     - ``clk``
     - 455 ps, 0
     - 10 fF
   * - ``func``
     - ``ring_in_valid``, ``ring_in_data`` (inputs)
     - ``ring_clk``
     - 2.25 ns, 0
     -
   * - ``func``
     - ``ring_out_valid``, ``ring_out_data`` (outputs)
     - ``ring_clk``
     - 2.25 ns, 0
     - 5 fF
   * - ``func``
     - ``rst_n``, ``ring_rst_n``
     - none
     - at most 909 ps to the synchronizers, no hold
     -
   * - ``func``
     - ``scan_en`` held at 0, ``scan_out`` (outputs, held low)
     - none
     - not timed
     - 2 fF
   * - ``shift``
     - ``scan_in``, both taps, ``vd_tready`` (inputs)
     - ``clk``
     - 4.0 ns, 0
     -
   * - ``shift``
     - ``ring_in_valid``, ``ring_in_data`` (inputs)
     - ``ring_clk``
     - 4.0 ns, 0
     -
   * - ``shift``
     - both tap readies, the verdict outputs, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 5.0 ns, 0
     - 5 fF
   * - ``shift``
     - ``ring_out_valid``, ``ring_out_data``, ``scan_out[7]``
     - ``ring_clk``
     - 5.0 ns, 0
     - 5 fF
   * - ``shift``
     - ``rst_n``, ``ring_rst_n``
     - none
     - at most 909 ps to the synchronizers, no hold
     -

Tap ready, the verdict outputs and the ring outputs come straight from registers, and every tap input is registered in the cycle that it arrives.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``, stitched by location after placement.
``scan_en`` high selects shift in every scan flop and opens every clock gate through its test enable.
Each ``scan_in`` enters through an AND gate with ``scan_en`` and each ``scan_out`` leaves through one, so in functional mode the chains are still and every ``scan_out`` is 0.
The chains hold every flop of both domains, the ``clk`` flops first, except the eight flops of the four reset synchronizers, which have an asynchronous set and no scan twin.
The chain that passes from ``clk`` flops to ``ring_clk`` flops does so through a lockup latch (``DLLx1_ASAP7_75t_L``, named ``scan_lockup_<chain>``), which holds the last core flop's data through the high phase of ``clk``.
No chain ends on the first stage of a synchronizer.
The scan flops (``SDFH``) have only an inverting output, so a chain with an odd number of flops and inverters returns its input inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inversions, port to port
     - lockup latches
   * - 0 to 7
     - 1,694 in chains 0 to 5, 1,693 in chains 6 and 7 (route-9, and the same in the ECO of signoff-10)
     - one for each flop, so each chain returns its input inverted when the count is odd
     - one, in chain 7, where it passes to the ``ring_clk`` flops

``make check-layout DB=<database>`` prints these figures for each chain and holds the chains to 5% of each other, and ``make scan-shift DB=<database>`` shifts random data through every chain of the database's netlist in simulation.
Both passed on route-9's database (signoff-8) and on the ECO's (signoff-10), the scan shift with 8 chains over 1,758 cycles.
The block was timed in ``func`` and ``shift`` only, and capture at the tester's clock has no mode of its own.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's only supplies.
Their pins are the M9 stripes of the block's grid: 21 stripes of each net, 1.6 um wide, running south to north over the core, in pairs (``VSS`` 0.4 um west of ``VDD``) every 10.8 um.
The pin order file lists every stripe.
Below M9 the grid has M8 stripes, M7 straps, M5 and M6 straps, M1 and M2 rails under the rows, and M5 straps over each macro's M4 supply pins.

The static IR drop of the block was analysed with every M9 stripe of each net as an ideal source, so the chip's grid must reach every stripe.
Each macro was taken at the specification's power at full rate (2.5 mW for each ``fakeram_256x128`` and the ``fakeram7_64x256``, 1.0 mW for each ``fakeregfile_128x64``, 16.5 mW for the nine), and the cells at their power in the sustained workload of the testbench.
The block's limit is 2% of the supply on each rail.
The chip's own drop down to the M9 stripes adds to it, so the chip's grid must keep its share within what is left of the chip's budget.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design
     - ECO
   * - static IR drop, worst rail
     - 1.71% (VDD, signoff-8)
     - 1.71% (VDD, signoff-10)
   * - power at TT, sustained workload
     - 90.2 mW (signoff-8)
     - 90.7 mW (signoff-10)

Macros
------

The block holds nine kit macros: four ``fakeram_256x128`` (record banks) on the south edge, four ``fakeregfile_128x64`` (two request contexts on the north edge, two response contexts on the south edge) and one ``fakeram7_64x256`` (violation log) in the north-east corner.
The kit gives these macros an abstract and a single Liberty view and no layout.

- Their one timing view serves every corner. The block is timed with it at SS, TT and FF under a 10% derate, so every slack and every timing model figure that involves a macro path is an estimate.
- Their power is the specification's assumption above, so the IR drop and the power figures are estimates as well.
- The GDS holds each macro as an empty cell named after its master, so DRC and LVS of the block do not look inside them. The chip must merge the memories' own layouts when it has them.
- The kit's simulation models do not serve (one has other pins, one is an empty stub and one ORs a write into the old word), so the testbench and the scan shift simulation use the project's own models with the macros' pins (``tb/models``).

Hand-off views
--------------

Every view is written from one database, in an OpenROAD session of its own, into ``build/views`` for the frozen design (``build/flow/6_final.odb``) and ``build/views/eco`` for the ECO (``build/eco/7_eco.odb``).
``make views`` writes the whole set for the frozen design and ``make views-eco`` for the ECO.
Each set took about 5 minutes, route-9's beside its release run (signoff-8) and the ECO's beside its sign-off run (signoff-10).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - target
     - how it is made
   * - layout
     - ``rac.gds``
     - ``views-gds``
     - the flow's GDS (``make gds``, KLayout from the final DEF and the kit's cell layouts), copied
   * - abstract
     - ``rac.lef``
     - ``views-lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``rac_ss.lib``, ``rac_tt.lib``, ``rac_ff.lib``
     - ``views-lib-ss``, ``views-lib-tt``, ``views-lib-ff``
     - ``write_timing_model`` with one corner's Liberty in each session and the database's SPEF, from the functional constraints without ``set_driving_cell``
   * - netlist
     - ``rac.v``
     - ``views-netlist``
     - ``write_verilog``, without taps, fillers and decaps
   * - parasitics
     - ``rac.spef``
     - ``views-spef``
     - extracted with the kit's rules (one rule set serves every corner)
   * - constraints
     - ``rac_func.sdc``, ``rac_shift.sdc``
     - ``views-sdc-func``, ``views-sdc-shift``
     - each mode's constraints as read on the database, with propagated clocks, one mode a session
   * - pin order
     - ``rac_pins.csv``
     - ``views-pins``
     - ``scripts/pin_order.tcl``

The timing models are written one corner a session, because a session with several corners gives every model the slow corner's clock-to-output.
They are written without the SDC's input driver, because ``write_timing_model`` would otherwise count the driver of the clock ports into every arc.
Every arc of a model is referred to the clock pin, so the block's clock insertion is inside its clock-to-output and setup figures.

.. list-table::
   :header-rows: 1

   * - timing model figure
     - SS
     - TT
     - FF
   * - ``clk`` to ``vd_tvalid``, at 5.76 fF
     - 595.4 ps
     - 447.2 ps
     - 364.5 ps
   * - setup of ``rq_tdata`` to ``clk``, worst bit
     - -66.6 ps
     - -86.0 ps
     - -90.7 ps
   * - hold of ``rq_tdata`` to ``clk``, worst bit
     - 239.3 ps
     - 200.1 ps
     - 178.5 ps
   * - ``ring_clk`` to ``ring_out_valid``, at 5.76 fF
     - 461.0 ps
     - 338.6 ps
     - 267.3 ps

These figures are read from the models of route-9 (``make views`` on the frozen database, signoff-8) by ``scripts/model_figures.py build/views``, the larger of rise and fall.
The hold figures are large because the tap registers see the whole clock insertion, so the chip must deliver the taps' data that long after its own clock edge at the block's pin, or balance its clock to the block's.

Kit update
----------

After sign-off the kit owners changed the kit: every SLVT flip-flop, latch and clock gate and the sub-x1 drives of the XOR, XNOR and majority cells are banned, and wire capacitance rises by 12% on M1 to M5 and by 8% on M6 and M7.
The block takes the update by ECO, with its scripts in ``eco/``.
``make kit`` applies the update to a copy of the installed kit under ``build/kit``, and the ECO works on the frozen routed database and writes ``build/eco/7_eco.odb`` with its GDS, netlist, SPEF and SDC.
On route-9 the update leaves no banned instance, so the ECO changes cells by threshold swaps alone, each within its footprint (Kit update ECO, The swap chain).
It adds, removes and moves no cell and reroutes no net, so every cell keeps its place and every net its wires.
Of the 129 cells that took another flavour in signoff-10, 125 are data-path cells and registers, made faster for setup at SS or slower for hold at FF.
The other four are clock buffers.
The clock drivers of the bank 0 and bank 1 macros took RVT, which moves the clock of those two macros about 10 ps later at SS, and the launch leaf buffers of ``rq_held[0]`` and ``rq_held[1]`` took SLVT.
The ECO keeps the outline, the pins and the macro placement, so the chip swaps the views without a change to its floorplan, and ``make pin-order`` holds the pins to the frozen design's.
The ECO's timing models are written from the updated kit's Liberty, and its SPEF is extracted with the updated kit's rules.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - value
   * - banned instances in the frozen design
     - none of any kind (route-9)
   * - loss of the frozen design on the updated kit, before the ECO
     - setup 43.5 ps at SS (+10.2 to -33.3 ps, 43 endpoints) and hold 0.9 ps at FF (+0.3 to -0.6 ps, 5 endpoints) on route-9
   * - cells added, removed, resized and moved, nets rerouted
     - 0, 0, 129 and 0, no net (signoff-10)
   * - setup and hold slack on the updated kit
     - setup SS +0.1 ps, TT +126.8 ps, FF +185.2 ps; hold +10.6, +6.5 and +1.1 ps in both modes (signoff-10)
   * - slews over the limit on the updated kit
     - none (worst 284.2 ps at SS, 280.1 ps at TT, 282.3 ps at FF; signoff-10)
   * - ``clk`` to ``vd_tvalid`` at 5.76 fF, SS, TT, FF
     - 618.1, 464.6, 379.5 ps (22.7, 17.4 and 15.0 ps more than the frozen design's; ``scripts/model_figures.py build/views/eco``, signoff-10)
   * - hold of ``rq_tdata`` to ``clk``, SS, TT, FF
     - 248.4, 207.4, 185.8 ps (signoff-10)
   * - mean arrival of ``clk``, SS, TT, FF
     - 385.8, 292.8, 242.0 ps (signoff-10)