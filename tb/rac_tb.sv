package rac_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import rac_ref_pkg::*;

  typedef struct {
    bit [255:0] data;
    int         idle;        // cycles without an offer before this descriptor
    int         want;        // class that the scenario means to produce, -1 for any
    bit         generated;   // belongs to a generator script
    bit         ambiguous;   // PSN and UNEXPECTED are both correct
  } tap_item_t;

  typedef struct {
    bit [63:0]  verdict;
    bit         ambiguous;
    bit [255:0] descriptor;
    longint     accepted;
  } expect_t;

  typedef struct {
    bit        pending;
    bit        done;
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    int        status;          // a ring status, or RING_DROPPED
    bit [31:0] answer;
    longint    arrival;         // ring edge at which the node samples the request
    realtime   arrival_time;
    longint    answered;
    bit        sent;
    bit        dropped;         // lost by a ring reset: no answer may follow
    bit        may_vanish;      // caught by a core reset: an answer is optional
    bit        check;
    int        expect_status;
    bit [31:0] expect_data;
    bit [31:0] expect_mask;
    string     text;
  } ring_access_t;

  typedef struct {
    int         tap;
    bit [255:0] descriptor;
    bit [63:0]  verdict;
    longint     accepted;
    int         latency;
  } traced_t;

  typedef struct {
    int         tap;
    bit [255:0] data;
    int         want;
    int         at;          // planned edge from the start of a trial, or edges after the items it follows
    int         after;       // item whose acceptance it follows, -1 for none
    int         also;        // a second such item
    bit         pushed;
    longint     accepted;    // edge that accepted it, -1 before
  } search_item_t;

  typedef enum int {MIX_MIXED, MIX_ONLY, MIX_ATOMIC} mix_e;
  typedef enum int {RESPONSE_ONLY, RESPONSE_SEGMENT, RESPONSE_ATOMIC, RESPONSE_FILLER} response_kind_e;

  localparam int SETTLE_CYCLES = 20;         // spacing that orders the two taps
  localparam int SETUP_HOLD = 9;             // taps held by a QP setup with the pipelines empty
  localparam int SETUP_HOLD_LIMIT = 19;      // longest setup hold without bank contention
  localparam int REQUEST_RACE_LIMIT = 12;    // latency of a request racing its QP, no bank contended
  localparam int RESPONSE_RACE_LIMIT = 33;   // the same for a response
  localparam int REQUEST_CONTENDED_LIMIT = 63;   // latency of a request under bank contention, vd_tready high
  localparam int RESPONSE_CONTENDED_LIMIT = 99;  // the same for a response
  localparam int RING_WINDOW = 3;            // ring requests in flight, below the node's four-entry FIFO

  localparam bit [1:0] RING_OK = 2'd0;
  localparam bit [1:0] RING_BUSY = 2'd1;
  localparam bit [1:0] RING_NOT_READY = 2'd2;
  localparam bit [1:0] RING_BAD_ADDRESS = 2'd3;
  localparam int       RING_DROPPED = 4;

  // The bench lives in a class because the simulator inlines a module's tasks at every call, which made
  // the build take minutes; class methods are compiled once.
  class rac_bench;
    // SAMPLED PORTS
    bit         rst_n;
    bit         ring_rst_n;
    bit         rq_tvalid;
    bit         rq_tready;
    bit         rs_tvalid;
    bit         rs_tready;
    bit         vd_tvalid;
    bit [127:0] vd_tdata;
    bit [15:0]  vd_tkeep;
    bit         vd_tready;
    bit         ring_out_valid;
    bit [63:0]  ring_out_data;

    // DRIVEN PORTS
    bit         drive_vd_tready = 1;
    bit         drive_ring_valid;
    bit [63:0]  drive_ring_beat;
    bit         reset_pin = 1;
    bit         ring_reset_pin = 1;
    event       pins_changed;

    function new();
      model = new(0);
    endfunction

    task set_core_reset(bit level);
      reset_pin = level;
      -> pins_changed;
    endtask

    task set_ring_reset(bit level);
      ring_reset_pin = level;
      -> pins_changed;
    endtask

  // RUN STATE
  string   test_name;
  real     clk_period_ns = 0.909;
  real     clk_slow_ns = 0.0;          // nonzero while the core clock is slowed
  real     watchdog_ns = 60000.0;
  longint  cycle;
  longint  ring_cycle;
  int      errors;
  int      error_limit = 25;
  event    tick;                       // after every core edge has been handled
  event    ring_tick;                  // after every ring edge has been handled
  rac_ref  model;
  int      tracker_entries;


  function void fail(string text);
    errors++;
    $display("BENCH FAIL %s: cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function string descriptor_text(int tap, bit [255:0] descriptor);
    if (tap == 0)
      return $sformatf("request op 0x%02h qp %0d psn 0x%06h fence %0d length %0d",
                       descriptor[7:0], descriptor[15:8], descriptor[39:16], descriptor[40], descriptor[95:64]);
    return $sformatf("response op 0x%02h qp %0d psn 0x%06h syndrome 0x%02h payload %0d original 0x%0h",
                     descriptor[7:0], descriptor[15:8], descriptor[39:16], descriptor[47:40], descriptor[63:48],
                     descriptor[127:64]);
  endfunction

  // TAP DRIVERS


  tap_item_t  tap_queue[2][$];
  bit         offer[2];
  tap_item_t  offer_item[2];
  int         idle_left[2];
  longint     accepted_total[2];
  longint     responses_by_kind[4];    // indexed by response_kind_e
  longint     window_responses[4];     // the same for the last measured window
  longint     lost_total[2];
  longint     last_accept[2];
  longint     no_offer_edges[2];
  longint     not_ready_edges[2];
  expect_t    expect_queue[2][$];
  int         max_latency;
  int         class_latency[2][16];
  int         class_seen[2][16];
  int         reset_edges;
  longint     core_release_cycle;
  longint     taps_ready_cycle;
  realtime    taps_ready_time;
  bit         awaiting_ready;
  bit         check_first_accept;
  realtime    core_edge_time;

  int         vd_ready_percent = 100;
  bit         vd_beat_pending;
  bit [127:0] vd_beat_data;
  bit [15:0]  vd_beat_keep;

  // QP setup applied at the first edge on which both taps are held
  bit         setup_watch;
  bit [7:0]   setup_watch_qp;
  bit [2:0]   setup_watch_mtu;
  bit         setup_watch_monitor;
  bit         hold_open;
  int         hold_length;
  longint     hold_start;
  longint     hold_gap;                // responses taken between the mark and the hold
  longint     hold_mark;
  longint     hold_end;
  bit         hold_push_requests;
  tap_item_t  hold_requests[$];
  bit [63:0]  last_response_verdict;
  bit [7:0]   last_response_opcode;
  bit         ack_before_hold;         // a head acknowledge of the QP was taken in the cycle before the hold

  // A request offered a set number of cycles after a marked response is accepted
  bit         mark_armed;
  bit [255:0] mark_data;
  longint     mark_accepted;
  int         mark_latency;
  bit         timed_pending;
  bit         timed_offered;
  tap_item_t  timed_item;
  int         timed_after;
  longint     timed_from;              // first edge at which the timed request is offered
  longint     timed_accepted;

  // Request tap while a timed request is owed
  longint     tap_open_edges[$];       // rq_tready high
  longint     tap_shut_edges[$];       // rq_tready low with no request in flight
  longint     response_hold_from[$];   // hold behind each response that waited 8 or more cycles
  longint     response_hold_to[$];

  // Verdicts of one QP kept for the case to judge, since a race may end in more than one order
  bit         judge_on;
  bit [7:0]   judge_qp;
  bit [63:0]  judged[2][$];
  longint     judged_at[2][$];         // edge that accepted the descriptor

  // Verdicts and tready of a race, for cases that time it at the ports
  bit         trace_on;
  traced_t    traced[$];
  bit         request_shut[longint];   // edges at which rq_tready was low
  bit         both_shut[longint];      // edges at which both taps were low

  // Responses that no generator script owns are fillers
  function response_kind_e response_kind(tap_item_t item);
    if (!item.generated)
      return RESPONSE_FILLER;
    if (item.data[7:0] == OP_ONLY)
      return RESPONSE_ONLY;
    if (item.data[7:0] == OP_ATOMIC_ACK)
      return RESPONSE_ATOMIC;
    return RESPONSE_SEGMENT;
  endfunction

  function void accept_descriptor(int tap, tap_item_t item);
    expect_t entry;
    entry.descriptor = item.data;
    entry.accepted = cycle;
    if (tap == 0)
      entry.verdict = model.request(item.data);
    else
      entry.verdict = model.response(item.data);
    entry.ambiguous = item.ambiguous;
    if (item.want >= 0 && entry.verdict[3:0] != item.want)
      fail($sformatf("scenario meant class %0d, the model gives %s for %s", item.want,
                     verdict_text(entry.verdict), descriptor_text(tap, item.data)));
    expect_queue[tap].push_back(entry);
    accepted_total[tap]++;
    last_accept[tap] = cycle;
    if (tap == 1) begin
      responses_by_kind[response_kind(item)]++;
      last_response_verdict = entry.verdict;
      last_response_opcode = item.data[7:0];
      if (mark_armed && item.data == mark_data)
        mark_accepted = cycle;
    end
    if (tap == 0 && timed_offered) begin
      timed_offered = 0;
      timed_accepted = cycle;
    end
    if (item.generated)
      gen_accepted(tap, item.data);
    if (tap == 0 && echo_on)
      echo_request(item.data);
  endfunction

  function void take_verdict(int lane, bit [63:0] got);
    expect_t   entry;
    bit [63:0] expected;
    bit        match;
    int        latency;

    if (expect_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d gave a verdict with no descriptor outstanding: %s", lane, verdict_text(got)));
      return;
    end
    entry = expect_queue[lane].pop_front();
    expected = entry.verdict;
    match = got == expected;
    if (judge_on && entry.descriptor[15:8] == judge_qp) begin
      judged[lane].push_back(got);
      judged_at[lane].push_back(entry.accepted);
      match = got[63:8] == expected[63:8] && got[5] == expected[5] && got[4] == got[3];
      if (match)
        recount(lane, expected[3:0], got[3:0]);
    end
    if (!match && entry.ambiguous && lane == 1 && expected[3:0] inside {RS_PSN, RS_UNEXPECTED} &&
        got[3:0] inside {RS_PSN, RS_UNEXPECTED} && got[63:4] == expected[63:4]) begin
      match = 1;
      model.reclass_response(expected[63:40], expected[3:0], got[3:0]);
    end
    if (!match)
      fail($sformatf("lane %0d for %s: expected %s (0x%016h), got %s (0x%016h)", lane,
                     descriptor_text(lane, entry.descriptor), verdict_text(expected), expected,
                     verdict_text(got), got));
    latency = int'(cycle - entry.accepted);
    if (lane == 1 && mark_armed && entry.descriptor == mark_data)
      mark_latency = latency;
    if (lane == 1 && mark_armed && latency >= 16) begin
      response_hold_from.push_back(entry.accepted + 16);
      response_hold_to.push_back(cycle);
    end
    if (trace_on)
      traced.push_back('{tap: lane, descriptor: entry.descriptor, verdict: got, accepted: entry.accepted,
                         latency: latency});
    if (latency > max_latency)
      max_latency = latency;
    if (latency > class_latency[lane][got[3:0]])
      class_latency[lane][got[3:0]] = latency;
    class_seen[lane][got[3:0]]++;
  endfunction

  function void check_verdict_beat();
    if (vd_tvalid) begin
      if (vd_tkeep[7:0] != 8'h00 && vd_tkeep[7:0] != 8'hFF)
        fail($sformatf("lane 0 keep is partial: 0x%02h", vd_tkeep[7:0]));
      if (vd_tkeep[15:8] != 8'h00 && vd_tkeep[15:8] != 8'hFF)
        fail($sformatf("lane 1 keep is partial: 0x%02h", vd_tkeep[15:8]));
      if (vd_tkeep == 0)
        fail("a verdict beat carries no lane");
      if (vd_beat_pending && (vd_tdata != vd_beat_data || vd_tkeep != vd_beat_keep))
        fail("a verdict beat changed before it was taken");
      if (vd_tready) begin
        if (vd_tkeep[7:0] == 8'hFF)
          take_verdict(0, vd_tdata[63:0]);
        if (vd_tkeep[15:8] == 8'hFF)
          take_verdict(1, vd_tdata[127:64]);
        vd_beat_pending = 0;
      end else begin
        vd_beat_pending = 1;
        vd_beat_data = vd_tdata;
        vd_beat_keep = vd_tkeep;
      end
    end else if (vd_beat_pending) begin
      fail("a verdict beat was withdrawn before it was taken");
      vd_beat_pending = 0;
    end
  endfunction

  function void watch_setup_hold(bit ready_request, bit ready_response);
    if (hold_open) begin
      if (!ready_request && !ready_response) begin
        hold_length++;
      end else begin
        hold_open = 0;
        hold_end = cycle;
        if (hold_length > SETUP_HOLD_LIMIT)
          fail($sformatf("a QP setup held the taps for %0d cycles", hold_length));
      end
    end else if (setup_watch && !ready_request && !ready_response) begin
      ack_before_hold = last_accept[1] == cycle - 1 && last_response_opcode == OP_ATOMIC_ACK &&
                        last_response_verdict[15:8] == setup_watch_qp && last_response_verdict[3:0] == RS_OK;
      model.setup(setup_watch_qp, setup_watch_mtu, setup_watch_monitor);
      setup_watch = 0;
      hold_open = 1;
      hold_length = 1;
      hold_start = cycle;
      hold_gap = accepted_total[1] - hold_mark;
      if (hold_push_requests) begin
        // Responses of the QP stop at the hold, requests follow it at once
        hold_push_requests = 0;
        tap_queue[1].delete();
        if (offer[1] && offer_item[1].data[15:8] == setup_watch_qp)
          offer_item[1].ambiguous = 1;
        foreach (hold_requests[k])
          tap_queue[0].push_back(hold_requests[k]);
        hold_requests.delete();
      end
    end
  endfunction

  function void core_reset_seen();
    model.core_reset();
    model.tracker_entries = tracker_entries;
    for (int tap = 0; tap < 2; tap++)
      expect_queue[tap].delete();
    vd_beat_pending = 0;
    setup_watch = 0;
    hold_open = 0;
    gen_on = 0;
    log_start_request = 0;
    log_start_response = 0;
  endfunction

  function void next_offer(int tap);
    bit [255:0] data;
    bit         stepped;
    offer_step[tap] = 0;
    if (tap == 0 && timed_pending && mark_accepted > 0 && cycle >= mark_accepted + timed_after - 1) begin
      offer_item[0] = timed_item;
      offer[0] = 1;
      timed_pending = 0;
      timed_offered = 1;
      timed_from = cycle + 1;
      return;
    end
    if (idle_left[tap] > 0) begin
      idle_left[tap]--;
      return;
    end
    if (tap_queue[tap].size() > 0) begin
      if (tap_queue[tap][0].idle > 0) begin
        idle_left[tap] = tap_queue[tap][0].idle - 1;
        tap_queue[tap][0].idle = 0;
        return;
      end
      offer_item[tap] = tap_queue[tap].pop_front();
      offer[tap] = 1;
      return;
    end
    if (tap == 1 && echo_queue.size() > 0) begin
      if (cycle + 1 >= echo_due[0]) begin
        offer_item[1] = echo_queue.pop_front();
        void'(echo_due.pop_front());
        offer[1] = 1;
      end
      return;
    end
    if (step_on) begin
      if (step_next(tap, data, stepped)) begin
        offer_item[tap] = '{data: data, idle: 0, want: stepped ? 0 : tap == 1 ? RS_IGNORED : RQ_IGNORED,
                            generated: 0, ambiguous: 0};
        offer_step[tap] = stepped;
        offer[tap] = 1;
      end
      return;
    end
    if (gen_on && gen_next(tap, data)) begin
      offer_item[tap] = '{data: data, idle: 0, want: -1, generated: gen_last_scripted, ambiguous: 0};
      offer[tap] = 1;
    end
  endfunction

  function void core_edge(bit rst_n_now, bit rq_tvalid_now, bit rq_tready_now, bit rs_tvalid_now,
                          bit rs_tready_now, bit vd_tvalid_now, bit [127:0] vd_tdata_now, bit [15:0] vd_tkeep_now,
                          bit vd_tready_now);
    bit accept[2];
    bit ready[2];

    rst_n = rst_n_now;
    rq_tvalid = rq_tvalid_now;
    rq_tready = rq_tready_now;
    rs_tvalid = rs_tvalid_now;
    rs_tready = rs_tready_now;
    vd_tvalid = vd_tvalid_now;
    vd_tdata = vd_tdata_now;
    vd_tkeep = vd_tkeep_now;
    vd_tready = vd_tready_now;
    core_edge_time = $realtime;
    cycle++;
    ready[0] = rq_tready;
    ready[1] = rs_tready;
    accept[0] = rq_tvalid && rq_tready;
    accept[1] = rs_tvalid && rs_tready;

    if (!rst_n) begin
      // The first edge in reset may still see registered outputs from before it
      reset_edges++;
      if (reset_edges == 1) begin
        core_reset_seen();
      end else begin
        if (rq_tready || rs_tready)
          fail("a tap is ready while the core is in reset");
        if (vd_tvalid)
          fail("vd_tvalid is high while the core is in reset");
      end
      for (int tap = 0; tap < 2; tap++)
        if (accept[tap]) begin
          lost_total[tap]++;
          offer[tap] = 0;
        end
      awaiting_ready = 1;
    end else begin
      if (mark_armed && (timed_pending || timed_offered)) begin
        if (ready[0])
          tap_open_edges.push_back(cycle);
        else if (expect_queue[0].size() == 0)
          tap_shut_edges.push_back(cycle);
      end
      if (reset_edges > 0)
        core_release_cycle = cycle;
      reset_edges = 0;
      if (awaiting_ready && (ready[0] || ready[1])) begin
        awaiting_ready = 0;
        taps_ready_cycle = cycle;
        taps_ready_time = $realtime;
        if (!(ready[0] && ready[1]))
          note("the two taps left the sweep in different cycles");
        if (check_first_accept && !(accept[0] && accept[1]))
          fail("a descriptor offered through the reset was not taken in the first ready cycle");
        check_first_accept = 0;
      end
      for (int tap = 0; tap < 2; tap++) begin
        if (!(tap == 0 ? rq_tvalid : rs_tvalid))
          no_offer_edges[tap]++;
        else if (!ready[tap])
          not_ready_edges[tap]++;
      end
      if (trace_on && !ready[0])
        request_shut[cycle] = 1;
      if (trace_on && !ready[0] && !ready[1])
        both_shut[cycle] = 1;
      for (int tap = 0; tap < 2; tap++)
        if (accept[tap]) begin
          accept_descriptor(tap, offer_item[tap]);
          if (offer_step[tap] && tap == 0)
            step_accepted_at.push_back(cycle);
          if (offer_step[tap] && tap == 1)
            step_answered_at.push_back(cycle);
          offer[tap] = 0;
        end
      check_verdict_beat();
      watch_setup_hold(ready[0], ready[1]);
    end

    for (int tap = 0; tap < 2; tap++)
      if (!offer[tap])
        next_offer(tap);
    drive_vd_tready = $urandom_range(99) < vd_ready_percent;
    -> tick;
  endfunction

  // RING MASTER


  ring_access_t ring_access[256];
  bit [7:0]     ring_next_tag;
  bit [63:0]    ring_send_queue[$];
  int           ring_fill_percent;
  bit           ring_send_hold;
  bit           forward_valid[2];
  bit [63:0]    forward_beat[2];
  bit           must_idle;
  bit           ring_reset_seen;
  int           release_edges;
  longint       ring_forwarded;
  longint       ring_answers;
  int           ring_max_wait;
  realtime      ring_edge_time;

  function int ring_outstanding();
    int count;
    count = 0;
    foreach (ring_access[tag])
      if (ring_access[tag].pending)
        count++;
    return count;
  endfunction

  function bit [63:0] pass_through_beat();
    bit [63:0] beat;
    beat = {$urandom, $urandom};
    if ($urandom_range(1)) begin
      beat[63:60] = 4'($urandom_range(15, 1));
      beat[59:58] = 2'($urandom_range(1));
      beat[57:56] = 0;
    end else begin
      beat[59:58] = 2'($urandom_range(3, 2));
    end
    return beat;
  endfunction

  function void ring_answer(bit [63:0] beat);
    bit [7:0] tag;
    int       wait_cycles;
    tag = beat[55:48];
    ring_answers++;
    if (beat[63:60] != 0 || beat[59:58] < 2) begin
      fail($sformatf("the node sent a beat that is not an answer: 0x%016h", beat));
      return;
    end
    if (!ring_access[tag].pending) begin
      if (ring_access[tag].dropped)
        fail($sformatf("an access dropped by a ring reset was answered: 0x%016h", beat));
      else if (!ring_access[tag].may_vanish)
        fail($sformatf("answer with no access outstanding: 0x%016h", beat));
      return;
    end
    if (beat[59:58] != (ring_access[tag].write ? 2'd3 : 2'd2) || beat[47:32] != ring_access[tag].address)
      fail($sformatf("answer 0x%016h does not fit its request (%s 0x%04h)", beat,
                     ring_access[tag].write ? "write" : "read", ring_access[tag].address));
    if (beat[57:56] inside {RING_BUSY, RING_NOT_READY} && ring_cycle != ring_access[tag].arrival + 1)
      fail($sformatf("status %0d for tag %0d came %0d ring cycles after the request, not at once",
                     beat[57:56], tag, ring_cycle - ring_access[tag].arrival));
    if ((ring_access[tag].write || beat[57:56] != RING_OK) && beat[31:0] != 0)
      fail($sformatf("answer 0x%016h to a write or with status %0d carries data", beat, beat[57:56]));
    if (ring_access[tag].may_vanish && !(beat[57:56] inside {RING_OK, RING_NOT_READY}))
      fail($sformatf("an access caught by a core reset was answered with status %0d", beat[57:56]));
    ring_access[tag].pending = 0;
    ring_access[tag].done = 1;
    ring_access[tag].status = beat[57:56];
    ring_access[tag].answer = beat[31:0];
    ring_access[tag].answered = ring_cycle;
    wait_cycles = int'(ring_cycle - ring_access[tag].arrival);
    if (beat[57:56] == RING_OK && wait_cycles > ring_max_wait)
      ring_max_wait = wait_cycles;
    if (ring_access[tag].check) begin
      if (beat[57:56] != ring_access[tag].expect_status)
        fail($sformatf("%s: status %0d, expected %0d", ring_access[tag].text, beat[57:56],
                       ring_access[tag].expect_status));
      else if (!ring_access[tag].write && beat[57:56] == RING_OK &&
               (beat[31:0] & ring_access[tag].expect_mask) != ring_access[tag].expect_data)
        fail($sformatf("%s: read 0x%08h, expected 0x%08h", ring_access[tag].text, beat[31:0],
                       ring_access[tag].expect_data));
    end
  endfunction

  function void check_ring_output();
    if (must_idle) begin
      if (ring_out_valid)
        fail($sformatf("ring_out_valid is high after a ring reset edge: 0x%016h", ring_out_data));
    end else if (forward_valid[0]) begin
      if (!ring_out_valid || ring_out_data != forward_beat[0])
        fail($sformatf("beat 0x%016h was not forwarded (out valid %0d data 0x%016h)", forward_beat[0],
                       ring_out_valid, ring_out_data));
      ring_forwarded++;
    end else if (ring_out_valid) begin
      ring_answer(ring_out_data);
    end
  endfunction

  function void ring_edge(bit ring_rst_n_now, bit ring_out_valid_now, bit [63:0] ring_out_data_now);
    bit        node_reset;
    bit        valid;
    bit [63:0] beat;

    ring_rst_n = ring_rst_n_now;
    ring_out_valid = ring_out_valid_now;
    ring_out_data = ring_out_data_now;
    ring_edge_time = $realtime;
    ring_cycle++;

    // The node stays in reset for the first two edges after ring_rst_n rises
    node_reset = 1;
    if (!ring_rst_n)
      release_edges = 2;
    else if (ring_reset_seen)
      release_edges = 1;
    else if (release_edges > 0)
      release_edges--;
    else
      node_reset = 0;

    // The output at the first edge still holds its power-up value
    if (ring_cycle > 1)
      check_ring_output();

    forward_valid[0] = forward_valid[1];
    forward_beat[0] = forward_beat[1];
    must_idle = node_reset;
    if (node_reset)
      forward_valid[0] = 0;

    // Accesses in flight when the ring reset came are dropped, however short the pulse
    if (node_reset) begin
      ring_reset_seen = 0;
      foreach (ring_access[tag])
        if (ring_access[tag].pending && ring_access[tag].sent && ring_access[tag].arrival <= ring_cycle) begin
          ring_access[tag].pending = 0;
          ring_access[tag].done = 1;
          ring_access[tag].dropped = 1;
          ring_access[tag].status = RING_DROPPED;
        end
    end

    // Accesses that a core reset may have swallowed
    foreach (ring_access[tag])
      if (ring_access[tag].pending && ring_access[tag].may_vanish && ring_cycle > ring_access[tag].arrival + 400) begin
        ring_access[tag].pending = 0;
        ring_access[tag].done = 1;
        ring_access[tag].status = RING_DROPPED;
      end

    // DRIVE
    valid = 0;
    beat = 0;
    if (ring_send_queue.size() > 0 && !ring_send_hold) begin
      valid = 1;
      beat = ring_send_queue.pop_front();
    end else if ($urandom_range(99) < ring_fill_percent) begin
      valid = 1;
      beat = pass_through_beat();
    end
    forward_valid[1] = 0;
    if (valid) begin
      if (beat[59:58] < 2 && beat[63:60] == 0) begin
        ring_access[beat[55:48]].sent = 1;
        ring_access[beat[55:48]].arrival = ring_cycle + 1;
        ring_access[beat[55:48]].arrival_time = $realtime + 5.0;
      end else begin
        forward_valid[1] = 1;
        forward_beat[1] = beat;
        if (beat[59:58] < 2)
          forward_beat[1][63:60] = beat[63:60] - 1;
      end
    end
    drive_ring_valid = valid;
    drive_ring_beat = beat;
    -> ring_tick;
  endfunction

  task ring_issue(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [7:0] tag,
                            input bit check = 0, input int expect_status = RING_OK, input bit [31:0] expect_data = 0,
                            input bit [31:0] expect_mask = 32'hFFFF_FFFF, input string text = "");
    while (ring_outstanding() >= RING_WINDOW)
      @(ring_tick);
    while (ring_access[ring_next_tag].pending)
      ring_next_tag++;
    tag = ring_next_tag;
    ring_next_tag++;
    ring_access[tag] = '{pending: 1, done: 0, write: write, address: address, data: data, status: 0, answer: 0,
                         arrival: 0, arrival_time: 0, answered: 0, sent: 0, dropped: 0, may_vanish: 0, check: check,
                         expect_status: expect_status, expect_data: expect_data & expect_mask,
                         expect_mask: expect_mask, text: text};
    ring_send_queue.push_back({4'd0, write ? 2'd1 : 2'd0, 2'd0, tag, address, data});
  endtask

  task ring_wait(input bit [7:0] tag, output int status, output bit [31:0] answer);
    longint start;
    start = ring_cycle;
    while (!ring_access[tag].done) begin
      @(ring_tick);
      if (ring_cycle - start > 3000) begin
        fail($sformatf("ring access tag %0d (%s 0x%04h) was never answered", tag,
                       ring_access[tag].write ? "write" : "read", ring_access[tag].address));
        ring_access[tag].pending = 0;
        ring_access[tag].done = 1;
        ring_access[tag].status = RING_DROPPED;
      end
    end
    status = ring_access[tag].status;
    answer = ring_access[tag].answer;
  endtask

  task ring_wait_all();
    longint start;
    start = ring_cycle;
    while (ring_outstanding() > 0 || ring_send_queue.size() > 0) begin
      @(ring_tick);
      if (ring_cycle - start > 20000) begin
        fail("ring accesses still outstanding");
        foreach (ring_access[tag])
          ring_access[tag].pending = 0;
        ring_send_queue.delete();
      end
    end
  endtask

  task ring_access_now(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 output int status, output bit [31:0] answer);
    bit [7:0] tag;
    ring_issue(write, address, data, tag);
    ring_wait(tag, status, answer);
  endtask

  task reg_read(input bit [15:0] address, output bit [31:0] value);
    int status;
    ring_access_now(0, address, 0, status, value);
    if (status != RING_OK)
      fail($sformatf("read of 0x%04h answered with status %0d", address, status));
  endtask

  task reg_write(input bit [15:0] address, input bit [31:0] value);
    int        status;
    bit [31:0] answer;
    ring_access_now(1, address, value, status, answer);
    if (status != RING_OK)
      fail($sformatf("write of 0x%08h to 0x%04h answered with status %0d", value, address, status));
  endtask

  // Posted read, checked when its answer arrives
  task reg_expect(input bit [15:0] address, input bit [31:0] value, input string text,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [7:0] tag;
    ring_issue(0, address, 0, tag, 1, RING_OK, value, mask, text);
  endtask

  task reg_expect_status(input bit write, input bit [15:0] address, input bit [31:0] data,
                                   input int status, input string text);
    bit [7:0] tag;
    ring_issue(write, address, data, tag, 1, status, 0, 0, text);
  endtask

  // QPS IN STEP
  // Every QP starts at slot 0 after its setup, and each round gives every QP one request in turn, so that
  // all QPs use the same slot at once. Responses follow in the same order, each at least SETTLE_CYCLES after
  // its request, and a request waits as long for the response three rounds before it. A tap that has to
  // wait is offered a filler that touches no state (a positive acknowledge, or an unknown request opcode).

  bit         step_on;
  bit         offer_step[2];
  bit         step_atomic;
  int         step_first_round;
  int         step_total;
  int         step_issued[2];
  longint     step_accepted_at[$];
  longint     step_answered_at[$];
  longint     step_fillers[2];

  function bit [23:0] step_psn(int index);
    return 24'(1000 * (index % 256) + step_first_round + index / 256);
  endfunction

  function bit step_next(int tap, output bit [255:0] data, output bit stepped);
    int       index;
    bit [7:0] qp;
    bit       atomic;

    index = step_issued[tap];
    stepped = 0;
    if (index >= step_total)
      return 0;
    qp = 8'(index % 256);
    atomic = step_atomic;
    if (tap == 0) begin
      if (index >= 768 && (index - 768 >= step_answered_at.size() ||
                           cycle - step_answered_at[index - 768] < SETTLE_CYCLES)) begin
        data = request_descriptor(8'h04, 8'($urandom_range(255)), 24'($urandom), 0, 0);
        step_fillers[0]++;
        return 1;
      end
      if (atomic)
        data = request_descriptor((index / 256) % 2 ? OP_FETCH_ADD : OP_CMP_SWAP, qp, step_psn(index), 0, 0,
                                  {$urandom, $urandom}, {$urandom, $urandom});
      else
        data = request_descriptor(OP_READ, qp, step_psn(index), 0, 200);
    end else begin
      if (step_accepted_at.size() < 48 && step_accepted_at.size() < step_total ||
          index >= step_accepted_at.size() || cycle - step_accepted_at[index] < SETTLE_CYCLES) begin
        data = response_descriptor(OP_ACK, 8'($urandom_range(255)), 24'($urandom), 0, 8'h00);
        step_fillers[1]++;
        return 1;
      end
      if (atomic)
        data = response_descriptor(OP_ATOMIC_ACK, qp, step_psn(index), 0, 0, {$urandom, $urandom});
      else
        data = response_descriptor(OP_ONLY, qp, step_psn(index), 200);
    end
    step_issued[tap]++;
    stepped = 1;
    return 1;
  endfunction

  // TRAFFIC GENERATOR
  // Each QP runs rounds: one to four requests, then their responses. A response follows the last request of
  // its round by 16 or more cycles and the next round follows the last response just as far, so the model
  // sees the taps in the same order as the design. When no QP can go, a tap is offered a filler whose
  // outcome does not depend on the other tap: a retried request or a positive acknowledge.

  mix_e      gen_mix;
  bit        gen_on;
  bit        gen_stop;
  bit        gen_fillers = 1;
  bit        gen_last_scripted;
  bit [255:0] gen_data;
  int        gen_repeat_percent[2] = '{30, 75};
  bit        gen_enabled[256];
  int        gen_phase[256];             // 0 between rounds, 1 requests, 2 responses
  int        gen_planned[256];
  bit        gen_round_first[256];
  int        gen_round_responses[256];
  longint    gen_ready_at[256];
  bit        gen_offered[256];
  bit        gen_in_read[256];
  bit [23:0] gen_segment_psn[256];
  bit [23:0] gen_start_psn[256];
  int        gen_pointer[2];
  longint    gen_filler_count[2];
  longint    gen_rounds;
  bit        gen_by_due;                 // offer the QP that fell due first, with random gaps of 20 to 27
  int unsigned gen_tie[256];             // random order of QPs that fell due in the same cycle
  mix_e      gen_owed[256][$];           // mix of each request drawn and not yet answered, oldest first

  function bit gen_eligible(int tap, int qp);
    if (!gen_enabled[qp] || gen_offered[qp] || gen_ready_at[qp] > cycle)
      return 0;
    if (tap == 0)
      return gen_phase[qp] == 1 || (gen_phase[qp] == 0 && !gen_stop);
    return gen_phase[qp] == 2;
  endfunction

  function int gen_earliest(int tap);
    int chosen;
    chosen = -1;
    for (int qp = 0; qp < 256; qp++)
      if (gen_eligible(tap, qp) && (chosen < 0 || gen_ready_at[qp] < gen_ready_at[chosen] ||
                                    gen_ready_at[qp] == gen_ready_at[chosen] && gen_tie[qp] < gen_tie[chosen]))
        chosen = qp;
    return chosen;
  endfunction

  // The round or its responses can be accepted from the edge that ends the gap
  function void gen_due_after(int qp);
    if (gen_by_due) begin
      gen_ready_at[qp] = cycle + $urandom_range(27, 20) - 1;
      gen_tie[qp] = $urandom;
    end else begin
      gen_ready_at[qp] = cycle + SETTLE_CYCLES;
    end
  endfunction

  function bit gen_idle();
    bit idle;
    idle = 1;
    foreach (gen_phase[qp])
      if (gen_phase[qp] != 0 || gen_offered[qp])
        idle = 0;
    return idle;
  endfunction

  function void make_request(int qp);
    gen_data = gen_request(qp);
  endfunction

  function void make_response(int qp);
    gen_data = gen_response(qp);
  endfunction

  function bit [255:0] gen_request(int qp);
    int unsigned mtu;
    bit [23:0]   psn;
    int          pick;
    bit [7:0]    opcode;
    bit [31:0]   length;
    bit          fence;

    if (gen_phase[qp] == 0) begin
      gen_phase[qp] = 1;
      gen_planned[qp] = $urandom_range(4, 1);
      gen_round_first[qp] = 1;
      gen_round_responses[qp] = 0;
      gen_rounds++;
    end
    gen_planned[qp]--;
    gen_owed[qp].push_back(gen_mix);
    mtu = model.qp_state[qp].mtu;
    psn = model.qp_state[qp].retained ? psn_add(model.qp_state[qp].next_psn, $urandom_range(3))
                                      : gen_start_psn[qp];
    case (gen_mix)
      MIX_ONLY:   pick = 0;
      MIX_ATOMIC: pick = $urandom_range(99, 60);
      default:    pick = $urandom_range(99);
    endcase
    length = 0;
    if (pick < 35) begin
      opcode = OP_READ;
      length = $urandom_range(mtu);
    end else if (pick < 60) begin
      opcode = OP_READ;
      length = $urandom_range(3, 1) * mtu + $urandom_range(mtu, 1);
    end else if (pick < 80) begin
      opcode = OP_CMP_SWAP;
    end else begin
      opcode = OP_FETCH_ADD;
    end
    fence = gen_round_first[qp] && $urandom_range(9) == 0;
    gen_round_first[qp] = 0;
    return request_descriptor(opcode, 8'(qp), psn, fence, length, {$urandom, $urandom}, {$urandom, $urandom});
  endfunction

  function bit [255:0] gen_response(int qp);
    record_t     head;
    int unsigned mtu;
    int unsigned span;

    mtu = model.qp_state[qp].mtu;
    head = model.qp_state[qp].rec[model.qp_state[qp].completion[1:0]];
    span = psn_diff(head.last_psn, head.psn) + 1;
    gen_round_responses[qp]++;
    if (gen_in_read[qp]) begin
      bit [23:0] psn;
      psn = gen_segment_psn[qp];
      gen_segment_psn[qp] = psn_add(psn, 1);
      if (psn == head.last_psn) begin
        gen_in_read[qp] = 0;
        return response_descriptor(OP_LAST, 8'(qp), psn, 16'(head.length - (span - 1) * mtu));
      end
      return response_descriptor(OP_MIDDLE, 8'(qp), psn, 16'(mtu));
    end
    if (head.kind != KIND_READ)
      return response_descriptor(OP_ATOMIC_ACK, 8'(qp), head.psn, 0, 0, {$urandom, $urandom});
    if (span == 1)
      return response_descriptor(OP_ONLY, 8'(qp), head.psn, 16'(head.length));
    gen_in_read[qp] = 1;
    gen_segment_psn[qp] = psn_add(head.psn, 1);
    return response_descriptor(OP_FIRST, 8'(qp), head.psn, 16'(mtu));
  endfunction

  function bit [255:0] gen_filler(int tap);
    int qp;
    int unsigned distance;
    if (tap == 1)
      return response_descriptor(OP_ACK, 8'($urandom_range(255)), 24'($urandom), 0, $urandom_range(1) ? 8'h00 : 8'h20);
    if (gen_by_due)
      return request_descriptor(8'h04, 8'($urandom_range(255)), 24'($urandom), 0, 0);
    qp = $urandom_range(255);
    // near the retained records mostly, anywhere in the window now and then
    distance = $urandom_range(3) == 0 ? $urandom_range(PSN_HALF - 1, 1) : $urandom_range(16, 1);
    if (gen_enabled[qp] && model.qp_state[qp].retained)
      return request_descriptor(OP_READ, 8'(qp), psn_diff(model.qp_state[qp].next_psn, 24'(distance)),
                                0, $urandom_range(4096));
    return request_descriptor(8'h04, 8'($urandom_range(255)), 24'($urandom), 0, 0);
  endfunction

  function bit gen_next(int tap, output bit [255:0] data);
    int chosen;
    chosen = -1;
    if (gen_by_due)
      chosen = gen_earliest(tap);
    else
      for (int n = 0; n < 256; n++)
        if (chosen < 0 && gen_eligible(tap, (gen_pointer[tap] + n) & 255))
          chosen = (gen_pointer[tap] + n) & 255;
    if (chosen >= 0) begin
      // Staying on the QP now and then gives back-to-back segments of one read
      if (!gen_by_due) begin
        if ($urandom_range(99) >= gen_repeat_percent[tap])
          gen_pointer[tap] = (chosen + 1) & 255;
      end
      // Separate statements, because the simulator may merge an if-else of two assignments into one
      // conditional expression and then call both impure functions
      if (tap == 0)
        make_request(chosen);
      if (tap == 1)
        make_response(chosen);
      data = gen_data;
      gen_offered[chosen] = 1;
      gen_last_scripted = 1;
      return 1;
    end
    gen_last_scripted = 0;
    if (gen_stop || !gen_fillers)
      return 0;
    data = gen_filler(tap);
    gen_filler_count[tap]++;
    return 1;
  endfunction

  function void gen_accepted(int tap, bit [255:0] data);
    int qp;
    qp = data[15:8];
    gen_offered[qp] = 0;
    if (tap == 0) begin
      if (gen_planned[qp] == 0) begin
        gen_phase[qp] = 2;
        gen_due_after(qp);
      end
    end else begin
      // An offer made before a core reset can still be taken after the generator restarts
      if (data[7:0] inside {OP_ONLY, OP_LAST, OP_ATOMIC_ACK} && gen_owed[qp].size() > 0)
        void'(gen_owed[qp].pop_front());
      if (model.outstanding(8'(qp)) == 0 && !gen_in_read[qp]) begin
        gen_phase[qp] = 0;
        gen_due_after(qp);
      end else if (gen_round_responses[qp] > 80) begin
        fail($sformatf("generator stuck on QP %0d", qp));
        gen_enabled[qp] = 0;
        gen_phase[qp] = 0;
      end
    end
  endfunction

  function void gen_reset();
    foreach (gen_phase[qp]) begin
      gen_phase[qp] = 0;
      gen_offered[qp] = 0;
      gen_in_read[qp] = 0;
      gen_ready_at[qp] = 0;
      gen_enabled[qp] = 0;
      gen_owed[qp].delete();
    end
    gen_stop = 0;
  endfunction

  function int gen_older_owed();
    int count;
    count = 0;
    foreach (gen_owed[qp])
      foreach (gen_owed[qp][k])
        if (gen_owed[qp][k] != gen_mix)
          count++;
    return count;
  endfunction

  // SCENARIO TASKS
  task cycles(input int count);
    repeat (count) @(tick);
  endtask

  // Fields that a descriptor's opcode does not use carry random bits, which the log must still keep
  function bit [255:0] with_noise(int tap, bit [255:0] data);
    bit [7:0] opcode;
    opcode = data[7:0];
    if (tap == 0) begin
      data[63:41] = 23'($urandom);
      data[255:224] = $urandom;
      if (opcode != OP_READ)
        data[95:64] = $urandom;
    end else begin
      data[255:128] = {$urandom, $urandom, $urandom, $urandom};
      if (opcode != OP_ACK)
        data[47:40] = 8'($urandom);
      if (!(opcode inside {OP_FIRST, OP_MIDDLE, OP_LAST, OP_ONLY}))
        data[63:48] = 16'($urandom);
      if (opcode != OP_ATOMIC_ACK)
        data[127:64] = {$urandom, $urandom};
    end
    return data;
  endfunction

  task push(input int tap, input bit [255:0] data, input int want = -1, input int idle = 0);
    data = with_noise(tap, data);
    tap_queue[tap].push_back('{data: data, idle: idle, want: want, generated: 0, ambiguous: 0});
  endtask

  task request(input bit [7:0] opcode, input bit [7:0] qp, input bit [23:0] psn, input int want = -1,
                         input bit fence = 0, input bit [31:0] length = 0, input int idle = 0);
    push(0, request_descriptor(opcode, qp, psn, fence, length, {$urandom, $urandom}, {$urandom, $urandom}), want, idle);
  endtask

  task response(input bit [7:0] opcode, input bit [7:0] qp, input bit [23:0] psn, input int want = -1,
                          input bit [15:0] payload = 0, input bit [63:0] original = 0, input bit [7:0] syndrome = 0,
                          input int idle = 0);
    push(1, response_descriptor(opcode, qp, psn, payload, syndrome, original), want, idle);
  endtask

  function bit taps_empty();
    return tap_queue[0].size() == 0 && tap_queue[1].size() == 0 && !offer[0] && !offer[1] &&
           expect_queue[0].size() == 0 && expect_queue[1].size() == 0 && !vd_beat_pending;
  endfunction

  // Every offered descriptor accepted and judged, then the taps rest long enough to order them
  task settle(input int limit = 20000);
    longint start;
    start = cycle;
    while (!taps_empty()) begin
      @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: queues %0d/%0d, offers %0d/%0d, verdicts owed %0d/%0d",
                       limit, tap_queue[0].size(), tap_queue[1].size(), offer[0], offer[1],
                       expect_queue[0].size(), expect_queue[1].size()));
        for (int tap = 0; tap < 2; tap++) begin
          tap_queue[tap].delete();
          expect_queue[tap].delete();
        end
        break;
      end
    end
    cycles(SETTLE_CYCLES);
  endtask

  // One descriptor alone, for the latency figure
  task alone(input int tap, input bit [255:0] data, input int want);
    push(tap, data, want);
    settle();
  endtask

  task wait_taps_ready(input int limit = 5000);
    longint start;
    start = cycle;
    while (!(rq_tready && rs_tready)) begin
      @(tick);
      if (cycle - start > limit) begin
        fail("the taps never became ready");
        break;
      end
    end
  endtask

  function bit [31:0] setup_word(bit [7:0] qp, bit [2:0] mtu_code, bit monitor);
    return {15'd0, monitor, 5'd0, mtu_code, qp};
  endfunction

  // A QP setup whose place among the descriptors is the first edge on which both taps are held
  task setup_qp(input bit [7:0] qp, input bit [2:0] mtu_code, input bit monitor = 1);
    longint start;
    setup_watch_qp = qp;
    setup_watch_mtu = mtu_code;
    setup_watch_monitor = monitor;
    setup_watch = 1;
    reg_write(REG_QP_SETUP, setup_word(qp, mtu_code, monitor));
    start = cycle;
    while (setup_watch || hold_open) begin
      @(tick);
      if (cycle - start > 60) begin
        fail($sformatf("no hold of both taps seen for the setup of QP %0d", qp));
        if (setup_watch)
          model.setup(qp, mtu_code, monitor);
        setup_watch = 0;
        hold_open = 0;
      end
    end
  endtask

  // Setups posted back to back while the taps are idle
  task setup_many(input bit [7:0] first, input int count, input int mtu_code = -1, input bit monitor = 1);
    for (int k = 0; k < count; k++) begin
      bit [7:0] qp;
      bit [2:0] code;
      bit [7:0] tag;
      qp = 8'(first + k);
      code = mtu_code < 0 ? 3'($urandom_range(5, 1)) : 3'(mtu_code);
      ring_issue(1, REG_QP_SETUP, setup_word(qp, code, monitor), tag, 1, RING_OK, 0, 0,
                 $sformatf("setup of QP %0d", qp));
      model.setup(qp, code, monitor);
    end
    ring_wait_all();
    cycles(SETTLE_CYCLES);
  endtask

  task check_counters(input string where);
    for (int code = 0; code < 16; code++) begin
      reg_expect(16'(REG_REQ_COUNT + 4 * code), model.request_count[code],
                 $sformatf("%s: request counter %0d (%s)", where, code, request_class_name(4'(code))));
      reg_expect(16'(REG_RSP_COUNT + 4 * code), model.response_count[code],
                 $sformatf("%s: response counter %0d (%s)", where, code, response_class_name(4'(code))));
    end
    ring_wait_all();
  endtask

  int log_start_request;      // violations of each lane before the last log clear
  int log_start_response;

  task clear_counters_and_log();
    reg_write(REG_CONTROL, 32'h3);
    model.clear_counters();
    log_start_request = model.request_violations.size();
    log_start_response = model.response_violations.size();
  endtask

  task read_log_entry(input int index, output bit [255:0] entry);
    bit [7:0] tag[8];
    int       status;
    bit [31:0] word;
    reg_write(REG_LOG_INDEX, index);
    for (int w = 0; w < 8; w++)
      ring_issue(0, 16'(REG_LOG_DATA + 4 * w), 0, tag[w]);
    for (int w = 0; w < 8; w++) begin
      ring_wait(tag[w], status, word);
      if (status != RING_OK)
        fail($sformatf("LOG_DATA word %0d answered with status %0d", w, status));
      entry[32 * w +: 32] = word;
    end
  endtask

  function bit log_word_matches(int lane, int index, bit [255:0] word);
    if (lane == 0)
      return model.request_violations[index] == word;
    return model.response_violations[index] == word;
  endfunction

  // The newest entries, oldest first, split by lane, must be in lane order. Exact when nothing was dropped.
  task check_log(input string where, input bit exact);
    bit [31:0]  logged;
    bit [31:0]  dropped_request;
    bit [31:0]  dropped_response;
    int         counted_request;
    int         counted_response;
    int         readable;
    bit [255:0] lane_entries[2][$];
    int         position[2];

    counted_request = model.request_violations.size() - log_start_request;
    counted_response = model.response_violations.size() - log_start_response;
    reg_read(REG_LOG_COUNT, logged);
    reg_read(REG_REQ_LOG_DROP, dropped_request);
    reg_read(REG_RSP_LOG_DROP, dropped_response);
    note($sformatf("%s: %0d + %0d violations, log count %0d, dropped %0d + %0d", where, counted_request,
                   counted_response, logged, dropped_request, dropped_response));
    if (exact && (dropped_request != 0 || dropped_response != 0 || logged != counted_request + counted_response))
      fail($sformatf("%s: log count %0d and drops %0d + %0d, expected %0d and none", where, logged,
                     dropped_request, dropped_response, counted_request + counted_response));
    if (logged + dropped_request + dropped_response != counted_request + counted_response)
      fail($sformatf("%s: logged %0d plus dropped %0d + %0d is not the %0d violations counted", where, logged,
                     dropped_request, dropped_response, counted_request + counted_response));

    readable = logged > 64 ? 64 : logged;
    for (int n = logged - readable + 1; n <= logged; n++) begin
      bit [255:0] entry;
      read_log_entry(n % 64, entry);
      lane_entries[entry[5]].push_back(entry);
    end
    if (logged <= 64) begin
      if (lane_entries[0].size() + dropped_request != counted_request)
        fail($sformatf("%s: request lane logged %0d and dropped %0d of %0d", where, lane_entries[0].size(),
                       dropped_request, counted_request));
      if (lane_entries[1].size() + dropped_response != counted_response)
        fail($sformatf("%s: response lane logged %0d and dropped %0d of %0d", where, lane_entries[1].size(),
                       dropped_response, counted_response));
    end

    // Each lane's entries in order within its own violations
    for (int lane = 0; lane < 2; lane++) begin
      int first;
      int last;
      int k;
      first = lane == 0 ? log_start_request : log_start_response;
      last = lane == 0 ? model.request_violations.size() : model.response_violations.size();
      if (exact)
        first = last - lane_entries[lane].size();
      k = first;
      foreach (lane_entries[lane][e]) begin
        while (k < last && !log_word_matches(lane, k, lane_entries[lane][e]))
          k++;
        if (k >= last || (exact && k != first + e)) begin
          fail($sformatf("%s: log entry 0x%064h of lane %0d is not the expected violation", where,
                         lane_entries[lane][e], lane));
          break;
        end
        k++;
      end
    end
  endtask

  // RUN START
  task start_run();
    int        status;
    bit [31:0] value;
    int        tries;

    // Both resets fall before the first clock edges, so the synchronizers clear at once from any power-up state
    #0.2;
    set_core_reset(0);
    set_ring_reset(0);
    #20;
    set_ring_reset(1);
    #3.1;
    set_core_reset(1);
    wait_taps_ready();
    note($sformatf("taps ready %0d cycles after the core reset", taps_ready_cycle - core_release_cycle));

    // The node may answer NOT_READY for a few ring cycles after the taps are ready
    tries = 0;
    do begin
      ring_access_now(0, REG_ID, 0, status, value);
      tries++;
    end while (status == RING_NOT_READY && tries < 40);
    if (status != RING_OK || value != ID_VALUE)
      fail($sformatf("ID read status %0d value 0x%08h", status, value));
    reg_read(REG_STATUS, value);
    if (value[0] != 1)
      fail($sformatf("STATUS 0x%08h after the sweep", value));
    reg_read(REG_PARAMS, value);
    tracker_entries = value[7:0];
    model.tracker_entries = tracker_entries;
    note($sformatf("TRACKER_ENTRIES %0d", tracker_entries));
    if (tracker_entries == 0)
      fail("PARAMS gives no tracker entries");
  endtask

  task finish_run();
    settle();
    ring_wait_all();
    cycles(10);
    $display("verdicts: %0d requests, %0d responses, largest latency %0d cycles, ring answers %0d, forwarded %0d",
             accepted_total[0], accepted_total[1], max_latency, ring_answers, ring_forwarded);
    for (int lane = 0; lane < 2; lane++) begin
      string line;
      line = lane == 0 ? "request classes:" : "response classes:";
      for (int code = 0; code < 16; code++)
        if (class_seen[lane][code] > 0)
          line = {line, $sformatf(" %s %0d", lane == 0 ? request_class_name(4'(code)) : response_class_name(4'(code)),
                                  class_seen[lane][code])};
      $display("%s", line);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // LATENCY
  task run_latency();
    int unsigned entries;
    bit [7:0]    a;
    bit [7:0]    first;

    a = 1;
    setup_many(1, 1, 1);

    // request classes
    alone(0, request_descriptor(8'h04, a, 0, 0, 0), RQ_IGNORED);
    alone(0, request_descriptor(OP_READ, 200, 0, 0, 10), RQ_UNMONITORED);
    alone(0, request_descriptor(OP_READ, a, 100, 0, 1000), RQ_OK);
    alone(0, request_descriptor(OP_READ, a, 101, 0, 1000), RQ_RETRY);
    alone(0, request_descriptor(OP_CMP_SWAP, a, 110, 1, 0, 64'h5, 64'h6), RQ_FENCE);
    alone(0, request_descriptor(OP_FETCH_ADD, a, 111, 0, 0, 64'h7), RQ_OK);
    alone(0, request_descriptor(OP_READ, a, 120, 0, 100), RQ_OK);
    alone(0, request_descriptor(OP_READ, a, 130, 0, 100), RQ_OVERFLOW);

    // response classes, replays included
    alone(1, response_descriptor(8'h06, a, 0), RS_IGNORED);
    alone(1, response_descriptor(OP_ONLY, 200, 0, 10), RS_UNMONITORED);
    alone(1, response_descriptor(OP_ACK, a, 100, 0, 8'h00), RS_IGNORED);
    alone(1, response_descriptor(OP_MIDDLE, a, 99, 256), RS_OPCODE);
    alone(1, response_descriptor(OP_FIRST, a, 100, 256), RS_OK);
    alone(1, response_descriptor(OP_MIDDLE, a, 105, 256), RS_PSN);
    alone(1, response_descriptor(OP_MIDDLE, a, 101, 256), RS_OK);
    alone(1, response_descriptor(OP_MIDDLE, a, 102, 200), RS_LENGTH);
    alone(1, response_descriptor(OP_MIDDLE, a, 103, 256), RS_OPCODE);
    alone(1, response_descriptor(OP_LAST, a, 103, 232), RS_OK);
    alone(1, response_descriptor(OP_ATOMIC_ACK, a, 110, 0, 0, 64'h1111), RS_OK);
    alone(1, response_descriptor(OP_ATOMIC_ACK, a, 110, 0, 0, 64'h1111), RS_REPLAY);
    alone(1, response_descriptor(OP_ATOMIC_ACK, a, 110, 0, 0, 64'h2222), RS_REPLAY_VALUE);
    alone(1, response_descriptor(OP_FIRST, a, 100, 256), RS_REPLAY);
    alone(1, response_descriptor(OP_MIDDLE, a, 101, 256), RS_REPLAY);
    alone(1, response_descriptor(OP_LAST, a, 103, 232), RS_REPLAY);
    alone(1, response_descriptor(OP_ONLY, a, 100, 1000), RS_REPLAY);
    alone(1, response_descriptor(OP_ONLY, a, 111, 0), RS_OPCODE);
    alone(1, response_descriptor(OP_ATOMIC_ACK, a, 115, 0), RS_PSN);
    alone(1, response_descriptor(OP_ATOMIC_ACK, a, 50, 0), RS_REPLAY);
    alone(1, response_descriptor(OP_ATOMIC_ACK, a, 111, 0, 0, 64'h33), RS_OK);
    alone(1, response_descriptor(OP_ONLY, a, 120, 99), RS_LENGTH);
    alone(1, response_descriptor(OP_ONLY, a, 121, 10), RS_UNEXPECTED);
    alone(1, response_descriptor(OP_ACK, a, 121, 0, 8'h60), RS_NAK_SEQUENCE);
    alone(0, request_descriptor(OP_READ, a, 140, 0, 512), RQ_OK);
    alone(1, response_descriptor(OP_FIRST, a, 140, 256), RS_OK);
    alone(1, response_descriptor(OP_ONLY, a, 141, 256), RS_INCOMPLETE);
    alone(0, request_descriptor(OP_READ, a, 150, 0, 10), RQ_OK);
    alone(1, response_descriptor(OP_ACK, a, 150, 0, 8'h61), RS_NAK_FATAL);

    // every tracker entry taken, then one more read
    entries = tracker_entries;
    first = 10;
    setup_many(first, entries + 1, 1);
    for (int k = 0; k <= entries; k++)
      alone(0, request_descriptor(OP_READ, 8'(first + k), 0, 0, 512), RQ_OK);
    for (int k = 0; k < entries; k++)
      alone(1, response_descriptor(OP_FIRST, 8'(first + k), 0, 256), RS_OK);
    alone(1, response_descriptor(OP_FIRST, 8'(first + entries), 0, 256), RS_TRACKER_FULL);
    alone(1, response_descriptor(OP_LAST, 8'(first + entries), 1, 256), RS_UNTRACKED);
    for (int k = 0; k < entries; k++)
      push(1, response_descriptor(OP_LAST, 8'(first + k), 1, 256), RS_OK, 2);
    settle();

    foreach (class_seen[lane, code])
      if ((lane == 0 ? code inside {0, 1, 2, 3, 8, 9} : code <= 13) && class_seen[lane][code] == 0)
        fail($sformatf("lane %0d class %0d was never produced", lane, code));
    for (int lane = 0; lane < 2; lane++)
      for (int code = 0; code < 16; code++)
        if (class_seen[lane][code] > 0)
          note($sformatf("latency %s %s: %0d cycles", lane == 0 ? "request" : "response",
                         lane == 0 ? request_class_name(4'(code)) : response_class_name(4'(code)),
                         class_latency[lane][code]));
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > 9)
      fail($sformatf("uncontended latency of %0d cycles is above 9", max_latency));
  endtask

  // WORKLOAD AND BURST
  task measure_window(input string name, input int window, output real rate, input bit full_rate = 0);
    longint   start_accepted[2];
    longint   start_idle[2];
    longint   start_not_ready[2];
    longint   start_responses[4];
    realtime  start_time;
    real      tap_rate[2];
    realtime  span;

    @(tick);
    start_time = $realtime;
    for (int tap = 0; tap < 2; tap++) begin
      start_accepted[tap] = accepted_total[tap];
      start_idle[tap] = no_offer_edges[tap];
      start_not_ready[tap] = not_ready_edges[tap];
    end
    start_responses = responses_by_kind;
    cycles(window);
    span = $realtime - start_time;
    foreach (window_responses[kind])
      window_responses[kind] = responses_by_kind[kind] - start_responses[kind];
    for (int tap = 0; tap < 2; tap++) begin
      tap_rate[tap] = real'(accepted_total[tap] - start_accepted[tap]) / span;
      if (no_offer_edges[tap] != start_idle[tap])
        fail($sformatf("%s: tap %0d went %0d cycles without an offer", name, tap, no_offer_edges[tap] - start_idle[tap]));
      if (full_rate && not_ready_edges[tap] != start_not_ready[tap])
        fail($sformatf("%s: tap %0d was not ready in %0d cycles, where no record bank is contended", name, tap,
                       not_ready_edges[tap] - start_not_ready[tap]));
    end
    rate = tap_rate[0] < tap_rate[1] ? tap_rate[0] : tap_rate[1];
    $display("window %s: %0d cycles, requests %0.4f/ns, responses %0.4f/ns, fillers %0d/%0d", name, window,
             tap_rate[0], tap_rate[1], gen_filler_count[0], gen_filler_count[1]);
  endtask

  task start_generator(input mix_e mix);
    gen_reset();
    gen_mix = mix;
    foreach (gen_enabled[qp]) begin
      gen_enabled[qp] = model.qp_state[qp].monitored;
      gen_start_psn[qp] = qp % 5 == 0 ? 24'hFFFFF0 + 24'($urandom_range(15)) : 24'($urandom);
      if (gen_by_due)
        gen_tie[qp] = $urandom;
    end
    gen_on = 1;
  endtask

  task stop_generator();
    longint start;
    gen_stop = 1;
    start = cycle;
    while (!gen_idle()) begin
      @(tick);
      if (cycle - start > 40000) begin
        fail("generator rounds did not finish");
        break;
      end
    end
    gen_on = 0;
    settle();
  endtask

  // Eight rounds of atomics or reads of all 256 QPs in step, with both taps offered every cycle
  task in_step(input bit atomic, input string name, output real rate);
    longint start;

    step_atomic = atomic;
    step_total = 256 * 8;
    step_issued = '{0, 0};
    step_accepted_at.delete();
    step_answered_at.delete();
    step_fillers = '{0, 0};
    step_on = 1;
    start = cycle;
    while (step_issued[1] < 64)
      @(tick);
    measure_window(name, 1200, rate);
    while (step_issued[1] < step_total && cycle - start < 30000)
      @(tick);
    if (step_issued[1] < step_total)
      fail($sformatf("%s: the stream did not finish", name));
    step_on = 0;
    note($sformatf("%s: %0d requests and responses, %0d request and %0d response fillers", name, step_total,
                   step_fillers[0], step_fillers[1]));
    settle();
    step_first_round += 8;
  endtask

  // The response tap runs hundreds of responses behind the request tap, and a round can straddle the change of
  // mix, so the window waits until every request drawn under the previous mix has been answered. It must then
  // take scripted responses of its own kind only.
  task single_kind_window(input mix_e mix, input string name, output real rate);
    longint         start;
    response_kind_e own;
    longint         others;

    gen_mix = mix;
    start = cycle;
    while (gen_older_owed() > 0) begin
      @(tick);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: %0d requests drawn under the previous mix still owe responses after 20000 cycles", name,
                       gen_older_owed()));
        break;
      end
    end
    note($sformatf("%s: last response of the previous mix taken after %0d cycles", name, cycle - start));
    cycles(200);
    measure_window(name, 4000, rate);

    $display("window %s: responses taken %0d Only, %0d First/Middle/Last, %0d Atomic Acknowledge, %0d fillers", name,
             window_responses[RESPONSE_ONLY], window_responses[RESPONSE_SEGMENT], window_responses[RESPONSE_ATOMIC],
             window_responses[RESPONSE_FILLER]);
    own = mix == MIX_ONLY ? RESPONSE_ONLY : RESPONSE_ATOMIC;
    others = window_responses[RESPONSE_ONLY] + window_responses[RESPONSE_SEGMENT] + window_responses[RESPONSE_ATOMIC] -
             window_responses[own];
    if (others > 0)
      fail($sformatf("%s: the window took %0d scripted responses of another kind", name, others));
  endtask

  task run_workload();
    real rate;
    real lowest;

    setup_many(0, 256);
    step_first_round = 0;
    in_step(1, "in step, atomics", lowest);
    in_step(0, "in step, reads", rate);
    if (rate < lowest)
      lowest = rate;
    start_generator(MIX_MIXED);
    cycles(300);
    measure_window("mixed", 4000, rate);
    if (rate < lowest)
      lowest = rate;
    single_kind_window(MIX_ONLY, "single-segment reads", rate);
    if (rate < lowest)
      lowest = rate;
    single_kind_window(MIX_ATOMIC, "atomics", rate);
    if (rate < lowest)
      lowest = rate;
    stop_generator();
    $display("FIGURE line_gdps %0.4f", lowest);
    check_counters("after the workload");
    check_log("after the workload", 1);
  endtask

  // Requests write the record banks while the response tap carries only Middles, which read none
  task run_burst();
    int unsigned reads;
    int          middles;
    real         rate;
    real         rate_bank0;

    reads = tracker_entries < 32 ? tracker_entries : 32;
    setup_many(0, reads, 1);
    setup_many(64, 192);
    for (int qp = 0; qp < reads; qp++)
      push(0, request_descriptor(OP_READ, 8'(qp), 24'(qp * 1000), 0, 256 * 60), RQ_OK);
    settle();
    for (int qp = 0; qp < reads; qp++)
      push(1, response_descriptor(OP_FIRST, 8'(qp), 24'(qp * 1000), 256), RS_OK);
    settle();

    for (int round = 0; round < 4; round++)
      for (int qp = 64; qp < 256; qp++) begin
        bit [23:0] psn;
        psn = 24'(qp * 4096 + round * 8);
        case ((qp + round) % 3)
          0: push(0, request_descriptor(OP_READ, 8'(qp), psn, 0, 200), RQ_OK);
          1: push(0, request_descriptor(OP_CMP_SWAP, 8'(qp), psn, 0, 0, {$urandom, $urandom}), RQ_OK);
          default: push(0, request_descriptor(OP_FETCH_ADD, 8'(qp), psn, 0, 0, {$urandom, $urandom}), RQ_OK);
        endcase
      end
    middles = 0;
    for (int segment = 1; segment < 59 && middles < 800; segment++)
      for (int qp = 0; qp < reads; qp++) begin
        push(1, response_descriptor(OP_MIDDLE, 8'(qp), 24'(qp * 1000 + segment), 256), RS_OK);
        middles++;
      end
    measure_window("burst", 700, rate, 1);
    settle();
    burst_on_bank0(rate_bank0);
    if (rate_bank0 < rate)
      rate = rate_bank0;
    $display("FIGURE peak_gdps %0.4f", rate);
    segments_beside_writes();
    check_counters("after the burst");
  endtask

  // Requests aimed at record bank 0, one from each QP of the pool in turn
  int pool_next;

  task bank0_request(input int idle = 0);
    if (pool_next > 255)
      fail("no QP of the pool is left for a write on bank 0");
    request(OP_READ, 8'(pool_next), 0, RQ_OK, 0, 10, idle);
    pool_next++;
  endtask

  task fill_pool();
    setup_many(64, 192, 1);
    aim_at_bank(64, 255);
    pool_next = 64;
  endtask

  // Both taps every cycle on one bank: requests write bank 0 while Middles of reads whose head record is in
  // bank 0 pass more than four cycles behind their First, so that they read no bank
  task burst_on_bank0(output real rate);
    bit [7:0]  readers[$];
    bit [23:0] psn[4];
    longint    not_ready[2];

    setup_many(0, 64, 1);
    fill_pool();
    for (int qp = 0; qp < 64 && readers.size() < 4; qp++)
      if (bank_hash(8'(qp)) == 0)
        readers.push_back(8'(qp));
    foreach (readers[k]) begin
      psn[k] = 24'(1000 * k + 7);
      request(OP_READ, readers[k], psn[k], RQ_OK, 0, 256 * 40);
    end
    settle();
    foreach (readers[k])
      response(OP_FIRST, readers[k], psn[k], RS_OK, 256);
    settle();
    not_ready = not_ready_edges;
    for (int n = 0; n < 4 * 38; n++) begin
      response(OP_MIDDLE, readers[n % 4], psn_add(psn[n % 4], 1 + n / 4), RS_OK, 256);
      if (n < 160)
        bank0_request();
    end
    measure_window("burst on bank 0", 140, rate, 1);
    foreach (readers[k])
      response(OP_LAST, readers[k], psn_add(psn[k], 39), RS_OK, 256);
    settle();
    full_rate_since(not_ready, "burst on bank 0");
  endtask

  // A First and the segments right behind it read the banks of slots c and c + 1 at most, so request writes
  // to the two other banks never wait. Later segments read none, so writes to the head bank itself don't
  // wait either once the First is four cycles ahead.
  task segments_beside_writes();
    int head_bank[3] = '{2, 1, 0};
    int delay[3] = '{0, 0, 8};
    bit taken[256];

    fill_pool();
    for (int trial = 0; trial < 3; trial++) begin
      bit [7:0] reader;
      longint   not_ready[2];
      reader = 0;
      for (int qp = 63; qp >= 16; qp--)
        if (bank_hash(8'(qp)) == head_bank[trial] && !taken[qp])
          reader = 8'(qp);
      taken[reader] = 1;
      request(OP_READ, reader, 500, RQ_OK, 0, 256 * 12);
      settle();
      not_ready = not_ready_edges;
      response(OP_FIRST, reader, 500, RS_OK, 256);
      for (int k = 1; k < 11; k++)
        response(OP_MIDDLE, reader, 24'(500 + k), RS_OK, 256);
      response(OP_LAST, reader, 511, RS_OK, 256);
      for (int n = 0; n < 24; n++)
        bank0_request(n == 0 ? delay[trial] : 0);
      settle();
      full_rate_since(not_ready, $sformatf("segments of a read with its head in bank %0d beside writes to bank 0",
                                           head_bank[trial]));
    end
  endtask

  // Neither tap may have dropped tready on an offer since the snapshot
  function void full_rate_since(longint not_ready[2], string name);
    for (int tap = 0; tap < 2; tap++)
      if (not_ready_edges[tap] != not_ready[tap])
        fail($sformatf("%s: tap %0d was not ready in %0d cycles, where no record bank is contended", name, tap,
                       not_ready_edges[tap] - not_ready[tap]));
  endfunction

  // RATES
  // Random-order and one-bank workloads for make rates, outside the sign-off runs. A window's counts are summed
  // over its spans, each from a rate_mark to the next rate_add.

  longint  rate_base_accepted[2];
  longint  rate_base_not_ready[2];
  longint  rate_base_idle[2];
  longint  rate_base_fillers[2];
  realtime rate_base_time;
  longint  rate_base_cycle;
  longint  rate_accepted[2];
  longint  rate_offered[2];
  longint  rate_idle[2];
  longint  rate_fillers[2];
  realtime rate_span;
  longint  rate_cycles;

  function void rate_clear();
    rate_accepted = '{0, 0};
    rate_offered = '{0, 0};
    rate_idle = '{0, 0};
    rate_fillers = '{0, 0};
    rate_span = 0;
    rate_cycles = 0;
  endfunction

  function void rate_mark();
    rate_base_time = $realtime;
    rate_base_cycle = cycle;
    rate_base_accepted = accepted_total;
    rate_base_not_ready = not_ready_edges;
    rate_base_idle = no_offer_edges;
    rate_base_fillers = gen_filler_count;
  endfunction

  function void rate_add();
    rate_span += $realtime - rate_base_time;
    rate_cycles += cycle - rate_base_cycle;
    for (int tap = 0; tap < 2; tap++) begin
      rate_accepted[tap] += accepted_total[tap] - rate_base_accepted[tap];
      rate_offered[tap] += accepted_total[tap] - rate_base_accepted[tap] + not_ready_edges[tap] -
                           rate_base_not_ready[tap];
      rate_idle[tap] += no_offer_edges[tap] - rate_base_idle[tap];
      rate_fillers[tap] += gen_filler_count[tap] - rate_base_fillers[tap];
    end
  endfunction

  // Taps in the mask must have been offered a descriptor at every edge of the window
  function void rate_report(string name, string figure, bit [1:0] taps, bit [1:0] always_offered);
    real per_ns[2];
    real per_offer[2];
    for (int tap = 0; tap < 2; tap++) begin
      per_ns[tap] = rate_span > 0 ? real'(rate_accepted[tap]) / rate_span : 0.0;
      per_offer[tap] = rate_offered[tap] > 0 ? real'(rate_accepted[tap]) / real'(rate_offered[tap]) : 0.0;
      if (always_offered[tap] && rate_idle[tap] != 0)
        fail($sformatf("%s: tap %0d went %0d cycles without an offer", name, tap, rate_idle[tap]));
      if (taps[tap] && rate_accepted[tap] == 0)
        fail($sformatf("%s: tap %0d accepted nothing in the window", name, tap));
    end
    $display("window %s: %0d cycles, requests %0.4f/ns, responses %0.4f/ns, accepted per offered cycle %0.4f/%0.4f, fillers %0d/%0d",
             name, rate_cycles, per_ns[0], per_ns[1], per_offer[0], per_offer[1], rate_fillers[0], rate_fillers[1]);
    for (int tap = 0; tap < 2; tap++)
      if (taps[tap]) begin
        string label;
        label = tap == 0 ? "request" : "response";
        $display("RATE %s_%s_gdps %0.4f", figure, label, per_ns[tap]);
        $display("RATE %s_%s_per_offer %0.4f", figure, label, per_offer[tap]);
      end
  endfunction

  // Generator rounds on all 256 QPs, each tap serving the QPs in the order in which they fell due
  task rates_random(input mix_e mix, input string name, input string figure);
    setup_many(0, 256);
    gen_by_due = 1;
    start_generator(mix);
    cycles(2000);
    rate_clear();
    rate_mark();
    cycles(8000);
    rate_add();
    rate_report(name, figure, 2'b11, 2'b11);
    stop_generator();
    gen_by_due = 0;
  endtask

  // QPs of offset 0 start at slot 0 after their setup, so every access of a round lands on one bank
  task bank_qps(output bit [7:0] qps[$]);
    qps.delete();
    for (int qp = 0; qp < 256; qp++)
      if (bank_hash(8'(qp)) == 0)
        qps.push_back(8'(qp));
    setup_list(qps, 1);
  endtask

  // Each accepted request gets the response that completes it, due echo_delay edges later, in request order
  bit        echo_on;
  int        echo_delay;
  tap_item_t echo_queue[$];
  longint    echo_due[$];

  // The Only or Atomic Acknowledge that completes a read or atomic request
  function bit [255:0] completing_response(bit [255:0] request_data);
    if (request_data[7:0] == OP_READ)
      return response_descriptor(OP_ONLY, request_data[15:8], request_data[39:16], 16'(request_data[95:64]));
    return response_descriptor(OP_ATOMIC_ACK, request_data[15:8], request_data[39:16], 0, 0, {$urandom, $urandom});
  endfunction

  function void echo_request(bit [255:0] data);
    echo_queue.push_back('{data: completing_response(data), idle: 0, want: RS_OK, generated: 0, ambiguous: 0});
    echo_due.push_back(cycle + echo_delay);
  endfunction

  task bank_round(input bit [7:0] qps[$], input int round, input bit atomic);
    bit [7:0] opcode;
    opcode = !atomic ? OP_READ : round % 2 ? OP_FETCH_ADD : OP_CMP_SWAP;
    foreach (qps[k])
      request(opcode, qps[k], 24'(4096 * qps[k] + round), RQ_OK, 0, 100);
  endtask

  // Six rounds of requests back to back, each answered 24 edges after its acceptance. The window runs from the
  // start of round 1 to the end of round 4, while both taps are loaded.
  task rates_in_step(input bit atomic, input string name, input string figure);
    bit [7:0] qps[$];
    longint   first;
    longint   start;

    bank_qps(qps);
    echo_delay = 24;
    echo_on = 1;
    first = accepted_total[0];
    for (int round = 0; round < 6; round++)
      bank_round(qps, round, atomic);
    while (accepted_total[0] < first + qps.size())
      @(tick);
    rate_clear();
    rate_mark();
    while (accepted_total[0] < first + 5 * qps.size())
      @(tick);
    rate_add();
    rate_report(name, figure, 2'b11, 2'b01);
    start = cycle;
    while ((tap_queue[0].size() > 0 || offer[0] || echo_queue.size() > 0) && cycle - start < 20000)
      @(tick);
    if (echo_queue.size() > 0)
      fail($sformatf("%s: %0d responses were never offered", name, echo_queue.size()));
    echo_queue.delete();
    echo_due.delete();
    echo_on = 0;
    settle();
  endtask

  // Each round's requests are accepted and judged before its responses run back to back, with the request
  // tap idle, so that no record write meets the head reads
  task rates_quiet(input bit atomic, input string name, input string figure);
    bit [7:0] qps[$];

    bank_qps(qps);
    rate_clear();
    for (int round = 0; round < 6; round++) begin
      longint target;
      bank_round(qps, round, atomic);
      settle();
      foreach (qps[k])
        if (atomic)
          response(OP_ATOMIC_ACK, qps[k], 24'(4096 * qps[k] + round), RS_OK, 0, {$urandom, $urandom});
        else
          response(OP_ONLY, qps[k], 24'(4096 * qps[k] + round), RS_OK, 100);
      target = accepted_total[1] + qps.size();

      // The first response is on the tap after the next edge
      @(tick);
      rate_mark();
      while (accepted_total[1] < target)
        @(tick);
      rate_add();
      settle();
    end
    rate_report(name, figure, 2'b10, 2'b10);
  endtask

  // LATENCY SEARCH
  // A few QPs whose head records share one bank race requests of their own against their responses, while reads
  // of other QPs write that bank and vd_tready stays high. No QP has more than three records outstanding in either
  // order of a race, so each verdict is the same in both orders and the model judges it as in the other runs. Each
  // trial drains its QPs, which leaves them free for later trials. The counts come from a seed of the search's own.
  int           search_seed;
  int           search_cursor;
  bit           search_taken[256];
  int           search_longest[2];
  string        search_longest_text[2];
  search_item_t search_items[$];
  bit [255:0]   search_drain[$];

  function int search_draw(int low, int high);
    return $dist_uniform(search_seed, low, high);
  endfunction

  // Trials move QPs on to the following banks, so each trial takes the bank with the most drained QPs
  function int search_bank();
    int count[4];
    int bank;
    count = '{0, 0, 0, 0};
    for (int qp = 0; qp < 256; qp++)
      if (model.outstanding(8'(qp)) == 0)
        count[(int'(model.qp_state[qp].issue[1:0]) + bank_hash(8'(qp))) % 4]++;
    bank = 0;
    for (int k = 1; k < 4; k++)
      if (count[k] > count[bank])
        bank = k;
    return bank;
  endfunction

  // A drained QP, not yet used in this trial, whose next record lands on the bank
  function bit [7:0] search_qp(int bank);
    for (int k = 0; k < 256; k++) begin
      bit [7:0] qp;
      qp = 8'(search_cursor + k);
      if (!search_taken[qp] && model.outstanding(qp) == 0 &&
          (int'(model.qp_state[qp].issue[1:0]) + bank_hash(qp)) % 4 == bank) begin
        search_taken[qp] = 1;
        search_cursor = int'(qp) + 1;
        return qp;
      end
    end
    fail($sformatf("latency search: no drained QP is left for bank %0d", bank));
    return 0;
  endfunction

  function int search_add(int tap, bit [255:0] data, int at, int after = -1, int also = -1, int want = 0);
    search_items.push_back('{tap: tap, data: data, want: want, at: at, after: after, also: also, pushed: 0,
                             accepted: -1});
    return search_items.size() - 1;
  endfunction

  task search_trial(input int trial, input int bank);
    bit [7:0]  racers[$];
    int        segments[$];   // 0 for an atomic, else the segments of the read
    bit [31:0] lengths[$];
    bit [23:0] heads[$];
    int        order[$];
    int        acks;
    int        racer_count;
    int        at;
    int        first_at;
    int        lowest;
    longint    seen[2];
    longint    start;
    bit        waiting;

    foreach (search_taken[qp])
      search_taken[qp] = 0;
    search_items.delete();
    search_drain.delete();

    // HEAD RECORDS
    // Atomics come first, and the last one or two racers close the run with an Atomic Acknowledge, an Only, or
    // the segments of a read.
    acks = search_draw(3, 8);
    racer_count = acks + search_draw(1, 2);
    for (int k = 0; k < racer_count; k++) begin
      bit [7:0] qp;
      int       kind;
      qp = search_qp(bank);
      kind = k < acks ? 0 : search_draw(0, 5);
      kind = kind < 2 ? 0 : kind < 5 ? 1 : search_draw(2, 3);
      racers.push_back(qp);
      segments.push_back(kind);
      heads.push_back(model.qp_state[qp].next_psn);
      if (kind == 0) begin
        lengths.push_back(0);
        request(search_draw(0, 1) ? OP_FETCH_ADD : OP_CMP_SWAP, qp, heads[k], RQ_OK);
      end else begin
        lengths.push_back(32'(256 * (kind - 1) + search_draw(1, 256)));
        request(OP_READ, qp, heads[k], RQ_OK, 0, lengths[k]);
      end
      order.push_back(k);
    end
    settle();

    // Atomics in random order
    for (int k = acks - 1; k > 0; k--) begin
      int other;
      int kept;
      other = search_draw(0, k);
      kept = order[k];
      order[k] = order[other];
      order[other] = kept;
    end

    // RACE PLAN
    // Head responses and the reads that write the bank have planned edges. A racing request either has one too,
    // up to six edges ahead of its QP's head response, or follows that response's acceptance. A response to a
    // racing request follows both the request and the QP's response before it.
    at = search_draw(0, 13);
    first_at = at;
    lowest = at;
    foreach (order[n]) begin
      int        r;
      int        head;
      int        previous;
      int        answered;
      bit        drained;
      bit [7:0]  qp;
      bit [23:0] psn;

      r = order[n];
      qp = racers[r];
      if (segments[r] == 0) begin
        head = search_add(1, response_descriptor(OP_ATOMIC_ACK, qp, heads[r], 0, 0, {$urandom, $urandom}), at);
      end else if (segments[r] == 1) begin
        head = search_add(1, response_descriptor(OP_ONLY, qp, heads[r], 16'(lengths[r])), at);
      end else begin
        for (int s = 0; s < segments[r]; s++) begin
          bit [7:0]  opcode;
          bit [15:0] payload;
          opcode = s == 0 ? OP_FIRST : s == segments[r] - 1 ? OP_LAST : OP_MIDDLE;
          payload = s == segments[r] - 1 ? 16'(lengths[r] - 256 * (segments[r] - 1)) : 16'd256;
          head = search_add(1, response_descriptor(opcode, qp, psn_add(heads[r], s), payload), at);
          if (s < segments[r] - 1)
            at += search_draw(1, 2);
        end
      end

      // Requests of the same QP, the second one behind the first. Every closing racer has one.
      psn = model.qp_state[qp].next_psn;
      previous = -1;
      answered = head;
      drained = 0;
      for (int c = n < acks && search_draw(0, 3) > 0 ? 0 : search_draw(0, 2) == 0 ? 2 : 1; c > 0; c--) begin
        bit [255:0] data;
        int         racing;
        if (search_draw(0, 1))
          data = request_descriptor(OP_READ, qp, psn, 0, 32'(search_draw(1, 256)), 0, 0);
        else
          data = request_descriptor(search_draw(0, 1) ? OP_FETCH_ADD : OP_CMP_SWAP, qp, psn, 0, 0,
                                    {$urandom, $urandom}, {$urandom, $urandom});
        if (previous >= 0) begin
          racing = search_add(0, data, search_draw(0, 6), previous);
        end else if (search_draw(0, 1)) begin
          racing = search_add(0, data, at + search_draw(-6, 0));
          if (search_items[racing].at < lowest)
            lowest = search_items[racing].at;
        end else begin
          racing = search_add(0, data, search_draw(0, 4), head);
        end
        if (!drained && search_draw(0, 2) == 0) begin
          answered = search_add(1, completing_response(data), search_draw(0, 4), racing, answered);
        end else begin
          search_drain.push_back(completing_response(data));
          drained = 1;
        end
        previous = racing;
        psn = psn_add(psn, 1);
      end
      // Retries of the head's PSN keep a closing response waiting in stage 0, up to the request tap hold
      if (n >= acks && search_draw(0, 3) == 0) begin
        int retry_at;
        retry_at = at + search_draw(-4, 4);
        for (int k = search_draw(4, 16); k > 0; k--) begin
          void'(search_add(0, request_descriptor(OP_READ, qp, heads[r], 0, lengths[r], 0, 0), retry_at, -1, -1,
                           RQ_RETRY));
          if (retry_at < lowest)
            lowest = retry_at;
          retry_at += search_draw(1, 2);
        end
      end
      at += search_draw(1, 2);
    end

    // Reads of other QPs that write the bank
    at = first_at + search_draw(-13, 4);
    for (int k = search_draw(4, 14); k > 0; k--) begin
      bit [7:0]   qp;
      bit [255:0] data;
      qp = search_qp(bank);
      data = request_descriptor(OP_READ, qp, model.qp_state[qp].next_psn, 0, 10, 0, 0);
      void'(search_add(0, data, at));
      if (at < lowest)
        lowest = at;
      search_drain.push_back(completing_response(data));
      at += search_draw(1, 3);
    end

    foreach (search_items[k])
      if (search_items[k].after < 0)
        search_items[k].at -= lowest;

    // RACE
    // An item is pushed once it is due, and a tap offers it from the next edge on. Items due together keep the
    // order of the plan, except that a request due on a response goes ahead of the requests still queued.
    trace_start();
    start = cycle;
    seen = accepted_total;
    do begin
      waiting = 0;
      for (int tap = 0; tap < 2; tap++)
        if (accepted_total[tap] != seen[tap]) begin
          seen[tap] = accepted_total[tap];
          foreach (search_items[k])
            if (search_items[k].tap == tap && search_items[k].pushed && search_items[k].accepted < 0 &&
                search_items[k].data == expect_queue[tap][$].descriptor)
              search_items[k].accepted = cycle;
        end
      foreach (search_items[k]) begin
        bit     due;
        longint from;
        if (search_items[k].pushed)
          continue;
        due = 1;
        from = start;
        for (int d = 0; d < 2; d++) begin
          int other;
          other = d == 0 ? search_items[k].after : search_items[k].also;
          if (other >= 0 && search_items[other].accepted < 0)
            due = 0;
          else if (other >= 0 && search_items[other].accepted > from)
            from = search_items[other].accepted;
        end
        if (due && cycle >= from + search_items[k].at) begin
          tap_item_t item;
          search_items[k].data = with_noise(search_items[k].tap, search_items[k].data);
          search_items[k].pushed = 1;
          item = '{data: search_items[k].data, idle: 0, want: search_items[k].want, generated: 0, ambiguous: 0};
          if (search_items[k].tap == 0 && search_items[k].after >= 0)
            tap_queue[0].push_front(item);
          else
            tap_queue[search_items[k].tap].push_back(item);
        end else begin
          waiting = 1;
        end
      end
      if (waiting && cycle - start > 5000) begin
        fail($sformatf("latency search, trial %0d: a descriptor was never due", trial));
        waiting = 0;
      end
      if (waiting)
        @(tick);
    end while (waiting);
    settle();
    trace_on = 0;

    foreach (traced[k]) begin
      int    limit;
      int    tap;
      string text;
      tap = traced[k].tap;
      limit = tap == 0 ? REQUEST_CONTENDED_LIMIT : RESPONSE_CONTENDED_LIMIT;
      text = $sformatf("trial %0d on bank %0d, %s: %0d cycles", trial, bank,
                       descriptor_text(tap, traced[k].descriptor), traced[k].latency);
      if (traced[k].latency > limit)
        fail($sformatf("latency search, %s, more than %0d", text, limit));
      if (traced[k].latency > search_longest[tap]) begin
        search_longest[tap] = traced[k].latency;
        search_longest_text[tap] = text;
      end
    end

    // DRAIN
    foreach (search_drain[k])
      push(1, search_drain[k], RS_OK);
    settle();
  endtask

  task latency_search();
    int trials;
    int per_bank[4];
    trials = 1024;
    per_bank = '{0, 0, 0, 0};
    vd_ready_percent = 100;
    setup_many(0, 256, 1);
    search_seed = 1;
    search_cursor = 0;
    search_longest = '{0, 0};
    for (int trial = 0; trial < trials; trial++) begin
      int bank;
      bank = search_bank();
      per_bank[bank]++;
      search_trial(trial, bank);
    end
    note($sformatf("latency search: %0d trials, %0d/%0d/%0d/%0d on banks 0 to 3", trials, per_bank[0], per_bank[1],
                   per_bank[2], per_bank[3]));
    note($sformatf("latency search: longest request %s", search_longest_text[0]));
    note($sformatf("latency search: longest response %s", search_longest_text[1]));
    $display("RATE longest_request_latency %0d", search_longest[0]);
    $display("RATE longest_response_latency %0d", search_longest[1]);
  endtask

  task run_rates();
    rates_random(MIX_MIXED, "random order, mixed", "random_mixed");
    rates_random(MIX_ONLY, "random order, single-segment reads", "random_single");
    rates_random(MIX_ATOMIC, "random order, atomics", "random_atomic");
    rates_in_step(0, "one bank in step, reads", "bank_step_reads");
    rates_in_step(1, "one bank in step, atomics", "bank_step_atomics");
    rates_quiet(0, "one bank, requests apart, reads", "bank_quiet_reads");
    rates_quiet(1, "one bank, requests apart, atomics", "bank_quiet_atomics");
    latency_search();
    check_counters("after the rates");
    check_log("after the rates", 1);
  endtask

  // REQUEST CHECKS
  task request_classes();
    request(8'h00, 5, 0, RQ_IGNORED);
    request(8'h0B, 5, 0, RQ_IGNORED);
    request(OP_FIRST, 5, 0, RQ_IGNORED);
    request(OP_ATOMIC_ACK, 5, 0, RQ_IGNORED);
    request(8'h15, 5, 0, RQ_IGNORED);
    request(8'hFF, 5, 0, RQ_IGNORED);
    request(OP_READ, 250, 0, RQ_UNMONITORED);
    request(OP_CMP_SWAP, 251, 0, RQ_UNMONITORED);
    request(OP_READ, 5, 1000, RQ_OK, 0, 600);
    request(OP_READ, 5, 1000, RQ_RETRY, 0, 600);
    request(OP_READ, 5, 1002, RQ_RETRY, 0, 10);
    request(OP_FETCH_ADD, 5, 1003, RQ_FENCE, 1);
    request(OP_CMP_SWAP, 5, 1010, RQ_FENCE, 1);
    request(OP_READ, 5, 1020, RQ_FENCE, 1, 100);
    request(OP_READ, 5, 1030, RQ_OVERFLOW, 0, 300);
    request(OP_READ, 5, 1030, RQ_RETRY, 0, 300);
    request(OP_READ, 5, 1031, RQ_RETRY, 0, 300);
    request(OP_CMP_SWAP, 5, 1032, RQ_OVERFLOW, 1);
    request(OP_CMP_SWAP, 5, 1033, RQ_OVERFLOW, 0);
    settle();
    response(OP_FIRST, 5, 1000, RS_OK, 256);
    response(OP_MIDDLE, 5, 1001, RS_OK, 256);
    response(OP_LAST, 5, 1002, RS_OK, 88);
    response(OP_ATOMIC_ACK, 5, 1003, RS_OK, 0, 64'h99);
    response(OP_ATOMIC_ACK, 5, 1010, RS_OK, 0, 64'h98);
    response(OP_ONLY, 5, 1020, RS_OK, 100);
    settle();
    request(OP_READ, 5, 1040, RQ_OK, 1, 10);
    request(OP_READ, 5, 1040, RQ_RETRY, 1, 10);
    request(OP_READ, 5, 1034, RQ_RETRY, 0, 10);
    request(OP_READ, 5, 1041, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 5, 1040, RS_OK, 10);
    response(OP_ONLY, 5, 1041, RS_OK, 10);
    settle();
  endtask

  // The retry window is the 2^23 - 1 PSNs behind next PSN
  task retry_window_cases();
    request(OP_READ, 6, 24'h100000, RQ_OK, 0, 100);
    request(OP_READ, 6, 24'h900001, RQ_OK, 0, 100);
    request(OP_READ, 6, 24'h900001, RQ_RETRY, 0, 100);
    request(OP_READ, 6, 24'h100003, RQ_RETRY, 0, 100);
    settle();
    response(OP_ONLY, 6, 24'h100000, RS_OK, 100);
    response(OP_ONLY, 6, 24'h900001, RS_OK, 100);
    settle();
    request(OP_READ, 7, 24'h000010, RQ_OK, 0, 100);
    settle();
    response(OP_ONLY, 7, 24'h000010, RS_OK, 100);
    settle();
    request(OP_READ, 7, 24'h800011, RQ_OK, 0, 100);
    request(OP_READ, 7, 24'h800011, RQ_RETRY, 0, 100);
    // the stated limit: more than 2^23 ahead of next PSN is a retry
    request(OP_READ, 7, 24'h000013, RQ_RETRY, 0, 100);
    request(OP_READ, 7, 24'h000012, RQ_OK, 0, 100);

    // across the wrap
    request(OP_READ, 8, 24'hFFFFF0, RQ_OK, 0, 12000);
    request(OP_READ, 8, 24'hFFFFF1, RQ_RETRY, 0, 100);
    request(OP_READ, 8, 24'h7FFFF1, RQ_OK, 0, 100);
    request(OP_READ, 8, 24'h7FFFF1, RQ_RETRY, 0, 100);
    request(OP_READ, 8, 24'hFFFFF5, RQ_RETRY, 0, 100);
    request(OP_READ, 9, 24'hFFFFFE, RQ_OK, 0, 12000);
    request(OP_READ, 9, 24'h000000, RQ_RETRY, 0, 100);
    request(OP_READ, 9, 24'h000001, RQ_OK, 0, 100);
    settle();

    // an OVERFLOW is not recorded but moves next PSN past its last PSN
    for (int k = 0; k < 4; k++)
      request(OP_READ, 10, 24'(24'h000100 + k), RQ_OK, 0, 10);
    request(OP_READ, 10, 24'h000200, RQ_OVERFLOW, 0, 8192);
    request(OP_READ, 10, 24'h00021F, RQ_RETRY, 0, 10);
    request(OP_READ, 10, 24'h000104, RQ_RETRY, 0, 10);
    request(OP_READ, 10, 24'h900000, RQ_RETRY, 0, 10);
    request(OP_READ, 10, 24'h800202, RQ_OVERFLOW, 0, 10);
    settle();
    for (int k = 0; k < 4; k++)
      response(OP_ONLY, 10, 24'(24'h000100 + k), RS_OK, 10);
    settle();
    request(OP_READ, 10, 24'h800202, RQ_RETRY, 0, 10);
    request(OP_READ, 10, 24'h800203, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 10, 24'h800203, RS_OK, 10);
    settle();
  endtask

  // Retry windows read back from both context macros. With next PSN 2^k, next PSN - psn - 1 borrows
  // through bits 0 to k - 1 for psn 2^k - 1 and through every bit for psn 2^k, which most cases never do.
  task retry_window_borrows();
    int unsigned positions[8] = '{1, 3, 5, 8, 12, 13, 17, 23};
    setup_many(200, 9, 1);
    for (int half = 0; half < 2; half++) begin
      foreach (positions[n]) begin
        bit [7:0]  qp;
        bit [23:0] next;
        qp = 8'(half == 0 ? 110 + n : 200 + n);
        next = 24'(1 << positions[n]);
        request(OP_READ, qp, next - 24'd1, RQ_OK, 0, 10);
      end
      settle();
      foreach (positions[n]) begin
        bit [7:0]  qp;
        bit [23:0] next;
        qp = 8'(half == 0 ? 110 + n : 200 + n);
        next = 24'(1 << positions[n]);
        request(OP_READ, qp, next - 24'd1, RQ_RETRY, 0, 10, 8);
        request(OP_READ, qp, next - 24'd2, RQ_RETRY, 0, 10, 8);
        request(OP_READ, qp, next - 24'h7FFFFF, RQ_RETRY, 0, 10, 8);
        request(OP_READ, qp, n % 2 ? next - 24'h800000 : next, RQ_OK, 0, 10, 8);
      end
      settle();
    end

    // widest window, every carry 1
    for (int half = 0; half < 2; half++) begin
      bit [7:0] qp;
      qp = 8'(half == 0 ? 118 : 208);
      request(OP_READ, qp, 24'h7FFFFF, RQ_OK, 0, 10);
      settle();
      request(OP_READ, qp, 24'h000001, RQ_RETRY, 0, 10);
      request(OP_READ, qp, 24'h7FFFFF, RQ_RETRY, 0, 10, 8);
      request(OP_READ, qp, 24'h000000, RQ_OK, 0, 10, 8);
      settle();
    end
  endtask

  // Same-QP pairs at distances 1 to 5 with other QPs between
  task same_qp_distances();
    int filler;
    filler = 0;
    for (int distance = 1; distance <= 5; distance++) begin
      bit [7:0] x;
      x = 8'(20 + distance);
      request(OP_READ, x, 100, RQ_OK, 0, 10);
      for (int step = 0; step < 6; step++) begin
        for (int k = 1; k < distance; k++) begin
          push(0, request_descriptor(OP_READ, 8'(40 + filler % 16), 24'(5000 + filler), 0, 10));
          filler++;
        end
        case (step)
          0: request(OP_READ, x, 101, RQ_OK, 0, 10);
          1: request(OP_READ, x, 101, RQ_RETRY, 0, 10);
          2: request(OP_CMP_SWAP, x, 110, RQ_FENCE, 1);
          3: request(OP_READ, x, 111, RQ_OK, 0, 10);
          4: request(OP_READ, x, 112, RQ_OVERFLOW, 0, 10);
          default: request(OP_READ, x, 113, RQ_OVERFLOW, 0, 10);
        endcase
      end
    end
    settle();
    for (int distance = 1; distance <= 5; distance++) begin
      bit [7:0] x;
      x = 8'(20 + distance);
      response(OP_ONLY, x, 100, RS_OK, 10);
      response(OP_ONLY, x, 101, RS_OK, 10);
      response(OP_ATOMIC_ACK, x, 110, RS_OK, 0, 64'hABC);
      response(OP_ONLY, x, 111, RS_OK, 10);
    end
    settle();

    // response side: each dependent response follows the one it depends on after distance - 1 others
    for (int distance = 1; distance <= 5; distance++) begin
      bit [7:0] y;
      y = 8'(30 + distance);
      request(OP_READ, y, 200, RQ_OK, 0, 512);
      request(OP_CMP_SWAP, y, 202, RQ_OK);
      request(OP_READ, y, 203, RQ_OK, 0, 5);
      request(OP_FETCH_ADD, y, 204, RQ_OK);
    end
    settle();
    for (int distance = 1; distance <= 5; distance++) begin
      bit [7:0]  y;
      bit [63:0] value;
      y = 8'(30 + distance);
      value = {$urandom, $urandom};
      for (int step = 0; step < 8; step++) begin
        if (step > 0)
          for (int k = 1; k < distance; k++)
            push(1, response_descriptor(OP_ACK, 8'(60 + k), 24'(k), 0, 8'h00), RS_IGNORED);
        case (step)
          0: response(OP_FIRST, y, 200, RS_OK, 256);
          1: response(OP_LAST, y, 201, RS_OK, 256);
          2: response(OP_ATOMIC_ACK, y, 202, RS_OK, 0, value);
          3: response(OP_ATOMIC_ACK, y, 202, RS_REPLAY, 0, value);
          4: response(OP_ATOMIC_ACK, y, 202, RS_REPLAY_VALUE, 0, ~value);
          5: response(OP_ONLY, y, 203, RS_OK, 5);
          6: response(OP_ONLY, y, 203, RS_REPLAY, 5);
          default: response(OP_ATOMIC_ACK, y, 204, RS_OK, 0, value);
        endcase
      end
    end
    settle();

    // an atomic in every slot, acknowledged and replayed at each distance
    for (int distance = 1; distance <= 5; distance++)
      for (int k = 0; k < 4; k++)
        request(k % 2 ? OP_FETCH_ADD : OP_CMP_SWAP, 8'(100 + distance), 24'(300 + k), RQ_OK);
    settle();
    for (int distance = 1; distance <= 5; distance++)
      for (int k = 0; k < 4; k++) begin
        bit [63:0] value;
        // all zeros and all ones expose a stuck bit in the acked-value history
        value = k == 0 ? 64'd0 : k == 1 ? '1 : {$urandom, $urandom};
        for (int step = 0; step < 6; step++) begin
          for (int n = 1; n < distance; n++)
            push(1, response_descriptor(OP_ACK, 8'(60 + n), 24'(n), 0, 8'h00), RS_IGNORED);
          case (step)
            0: response(OP_ATOMIC_ACK, 8'(100 + distance), 24'(300 + k), RS_OK, 0, value);
            1, 2, 5: response(OP_ATOMIC_ACK, 8'(100 + distance), 24'(300 + k), RS_REPLAY, 0, value);
            default: response(OP_ATOMIC_ACK, 8'(100 + distance), 24'(300 + k), RS_REPLAY_VALUE, 0, ~value);
          endcase
        end
      end
    settle();
  endtask

  // A setup with two reads outstanding, their responses just ahead of the hold and requests right after it
  task setup_in_traffic();
    bit [7:0] tag;
    longint   arrival;
    longint   delay;
    longint   launch;

    setup_qp(70, 1);
    ring_issue(1, REG_QP_SETUP, setup_word(70, 1, 1), tag);
    setup_watch_qp = 70;
    setup_watch_mtu = 1;
    setup_watch_monitor = 1;
    setup_watch = 1;
    while (!ring_access[tag].sent)
      @(tick);
    arrival = cycle + longint'(5.0 / clk_period_ns);
    while (setup_watch || hold_open)
      @(tick);
    delay = hold_start - arrival;
    note($sformatf("a setup holds the taps about %0d cycles after its ring beat arrives", delay));
    cycles(SETTLE_CYCLES);

    for (int trial = 0; trial < 6; trial++) begin
      bit [7:0] x;
      x = 8'(71 + trial);
      request(OP_READ, x, 0, RQ_OK, 0, 100);
      request(OP_READ, x, 1, RQ_OK, 0, 100);
      settle();
      ring_issue(1, REG_QP_SETUP, setup_word(x, 2, 1), tag);
      setup_watch_qp = x;
      setup_watch_mtu = 2;
      setup_watch_monitor = 1;
      setup_watch = 1;
      while (!ring_access[tag].sent)
        @(tick);
      arrival = cycle + longint'(5.0 / clk_period_ns);
      launch = arrival + delay - 4 - trial;
      while (cycle < launch)
        @(tick);
      if (!setup_watch) begin
        note($sformatf("trial %0d: the hold came before the responses", trial));
      end else begin
        response(OP_ONLY, x, 0, -1, 100);
        response(OP_ONLY, x, 1, -1, 100);
        for (int k = 0; k < 12; k++) begin
          response(OP_ONLY, x, 0, -1, 100);
          response(OP_ACK, x, 0, RS_IGNORED, 0, 0, 8'h00);
        end
        hold_requests.delete();
        hold_requests.push_back('{data: request_descriptor(OP_READ, x, 10, 0, 700), idle: 0, want: RQ_OK, generated: 0, ambiguous: 0});
        hold_requests.push_back('{data: request_descriptor(OP_READ, x, 12, 0, 50), idle: 0, want: RQ_OK, generated: 0, ambiguous: 0});
        hold_requests.push_back('{data: request_descriptor(OP_CMP_SWAP, x, 13, 0, 0), idle: 0, want: RQ_OK, generated: 0, ambiguous: 0});
        hold_requests.push_back('{data: request_descriptor(OP_FETCH_ADD, x, 14, 1, 0), idle: 0, want: RQ_FENCE, generated: 0, ambiguous: 0});
        hold_requests.push_back('{data: request_descriptor(OP_READ, x, 11, 0, 50), idle: 0, want: RQ_RETRY, generated: 0, ambiguous: 0});
        hold_requests.push_back('{data: request_descriptor(OP_READ, x, 15, 0, 50), idle: 0, want: RQ_OVERFLOW, generated: 0, ambiguous: 0});
        hold_push_requests = 1;
        hold_mark = accepted_total[1];
      end
      while (setup_watch || hold_open)
        @(tick);
      hold_push_requests = 0;
      note($sformatf("trial %0d: hold of %0d cycles after %0d responses of the stream", trial, hold_length, hold_gap));
      settle();
      response(OP_FIRST, x, 10, RS_OK, 512);
      response(OP_LAST, x, 11, RS_OK, 188);
      response(OP_ONLY, x, 12, RS_OK, 50);
      settle();
    end
    ring_wait_all();
  endtask

  task monitor_off();
    request(OP_READ, 90, 10, RQ_OK, 0, 10);
    settle();
    setup_qp(90, 1, 0);
    request(OP_READ, 90, 11, RQ_UNMONITORED, 0, 10);
    response(OP_ONLY, 90, 10, RS_UNMONITORED, 10);
    settle();
    setup_qp(90, 3, 1);
    request(OP_READ, 90, 12, RQ_OK, 0, 2048);
    settle();
    response(OP_FIRST, 90, 12, RS_OK, 1024);
    response(OP_LAST, 90, 13, RS_OK, 1024);
    settle();
  endtask

  task run_requests();
    setup_many(0, 128, 1);
    setup_many(6, 4, 5);
    request_classes();
    retry_window_cases();
    retry_window_borrows();
    same_qp_distances();
    setup_in_traffic();
    monitor_off();
    check_counters("after the request checks");
    check_log("after the request checks", 1);
  endtask

  // RESPONSE CHECKS
  task response_classes();
    bit [63:0] value;
    bit [7:0]  ignored_syndromes[12] = '{8'h00, 8'h1F, 8'h20, 8'h3F, 8'h40, 8'h5F, 8'h64, 8'h7F, 8'h80, 8'hA0,
                                         8'hC0, 8'hE3};

    response(8'h00, 1, 0, RS_IGNORED);
    response(OP_READ, 1, 0, RS_IGNORED);
    response(OP_CMP_SWAP, 1, 0, RS_IGNORED);
    response(8'h20, 1, 0, RS_IGNORED);
    response(8'hFF, 1, 0, RS_IGNORED);
    response(OP_ONLY, 240, 0, RS_UNMONITORED, 10);
    response(OP_ACK, 240, 0, RS_UNMONITORED, 0, 0, 8'h60);
    foreach (ignored_syndromes[k])
      response(OP_ACK, 1, 24'(k), RS_IGNORED, 0, 0, ignored_syndromes[k]);
    response(OP_ACK, 1, 5, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_ACK, 1, 6, RS_NAK_FATAL, 0, 0, 8'h61);
    response(OP_ACK, 1, 7, RS_NAK_FATAL, 0, 0, 8'h62);
    response(OP_ACK, 1, 8, RS_NAK_FATAL, 0, 0, 8'h63);
    settle();

    // record types and opcodes
    value = {$urandom, $urandom};
    request(OP_READ, 2, 10, RQ_OK, 0, 1024);
    request(OP_CMP_SWAP, 2, 14, RQ_OK);
    request(OP_READ, 2, 15, RQ_OK, 0, 256);
    request(OP_FETCH_ADD, 2, 16, RQ_OK);
    settle();
    response(OP_ATOMIC_ACK, 2, 10, RS_OPCODE, 0, value);
    response(OP_ONLY, 2, 10, RS_LENGTH, 1024);
    response(OP_FIRST, 2, 14, RS_OPCODE, 256);
    response(OP_ATOMIC_ACK, 2, 14, RS_OK, 0, value);
    response(OP_FIRST, 2, 15, RS_LENGTH, 256);
    response(OP_ATOMIC_ACK, 2, 17, RS_PSN, 0, value);
    response(OP_ATOMIC_ACK, 2, 16, RS_OK, 0, ~value);
    response(OP_ONLY, 2, 10, RS_REPLAY, 1024);
    response(OP_FIRST, 2, 10, RS_REPLAY, 256);
    response(OP_MIDDLE, 2, 11, RS_REPLAY, 256);
    response(OP_MIDDLE, 2, 12, RS_REPLAY, 256);
    response(OP_LAST, 2, 13, RS_REPLAY, 256);
    response(OP_ATOMIC_ACK, 2, 14, RS_REPLAY, 0, value);
    response(OP_ATOMIC_ACK, 2, 14, RS_REPLAY_VALUE, 0, value + 1);
    response(OP_ATOMIC_ACK, 2, 16, RS_REPLAY, 0, ~value);
    response(OP_ATOMIC_ACK, 2, 15, RS_REPLAY, 0, value);
    response(OP_LAST, 2, 13, RS_OPCODE, 256);
    response(OP_ONLY, 2, 30, RS_UNEXPECTED, 10);
    settle();

    // resumed reads and segment checks at MTU 256
    request(OP_READ, 3, 0, RQ_OK, 0, 1000);
    settle();
    response(OP_FIRST, 3, 2, RS_OK, 256);
    response(OP_LAST, 3, 3, RS_OK, 232);
    settle();
    request(OP_READ, 3, 4, RQ_OK, 0, 1000);
    settle();
    response(OP_ONLY, 3, 7, RS_OK, 232);
    settle();
    request(OP_READ, 3, 8, RQ_OK, 0, 1000);
    settle();
    response(OP_FIRST, 3, 11, RS_LENGTH, 256);
    settle();
    request(OP_READ, 3, 12, RQ_OK, 0, 1000);
    settle();
    response(OP_FIRST, 3, 12, RS_LENGTH, 200);
    response(OP_MIDDLE, 3, 13, RS_OK, 256);
    response(OP_LAST, 3, 15, RS_PSN, 232);
    response(OP_MIDDLE, 3, 14, RS_OK, 256);
    response(OP_MIDDLE, 3, 15, RS_OPCODE, 256);
    response(OP_LAST, 3, 15, RS_LENGTH, 100);
    settle();
    request(OP_READ, 3, 16, RQ_OK, 0, 1000);
    settle();
    response(OP_FIRST, 3, 16, RS_OK, 256);
    response(OP_MIDDLE, 3, 17, RS_OK, 256);
    response(OP_LAST, 3, 18, RS_LENGTH, 256);
    settle();
    request(OP_READ, 3, 20, RQ_OK, 0, 1000);
    settle();
    response(OP_FIRST, 3, 20, RS_OK, 256);
    response(OP_FIRST, 3, 20, RS_INCOMPLETE, 256);
    response(OP_ATOMIC_ACK, 3, 20, RS_OPCODE, 0, value);
    response(OP_MIDDLE, 3, 21, RS_INCOMPLETE, 256);
    response(OP_FIRST, 3, 20, RS_INCOMPLETE, 256);
    response(OP_MIDDLE, 3, 21, RS_OK, 256);
    response(OP_MIDDLE, 3, 22, RS_OK, 256);
    response(OP_LAST, 3, 23, RS_OK, 232);
    settle();

    // MTU 4096
    request(OP_READ, 128, 0, RQ_OK, 0, 3 * 4096 + 1);
    request(OP_READ, 128, 4, RQ_OK, 0, 0);
    request(OP_READ, 128, 5, RQ_OK, 0, 4096);
    request(OP_READ, 128, 6, RQ_OK, 0, 65535);
    settle();
    response(OP_FIRST, 128, 0, RS_OK, 4096);
    response(OP_MIDDLE, 128, 1, RS_OK, 4096);
    response(OP_MIDDLE, 128, 2, RS_OK, 4096);
    response(OP_LAST, 128, 3, RS_OK, 1);
    response(OP_ONLY, 128, 4, RS_OK, 0);
    response(OP_ONLY, 128, 5, RS_OK, 4096);
    response(OP_FIRST, 128, 6, RS_OK, 4096);
    for (int psn = 7; psn < 21; psn++)
      response(OP_MIDDLE, 128, 24'(psn), RS_OK, 4096);
    response(OP_LAST, 128, 21, RS_OK, 4095);
    settle();
  endtask

  // Sequence-error NAK at each slot position, then the go-back-N retransmission
  task nak_go_back_n();
    for (int position = 0; position < 4; position++) begin
      bit [7:0]  q;
      bit [63:0] value;
      q = 8'(10 + position);
      value = {$urandom, $urandom};
      for (int k = 0; k < 4; k++)
        if (k == 2)
          request(OP_CMP_SWAP, q, 24'(100 + k), RQ_OK);
        else
          request(OP_READ, q, 24'(100 + k), RQ_OK, 0, 100);
      settle();
      for (int k = 0; k < position; k++)
        if (k == 2)
          response(OP_ATOMIC_ACK, q, 24'(100 + k), RS_OK, 0, value);
        else
          response(OP_ONLY, q, 24'(100 + k), RS_OK, 100);
      response(OP_ACK, q, 24'(100 + position), RS_NAK_SEQUENCE, 0, 0, 8'h60);
      settle();
      for (int k = position; k < 4; k++)
        request(k == 2 ? OP_CMP_SWAP : OP_READ, q, 24'(100 + k), RQ_RETRY, 0, 100);
      settle();
      for (int k = position; k < 4; k++)
        if (k == 2)
          response(OP_ATOMIC_ACK, q, 24'(100 + k), RS_OK, 0, value);
        else if (position == 1 && k == 3)
          response(OP_ONLY, q, 24'(100 + k), RS_LENGTH, 99);
        else
          response(OP_ONLY, q, 24'(100 + k), RS_OK, 100);
      settle();
    end

    // a NAK in the middle of a tracked read, then the rest resent
    request(OP_READ, 20, 0, RQ_OK, 0, 1024);
    settle();
    response(OP_FIRST, 20, 0, RS_OK, 256);
    response(OP_MIDDLE, 20, 1, RS_OK, 256);
    response(OP_ACK, 20, 2, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_FIRST, 20, 2, RS_OK, 256);
    response(OP_LAST, 20, 3, RS_OK, 256);
    settle();

    // a fatal NAK completes the set
    request(OP_READ, 21, 0, RQ_OK, 0, 10);
    request(OP_READ, 21, 1, RQ_OK, 0, 10);
    request(OP_READ, 21, 2, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 21, 0, RS_OK, 10);
    response(OP_ACK, 21, 1, RS_NAK_FATAL, 0, 0, 8'h62);
    response(OP_ONLY, 21, 1, RS_UNEXPECTED, 10);
    response(OP_ONLY, 21, 0, RS_REPLAY, 10);
    settle();
    request(OP_READ, 21, 3, RQ_OK, 1, 10);
    settle();
    response(OP_ONLY, 21, 3, RS_OK, 10);
    settle();

    nak_then_start();
  endtask

  // A start response in the cycle after a NAK of its QP is judged against the NAK's PSN as E
  task nak_then_start();
    bit [63:0] value;
    value = {$urandom, $urandom};
    request(OP_READ, 22, 100, RQ_OK, 0, 100);
    request(OP_READ, 22, 101, RQ_OK, 0, 100);
    request(OP_CMP_SWAP, 22, 102, RQ_OK);
    request(OP_READ, 22, 103, RQ_OK, 0, 100);
    settle();
    response(OP_ONLY, 22, 100, RS_OK, 100);
    response(OP_ONLY, 22, 101, RS_OK, 100);
    response(OP_ACK, 22, 102, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_ONLY, 22, 100, RS_REPLAY, 100);
    response(OP_ACK, 22, 102, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_ONLY, 22, 101, RS_REPLAY, 100);
    response(OP_ACK, 22, 102, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_ONLY, 22, 99, RS_REPLAY, 100);
    response(OP_ACK, 22, 102, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_ONLY, 22, 104, RS_PSN, 100);
    response(OP_ACK, 22, 102, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_ATOMIC_ACK, 22, 102, RS_OK, 0, value);
    response(OP_ONLY, 22, 101, RS_REPLAY, 100);
    response(OP_ACK, 22, 103, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_ATOMIC_ACK, 22, 102, RS_REPLAY_VALUE, 0, ~value);
    response(OP_ACK, 22, 103, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    response(OP_ONLY, 22, 103, RS_OK, 100);
    settle();

    // the same after a fatal NAK, which leaves nothing outstanding
    request(OP_READ, 23, 200, RQ_OK, 0, 100);
    request(OP_FETCH_ADD, 23, 201, RQ_OK);
    request(OP_READ, 23, 202, RQ_OK, 0, 100);
    settle();
    response(OP_ONLY, 23, 200, RS_OK, 100);
    response(OP_ATOMIC_ACK, 23, 201, RS_OK, 0, value);
    response(OP_ACK, 23, 202, RS_NAK_FATAL, 0, 0, 8'h61);
    response(OP_ATOMIC_ACK, 23, 201, RS_REPLAY_VALUE, 0, ~value);
    response(OP_ACK, 23, 202, RS_NAK_FATAL, 0, 0, 8'h62);
    response(OP_ONLY, 23, 200, RS_REPLAY, 100);
    response(OP_ACK, 23, 202, RS_NAK_FATAL, 0, 0, 8'h63);
    response(OP_ONLY, 23, 202, RS_UNEXPECTED, 100);
    response(OP_ACK, 23, 205, RS_NAK_FATAL, 0, 0, 8'h61);
    response(OP_FIRST, 23, 202, RS_REPLAY, 256);
    response(OP_LAST, 23, 203, RS_REPLAY, 100);
    response(OP_ACK, 23, 205, RS_NAK_FATAL, 0, 0, 8'h61);
    response(OP_ONLY, 23, 205, RS_UNEXPECTED, 100);
    settle();

    // and right after a First, whose E is its PSN + 1
    request(OP_READ, 24, 300, RQ_OK, 0, 512);
    request(OP_CMP_SWAP, 24, 302, RQ_OK);
    settle();
    response(OP_FIRST, 24, 300, RS_OK, 256);
    response(OP_ONLY, 24, 305, RS_PSN, 100);
    response(OP_FIRST, 24, 300, RS_OK, 256);
    response(OP_LAST, 24, 301, RS_OK, 256);
    response(OP_ATOMIC_ACK, 24, 302, RS_OK, 0, value);
    response(OP_FIRST, 24, 300, RS_REPLAY, 256);
    settle();
  endtask

  // Lost segments end in a resumed read and leave the QP clean
  task lost_segments();
    request(OP_READ, 30, 100, RQ_OK, 0, 1024);
    settle();
    response(OP_FIRST, 30, 100, RS_OK, 256);
    response(OP_MIDDLE, 30, 101, RS_OK, 256);
    settle();
    request(OP_READ, 30, 102, RQ_RETRY, 0, 512);
    settle();
    response(OP_FIRST, 30, 102, RS_INCOMPLETE, 256);
    response(OP_LAST, 30, 103, RS_OK, 256);
    settle();
    request(OP_READ, 30, 104, RQ_OK, 0, 1000);
    settle();
    response(OP_FIRST, 30, 104, RS_OK, 256);
    response(OP_MIDDLE, 30, 105, RS_OK, 256);
    response(OP_MIDDLE, 30, 106, RS_OK, 256);
    response(OP_ONLY, 30, 107, RS_INCOMPLETE, 232);
    settle();
    request(OP_READ, 30, 108, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 30, 108, RS_OK, 10);
    settle();
    request(OP_READ, 30, 110, RQ_OK, 0, 512);
    settle();
    response(OP_LAST, 30, 111, RS_INCOMPLETE, 256);
    response(OP_FIRST, 30, 110, RS_REPLAY, 256);
    response(OP_LAST, 30, 111, RS_REPLAY, 256);
    settle();
    request(OP_READ, 30, 112, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 30, 112, RS_OK, 10);
    settle();
  endtask

  // Replays of atomics in every slot long after their acknowledge, with the head in another slot
  task replays_every_slot();
    bit [63:0] value[4];
    for (int k = 0; k < 4; k++)
      request(k % 2 ? OP_FETCH_ADD : OP_CMP_SWAP, 40, 24'(500 + k), RQ_OK);
    settle();
    for (int k = 0; k < 4; k++) begin
      value[k] = {$urandom, $urandom};
      response(OP_ATOMIC_ACK, 40, 24'(500 + k), RS_OK, 0, value[k]);
    end
    settle();
    request(OP_READ, 40, 510, RQ_OK, 0, 10);
    settle();
    for (int k = 1; k < 4; k++) begin
      response(OP_ATOMIC_ACK, 40, 24'(500 + k), RS_REPLAY, 0, value[k]);
      settle();
      response(OP_ATOMIC_ACK, 40, 24'(500 + k), RS_REPLAY_VALUE, 0, ~value[k]);
      settle();
    end
    response(OP_ATOMIC_ACK, 40, 500, RS_REPLAY, 0, ~value[0]);
    response(OP_ONLY, 40, 501, RS_REPLAY, 10);
    response(OP_FIRST, 40, 499, RS_REPLAY, 256);
    response(OP_MIDDLE, 40, 500, RS_REPLAY, 256);
    response(OP_ATOMIC_ACK, 40, 505, RS_PSN, 0, value[0]);
    response(OP_ONLY, 40, 510, RS_OK, 10);
    settle();
  endtask

  // E from the last PSN + 1 of a completed read, with bit 13 set. Each check depends on E, through
  // a replay, or a start response behind E with a request outstanding, which is a REPLAY and not PSN.
  task expected_after_reads();
    request(OP_READ, 60, 24'h001FFF, RQ_OK, 0, 100);
    request(OP_READ, 61, 24'h002000, RQ_OK, 0, 100);
    request(OP_READ, 62, 24'h005FFE, RQ_OK, 0, 768);
    request(OP_READ, 63, 24'h002FFF, RQ_OK, 0, 100);
    request(OP_READ, 64, 24'h002FFE, RQ_OK, 0, 100);
    settle();
    response(OP_ONLY, 60, 24'h001FFF, RS_OK, 100);
    response(OP_ONLY, 61, 24'h002000, RS_OK, 100);
    response(OP_ONLY, 62, 24'h006000, RS_OK, 256);
    response(OP_FIRST, 63, 24'h002FFF, RS_LENGTH, 256);
    response(OP_ONLY, 64, 24'h002FFE, RS_OK, 100);
    response(OP_ONLY, 64, 24'h002FFE, RS_REPLAY, 100);
    settle();
    request(OP_READ, 61, 24'h002100, RQ_OK, 0, 100);
    settle();
    response(OP_ONLY, 60, 24'h001FFF, RS_REPLAY, 100);
    response(OP_ONLY, 61, 24'h002000, RS_REPLAY, 100);
    response(OP_ONLY, 61, 24'h001F00, RS_REPLAY, 100);
    response(OP_ONLY, 62, 24'h005FFE, RS_REPLAY, 768);
    response(OP_FIRST, 63, 24'h002FFF, RS_REPLAY, 256);
    response(OP_LAST, 63, 24'h003000, RS_OPCODE, 100);
    settle();
    response(OP_ONLY, 61, 24'h002100, RS_OK, 100);
    settle();
  endtask

  task run_responses();
    setup_many(0, 128, 1);
    setup_many(128, 64, 5);
    response_classes();
    nak_go_back_n();
    lost_segments();
    replays_every_slot();
    expected_after_reads();
    check_counters("after the response checks");
    check_log("after the response checks", 1);
  endtask

  // TRACKER
  task run_tracker();
    int unsigned entries;
    int          overlap;

    entries = tracker_entries;
    overlap = entries + 3;
    setup_many(0, 200, 1);
    setup_many(200, 3, 1);
    setup_many(201, 1, 5);

    // more reads in progress than entries, then every entry free again
    for (int qp = 0; qp < overlap; qp++)
      request(OP_READ, 8'(qp), 0, RQ_OK, 0, 768);
    settle();
    for (int qp = 0; qp < overlap; qp++)
      response(OP_FIRST, 8'(qp), 0, qp < entries ? RS_OK : RS_TRACKER_FULL, 256);
    for (int qp = 0; qp < overlap; qp++)
      response(OP_MIDDLE, 8'(qp), 1, qp < entries ? RS_OK : RS_UNTRACKED, 256);
    for (int qp = 0; qp < overlap; qp++)
      response(OP_LAST, 8'(qp), 2, qp < entries ? RS_OK : RS_UNTRACKED, 256);
    settle();
    cycles(100);
    for (int qp = 0; qp < overlap; qp++)
      request(OP_READ, 8'(qp), 3, RQ_OK, 0, 512);
    settle();
    for (int qp = 0; qp < overlap; qp++)
      if (qp == entries + 1)
        response(OP_FIRST, 8'(qp), 3, RS_LENGTH, 200);
      else
        response(OP_FIRST, 8'(qp), 3, qp < entries ? RS_OK : RS_TRACKER_FULL, 256);
    for (int qp = 0; qp < overlap; qp++)
      response(OP_LAST, 8'(qp), 4, qp < entries ? RS_OK : RS_UNTRACKED, 256);
    settle();
    for (int qp = 0; qp < entries; qp++)
      request(OP_READ, 8'(qp), 5, RQ_OK, 0, 512);
    settle();
    for (int qp = 0; qp < entries; qp++)
      response(OP_FIRST, 8'(qp), 5, RS_OK, 256);
    for (int qp = 0; qp < entries; qp++)
      response(OP_LAST, 8'(qp), 6, RS_OK, 256);
    settle();

    back_to_back_segments(200, 256);
    back_to_back_segments(201, 4096);
    interleaved_segments();
    lost_lasts();
    entry_release();
    check_counters("after the tracker checks");
    check_log("after the tracker checks", 1);
  endtask

  // First-Middle-Last and First-Last of one QP in consecutive cycles
  task back_to_back_segments(input bit [7:0] qp, input int unsigned mtu);
    bit [23:0] psn;
    psn = 24'(model.qp_state[qp].next_psn + 10);
    for (int round = 0; round < 3; round++) begin
      request(OP_READ, qp, psn, RQ_OK, 0, 3 * mtu);
      request(OP_READ, qp, psn + 3, RQ_OK, 0, 2 * mtu);
      request(OP_READ, qp, psn + 5, RQ_OK, 0, 3 * mtu - 5);
      request(OP_READ, qp, psn + 8, RQ_OK, 0, mtu + 1);
      settle();
      response(OP_FIRST, qp, psn, RS_OK, 16'(mtu));
      response(OP_MIDDLE, qp, psn + 1, RS_OK, 16'(mtu));
      response(OP_LAST, qp, psn + 2, RS_OK, 16'(mtu));
      response(OP_FIRST, qp, psn + 3, RS_OK, 16'(mtu));
      response(OP_LAST, qp, psn + 4, RS_OK, 16'(mtu));
      response(OP_FIRST, qp, psn + 5, RS_OK, 16'(mtu));
      response(OP_MIDDLE, qp, psn + 6, round == 1 ? RS_LENGTH : RS_OK, 16'(round == 1 ? mtu - 1 : mtu));
      response(OP_LAST, qp, psn + 7, RS_OK, 16'(mtu - 5));
      response(OP_FIRST, qp, psn + 8, RS_OK, 16'(mtu));
      if (round == 2)
        response(OP_LAST, qp, psn + 10, RS_PSN, 1);
      response(OP_LAST, qp, psn + 9, RS_OK, 1);
      settle();
      psn = psn + 16;
    end
  endtask

  task interleaved_segments();
    request(OP_READ, 200, 1000, RQ_OK, 0, 768);
    request(OP_READ, 200, 1003, RQ_OK, 0, 512);
    request(OP_READ, 202, 0, RQ_OK, 0, 768);
    request(OP_READ, 202, 3, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 200, 1000, RS_OK, 256);
    response(OP_FIRST, 202, 0, RS_OK, 256);
    response(OP_MIDDLE, 200, 1001, RS_OK, 256);
    response(OP_MIDDLE, 202, 1, RS_OK, 256);
    response(OP_LAST, 200, 1002, RS_OK, 256);
    response(OP_LAST, 202, 2, RS_OK, 256);
    response(OP_FIRST, 200, 1003, RS_OK, 256);
    response(OP_FIRST, 202, 3, RS_OK, 256);
    response(OP_LAST, 200, 1004, RS_OK, 256);
    response(OP_LAST, 202, 4, RS_OK, 256);
    settle();
  endtask

  // Forty reads lose their Last, then each QP starts again and a fresh QP is tracked
  task lost_lasts();
    int unsigned entries;
    entries = tracker_entries;
    for (int qp = 100; qp < 140; qp++)
      request(OP_READ, 8'(qp), 50, RQ_OK, 0, 768);
    settle();
    for (int qp = 100; qp < 140; qp++)
      response(OP_FIRST, 8'(qp), 50, qp - 100 < entries ? RS_OK : RS_TRACKER_FULL, 256);
    for (int qp = 100; qp < 140; qp++)
      response(OP_MIDDLE, 8'(qp), 51, qp - 100 < entries ? RS_OK : RS_UNTRACKED, 256);
    settle();
    request(OP_READ, 150, 0, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 150, 0, entries < 40 ? RS_TRACKER_FULL : RS_OK, 256);
    response(OP_LAST, 150, 1, entries < 40 ? RS_UNTRACKED : RS_OK, 256);
    settle();
    for (int qp = 100; qp < 140; qp++)
      response(OP_ONLY, 8'(qp), 52, RS_INCOMPLETE, 256);
    settle();
    request(OP_READ, 151, 0, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 151, 0, RS_OK, 256);
    response(OP_LAST, 151, 1, RS_OK, 256);
    settle();
  endtask

  // A setup and a NAK each free the entry of their QP
  task entry_release();
    int unsigned entries;
    entries = tracker_entries;
    for (int qp = 0; qp <= entries; qp++)
      request(OP_READ, 8'(qp), 20, RQ_OK, 0, 512);
    request(OP_READ, 152, 0, RQ_OK, 0, 512);
    request(OP_READ, 153, 0, RQ_OK, 0, 512);
    settle();
    for (int qp = 0; qp < entries; qp++)
      response(OP_FIRST, 8'(qp), 20, RS_OK, 256);
    response(OP_FIRST, 8'(entries), 20, RS_TRACKER_FULL, 256);
    settle();
    setup_qp(0, 1);
    response(OP_FIRST, 152, 0, RS_OK, 256);
    settle();
    response(OP_ACK, 1, 21, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    settle();
    response(OP_FIRST, 153, 0, RS_OK, 256);
    settle();
    response(OP_LAST, 152, 1, RS_OK, 256);
    response(OP_LAST, 153, 1, RS_OK, 256);
    response(OP_LAST, 8'(entries), 21, RS_UNTRACKED, 256);
    for (int qp = 2; qp < entries; qp++)
      response(OP_LAST, 8'(qp), 21, RS_OK, 256);
    settle();
  endtask

  // REGISTER RING
  task ring_raw(input bit [63:0] beat, output bit [7:0] tag);
    while (ring_access[ring_next_tag].pending)
      ring_next_tag++;
    tag = ring_next_tag;
    ring_next_tag++;
    ring_access[tag] = '{pending: 1, done: 0, write: beat[58], address: beat[47:32], data: beat[31:0], status: 0,
                         answer: 0, arrival: 0, arrival_time: 0, answered: 0, sent: 0, dropped: 0, may_vanish: 0, check: 0,
                         expect_status: 0, expect_data: 0, expect_mask: 0, text: ""};
    beat[55:48] = tag;
    ring_send_queue.push_back(beat);
  endtask

  task timed_read(input bit [15:0] address, output int wait_cycles);
    bit [7:0]  tag;
    int        status;
    bit [31:0] value;
    ring_issue(0, address, 0, tag);
    ring_wait(tag, status, value);
    if (status != RING_OK)
      fail($sformatf("read of 0x%04h answered with status %0d", address, status));
    wait_cycles = int'(ring_access[tag].answered - ring_access[tag].arrival);
  endtask

  task register_map();
    bit [15:0] read_only[9] = '{REG_ID, REG_STATUS, REG_PARAMS, REG_REQ_COUNT, 16'h0158, REG_REQ_LOG_DROP,
                                REG_LOG_COUNT, REG_LOG_DATA, 16'h023C};
    bit [15:0] unmapped[16] = '{16'h0014, 16'h0018, 16'h00FC, 16'h0188, 16'h01FC, 16'h0208, 16'h021C, 16'h0240,
                                16'h0400, 16'h8000, 16'hFFFC, 16'h0001, 16'h0006, 16'h0102, 16'h0183, 16'h0221};

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 1, "STATUS", 1);
    reg_expect(REG_PARAMS, tracker_entries, "PARAMS", 32'hFF);
    reg_expect(REG_CONTROL, 0, "CONTROL reads 0");
    ring_wait_all();
    setup_qp(17, 3, 1);
    reg_expect(REG_QP_SETUP, setup_word(17, 3, 1), "QP_SETUP read-back");
    ring_wait_all();
    setup_qp(19, 2, 1);
    model.setup(19, 1, 1);
    reg_write(REG_QP_SETUP, 32'hA5C0_0000 | setup_word(19, 1, 1));
    reg_expect_status(1, REG_QP_SETUP, 32'h0000_0713, RING_BAD_ADDRESS, "setup with MTU code 7");
    reg_expect(REG_QP_SETUP, 32'hA5C0_0000 | setup_word(19, 1, 1), "QP_SETUP read-back of all bits");
    ring_wait_all();
    cycles(SETTLE_CYCLES);
    foreach (read_only[k])
      reg_expect_status(1, read_only[k], 32'hFFFF_FFFF, RING_OK, $sformatf("write to read-only 0x%04h", read_only[k]));
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 1, "STATUS after a write", 1);
    reg_expect(REG_PARAMS, tracker_entries, "PARAMS after a write", 32'hFF);
    reg_expect(REG_LOG_COUNT, 0, "LOG_COUNT after a write");
    foreach (unmapped[k]) begin
      reg_expect_status(0, unmapped[k], 0, RING_BAD_ADDRESS, $sformatf("read of 0x%04h", unmapped[k]));
      reg_expect_status(1, unmapped[k], 32'h3, RING_BAD_ADDRESS, $sformatf("write to 0x%04h", unmapped[k]));
    end
    reg_expect_status(1, REG_QP_SETUP, setup_word(200, 0, 1), RING_BAD_ADDRESS, "setup with MTU code 0");
    reg_expect_status(1, REG_QP_SETUP, setup_word(200, 6, 1), RING_BAD_ADDRESS, "setup with MTU code 6");
    reg_expect_status(1, REG_QP_SETUP, setup_word(200, 7, 1), RING_BAD_ADDRESS, "setup with MTU code 7");
    reg_expect_status(1, REG_QP_SETUP, setup_word(17, 6, 0), RING_BAD_ADDRESS, "setup with MTU code 6");
    ring_wait_all();
    cycles(SETTLE_CYCLES);
    request(OP_READ, 200, 0, RQ_UNMONITORED, 0, 10);
    request(OP_READ, 17, 0, RQ_OK, 0, 2048);
    settle();
    response(OP_FIRST, 17, 0, RS_OK, 1024);
    response(OP_LAST, 17, 1, RS_OK, 1024);
    settle();
    reg_write(REG_LOG_INDEX, 32'h2A);
    reg_expect(REG_LOG_INDEX, 32'h2A, "LOG_INDEX read-back", 32'h3F);
    ring_wait_all();
  endtask

  // A request answered in the first free slot after the ring has been full
  task free_slot();
    bit [7:0]  tag;
    longint    last_full;
    int        status;
    bit [31:0] value;

    ring_fill_percent = 0;
    ring_wait_all();
    ring_issue(0, REG_ID, 0, tag, 1, RING_OK, ID_VALUE, 32'hFFFF_FFFF, "ID through a full ring");
    while (!ring_access[tag].sent)
      @(ring_tick);
    ring_fill_percent = 100;
    repeat (40)
      @(ring_tick);
    ring_fill_percent = 0;
    last_full = ring_cycle;
    ring_wait(tag, status, value);
    if (ring_access[tag].answered != last_full + 3)
      fail($sformatf("answer left %0d ring cycles after the last full slot, expected 3",
                     ring_access[tag].answered - last_full));
  endtask

  // With the core clock slowed below the ring clock the request FIFO fills
  task busy_answers();
    bit [7:0]  tag[12];
    int        status;
    bit [31:0] value;
    int        busy;
    int        last_done;

    ring_fill_percent = 0;
    ring_wait_all();
    clk_slow_ns = 80.0;
    cycles(3);
    for (int k = 0; k < 12; k++)
      ring_raw({4'd0, 2'd1, 2'd0, 8'd0, REG_LOG_INDEX, 32'(k + 1)}, tag[k]);
    busy = 0;
    last_done = -1;
    for (int k = 0; k < 12; k++) begin
      ring_wait(tag[k], status, value);
      if (status == RING_BUSY)
        busy++;
      else if (status == RING_OK)
        last_done = k;
      else
        fail($sformatf("write %0d of the burst answered with status %0d", k, status));
    end
    clk_slow_ns = 0.0;
    cycles(3);
    note($sformatf("%0d of 12 back-to-back requests were answered BUSY", busy));
    if (busy == 0)
      fail("no request found the request FIFO full");
    if (last_done >= 0)
      reg_expect(REG_LOG_INDEX, 32'(last_done + 1), "LOG_INDEX after the BUSY burst", 32'h3F);
    ring_wait_all();
  endtask

  task sparse_violations(input bit [7:0] qp, input int count);
    bit [23:0] psn;
    psn = model.qp_state[qp].next_psn;
    for (int k = 0; k < 4 - int'(model.outstanding(qp)); k++) begin
      request(OP_READ, qp, psn, -1, 0, 10);
      psn++;
    end
    for (int k = 0; k < count; k++) begin
      request(OP_READ, qp, psn, RQ_OVERFLOW, 0, 10, 3);
      psn++;
    end
    settle();
  endtask

  task run_ring();
    bit [7:0] tag;

    ring_fill_percent = 60;
    setup_many(0, 128, 1);
    setup_many(128, 64, 5);
    register_map();

    // counters and log after every class
    request_classes();
    response_classes();
    check_counters("after the class tour");
    check_log("after the class tour", 1);
    // a read request carries no data, so set bits there must not clear anything
    ring_issue(0, REG_CONTROL, 32'h3, tag, 1, RING_OK, 0, 32'hFFFF_FFFF, "CONTROL read with data bits set");
    ring_wait_all();
    check_counters("after a read of CONTROL");
    check_log("after a read of CONTROL", 1);

    // a request for another node passes by and is not executed
    ring_send_queue.push_back({4'd2, 2'd1, 2'd0, 8'hEE, REG_CONTROL, 32'h3});
    ring_send_queue.push_back({4'd0, 2'd3, 2'd0, 8'hEF, REG_CONTROL, 32'h3});
    cycles(100);
    check_counters("after a clear for another node");

    reg_write(REG_CONTROL, 32'h1);
    model.clear_counters();
    check_counters("after clearing the counters");
    reg_expect(REG_REQ_LOG_DROP, 0, "request log drops after clearing the counters");
    reg_expect(REG_RSP_LOG_DROP, 0, "response log drops after clearing the counters");
    reg_expect(REG_LOG_COUNT, (model.request_violations.size() - log_start_request) +
                              (model.response_violations.size() - log_start_response), "LOG_COUNT kept by a counter clear");
    reg_write(REG_CONTROL, 32'h2);
    log_start_request = model.request_violations.size();
    log_start_response = model.response_violations.size();
    reg_expect(REG_LOG_COUNT, 0, "LOG_COUNT after a log clear");
    ring_wait_all();

    // past the end of the log
    sparse_violations(40, 80);
    check_log("after 80 violations", 1);
    check_counters("after 80 violations");

    free_slot();
    busy_answers();
    ring_fill_percent = 60;
    reg_expect(REG_ID, ID_VALUE, "ID after the BUSY burst");
    check_counters("at the end of the ring checks");
  endtask

  // VIOLATION STORM
  task storm(input int length, input bit timed, input int quiet_log, input int quiet_counter);
    bit [23:0] psn[8];
    int        log_wait;
    int        counter_wait;

    foreach (psn[q])
      psn[q] = model.qp_state[q].next_psn;
    for (int m = 0; m < length; m++) begin
      request(OP_READ, 8'(m % 8), psn[m % 8], RQ_OVERFLOW, 0, 10);
      psn[m % 8]++;
      response(OP_ONLY, 8'(8 + m % 8), 24'(1000 + m), RS_UNEXPECTED, 10);
    end
    if (timed) begin
      bit [7:0]  tag[2];
      int        status;
      bit [31:0] value;
      cycles(20);
      ring_issue(0, REG_LOG_DATA + 4, 0, tag[0]);
      ring_issue(0, REG_REQ_COUNT + 4 * RQ_OVERFLOW, 0, tag[1]);
      for (int k = 0; k < 2; k++) begin
        ring_wait(tag[k], status, value);
        if (status != RING_OK)
          fail($sformatf("a register read during the storm answered with status %0d", status));
      end
      log_wait = int'(ring_access[tag[0]].answered - ring_access[tag[0]].arrival);
      counter_wait = int'(ring_access[tag[1]].answered - ring_access[tag[1]].arrival);
      note($sformatf("during the storm a log read took %0d ring cycles (%0d quiet), a counter read %0d (%0d quiet)",
                     log_wait, quiet_log, counter_wait, quiet_counter));
      if (log_wait > quiet_log + 2 || counter_wait > quiet_counter + 2)
        fail("a register read waited behind the storm");
      if (value > model.request_count[RQ_OVERFLOW])
        fail($sformatf("overflow counter read %0d during the storm, above the %0d judged", value,
                       model.request_count[RQ_OVERFLOW]));
    end
    settle();
  endtask

  task run_storm();
    int quiet_log;
    int quiet_counter;

    setup_many(0, 64, 1);
    for (int q = 0; q < 8; q++)
      for (int k = 0; k < 4; k++)
        request(OP_READ, 8'(q), 24'(k), RQ_OK, 0, 10);
    settle();
    timed_read(REG_LOG_DATA + 4, quiet_log);
    timed_read(REG_REQ_COUNT + 4 * RQ_OVERFLOW, quiet_counter);

    clear_counters_and_log();
    storm(100, 1, quiet_log, quiet_counter);
    check_counters("after a storm of 100 cycles");
    check_log("after a storm of 100 cycles", 0);

    clear_counters_and_log();
    storm(15, 0, 0, 0);
    check_counters("after a storm of 15 cycles");
    check_log("after a storm of 15 cycles", 0);

    clear_counters_and_log();
    sparse_violations(20, 30);
    check_log("after sparse violations", 1);
  endtask

  // CORE RESET ALONE
  // From the third ring cycle after the reset, one QP setup per ring slot until one is executed
  task probe_after_core_reset(output int first_done);
    bit [7:0] tag[$];
    int       status;
    bit [31:0] value;
    bit       executed;
    longint   last_refused;
    longint   first_executed;

    repeat (3)
      @(ring_tick);
    first_done = -1;
    executed = 0;
    for (int k = 0; k < 150 && !executed; k++) begin
      bit [7:0] new_tag;
      ring_raw({4'd0, 2'd1, 2'd0, 8'd0, REG_QP_SETUP, setup_word(8'(16 + k), 1, 1)}, new_tag);
      tag.push_back(new_tag);
      @(ring_tick);
      foreach (tag[n])
        if (ring_access[tag[n]].done && ring_access[tag[n]].status == RING_OK)
          executed = 1;
    end
    last_refused = 0;
    first_executed = 0;
    foreach (tag[n]) begin
      ring_wait(tag[n], status, value);
      if (status == RING_OK) begin
        model.setup(8'(16 + n), 1, 1);
        if (awaiting_ready || ring_access[tag[n]].arrival_time < taps_ready_time - 5.0)
          fail($sformatf("setup %0d was executed although it reached the node before the sweep ended", n));
        if (first_done < 0) begin
          first_done = n;
          first_executed = ring_access[tag[n]].arrival;
        end
      end else if (status == RING_NOT_READY) begin
        last_refused = ring_access[tag[n]].arrival;
        if (first_done >= 0)
          fail($sformatf("setup %0d refused with NOT_READY after setup %0d was executed", n, first_done));
      end else if (status != RING_BUSY) begin
        fail($sformatf("setup %0d after the core reset answered with status %0d", n, status));
      end
    end
    if (first_done < 0)
      fail("no ring request was executed after the core reset");
    note($sformatf("after the core reset %0d setups were refused, the first executed arrived at ring cycle %0d",
                   first_done, first_executed));
  endtask

  task run_core_reset();
    real pulse[3] = '{1.0, 3.0, 40.0};
    real phase[3] = '{0.3, 2.1, 4.4};

    ring_fill_percent = 30;
    for (int p = 0; p < 3; p++) begin
      bit [7:0]  tag[2];
      int        first_done;
      bit [7:0]  qp;
      int        status;
      bit [31:0] value;

      setup_many(0, 256);
      start_generator(MIX_MIXED);
      cycles(800);
      ring_issue(0, REG_ID, 0, tag[0]);
      ring_issue(0, REG_STATUS, 0, tag[1]);
      @(ring_tick);
      #(phase[p]);
      set_core_reset(0);

      // ID reaches the node at the first ring edge after the fall and STATUS at the second. Only an access
      // that arrived before the fall may vanish, and every later one is refused at once.
      foreach (ring_access[t])
        if (ring_access[t].pending) begin
          if (ring_access[t].sent && ring_access[t].arrival_time < $realtime) begin
            ring_access[t].may_vanish = 1;
          end else begin
            ring_access[t].check = 1;
            ring_access[t].expect_status = RING_NOT_READY;
            ring_access[t].text = $sformatf("read of 0x%04h that reached the node after the core reset fell",
                                            ring_access[t].address);
          end
        end
      push(0, request_descriptor(OP_READ, 5, 0, 0, 10), RQ_UNMONITORED);
      push(0, request_descriptor(OP_READ, 6, 0, 0, 10), RQ_UNMONITORED);
      push(1, response_descriptor(OP_ONLY, 5, 0, 10), RS_UNMONITORED);
      push(1, response_descriptor(OP_ONLY, 6, 0, 10), RS_UNMONITORED);
      check_first_accept = 1;
      fork
        begin
          #(pulse[p]);
          set_core_reset(1);
        end
        probe_after_core_reset(first_done);
      join
      for (int k = 0; k < 2; k++)
        ring_wait(tag[k], status, value);
      wait_taps_ready();
      note($sformatf("reset of %0.1f ns: taps ready %0d cycles after release, %0d descriptors lost", pulse[p],
                     taps_ready_cycle - core_release_cycle, lost_total[0] + lost_total[1]));
      settle();

      // the first executed setup took effect, with its MTU
      if (first_done >= 0) begin
        qp = 8'(16 + first_done);
        request(OP_READ, qp, 0, RQ_OK, 0, 1024);
        if (first_done > 0)
          request(OP_READ, qp - 1, 0, RQ_UNMONITORED, 0, 1024);
        settle();
        response(OP_FIRST, qp, 0, RS_OK, 256);
        response(OP_MIDDLE, qp, 1, RS_OK, 256);
        response(OP_MIDDLE, qp, 2, RS_OK, 256);
        response(OP_LAST, qp, 3, RS_OK, 256);
        settle();
      end
      check_counters($sformatf("after the core reset of %0.1f ns", pulse[p]));
      check_log($sformatf("after the core reset of %0.1f ns", pulse[p]), 1);
    end
  endtask

  // RING RESET ALONE
  task run_ring_reset();
    real pulse[3] = '{1.0, 3.0, 40.0};
    real phase[4] = '{0.5, 1.7, 3.1, 4.6};

    ring_fill_percent = 30;
    setup_many(0, 256);
    start_generator(MIX_MIXED);
    for (int p = 0; p < 6; p++) begin
      bit [7:0]  first_tag;
      bit [7:0]  lost_tag[2];
      bit [7:0]  flight[2];
      int        status;
      bit [31:0] value;
      int        lead;
      bit [31:0] written;
      int        first_status;

      for (int v = 0; v < 5; v++)
        reg_write(REG_LOG_INDEX, 32'(8 * p + v));
      written = 8 * p + 4;
      ring_wait_all();

      // Release comes phase ns after ring edge e0, and the first request after it arrives at edge e0 + 1
      lead = int'($ceil(pulse[p % 3] / 5.0)) + 3;
      @(ring_tick);
      fork
        begin
          #(5.0 * lead + phase[p % 4] - pulse[p % 3]);
          set_ring_reset(0);
          #(pulse[p % 3]);
          set_ring_reset(1);
        end
        begin
          repeat (lead - 4)
            @(ring_tick);
          ring_issue(0, REG_ID, 0, flight[0]);
          ring_issue(1, REG_LOG_INDEX, 32'(8 * p + 6), flight[1]);
          repeat (3)
            @(ring_tick);
          ring_raw({4'd0, 2'd0, 2'd0, 8'd0, REG_ID, 32'd0}, lost_tag[0]);
          ring_raw({4'd0, 2'd0, 2'd0, 8'd0, REG_ID, 32'd0}, lost_tag[1]);
          ring_raw({4'd0, 2'd0, 2'd0, 8'd0, REG_LOG_INDEX, 32'd0}, first_tag);
        end
      join
      for (int k = 0; k < 2; k++) begin
        ring_wait(lost_tag[k], status, value);
        if (status != RING_DROPPED)
          fail($sformatf("a request at edge %0d after the release of a ring reset was not lost", k + 1));
      end
      ring_wait(first_tag, status, value);
      if (status != RING_OK)
        fail($sformatf("the request at the third edge after a ring reset of %0.1f ns was answered with status %0d",
                       pulse[p % 3], status));
      else if (status == RING_OK && value[5:0] != written[5:0] && value[5:0] != 6'(8 * p + 6))
        fail($sformatf("LOG_INDEX reads 0x%0h after the ring reset, expected 0x%0h or 0x%0h", value, written,
                       8 * p + 6));
      first_status = status;
      if (status == RING_OK)
        written = value;
      for (int k = 0; k < 2; k++)
        ring_wait(flight[k], status, value);
      reg_read(REG_LOG_INDEX, value);
      if (first_status == RING_OK ? value[5:0] != written[5:0] :
                                    value[5:0] != written[5:0] && value[5:0] != 6'(8 * p + 6))
        fail($sformatf("LOG_INDEX reads 0x%0h after the ring reset, not a value that was written", value));
      reg_expect(REG_ID, ID_VALUE, "ID after the ring reset");
      ring_wait_all();
      note($sformatf("ring reset of %0.1f ns released %0.1f ns after a ring edge", pulse[p % 3], phase[p % 4]));
      cycles(200);
    end
    stop_generator();
    check_counters("after the ring resets");
    check_log("after the ring resets", 1);
  endtask

  // VERDICT BACK-PRESSURE
  // The taps must fall not ready soon after vd_tready goes low, and take only what the lanes can hold
  task held_low(input int length);
    longint start;
    longint fell;
    longint taken_start;
    longint taken;

    vd_ready_percent = 0;
    while (vd_tready)
      @(tick);
    start = cycle;
    taken_start = accepted_total[0] + accepted_total[1];
    fell = 0;
    while (cycle - start < length) begin
      @(tick);
      if (fell == 0 && !rq_tready && !rs_tready) begin
        fell = cycle;
        note($sformatf("vd_tready low: taps not ready after %0d cycles, %0d descriptors taken meanwhile",
                       fell - start, accepted_total[0] + accepted_total[1] - taken_start));
      end
    end
    taken = accepted_total[0] + accepted_total[1] - taken_start;
    note($sformatf("%0d descriptors taken in %0d cycles with vd_tready low", taken, length));
    if (fell == 0 || fell - start > 32)
      fail("the taps did not fall not ready within 32 cycles of vd_tready going low");
    if (taken > 64)
      fail($sformatf("%0d descriptors taken while no verdict could leave", taken));
    vd_ready_percent = 100;
  endtask

  // A read, an acked-value write and a request write meeting on bank 0, at offsets around the plan's stages
  task bank_meetings();
    int n;
    setup_many(0, 256, 1);
    aim_at_bank(0, 125);
    n = 0;
    for (int offset = 0; offset <= 6; offset++)
      for (int gap = 1; gap <= 6; gap++) begin
        request(OP_CMP_SWAP, 8'(3 * n), 0, RQ_OK);
        request(OP_READ, 8'(3 * n + 1), 0, RQ_OK, 0, 100);
        n++;
      end
    settle();
    n = 0;
    for (int offset = 0; offset <= 6; offset++)
      for (int gap = 1; gap <= 6; gap++) begin
        bit [7:0]  a;
        bit [63:0] value;
        a = 8'(3 * n);
        value = {$urandom, $urandom};
        response(OP_ATOMIC_ACK, a, 0, RS_OK, 0, value);
        for (int k = 1; k < gap; k++)
          push(1, response_descriptor(OP_ACK, 8'(250 + k), 0, 0, 8'h00), RS_IGNORED);
        response(OP_ONLY, a + 1, 0, RS_OK, 100);
        request(OP_READ, a + 2, 0, RQ_OK, 0, 100, offset);
        settle();
        response(OP_ATOMIC_ACK, a, 0, RS_REPLAY_VALUE, 0, ~value);
        response(OP_ONLY, a + 2, 0, RS_OK, 100);
        settle();
        n++;
      end
  endtask

  // Every access on bank 0: acknowledges and start responses back to back on one tap, requests on the other
  task bank_storm();
    bit [63:0] value[48];
    setup_many(0, 256, 1);
    aim_at_bank(0, 171);
    for (int q = 0; q < 48; q++)
      if (q % 2 == 0)
        request(OP_CMP_SWAP, 8'(q), 0, RQ_OK);
      else
        request(OP_READ, 8'(q), 0, RQ_OK, 0, 10);
    for (int q = 48; q < 72; q++)
      request(OP_FETCH_ADD, 8'(q), 0, RQ_OK);
    settle();
    // Groups of 1 to 6 acknowledges, then as many start responses, so that reads meet acked-value writes
    begin
      int group;
      int even;
      int odd;
      group = 1;
      even = 0;
      odd = 1;
      while (even < 48 || odd < 48) begin
        for (int n = 0; n < group && even < 48; n++) begin
          value[even] = {$urandom, $urandom};
          response(OP_ATOMIC_ACK, 8'(even), 0, RS_OK, 0, value[even]);
          even += 2;
        end
        for (int n = 0; n < group && odd < 48; n++) begin
          response(OP_ONLY, 8'(odd), 0, RS_OK, 10);
          odd += 2;
        end
        group = group % 6 + 1;
      end
    end
    for (int q = 48; q < 72; q++)
      response(OP_ATOMIC_ACK, 8'(q), 0, RS_OK, 0, {$urandom, $urandom});
    for (int q = 100; q < 172; q++)
      request(q % 2 ? OP_READ : OP_CMP_SWAP, 8'(q), 0, RQ_OK, 0, 10);
    settle();
    for (int q = 0; q < 48; q += 2)
      response(OP_ATOMIC_ACK, 8'(q), 0, RS_REPLAY_VALUE, 0, ~value[q]);
    for (int q = 100; q < 172; q++)
      if (q % 2)
        response(OP_ONLY, 8'(q), 0, RS_OK, 10);
      else
        response(OP_ATOMIC_ACK, 8'(q), 0, RS_OK, 0, value[q % 48]);
    settle();
  endtask

  // Four acknowledges back to back on bank 0 meet three request writes to bank 0, offset from -6 to +9
  // cycles, so that a cached-value write finds a request write held ahead of it while the next
  // acknowledge follows. A cached value lost there shows only in a later replay.
  task acks_behind_held_writes();
    bit [63:0] value[64];
    setup_many(0, 128, 1);
    aim_at_bank(0, 111);
    for (int q = 0; q < 64; q++)
      request(q % 2 ? OP_FETCH_ADD : OP_CMP_SWAP, 8'(q), 0, RQ_OK);
    settle();
    for (int trial = 0; trial < 16; trial++) begin
      for (int k = 0; k < 4; k++) begin
        value[4 * trial + k] = {$urandom, $urandom};
        response(OP_ATOMIC_ACK, 8'(4 * trial + k), 0, RS_OK, 0, value[4 * trial + k], 0,
                 k == 0 && trial < 6 ? 6 - trial : 0);
      end
      for (int n = 0; n < 3; n++)
        push(1, response_descriptor(OP_ACK, 8'(120 + n), 0, 0, 8'h00), RS_IGNORED);
      for (int n = 0; n < 3; n++)
        request(OP_READ, 8'(64 + 3 * trial + n), 0, RQ_OK, 0, 10, n == 0 && trial > 6 ? trial - 6 : 0);
      settle();
    end
    for (int q = 0; q < 64; q++)
      response(OP_ATOMIC_ACK, 8'(q), 0, RS_REPLAY_VALUE, 0, ~value[q]);
    settle();
  endtask

  task run_backpressure();
    setup_many(0, 256);
    start_generator(MIX_MIXED);
    vd_ready_percent = 50;
    cycles(1500);
    vd_ready_percent = 10;
    cycles(800);
    vd_ready_percent = 100;
    cycles(100);
    held_low(300);
    cycles(300);
    vd_ready_percent = 70;
    cycles(500);
    held_low(100);
    stop_generator();
    bank_meetings();
    bank_storm();
    acks_behind_held_writes();
    check_counters("after back-pressure");
    check_log("after back-pressure", 1);
  endtask

  // REVIEW CASES
  string case_name;                    // +case=NAME runs one case of the review run

  function bit case_on(string name);
    return case_name == "" || case_name == name;
  endfunction

  // Slot k of a QP is kept in record bank (k + bank_hash) mod 4. QPs with a hash of 0 keep bank = slot,
  // as a design without the hash does.
  function int bank_hash(bit [7:0] qp);
    return (int'(qp[1:0]) + int'(qp[3:2]) + int'(qp[5:4]) + int'(qp[7:6])) % 4;
  endfunction

  task setup_list(input bit [7:0] qps[$], input bit [2:0] mtu_code);
    foreach (qps[k]) begin
      bit [7:0] tag;
      ring_issue(1, REG_QP_SETUP, setup_word(qps[k], mtu_code, 1), tag, 1, RING_OK, 0, 0,
                 $sformatf("setup of QP %0d", qps[k]));
      model.setup(qps[k], mtu_code, 1);
    end
    ring_wait_all();
    cycles(SETTLE_CYCLES);
  endtask

  // Completed reads far behind PSN 0, so that each QP's next request lands on the given record bank
  task aim_at_bank(input int first, input int last, input int bank = 0);
    for (int qp = first; qp <= last; qp++)
      for (int k = 0; k < (4 + bank - bank_hash(8'(qp))) % 4; k++)
        request(OP_READ, 8'(qp), 24'(24'hFFFFF0 + k), RQ_OK, 0, 10);
    settle();
    for (int qp = first; qp <= last; qp++)
      for (int k = 0; k < (4 + bank - bank_hash(8'(qp))) % 4; k++)
        response(OP_ONLY, 8'(qp), 24'(24'hFFFFF0 + k), RS_OK, 10);
    settle();
  endtask

  // M1: a fenced read retried after its Only, with a newer read recorded in between
  task murphi_m1();
    request(OP_READ, 1, 100, RQ_OK, 1, 10);
    settle();
    response(OP_ONLY, 1, 100, RS_OK, 10);
    settle();
    request(OP_READ, 1, 101, RQ_OK, 0, 10);
    settle();
    request(OP_READ, 1, 100, RQ_RETRY, 1, 10);
    settle();
    response(OP_ONLY, 1, 101, RS_OK, 10);
    settle();
    request(OP_READ, 1, 102, RQ_OK, 1, 10);
    settle();
    response(OP_ONLY, 1, 102, RS_OK, 10);
    settle();
  endtask

  // M2: a read resent from its second PSN, answered after the original completed
  task murphi_m2();
    request(OP_READ, 2, 200, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 2, 200, RS_OK, 256);
    settle();
    request(OP_READ, 2, 201, RQ_RETRY, 0, 256);
    settle();
    response(OP_LAST, 2, 201, RS_OK, 256);
    response(OP_ONLY, 2, 201, RS_REPLAY, 256);
    settle();
    request(OP_READ, 2, 202, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 2, 202, RS_OK, 10);
    settle();
  endtask

  // M3: a duplicate response whose record slot has been reused, for a one- and a two-segment read
  task murphi_m3();
    request(OP_READ, 3, 300, RQ_OK, 0, 10);
    request(OP_READ, 3, 300, RQ_RETRY, 0, 10);
    settle();
    response(OP_ONLY, 3, 300, RS_OK, 10);
    settle();
    for (int k = 1; k <= 4; k++)
      request(OP_READ, 3, 24'(300 + k), RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 3, 300, RS_REPLAY, 10);
    for (int k = 1; k <= 4; k++)
      response(OP_ONLY, 3, 24'(300 + k), RS_OK, 10);
    settle();

    request(OP_READ, 4, 300, RQ_OK, 0, 512);
    request(OP_READ, 4, 300, RQ_RETRY, 0, 512);
    settle();
    response(OP_FIRST, 4, 300, RS_OK, 256);
    response(OP_LAST, 4, 301, RS_OK, 256);
    settle();
    for (int k = 2; k <= 5; k++)
      request(OP_READ, 4, 24'(300 + k), RQ_OK, 0, 10);
    settle();
    response(OP_FIRST, 4, 300, RS_REPLAY, 256);
    response(OP_LAST, 4, 301, RS_REPLAY, 256);
    for (int k = 2; k <= 5; k++)
      response(OP_ONLY, 4, 24'(300 + k), RS_OK, 10);
    settle();
  endtask

  // M4: the Last of a read and later its resent First are lost before the tap
  task murphi_m4();
    request(OP_READ, 5, 400, RQ_OK, 0, 512);
    request(OP_READ, 5, 402, RQ_OK, 0, 10);
    settle();
    response(OP_FIRST, 5, 400, RS_OK, 256);
    response(OP_ONLY, 5, 402, RS_PSN, 10);
    settle();
    request(OP_READ, 5, 400, RQ_RETRY, 0, 512);
    request(OP_READ, 5, 402, RQ_RETRY, 0, 10);
    settle();
    response(OP_LAST, 5, 401, RS_INCOMPLETE, 256);
    response(OP_ONLY, 5, 402, RS_OK, 10);
    settle();
    request(OP_READ, 5, 403, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 5, 403, RS_OK, 10);
    settle();
  endtask

  // M5: read 500 lost before the tap, read 501 seen, go-back-N after a NAK at 500
  task murphi_m5();
    request(OP_READ, 6, 501, RQ_OK, 0, 10);
    settle();
    response(OP_ACK, 6, 500, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    settle();
    request(OP_READ, 6, 500, RQ_RETRY, 0, 10);
    request(OP_READ, 6, 501, RQ_RETRY, 0, 10);
    settle();
    response(OP_ONLY, 6, 500, RS_PSN, 10);
    response(OP_ONLY, 6, 501, RS_OK, 10);
    settle();
    request(OP_READ, 6, 502, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 6, 502, RS_OK, 10);
    settle();
  endtask

  // M6: an early replay of read 0 cuts into read 2, whose Last then arrives alone
  task murphi_m6();
    request(OP_READ, 7, 0, RQ_OK, 0, 512);
    request(OP_READ, 7, 2, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 7, 0, RS_OK, 256);
    response(OP_LAST, 7, 1, RS_OK, 256);
    settle();
    request(OP_READ, 7, 0, RQ_RETRY, 0, 512);
    settle();
    response(OP_FIRST, 7, 2, RS_OK, 256);
    // the replayed First ends tracked read 2, so it reports INCOMPLETE and leaves the state replayed
    response(OP_FIRST, 7, 0, RS_INCOMPLETE, 256);
    response(OP_LAST, 7, 3, RS_INCOMPLETE, 256);
    settle();
    request(OP_READ, 7, 4, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 7, 4, RS_OK, 10);
    settle();
  endtask

  // Replayed reads that end at a segment ahead of E, inside the head read or outside it
  task replay_then_head();
    request(OP_READ, 28, 10, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 28, 10, RS_OK, 256);
    response(OP_LAST, 28, 11, RS_OK, 256);
    settle();
    request(OP_READ, 28, 12, RQ_OK, 0, 768);
    settle();
    response(OP_FIRST, 28, 10, RS_REPLAY, 256);
    response(OP_MIDDLE, 28, 13, RS_INCOMPLETE, 256);
    response(OP_LAST, 28, 14, RS_UNTRACKED, 256);
    settle();
    request(OP_READ, 28, 15, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 28, 10, RS_REPLAY, 256);
    response(OP_MIDDLE, 28, 30, RS_OPCODE, 256);
    response(OP_MIDDLE, 28, 11, RS_OPCODE, 256);
    response(OP_LAST, 28, 16, RS_INCOMPLETE, 256);
    settle();
    request(OP_READ, 28, 17, RQ_OK, 0, 10);
    settle();
    response(OP_FIRST, 28, 12, RS_REPLAY, 256);
    response(OP_LAST, 28, 14, RS_REPLAY, 256);
    response(OP_ONLY, 28, 17, RS_OK, 10);
    settle();
  endtask

  // P4: Firsts of two QPs in consecutive cycles, with the tracker empty and with one entry left
  task murphi_p4();
    int unsigned entries;
    entries = tracker_entries;
    request(OP_READ, 141, 0, RQ_OK, 0, 512);
    request(OP_READ, 142, 0, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 141, 0, RS_OK, 256);
    response(OP_FIRST, 142, 0, RS_OK, 256);
    response(OP_LAST, 141, 1, RS_OK, 256);
    response(OP_LAST, 142, 1, RS_OK, 256);
    settle();
    for (int k = 0; k < entries - 1; k++)
      request(OP_READ, 8'(170 + k), 0, RQ_OK, 0, 512);
    request(OP_READ, 141, 2, RQ_OK, 0, 512);
    request(OP_READ, 142, 2, RQ_OK, 0, 512);
    settle();
    for (int k = 0; k < entries - 1; k++)
      response(OP_FIRST, 8'(170 + k), 0, RS_OK, 256);
    response(OP_FIRST, 141, 2, RS_OK, 256);
    response(OP_FIRST, 142, 2, RS_TRACKER_FULL, 256);
    response(OP_LAST, 141, 3, RS_OK, 256);
    response(OP_LAST, 142, 3, RS_UNTRACKED, 256);
    for (int k = 0; k < entries - 1; k++)
      response(OP_LAST, 8'(170 + k), 1, RS_OK, 256);
    settle();
  endtask

  // P5: head acknowledges taken across the cycle in which a setup of their QP takes effect. No record of
  // the QP may be valid afterwards, so a replay with a wrong value is an unchecked REPLAY with slot 0.
  task murphi_p5();
    bit [7:0] tag;
    longint   arrival;
    longint   delay;
    int       hits;

    ring_issue(1, REG_QP_SETUP, setup_word(59, 1, 1), tag);
    setup_watch_qp = 59;
    setup_watch_mtu = 1;
    setup_watch_monitor = 1;
    setup_watch = 1;
    while (!ring_access[tag].sent)
      @(tick);
    arrival = cycle + longint'(5.0 / clk_period_ns);
    while (setup_watch || hold_open)
      @(tick);
    delay = hold_start - arrival;
    cycles(SETTLE_CYCLES);

    hits = 0;
    for (int trial = 0; trial < 10; trial++) begin
      bit [7:0]  x;
      bit [63:0] value[4];
      x = 8'(60 + trial);
      for (int k = 0; k < 4; k++)
        request(k % 2 ? OP_FETCH_ADD : OP_CMP_SWAP, x, 24'(10 + k), RQ_OK);
      settle();
      ring_issue(1, REG_QP_SETUP, setup_word(x, 1, 1), tag);
      setup_watch_qp = x;
      setup_watch_mtu = 1;
      setup_watch_monitor = 1;
      setup_watch = 1;
      ack_before_hold = 0;
      while (!ring_access[tag].sent)
        @(tick);
      arrival = cycle + longint'(5.0 / clk_period_ns);
      while (cycle < arrival + delay - 7 + trial)
        @(tick);
      for (int k = 0; k < 4; k++) begin
        value[k] = {$urandom, $urandom};
        response(OP_ATOMIC_ACK, x, 24'(10 + k), -1, 0, value[k]);
      end
      while (setup_watch || hold_open)
        @(tick);
      if (ack_before_hold)
        hits++;
      settle();
      request(OP_CMP_SWAP, x, 20, RQ_OK);
      settle();
      response(OP_ATOMIC_ACK, x, 20, RS_OK, 0, value[0]);
      settle();
      for (int k = 0; k < 4; k++)
        response(OP_ATOMIC_ACK, x, 24'(10 + k), RS_REPLAY, 0, ~value[k]);
      settle();
      for (int k = 1; k < 4; k++)
        request(OP_FETCH_ADD, x, 24'(20 + k), RQ_OK);
      settle();
      for (int k = 1; k < 4; k++)
        response(OP_ATOMIC_ACK, x, 24'(20 + k), RS_OK, 0, value[k]);
      settle();
    end
    note($sformatf("P5: %0d of 10 setups took effect in the cycle after a head acknowledge of their QP", hits));
    if (hits == 0)
      fail("no head acknowledge was taken in the cycle before a setup of its QP");
    ring_wait_all();
  endtask

  // Two acknowledges of one QP in consecutive cycles or two cycles apart, from every slot pair and right
  // after a read's Last, each followed at once by replays
  task ack_pairs();
    for (int gap = 1; gap <= 2; gap++)
      for (int first = 0; first < 4; first++) begin
        bit [7:0]  a;
        bit [7:0]  b;
        bit [23:0] p;
        bit [63:0] value[2];
        a = 8'(11 + 4 * (gap - 1) + first);
        b = 8'(a + 8);
        p = 24'(first);
        for (int k = 0; k < first; k++) begin
          request(OP_READ, a, 24'(k), RQ_OK, 0, 10);
          request(OP_READ, b, 24'(k), RQ_OK, 0, 10);
        end
        settle();
        for (int k = 0; k < first; k++) begin
          response(OP_ONLY, a, 24'(k), RS_OK, 10);
          response(OP_ONLY, b, 24'(k), RS_OK, 10);
        end
        settle();
        request(OP_CMP_SWAP, a, p, RQ_OK);
        request(OP_FETCH_ADD, a, p + 1, RQ_OK);
        request(OP_READ, b, p, RQ_OK, 0, 512);
        request(OP_FETCH_ADD, b, p + 2, RQ_OK);
        settle();
        value[0] = {$urandom, $urandom};
        value[1] = {$urandom, $urandom};
        response(OP_ATOMIC_ACK, a, p, RS_OK, 0, value[0]);
        response(OP_ATOMIC_ACK, a, p + 1, RS_OK, 0, value[1], 0, gap - 1);
        response(OP_ATOMIC_ACK, a, p, RS_REPLAY_VALUE, 0, ~value[0], 0, gap - 1);
        response(OP_ATOMIC_ACK, a, p + 1, RS_REPLAY, 0, value[1], 0, gap - 1);
        response(OP_ATOMIC_ACK, a, p + 1, RS_REPLAY_VALUE, 0, ~value[1], 0, gap - 1);
        response(OP_ATOMIC_ACK, a, p, RS_REPLAY, 0, value[0], 0, gap - 1);
        settle();
        response(OP_FIRST, b, p, RS_OK, 256);
        response(OP_LAST, b, p + 1, RS_OK, 256, 0, 0, gap - 1);
        response(OP_ATOMIC_ACK, b, p + 2, RS_OK, 0, value[1], 0, gap - 1);
        response(OP_ATOMIC_ACK, b, p + 2, RS_REPLAY_VALUE, 0, ~value[1], 0, gap - 1);
        response(OP_FIRST, b, p, RS_REPLAY, 256, 0, 0, gap - 1);
        response(OP_LAST, b, p + 1, RS_REPLAY, 256, 0, 0, gap - 1);
        response(OP_ATOMIC_ACK, b, p + 2, RS_REPLAY, 0, value[1], 0, gap - 1);
        settle();
      end
  endtask

  // A Middle or Last with no read in progress, 1 to 5 cycles after a response of its QP that moved the head
  // record or ended a replay, is checked against the new head
  task segments_after_start();
    for (int distance = 1; distance <= 5; distance++)
      for (int variant = 0; variant < 6; variant++) begin
        bit [7:0] q;
        q = 8'(70 + 6 * (distance - 1) + variant);
        case (variant)
          0, 2: request(OP_READ, q, 10, RQ_OK, 0, 10);
          1: request(OP_CMP_SWAP, q, 10, RQ_OK);
          default: request(OP_READ, q, 10, RQ_OK, 0, 512);
        endcase
        request(OP_READ, q, variant >= 3 ? 12 : 11, RQ_OK, 0, 768);
        settle();
        case (variant)
          0, 2: response(OP_ONLY, q, 10, RS_OK, 10);
          1: response(OP_ATOMIC_ACK, q, 10, RS_OK, 0, 64'h5A);
          3: response(OP_FIRST, q, 10, RS_OK, 256);
          default: begin
            response(OP_FIRST, q, 10, RS_OK, 256);
            response(OP_LAST, q, 11, RS_OK, 256);
            settle();
            response(OP_FIRST, q, 10, RS_REPLAY, 256);
            if (variant == 4)
              response(OP_MIDDLE, q, 30, RS_OPCODE, 256);
          end
        endcase
        if (variant == 3)
          response(OP_LAST, q, 11, RS_OK, 256);
        for (int k = 1; k < distance; k++)
          push(1, response_descriptor(OP_ACK, 8'(250 - k), 24'(k), 0, 8'h00), RS_IGNORED);
        case (variant)
          0, 1, 3, 4: response(OP_LAST, q, variant >= 3 ? 14 : 13, RS_INCOMPLETE, 256);
          default: begin
            response(OP_MIDDLE, q, variant >= 3 ? 13 : 12, RS_INCOMPLETE, 256);
            response(OP_LAST, q, variant >= 3 ? 14 : 13, RS_UNTRACKED, 256);
          end
        endcase
        settle();
        request(OP_READ, q, variant >= 3 ? 15 : 14, RQ_OK, 0, 10);
        settle();
        response(OP_ONLY, q, variant >= 3 ? 15 : 14, RS_OK, 10);
        settle();
      end
  endtask

  // A tracked read ended by a First, Only, Atomic Acknowledge, Last or sequence-error NAK of its QP, and 1 to 5
  // cycles behind it a segment that then finds no read in progress and must be judged against the head record
  task segments_behind_ends();
    bit [7:0] qps[$];
    string    kinds[5] = '{"First", "Only", "Atomic Acknowledge", "Last", "sequence NAK"};
    for (int n = 0; n < 25; n++)
      qps.push_back(8'(200 + n));
    setup_list(qps, 1);
    for (int kind = 0; kind < 5; kind++)
      for (int distance = 1; distance <= 5; distance++) begin
        bit [7:0] q;
        q = 8'(200 + 5 * kind + distance - 1);
        note($sformatf("segment %0d cycles behind a %s of QP %0d that ends its tracked read", distance,
                       kinds[kind], q));
        case (kind)
          0, 3: begin
            request(OP_READ, q, 10, RQ_OK, 0, 512);
            request(OP_READ, q, 12, RQ_OK, 0, 512);
          end
          1: begin
            request(OP_READ, q, 10, RQ_OK, 0, 768);
            request(OP_READ, q, 13, RQ_OK, 0, 512);
          end
          2: begin
            request(OP_READ, q, 10, RQ_OK, 0, 768);
            request(OP_CMP_SWAP, q, 13, RQ_OK);
          end
          default: request(OP_READ, q, 10, RQ_OK, 0, 768);
        endcase
        settle();
        response(OP_FIRST, q, 10, RS_OK, 256);
        settle();
        case (kind)
          0: response(OP_FIRST, q, 12, RS_PSN, 256);
          1: response(OP_ONLY, q, 12, RS_INCOMPLETE, 256);
          2: response(OP_ATOMIC_ACK, q, 13, RS_PSN, 0, 64'h13);
          3: response(OP_LAST, q, 11, RS_OK, 256);
          default: response(OP_ACK, q, 11, RS_NAK_SEQUENCE, 0, 0, 8'h60);
        endcase
        for (int k = 1; k < distance; k++)
          push(1, response_descriptor(OP_ACK, 8'(250 - k), 24'(k), 0, 8'h00), RS_IGNORED);
        case (kind)
          0: response(OP_LAST, q, 11, RS_INCOMPLETE, 256);
          1: response(OP_LAST, q, 14, RS_INCOMPLETE, 256);
          3: response(OP_LAST, q, 13, RS_INCOMPLETE, 256);
          default: begin
            response(OP_MIDDLE, q, 11, RS_INCOMPLETE, 256);
            response(OP_LAST, q, 12, RS_UNTRACKED, 256);
          end
        endcase
        settle();
        case (kind)
          0: begin
            response(OP_FIRST, q, 12, RS_OK, 256);
            response(OP_LAST, q, 13, RS_OK, 256);
          end
          2: response(OP_ATOMIC_ACK, q, 13, RS_OK, 0, 64'h13);
          default: ;
        endcase
        request(OP_READ, q, 20, RQ_OK, 0, 10);
        settle();
        response(OP_ONLY, q, 20, RS_OK, 10);
        settle();
      end
  endtask

  // Atomics completed by a fatal NAK are never acked, so any value replays as REPLAY, also 1 to 5 cycles
  // behind the acknowledge of another QP or of another record of the same QP
  task unacked_replays();
    for (int distance = 1; distance <= 5; distance++) begin
      bit [7:0] a;
      bit [7:0] b;
      a = 8'(30 + 2 * distance);
      b = 8'(31 + 2 * distance);
      request(OP_CMP_SWAP, a, 10, RQ_OK);
      request(OP_FETCH_ADD, a, 11, RQ_OK);
      request(OP_READ, a, 12, RQ_OK, 0, 10);
      request(OP_CMP_SWAP, b, 10, RQ_OK);
      request(OP_FETCH_ADD, b, 11, RQ_OK);
      settle();
      response(OP_ACK, a, 13, RS_NAK_FATAL, 0, 0, 8'h61);
      for (int k = 1; k < distance; k++)
        push(1, response_descriptor(OP_ACK, 8'(250 - k), 24'(k), 0, 8'h00), RS_IGNORED);
      response(OP_ATOMIC_ACK, a, 10, RS_REPLAY, 0, {$urandom, $urandom});
      settle();
      response(OP_ATOMIC_ACK, b, 10, RS_OK, 0, {$urandom, $urandom});
      for (int k = 1; k < distance; k++)
        push(1, response_descriptor(OP_ACK, 8'(250 - k), 24'(k), 0, 8'h00), RS_IGNORED);
      response(OP_ATOMIC_ACK, a, 11, RS_REPLAY, 0, {$urandom, $urandom});
      response(OP_ATOMIC_ACK, b, 11, RS_OK, 0, {$urandom, $urandom});
      for (int k = 1; k < distance; k++)
        push(1, response_descriptor(OP_ACK, 8'(250 - k), 24'(k), 0, 8'h00), RS_IGNORED);
      response(OP_ATOMIC_ACK, a, 10, RS_REPLAY, 0, {$urandom, $urandom});
      settle();
      request(OP_FETCH_ADD, a, 20, RQ_OK);
      settle();
      response(OP_ATOMIC_ACK, a, 20, RS_OK, 0, 64'h20);
      for (int k = 1; k < distance; k++)
        push(1, response_descriptor(OP_ACK, 8'(250 - k), 24'(k), 0, 8'h00), RS_IGNORED);
      response(OP_ATOMIC_ACK, a, 11, RS_REPLAY, 0, 64'h21);
      response(OP_ATOMIC_ACK, a, 20, RS_REPLAY_VALUE, 0, 64'h21);
      settle();
    end
  endtask

  // Requests lost before the tap: resent as retries, their responses give PSN, later requests go on
  task lost_requests();
    request(OP_READ, 8, 20, RQ_OK, 0, 10);
    settle();
    response(OP_ACK, 8, 10, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    settle();
    request(OP_READ, 8, 10, RQ_RETRY, 0, 10);
    request(OP_READ, 8, 20, RQ_RETRY, 0, 10);
    settle();
    response(OP_ONLY, 8, 10, RS_PSN, 10);
    response(OP_ONLY, 8, 20, RS_OK, 10);
    settle();
    request(OP_READ, 8, 21, RQ_OK, 0, 512);
    request(OP_CMP_SWAP, 8, 23, RQ_OK);
    request(OP_READ, 8, 24, RQ_OK, 0, 10);
    request(OP_READ, 8, 25, RQ_OK, 0, 10);
    settle();
    response(OP_FIRST, 8, 21, RS_OK, 256);
    response(OP_LAST, 8, 22, RS_OK, 256);
    response(OP_ATOMIC_ACK, 8, 23, RS_OK, 0, 64'h1234);
    response(OP_ONLY, 8, 24, RS_OK, 10);
    response(OP_ONLY, 8, 25, RS_OK, 10);
    settle();

    request(OP_READ, 9, 30, RQ_OK, 0, 10);
    request(OP_READ, 9, 32, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 9, 30, RS_OK, 10);
    response(OP_ACK, 9, 31, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    settle();
    request(OP_READ, 9, 31, RQ_RETRY, 0, 10);
    request(OP_READ, 9, 32, RQ_RETRY, 0, 10);
    settle();
    response(OP_ONLY, 9, 31, RS_PSN, 10);
    response(OP_ONLY, 9, 32, RS_OK, 10);
    settle();
    request(OP_READ, 9, 33, RQ_OK, 1, 10);
    settle();
    response(OP_ONLY, 9, 33, RS_OK, 10);
    settle();

    request(OP_READ, 10, 41, RQ_OK, 0, 10);
    settle();
    response(OP_ACK, 10, 40, RS_NAK_SEQUENCE, 0, 0, 8'h60);
    settle();
    request(OP_FETCH_ADD, 10, 40, RQ_RETRY);
    request(OP_READ, 10, 41, RQ_RETRY, 0, 10);
    settle();
    response(OP_ATOMIC_ACK, 10, 40, RS_PSN, 0, 64'h55);
    response(OP_ONLY, 10, 41, RS_OK, 10);
    response(OP_ATOMIC_ACK, 10, 40, RS_REPLAY, 0, 64'h55);
    settle();
    request(OP_FETCH_ADD, 10, 42, RQ_OK);
    settle();
    response(OP_ATOMIC_ACK, 10, 42, RS_OK, 0, 64'h66);
    settle();
  endtask

  // Four reads complete, the fifth reuses slot 0, long reads carry next PSN across the wrap to 50, writes
  // take PSNs 50 to 149 unseen, and read 150 is new
  task psn_wrap();
    for (int k = 1; k <= 4; k++)
      request(OP_READ, 27, 24'(100 * k), RQ_OK, 0, 10);
    settle();
    for (int k = 1; k <= 4; k++)
      response(OP_ONLY, 27, 24'(100 * k), RS_OK, 10);
    settle();
    request(OP_READ, 27, 500, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 27, 500, RS_OK, 10);
    settle();
    request(OP_READ, 27, 501, RQ_OK, 0, 32'h7FFF_FF00);
    settle();
    response(OP_ONLY, 27, 24'h8001F3, RS_OK, 256);
    settle();
    request(OP_READ, 27, 24'h8001F4, RQ_OK, 0, 32'h7FFE_3E00);
    settle();
    response(OP_ONLY, 27, 24'h000031, RS_OK, 256);
    settle();
    request(OP_READ, 27, 24'h000031, RQ_RETRY, 0, 10);
    request(OP_READ, 27, 24'h8001F4, RQ_RETRY, 0, 10);
    request(OP_READ, 27, 150, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 27, 150, RS_OK, 10);
    settle();
    response(OP_ONLY, 27, 150, RS_REPLAY, 10);
    request(OP_READ, 27, 151, RQ_OK, 0, 10);
    settle();
    response(OP_ONLY, 27, 151, RS_OK, 10);
    settle();
  endtask

  // Every tracker entry in use: a read of another QP runs untracked to its Last, which completes it
  task tracker_full_read();
    int unsigned entries;
    entries = tracker_entries;
    for (int k = 0; k < entries; k++)
      request(OP_READ, 8'(100 + k), 0, RQ_OK, 0, 768);
    request(OP_READ, 140, 0, RQ_OK, 0, 1024);
    request(OP_READ, 140, 4, RQ_OK, 0, 10);
    request(OP_CMP_SWAP, 140, 5, RQ_OK);
    request(OP_READ, 140, 6, RQ_OK, 0, 512);
    settle();
    for (int k = 0; k < entries; k++)
      response(OP_FIRST, 8'(100 + k), 0, RS_OK, 256);
    response(OP_FIRST, 140, 0, RS_TRACKER_FULL, 256);
    response(OP_MIDDLE, 140, 1, RS_UNTRACKED, 256);
    response(OP_MIDDLE, 140, 2, RS_UNTRACKED, 256);
    response(OP_LAST, 140, 3, RS_UNTRACKED, 256);
    response(OP_ONLY, 140, 4, RS_OK, 10);
    response(OP_ATOMIC_ACK, 140, 5, RS_OK, 0, 64'h77);
    settle();
    request(OP_READ, 140, 8, RQ_OK, 0, 10);
    request(OP_READ, 140, 9, RQ_OK, 0, 10);
    request(OP_READ, 140, 10, RQ_OK, 0, 10);
    request(OP_READ, 140, 11, RQ_OVERFLOW, 0, 10);
    settle();
    response(OP_FIRST, 140, 6, RS_TRACKER_FULL, 256);
    response(OP_LAST, 140, 7, RS_UNTRACKED, 256);
    for (int k = 0; k < entries; k++) begin
      response(OP_MIDDLE, 8'(100 + k), 1, RS_OK, 256);
      response(OP_LAST, 8'(100 + k), 2, RS_OK, 256);
    end
    for (int k = 8; k <= 10; k++)
      response(OP_ONLY, 140, 24'(k), RS_OK, 10);
    settle();
    request(OP_READ, 140, 12, RQ_OK, 0, 512);
    settle();
    response(OP_FIRST, 140, 12, RS_OK, 256);
    response(OP_LAST, 140, 13, RS_OK, 256);
    settle();
  endtask

  // Cached-value replays 1 to 6 cycles behind their acknowledge, alone and while request writes to the
  // same bank are held
  task replay_gaps();
    bit [7:0] group[$];
    for (int qp = 160; qp < 256 && group.size() < 9; qp++)
      if (bank_hash(8'(qp)) == 0)
        group.push_back(8'(qp));
    for (int held = 0; held < 2; held++)
      for (int gap = 1; gap <= 6; gap++) begin
        bit [63:0] value;
        setup_list(group, 1);
        request(OP_CMP_SWAP, group[0], 0, RQ_OK);
        settle();
        value = {$urandom, $urandom};
        response(OP_ATOMIC_ACK, group[0], 0, RS_OK, 0, value);
        response(OP_ATOMIC_ACK, group[0], 0, RS_REPLAY_VALUE, 0, ~value, 0, gap - 1);
        response(OP_ATOMIC_ACK, group[0], 0, RS_REPLAY, 0, value, 0, gap - 1);
        response(OP_ATOMIC_ACK, group[0], 0, RS_REPLAY_VALUE, 0, value ^ 64'h1, 0, gap - 1);
        if (held)
          for (int n = 1; n < group.size(); n++)
            request(n % 2 ? OP_READ : OP_FETCH_ADD, group[n], 0, RQ_OK, 0, 10, n == 1 ? gap % 3 : 0);
        settle();
        response(OP_ATOMIC_ACK, group[0], 0, RS_REPLAY_VALUE, 0, ~value);
        settle();
      end
  endtask

  // An acknowledge whose cached-value write meets a flood of bank 0 traffic, then a read that reuses its
  // slot 20 cycles later. A late cached-value write would land in the read's record.
  task ack_then_reuse();
    bit [7:0] group[$];
    bit [7:0] target;
    for (int qp = 0; qp < 256; qp++)
      if (bank_hash(8'(qp)) == 0)
        group.push_back(8'(qp));
    target = group[0];
    for (int trial = 0; trial < 4; trial++) begin
      setup_list(group, 1);
      request(OP_CMP_SWAP, target, 0, RQ_OK);
      for (int k = 1; k < 4; k++)
        request(OP_READ, target, 24'(k), RQ_OK, 0, 10);
      for (int n = 1; n <= 20; n++)
        request(OP_CMP_SWAP, group[n], 0, RQ_OK);
      settle();
      response(OP_ATOMIC_ACK, target, 0, RS_OK, 0, '1, 0, trial);
      for (int n = 1; n <= 20; n++)
        response(OP_ATOMIC_ACK, group[n], 0, RS_OK, 0, {$urandom, $urandom});
      for (int n = 21; n < 41; n++)
        request(n % 2 ? OP_READ : OP_FETCH_ADD, group[n], 0, RQ_OK, 0, 10);
      request(OP_READ, target, 4, RQ_OK, 0, 200);
      settle();
      for (int k = 1; k < 4; k++)
        response(OP_ONLY, target, 24'(k), RS_OK, 10);
      response(OP_ONLY, target, 4, RS_OK, 200);
      response(OP_ONLY, target, 4, RS_REPLAY, 200);
      response(OP_ATOMIC_ACK, target, 0, RS_REPLAY, 0, '1);
      settle();
    end
  endtask

  // A request accepted 16 or more cycles after a response of its QP must see the response's completion, also
  // when the response's record read waits behind acknowledges and request writes on its bank. Acknowledges
  // complete records in one bank just ahead of an Only whose QP has four requests outstanding, twelve requests
  // write that bank, and a fifth request of the Only's QP is offered from 16 cycles after the Only. It is OK when
  // it sees the completion and OVERFLOW when it does not. The idle cycles ahead of each descriptor set the
  // pattern.
  int         worst_latency;
  int         widest_gap;
  int         trials;
  int         pool_left;
  int         order_bank;

  task order_after_wait(input int ack_idle[$], input int only_idle, input int write_idle[12]);
    bit [7:0] x;
    bit [7:0] acks[$];
    bit [63:0] values[$];
    bit [7:0] writers[12];

    if (pool_left < 13 + ack_idle.size()) begin
      setup_many(0, 256, 1);
      aim_at_bank(0, 255, order_bank);
      pool_left = 256;
    end
    x = 8'(256 - pool_left);
    foreach (ack_idle[k])
      acks.push_back(8'(x + 1 + k));
    foreach (writers[n])
      writers[n] = 8'(x + 1 + ack_idle.size() + n);
    pool_left -= 13 + ack_idle.size();

    foreach (acks[k])
      request(k % 2 ? OP_FETCH_ADD : OP_CMP_SWAP, acks[k], 0, RQ_OK);
    for (int k = 0; k < 4; k++)
      request(OP_READ, x, 24'(k), RQ_OK, 0, 10);
    settle();

    mark_data = with_noise(1, response_descriptor(OP_ONLY, x, 0, 10));
    mark_armed = 1;
    mark_accepted = 0;
    mark_latency = -1;
    tap_open_edges.delete();
    tap_shut_edges.delete();
    response_hold_from.delete();
    response_hold_to.delete();
    timed_item = '{data: with_noise(0, request_descriptor(OP_READ, x, 4, 0, 10)), idle: 0, want: RQ_OK,
                   generated: 0, ambiguous: 0};
    timed_after = 16;
    timed_pending = 1;
    foreach (acks[k]) begin
      values.push_back({$urandom, $urandom});
      response(OP_ATOMIC_ACK, acks[k], 0, RS_OK, 0, values[k], 0, ack_idle[k]);
    end
    tap_queue[1].push_back('{data: mark_data, idle: only_idle, want: RS_OK, generated: 0, ambiguous: 0});
    foreach (writers[n])
      request(OP_READ, writers[n], 0, RQ_OK, 0, 10, write_idle[n]);
    settle();
    if (timed_pending)
      fail("the request behind the marked Only was never offered");
    timed_pending = 0;
    mark_armed = 0;
    trials++;
    if (mark_latency > worst_latency)
      worst_latency = mark_latency;
    if (timed_accepted - mark_accepted > widest_gap)
      widest_gap = int'(timed_accepted - mark_accepted);
    note($sformatf("%0d acknowledges: the Only of QP %0d waited %0d cycles, the request followed it by %0d cycles",
                   acks.size(), x, mark_latency - 8, timed_accepted - mark_accepted));

    check_request_holds(x);

    // Records left in the bank
    // A record whose acked-value write was lost replays as REPLAY whatever the value, so only the wrong value
    // shows the loss. The right value and the writers' Onlys show a write that landed on another record.
    foreach (acks[k]) begin
      response(OP_ATOMIC_ACK, acks[k], 0, RS_REPLAY_VALUE, 0, ~values[k]);
      response(OP_ATOMIC_ACK, acks[k], 0, RS_REPLAY, 0, values[k]);
    end
    foreach (writers[n])
      response(OP_ONLY, writers[n], 0, RS_OK, 10);

    for (int k = 1; k < 5; k++)
      response(OP_ONLY, x, 24'(k), RS_OK, 10);
    settle();
  endtask

  // A response that waited 8 or more cycles holds the request tap from 16 cycles after it to the cycle after its
  // verdict entered the lane. Outside such holds the tap may be not ready only while a request is in flight,
  // since its record write can wait for the bank. Each wait is taken from the verdict latency, which is exact only
  // while vd_tready stays high.
  function void check_request_holds(bit [7:0] qp);
    int     wait_cycles;
    longint release_edge;
    longint latest_accept;

    // Ready inside a hold
    foreach (tap_open_edges[e])
      foreach (response_hold_from[h])
        if (tap_open_edges[e] >= response_hold_from[h] && tap_open_edges[e] <= response_hold_to[h])
          fail($sformatf("rq_tready was high %0d cycles after a response that waited %0d cycles, inside its hold",
                         tap_open_edges[e] - response_hold_from[h] + 16,
                         response_hold_to[h] - response_hold_from[h] + 8));

    // Not ready outside the holds
    foreach (tap_shut_edges[e]) begin
      bit held;
      held = 0;
      foreach (response_hold_from[h])
        if (tap_shut_edges[e] >= response_hold_from[h] && tap_shut_edges[e] <= response_hold_to[h])
          held = 1;
      if (!held)
        fail($sformatf("rq_tready was low %0d cycles after the Only of QP %0d, with no hold and no request in flight",
                       tap_shut_edges[e] - mark_accepted, qp));
    end

    // Timed request
    // A write still on offer 16 cycles after the Only delays the timed request, which is then due from its own
    // offer on.
    wait_cycles = mark_latency - 8;
    release_edge = mark_accepted + timed_after + (wait_cycles >= 8 ? wait_cycles - 7 : 0);
    latest_accept = timed_from > release_edge ? timed_from : release_edge;
    if (timed_accepted > latest_accept)
      fail($sformatf("the Only of QP %0d waited %0d cycles, so its request offered at +%0d was due at +%0d, not +%0d",
                     qp, wait_cycles, timed_from - mark_accepted, latest_accept - mark_accepted,
                     timed_accepted - mark_accepted));
  endfunction

  // The counters are class members, reset and read in functions of their own, because Verilator 5.046 gives a
  // read right after nested loops that wait the value assigned before the loops
  function void order_counts_reset(int bank = 0);
    worst_latency = 0;
    widest_gap = 0;
    trials = 0;
    pool_left = 0;
    order_bank = bank;
  endfunction

  function void order_counts_report(string name);
    note($sformatf("%s: %0d trials, the longest Only latency %0d cycles, gaps up to %0d cycles", name, trials,
                   worst_latency, widest_gap));
  endfunction

  // Four acknowledges back to back and the Only right behind them, with writes to their bank every cycle or every
  // second cycle from 13 cycles before the first acknowledge to 2 cycles after it. Each bank has its own
  // arbitration, so every bank takes the pattern in turn.
  task order_after_waits();
    for (int bank = 0; bank < 4; bank++) begin
      order_counts_reset(bank);
      for (int period = 1; period <= 2; period++)
        for (int offset = -13; offset <= 2; offset++) begin
          int ack_idle[$];
          int write_idle[12];
          ack_idle = '{offset < 0 ? -offset : 0, 0, 0, 0};
          foreach (write_idle[n])
            write_idle[n] = n == 0 ? (offset > 0 ? offset : 0) : period - 1;
          order_after_wait(ack_idle, 0, write_idle);
        end
      order_counts_report($sformatf("four acknowledges on bank %0d", bank));
    end
  endtask

  // Five and seven acknowledges ahead of the Only make it wait 10 and 14 cycles. Both patterns came from a random
  // search of these idle counts.
  task order_after_long_waits();
    order_counts_reset();
    order_after_wait('{12, 0, 0, 0, 0}, 0, '{0, 2, 1, 0, 2, 2, 1, 2, 1, 1, 1, 1});
    order_after_wait('{4, 0, 0, 0, 0, 0, 1}, 1, '{0, 1, 1, 0, 2, 1, 0, 2, 1, 1, 0, 2});
    order_counts_report("five and seven acknowledges");
  endtask

  // Five to eight acknowledges ahead of the Only, with random idle cycles ahead of the first acknowledge (0 to 13),
  // the others (0 or 1), the Only and each of the twelve writes (0 to 2), 64 trials on each bank. The counts come
  // from a seed of the case's own, so a +case run and every bench seed repeat the same patterns.
  int pattern_seed;

  task order_after_random_waits();
    pattern_seed = 1;
    for (int bank = 0; bank < 4; bank++) begin
      order_counts_reset(bank);
      for (int trial = 0; trial < 64; trial++) begin
        int ack_idle[$];
        int only_idle;
        int write_idle[12];
        int acks;
        acks = $dist_uniform(pattern_seed, 5, 8);
        ack_idle.push_back($dist_uniform(pattern_seed, 0, 13));
        for (int k = 1; k < acks; k++)
          ack_idle.push_back($dist_uniform(pattern_seed, 0, 1));
        only_idle = $dist_uniform(pattern_seed, 0, 2);
        foreach (write_idle[n])
          write_idle[n] = $dist_uniform(pattern_seed, 0, 2);
        order_after_wait(ack_idle, only_idle, write_idle);
      end
      order_counts_report($sformatf("five to eight acknowledges on bank %0d", bank));
    end
  endtask

  task run_review();
    setup_many(0, 256, 1);
    if (case_on("m1"))
      murphi_m1();
    if (case_on("m2"))
      murphi_m2();
    if (case_on("m3"))
      murphi_m3();
    if (case_on("m4"))
      murphi_m4();
    if (case_on("m5"))
      murphi_m5();
    if (case_on("m6"))
      murphi_m6();
    if (case_on("replay_then_head"))
      replay_then_head();
    if (case_on("p4"))
      murphi_p4();
    if (case_on("p5"))
      murphi_p5();
    if (case_on("ack_pairs"))
      ack_pairs();
    if (case_on("lost_requests"))
      lost_requests();
    if (case_on("segments_after_start"))
      segments_after_start();
    if (case_on("segments_behind_ends"))
      segments_behind_ends();
    if (case_on("unacked_replays"))
      unacked_replays();
    if (case_on("psn_wrap"))
      psn_wrap();
    if (case_on("tracker_full_read"))
      tracker_full_read();
    if (case_on("replay_gaps"))
      replay_gaps();
    if (case_on("ack_then_reuse"))
      ack_then_reuse();
    if (case_on("order_after_waits"))
      order_after_waits();
    if (case_on("order_after_long_waits"))
      order_after_long_waits();
    if (case_on("order_after_random_waits"))
      order_after_random_waits();
    check_counters("after the review cases");
    check_log("after the review cases", 1);
  endtask

  // JUDGED VERDICTS
  // The model counted the class that it chose, and a judged verdict may carry another. Only the counters are
  // corrected, so runs that judge verdicts do not check the log.
  function void recount(int lane, bit [3:0] from_code, bit [3:0] to_code);
    if (lane == 0) begin
      model.request_count[from_code]--;
      model.request_count[to_code]++;
    end else begin
      model.response_count[from_code]--;
      model.response_count[to_code]++;
    end
  endfunction

  function void judge(bit [7:0] qp);
    judge_on = 1;
    judge_qp = qp;
    for (int lane = 0; lane < 2; lane++) begin
      judged[lane].delete();
      judged_at[lane].delete();
    end
  endfunction

  function bit judged_is(int lane, int k, bit [3:0] code, bit [1:0] slot);
    return k < judged[lane].size() && judged[lane][k][3:0] == code && judged[lane][k][7:6] == slot;
  endfunction

  function bit judged_class_is(int lane, int k, bit [3:0] code);
    return k < judged[lane].size() && judged[lane][k][3:0] == code;
  endfunction

  function string judged_text(int lane, int k);
    if (k >= judged[lane].size())
      return "missing";
    return $sformatf("%s slot %0d", lane == 0 ? request_class_name(judged[lane][k][3:0]) :
                     response_class_name(judged[lane][k][3:0]), judged[lane][k][7:6]);
  endfunction

  // UNMONITORED ACKNOWLEDGES
  // A QP that is not monitored gives UNMONITORED ahead of the syndrome decode
  // An unknown opcode is IGNORED before the QP's monitor flag is looked at
  bit [7:0] unknown_opcodes[6] = '{8'h00, 8'h0C, 8'h13, 8'h14, 8'h80, 8'hFF};

  task acks_every_syndrome(input bit [7:0] qp, input string what);
    bit [31:0] ignored[2];
    bit [31:0] unmonitored[2];
    string     wrong;
    int        wrong_count;
    int        first;

    reg_read(16'(REG_RSP_COUNT + 4 * RS_IGNORED), ignored[0]);
    reg_read(16'(REG_RSP_COUNT + 4 * RS_UNMONITORED), unmonitored[0]);
    judge(qp);
    for (int syndrome = 0; syndrome < 256; syndrome++)
      response(OP_ACK, qp, 24'($urandom), -1, 0, 0, 8'(syndrome));
    settle();
    judge_on = 0;
    reg_read(16'(REG_RSP_COUNT + 4 * RS_IGNORED), ignored[1]);
    reg_read(16'(REG_RSP_COUNT + 4 * RS_UNMONITORED), unmonitored[1]);

    // Runs of syndromes with the same wrong class
    wrong = "";
    wrong_count = 0;
    first = -1;
    for (int syndrome = 0; syndrome <= 256; syndrome++) begin
      if (first >= 0 && (syndrome == 256 || judged[1][syndrome][3:0] != judged[1][first][3:0])) begin
        wrong = {wrong, wrong == "" ? " " : ", ", $sformatf("0x%02h-0x%02h %s", first, syndrome - 1,
                                                           response_class_name(judged[1][first][3:0]))};
        first = -1;
      end
      if (syndrome < 256 && !judged_is(1, syndrome, RS_UNMONITORED, 0)) begin
        wrong_count++;
        if (first < 0)
          first = syndrome;
      end
    end
    note($sformatf("%s: %0d of 256 acknowledges UNMONITORED, RSP_COUNT[6] +%0d, RSP_COUNT[7] +%0d", what,
                   256 - wrong_count, ignored[1] - ignored[0], unmonitored[1] - unmonitored[0]));
    if (judged[1].size() != 256)
      fail($sformatf("%s: %0d verdicts for 256 acknowledges", what, judged[1].size()));
    else if (wrong_count > 0)
      fail($sformatf("%s: %0d of 256 syndromes not UNMONITORED:%s", what, wrong_count, wrong));
    if (ignored[1] != ignored[0] || unmonitored[1] - unmonitored[0] != 256)
      fail($sformatf("%s: RSP_COUNT[6] rose by %0d and RSP_COUNT[7] by %0d, expected 0 and 256", what,
                     ignored[1] - ignored[0], unmonitored[1] - unmonitored[0]));
  endtask

  task run_unmonitored();
    acks_every_syndrome(200, "QP 200 never set up");
    foreach (unknown_opcodes[index])
      response(unknown_opcodes[index], 200, 24'($urandom), RS_IGNORED);
    settle();
    setup_many(201, 1, 1);
    request(OP_READ, 201, 0, RQ_OK, 0, 10);
    settle();
    setup_many(201, 1, 1, 0);
    acks_every_syndrome(201, "QP 201 set up with monitor 0");
    request(OP_READ, 201, 1, RQ_UNMONITORED, 0, 10);
    settle();
    check_counters("after the unmonitored acknowledges");
  endtask

  // RACES OF ONE QP
  // Each trial sets its QP up afresh and offers the racing descriptors at offsets from the request, which is
  // accepted at t. The design may hold a tap, so a spacing that was missed is offered again with the offsets
  // moved by the miss.
  int reached[int];

  task race(input bit [255:0] request_data, input bit [255:0] response_data, input int offset);
    push(0, request_data, -1, offset < 0 ? -offset : 0);
    push(1, response_data, -1, offset > 0 ? offset : 0);
  endtask

  // Accept edge of judged response k, counted from the judged request
  function int judged_spacing(int k, int missing);
    if (judged[0].size() == 0 || k >= judged[1].size())
      return missing;
    return int'(judged_at[1][k] - judged_at[0][0]);
  endfunction

  function string at_text(int spacing);
    return $sformatf("t%s%0d", spacing < 0 ? "-" : "+", spacing < 0 ? -spacing : spacing);
  endfunction

  function void check_reached(string name, int low, int high);
    for (int spacing = low; spacing <= high; spacing++)
      if (!reached.exists(spacing))
        fail($sformatf("%s: no trial reached spacing %0d", name, spacing));
    reached.delete();
  endfunction

  // An atomic acknowledge at the PSN of a request in flight. Before the request no record holds the PSN, and
  // after it the record is outstanding, so in either order the acknowledge is behind E and matches no record.
  task replay_trial(input int offset, output int spacing);
    string line;
    setup_many(48, 1, 1);
    request(OP_CMP_SWAP, 48, 24'h900000, RQ_OK);
    settle();
    judge(48);
    race(request_descriptor(OP_FETCH_ADD, 48, 24'h900001, 0, 0),
         response_descriptor(OP_ATOMIC_ACK, 48, 24'h900001, 0, 0, 64'h5), offset);
    settle();
    judge_on = 0;
    spacing = judged_spacing(0, offset);
    line = $sformatf("replay race, acknowledge at %s: fetch and add %s, acknowledge %s", at_text(spacing),
                     judged_text(0, 0), judged_text(1, 0));
    note(line);
    if (!(judged_is(0, 0, RQ_OK, 1) && judged_is(1, 0, RS_REPLAY, 0)))
      fail({line, ", expected OK slot 1 and REPLAY slot 0"});
  endtask

  task replay_race();
    for (int spacing = -8; spacing <= 8; spacing++)
      for (int attempt = 0, offset = spacing; attempt < 4 && !reached.exists(spacing); attempt++) begin
        int got;
        replay_trial(offset, got);
        reached[got] = 1;
        offset += spacing - got;
      end
    check_reached("replay race", -8, 8);
  endtask

  // A fatal NAK racing a fenced atomic. Request first: FENCE, the NAK completes both records and the later
  // acknowledge replays. NAK first: the atomic is OK and the later acknowledge matches the head.
  task fatal_nak_trial(input int offset, output int spacing);
    string line;
    setup_many(70, 1, 1);
    request(OP_CMP_SWAP, 70, 24'h100, RQ_OK);
    settle();
    judge(70);
    race(request_descriptor(OP_FETCH_ADD, 70, 24'h101, 1, 0), response_descriptor(OP_ACK, 70, 24'h105, 0, 8'h61),
         offset);
    settle();
    response(OP_ATOMIC_ACK, 70, 24'h101, -1, 0, 64'h5);
    settle();
    judge_on = 0;
    spacing = judged_spacing(0, offset);
    line = $sformatf("fatal NAK race, NAK at %s: fetch and add %s, NAK %s, later acknowledge %s", at_text(spacing),
                     judged_text(0, 0), judged_text(1, 0), judged_text(1, 1));
    note(line);
    if (!(judged_is(1, 0, RS_NAK_FATAL, 0) &&
          (judged_is(0, 0, RQ_FENCE, 1) && judged_is(1, 1, RS_REPLAY, 1) ||
           judged_is(0, 0, RQ_OK, 1) && judged_is(1, 1, RS_OK, 1))))
      fail({line, ", which fits neither order"});
  endtask

  task fatal_nak_race();
    for (int spacing = -10; spacing <= 10; spacing++)
      for (int attempt = 0, offset = spacing; attempt < 4 && !reached.exists(spacing); attempt++) begin
        int got;
        fatal_nak_trial(offset, got);
        reached[got] = 1;
        offset += spacing - got;
      end
    check_reached("fatal NAK race", -10, 10);
  endtask

  // A fenced request R and two responses of its QP: S1 completes the outstanding record, and S2 lies inside R's
  // PSNs. S1 and S2 are Onlys, Atomic Acknowledges or Lasts. The orders that keep S1 ahead of S2 give R FENCE with
  // S2 judged against R, R OK with S2 judged against R, or R OK with S2 finding nothing outstanding.
  string three_way_kind = "Only";

  task three_way_trial(input int first, input int second, output int got_first, output int got_second);
    string line;
    bit [3:0] against_r;
    bit [3:0] alone;
    bit [255:0] request_r;
    bit [255:0] response_s1;
    bit [255:0] response_s2;
    setup_many(90, 1, 1);
    case (three_way_kind)
      "Atomic Acknowledge": request(OP_CMP_SWAP, 90, 24'h200, RQ_OK);
      "Last": begin
        request(OP_READ, 90, 24'h200, RQ_OK, 0, 512);
        settle();
        response(OP_FIRST, 90, 24'h200, RS_OK, 256);
      end
      default: request(OP_READ, 90, 24'h200, RQ_OK, 0, 100);
    endcase
    settle();
    judge(90);
    case (three_way_kind)
      "Atomic Acknowledge": begin
        request_r = request_descriptor(OP_FETCH_ADD, 90, 24'h201, 1, 0);
        response_s1 = response_descriptor(OP_ATOMIC_ACK, 90, 24'h200, 0, 0, 64'h77);
        response_s2 = response_descriptor(OP_ATOMIC_ACK, 90, 24'h205, 0, 0, 64'h78);
        against_r = RS_PSN;
        alone = RS_UNEXPECTED;
      end
      "Last": begin
        request_r = request_descriptor(OP_READ, 90, 24'h202, 1, 512);
        response_s1 = response_descriptor(OP_LAST, 90, 24'h201, 256);
        response_s2 = response_descriptor(OP_LAST, 90, 24'h203, 256);
        against_r = RS_INCOMPLETE;
        alone = RS_OPCODE;
      end
      default: begin
        request_r = request_descriptor(OP_FETCH_ADD, 90, 24'h201, 1, 0);
        response_s1 = response_descriptor(OP_ONLY, 90, 24'h200, 100);
        response_s2 = response_descriptor(OP_ONLY, 90, 24'h207, 100);
        against_r = RS_PSN;
        alone = RS_UNEXPECTED;
      end
    endcase
    push(0, request_r, -1, first < 0 ? -first : 0);
    push(1, response_s1, -1, first > 0 ? first : 0);
    push(1, response_s2, -1, second > first ? second - first - 1 : 0);
    settle();
    judge_on = 0;
    got_first = judged_spacing(0, first);
    got_second = judged_spacing(1, second);
    line = $sformatf("three-way race, %ss, S1 at %s and S2 at %s: R %s, S1 %s, S2 %s", three_way_kind,
                     at_text(got_first), at_text(got_second), judged_text(0, 0), judged_text(1, 0), judged_text(1, 1));
    note(line);
    if (!(judged_is(1, 0, RS_OK, 0) &&
          (judged_is(0, 0, RQ_FENCE, 1) && judged_class_is(1, 1, against_r) ||
           judged_is(0, 0, RQ_OK, 1) && (judged_class_is(1, 1, against_r) || judged_is(1, 1, alone, 0)))))
      fail({line, ", which fits no order"});
  endtask

  task three_way_race();
    foreach (three_way_kinds[kind]) begin
      three_way_kind = three_way_kinds[kind];
      three_way_sweep();
    end
  endtask

  string three_way_kinds[3] = '{"Only", "Atomic Acknowledge", "Last"};

  task three_way_sweep();
    for (int first = -8; first <= 3; first++)
      for (int second = first + 1; second <= 6; second++) begin
        for (int attempt = 0, offer_first = first, offer_second = second;
             attempt < 4 && !reached.exists(16 * first + second); attempt++) begin
          int got_first;
          int got_second;
          three_way_trial(offer_first, offer_second, got_first, got_second);
          reached[16 * got_first + got_second] = 1;
          offer_first += first - got_first;
          offer_second += second - got_second;
        end
        if (!reached.exists(16 * first + second))
          fail($sformatf("three-way race, %ss: no trial reached S1 at %s and S2 at %s", three_way_kind,
                         at_text(first), at_text(second)));
      end
    reached.delete();
  endtask

  // TRACED RACES
  function void trace_start();
    trace_on = 1;
    traced.delete();
    request_shut.delete();
    both_shut.delete();
  endfunction

  // First traced verdict of a descriptor, found by tap, opcode, QP and PSN
  function int traced_index(int tap, bit [7:0] opcode, bit [7:0] qp, bit [23:0] psn);
    foreach (traced[k])
      if (traced[k].tap == tap && traced[k].descriptor[7:0] == opcode && traced[k].descriptor[15:8] == qp &&
          traced[k].descriptor[39:16] == psn)
        return k;
    return -1;
  endfunction

  function string traced_text(int k);
    if (k < 0)
      return "missing";
    return $sformatf("%s slot %0d", traced[k].tap == 0 ? request_class_name(traced[k].verdict[3:0]) :
                     response_class_name(traced[k].verdict[3:0]), traced[k].verdict[7:6]);
  endfunction

  // SKID ENTRY RACE
  // QP 100 has a read outstanding. Its Only is accepted at x, a read R0 of QP 100 at x + lead, and a compare and
  // swap R of QP 102 at the edge after R0. At lead 1 and 2, R0 waits in stage 0 for the Only, so R is taken into
  // the skid entry and rq_tready is low at the next edge. The Atomic Acknowledge S at R's PSN, accepted 0 to 4
  // edges after R, must match R's record (OK, slot 0), because R was accepted at S's edge or before it.
  string skid_spacings;
  int    skid_trials;

  task skid_trial(input int lead, input int offset, output int spacing);
    string line;
    int    only;
    int    first;
    int    race_request;
    int    acknowledge;
    bit    skid;

    setup_many(100, 3, 1);
    request(OP_READ, 100, 24'h10, RQ_OK, 0, 10);
    settle();
    trace_start();
    response(OP_ONLY, 100, 24'h10, RS_OK, 10);
    response(OP_ATOMIC_ACK, 102, 24'h20, RS_OK, 0, 64'h5, 0, lead + offset);
    request(OP_READ, 100, 24'h11, RQ_OK, 0, 10, lead);
    request(OP_CMP_SWAP, 102, 24'h20, RQ_OK);
    settle();
    trace_on = 0;

    only = traced_index(1, OP_ONLY, 100, 24'h10);
    first = traced_index(0, OP_READ, 100, 24'h11);
    race_request = traced_index(0, OP_CMP_SWAP, 102, 24'h20);
    acknowledge = traced_index(1, OP_ATOMIC_ACK, 102, 24'h20);
    if (only < 0 || first < 0 || race_request < 0 || acknowledge < 0) begin
      fail("skid race: a descriptor of the race got no verdict");
      spacing = offset;
      return;
    end
    spacing = int'(traced[acknowledge].accepted - traced[race_request].accepted);
    skid = request_shut.exists(traced[race_request].accepted + 1);
    line = $sformatf("skid race, R0 at Only+%0d, R at R0+%0d, S at R+%0d: R %s", traced[first].accepted -
                     traced[only].accepted, traced[race_request].accepted - traced[first].accepted, spacing,
                     traced_text(race_request));
    if (skid)
      line = {line, " from the skid entry"};
    line = {line, ", S ", traced_text(acknowledge)};
    note(line);
    if (!(traced[acknowledge].verdict[3:0] == RS_OK &&
          traced[acknowledge].verdict[7:6] == traced[race_request].verdict[7:6]))
      fail({line, ", expected S OK in R's slot"});
    skid_trials++;
    if (skid && skid_spacings != "")
      skid_spacings = {skid_spacings, ","};
    if (skid)
      skid_spacings = {skid_spacings, $sformatf(" R0 at Only+%0d S at R+%0d",
                                                traced[first].accepted - traced[only].accepted, spacing)};
  endtask

  function void skid_counts_reset();
    skid_spacings = "";
    skid_trials = 0;
  endfunction

  function void skid_counts_report();
    note($sformatf("skid race: %0d trials, R was taken into the skid entry with%s", skid_trials, skid_spacings));
    if (skid_spacings == "")
      fail("skid race: no trial took R into the skid entry");
  endfunction

  task skid_race();
    skid_counts_reset();
    for (int lead = 0; lead <= 2; lead++) begin
      for (int spacing = 0; spacing <= 4; spacing++)
        for (int attempt = 0, offset = spacing; attempt < 4 && !reached.exists(spacing); attempt++) begin
          int got;
          skid_trial(lead, offset, got);
          reached[got] = 1;
          offset += spacing - got;
        end
      check_reached($sformatf("skid race, R0 offered at Only+%0d", lead), 0, 4);
    end
    skid_counts_report();
  endtask

  // LATENCY OF RACES
  // The waits that order the taps lengthen the latency of descriptors of one QP, up to 12 cycles for a request
  // and 33 for a response while no record bank is contended. QP 104 keeps slot 0 in bank 1 and its requests
  // write slots 1 to 3, and QP 107 keeps slots 0 and 1 in banks 0 and 1, so no two accesses of a trial meet on a
  // bank.
  int race_request_max;
  int race_response_max;
  int race_chain_max;          // longest response behind a waiting request

  function void race_counts_reset();
    race_request_max = 0;
    race_response_max = 0;
    race_chain_max = 0;
  endfunction

  function void race_counts_report();
    $display("race_latency: request max %0d, response max %0d, behind a waiting request %0d", race_request_max,
             race_response_max, race_chain_max);
  endfunction

  function void race_latencies(string name);
    foreach (traced[k]) begin
      int limit;
      limit = traced[k].tap == 0 ? REQUEST_RACE_LIMIT : RESPONSE_RACE_LIMIT;
      if (traced[k].latency > limit)
        fail($sformatf("%s: %s took %0d cycles, more than %0d", name,
                       descriptor_text(traced[k].tap, traced[k].descriptor), traced[k].latency, limit));
      if (traced[k].tap == 0 && traced[k].latency > race_request_max)
        race_request_max = traced[k].latency;
      if (traced[k].tap == 1 && traced[k].latency > race_response_max)
        race_response_max = traced[k].latency;
    end
  endfunction

  // A read 0 to 3 edges behind an Only or an Atomic Acknowledge that completes the head record of its QP
  task request_behind_start(input bit atomic, input int offset, output int spacing);
    string name;
    string line;
    int    start;
    int    behind;

    name = atomic ? "Atomic Acknowledge" : "Only";
    setup_many(104, 1, 1);
    if (atomic)
      request(OP_CMP_SWAP, 104, 24'h10, RQ_OK);
    else
      request(OP_READ, 104, 24'h10, RQ_OK, 0, 10);
    settle();
    trace_start();
    if (atomic)
      response(OP_ATOMIC_ACK, 104, 24'h10, RS_OK, 0, 64'h9);
    else
      response(OP_ONLY, 104, 24'h10, RS_OK, 10);
    request(OP_READ, 104, 24'h11, RQ_OK, 0, 10, offset);
    settle();
    trace_on = 0;

    start = traced_index(1, atomic ? OP_ATOMIC_ACK : OP_ONLY, 104, 24'h10);
    behind = traced_index(0, OP_READ, 104, 24'h11);
    if (start < 0 || behind < 0) begin
      fail($sformatf("race latency behind an %s: a descriptor got no verdict", name));
      spacing = offset;
      return;
    end
    spacing = int'(traced[behind].accepted - traced[start].accepted);
    line = $sformatf("race latency, read at %s+%0d: read %0d cycles, %s %0d cycles", name, spacing,
                     traced[behind].latency, name, traced[start].latency);
    note(line);
    race_latencies(line);
    if (!atomic && spacing == 1 && traced[behind].latency != REQUEST_RACE_LIMIT)
      fail($sformatf("%s, expected exactly %0d for the read", line, REQUEST_RACE_LIMIT));
  endtask

  // An Only 0 to 5 edges behind a read of its QP
  task response_behind_request(input int offset, output int spacing);
    string line;
    int    ahead;
    int    only;

    setup_many(104, 1, 1);
    request(OP_READ, 104, 24'h10, RQ_OK, 0, 10);
    settle();
    trace_start();
    request(OP_READ, 104, 24'h11, RQ_OK, 0, 10);
    response(OP_ONLY, 104, 24'h10, RS_OK, 10, 0, 0, offset);
    settle();
    trace_on = 0;

    ahead = traced_index(0, OP_READ, 104, 24'h11);
    only = traced_index(1, OP_ONLY, 104, 24'h10);
    if (ahead < 0 || only < 0) begin
      fail("race latency behind a read: a descriptor got no verdict");
      spacing = offset;
      return;
    end
    spacing = int'(traced[only].accepted - traced[ahead].accepted);
    line = $sformatf("race latency, Only at read+%0d: Only %0d cycles, read %0d cycles", spacing,
                     traced[only].latency, traced[ahead].latency);
    note(line);
    race_latencies(line);
  endtask

  // Reads of QP 104 offered at every edge for 40 edges, and an Only of QP 104 offered lead edges after the first
  // read. The request tap is held once the Only is 14 cycles old, so the Only waits for every read taken before
  // that and must still come within the bound. Its PSN is that of no record, so it changes nothing and each verdict
  // is the same in either order.
  task response_among_requests(input int lead);
    string line;
    int    only;

    setup_many(104, 1, 1);
    request(OP_READ, 104, 24'h10, RQ_OK, 0, 10);
    settle();
    trace_start();
    for (int k = 0; k < 40; k++)
      request(OP_READ, 104, 24'(24'h100 + k), -1, 0, 10);
    response(OP_ONLY, 104, 24'h50, RS_PSN, 10, 0, 0, lead);
    settle();
    trace_on = 0;

    only = traced_index(1, OP_ONLY, 104, 24'h50);
    if (only < 0) begin
      fail("race latency among reads: the Only got no verdict");
      return;
    end
    line = $sformatf("race latency, Only %0d edges after the first of 40 reads offered at every edge: %0d cycles",
                     lead, traced[only].latency);
    note(line);
    race_latencies(line);
    if (traced[only].latency <= 16)
      fail($sformatf("%s, so the reads did not keep it waiting until the request tap hold", line));
  endtask

  // A response behind a request that itself waits. Retries of QP 104 keep its Only in response stage 0, so the
  // Only P of QP 107 waits behind it and then for a retry of QP 107. A read of QP 104 waits in request stage 0 for
  // that Only, a read of QP 107 waits in the skid entry behind it, and P leaves stage 0 only after that read. The
  // requests are placed by idle gaps from the first retry (edge r), the Onlys at r + offset and the edge after, and
  // the acceptance edges are checked.
  task response_behind_waiting_request(input int offset);
    string  name;
    string  line;
    int     planned[2][$];
    longint accepted[2][$];
    int     only;
    int     chained;
    int     read_104;
    int     read_107;

    setup_many(104, 4, 1);
    request(OP_READ, 104, 24'h10, RQ_OK, 0, 10);
    request(OP_READ, 107, 24'h10, RQ_OK, 0, 10);
    settle();
    trace_start();
    request(OP_READ, 104, 24'h10, RQ_RETRY, 0, 10);
    request(OP_READ, 104, 24'h10, RQ_RETRY, 0, 10, 2);
    request(OP_READ, 104, 24'h10, RQ_RETRY, 0, 10, 2);
    request(OP_READ, 104, 24'h10, RQ_RETRY, 0, 10, 2);
    request(OP_READ, 104, 24'h10, RQ_RETRY, 0, 10);
    request(OP_READ, 107, 24'h10, RQ_RETRY, 0, 10, 1);
    request(OP_READ, 104, 24'h11, RQ_OK, 0, 10, 1);
    request(OP_READ, 107, 24'h11, RQ_OK, 0, 10);
    response(OP_ONLY, 104, 24'h10, RS_OK, 10, 0, 0, offset);
    response(OP_ONLY, 107, 24'h50, RS_PSN, 10);
    settle();
    trace_on = 0;

    // Placement
    name = $sformatf("race latency behind a waiting request, Onlys at r+%0d", offset);
    planned[0] = '{0, 3, 6, 9, 10, 12, 14, 15};
    planned[1] = '{offset, offset + 1};
    foreach (traced[k])
      accepted[traced[k].tap].push_back(traced[k].accepted);
    if (accepted[0].size() != 8 || accepted[1].size() != 2) begin
      fail($sformatf("%s: %0d requests and %0d responses judged", name, accepted[0].size(), accepted[1].size()));
      return;
    end
    for (int tap = 0; tap < 2; tap++)
      foreach (planned[tap][k])
        if (accepted[tap][k] - accepted[0][0] != planned[tap][k])
          fail($sformatf("%s: %s %0d accepted at r+%0d, planned at r+%0d", name, tap == 0 ? "request" : "response",
                         k, accepted[tap][k] - accepted[0][0], planned[tap][k]));

    only = traced_index(1, OP_ONLY, 104, 24'h10);
    chained = traced_index(1, OP_ONLY, 107, 24'h50);
    read_104 = traced_index(0, OP_READ, 104, 24'h11);
    read_107 = traced_index(0, OP_READ, 107, 24'h11);
    line = $sformatf("%s: Only of QP 107 %0d cycles, read of QP 107 %0d, read of QP 104 %0d, Only of QP 104 %0d",
                     name, traced[chained].latency, traced[read_107].latency, traced[read_104].latency,
                     traced[only].latency);
    note(line);
    race_latencies(line);
    if (traced[chained].latency > race_chain_max)
      race_chain_max = traced[chained].latency;
  endtask

  task race_latency();
    vd_ready_percent = 100;
    race_counts_reset();
    for (int atomic = 0; atomic < 2; atomic++) begin
      for (int spacing = 0; spacing <= 3; spacing++)
        for (int attempt = 0, offset = spacing; attempt < 4 && !reached.exists(spacing); attempt++) begin
          int got;
          request_behind_start(atomic, offset, got);
          reached[got] = 1;
          offset += spacing - got;
        end
      check_reached(atomic ? "race latency behind an Atomic Acknowledge" : "race latency behind an Only", 0, 3);
    end
    for (int spacing = 0; spacing <= 5; spacing++)
      for (int attempt = 0, offset = spacing; attempt < 4 && !reached.exists(spacing); attempt++) begin
        int got;
        response_behind_request(offset, got);
        reached[got] = 1;
        offset += spacing - got;
      end
    check_reached("race latency behind a read", 0, 5);
    for (int lead = 4; lead <= 12; lead += 4)
      response_among_requests(lead);
    for (int offset = 0; offset <= 3; offset++)
      response_behind_waiting_request(offset);
    race_counts_report();
  endtask

  // SETUP HOLD
  // A setup holds both taps for 9 cycles while the pipelines are empty. Descriptors of one QP on the two taps
  // that wait for each other just ahead of the hold lengthen it, to at most 19 cycles with no bank contended: an
  // Only of QP 105 completes its head record, a read of QP 105 one edge later waits in stage 0, a read of QP 107
  // waits in the skid entry behind it, and a First of QP 107 (and its Last) waits for that read. QP 105 keeps
  // its records from bank 2 and QP 107 from bank 0, so no two accesses of a trial meet on a bank.
  int     hold_longest;
  int     hold_trials;
  longint hold_delay;

  function void hold_counts_reset();
    hold_longest = 0;
    hold_trials = 0;
  endfunction

  function void hold_counts_report();
    $display("setup_hold: %0d trials, longest hold %0d cycles", hold_trials, hold_longest);
  endfunction

  // The longest run of edges at which both taps were low, its first edge and the number of runs
  function int both_shut_run(output longint first, output int runs);
    longint previous;
    longint start;
    int     length;
    int     longest;
    previous = -10;
    start = 0;
    length = 0;
    longest = 0;
    first = 0;
    runs = 0;
    foreach (both_shut[at]) begin
      if (at != previous + 1) begin
        length = 0;
        start = at;
        runs++;
      end
      length++;
      if (length > longest) begin
        longest = length;
        first = start;
      end
      previous = at;
    end
    return longest;
  endfunction

  // A setup placed among the descriptors as by setup_qp, which also gives the cycle in which its ring beat arrives
  task setup_posted(input bit [7:0] qp, output longint arrival);
    bit [7:0] tag;
    ring_issue(1, REG_QP_SETUP, setup_word(qp, 1, 1), tag);
    setup_watch_qp = qp;
    setup_watch_mtu = 1;
    setup_watch_monitor = 1;
    setup_watch = 1;
    while (!ring_access[tag].sent)
      @(tick);
    arrival = cycle + longint'(5.0 / clk_period_ns);
  endtask

  task setup_finished(input bit [7:0] qp);
    longint start;
    start = cycle;
    while (setup_watch || hold_open) begin
      @(tick);
      if (cycle - start > 200) begin
        fail($sformatf("setup hold: no hold of both taps seen for the setup of QP %0d", qp));
        if (setup_watch)
          model.setup(qp, 1, 1);
        setup_watch = 0;
        hold_open = 0;
      end
    end
  endtask

  task idle_hold(input bit [7:0] qp);
    longint arrival;
    longint first;
    int     runs;
    int     length;
    trace_start();
    setup_posted(qp, arrival);
    setup_finished(qp);
    cycles(SETTLE_CYCLES);
    trace_on = 0;
    ring_wait_all();
    hold_delay = hold_start - arrival;
    length = both_shut_run(first, runs);
    note($sformatf("setup hold of QP %0d with the taps idle: %0d cycles", qp, length));
    if (runs != 1 || length != SETUP_HOLD)
      fail($sformatf("setup hold of QP %0d with the taps idle: %0d runs, the longest %0d cycles, expected one of %0d",
                     qp, runs, length, SETUP_HOLD));
    hold_trials++;
    if (length > hold_longest)
      hold_longest = length;
  endtask

  // The race ends shift edges after the predicted start of the hold: 0 puts its last acceptance at the edge just
  // before the hold, a negative shift before that, and a positive one leaves its last descriptors to follow the hold.
  // With two responses the race alone holds both taps from the edge after its last acceptance, so a later setup
  // is measured from there, which can only lengthen the figure.
  task race_hold(input bit [7:0] target, input int responses, input int shift);
    longint arrival;
    longint launch;
    longint first;
    int     runs;
    int     length;
    string  line;
    bit [7:0]  opcode[5];
    bit [7:0]  qp[5];
    bit [23:0] psn[5];
    int        tap[5];

    setup_many(105, 3, 1);
    request(OP_READ, 105, 24'h10, RQ_OK, 0, 10);
    settle();
    trace_start();
    setup_posted(target, arrival);

    // The Only is accepted two edges after launch, and the race ends 2 + responses edges after the Only
    launch = arrival + hold_delay + shift - 5 - responses;
    while (cycle < launch)
      @(tick);
    response(OP_ONLY, 105, 24'h10, -1, 10);
    response(OP_FIRST, 107, 24'h20, -1, 256, 0, 0, 2);
    if (responses > 1)
      response(OP_LAST, 107, 24'h21, -1, 256);
    request(OP_READ, 105, 24'h11, -1, 0, 10, 1);
    request(OP_READ, 107, 24'h20, -1, 0, 512);
    setup_finished(target);
    settle();
    trace_on = 0;
    ring_wait_all();

    length = both_shut_run(first, runs);
    line = $sformatf("setup hold of QP %0d, %0d responses of QP 107, race shifted %0d: %0d cycles from edge %0d",
                     target, responses, shift, length, first);
    if (runs > 1)
      line = {line, $sformatf(" (%0d runs of both taps low)", runs)};
    line = {line, ", accepted at"};
    opcode = '{OP_ONLY, OP_READ, OP_READ, OP_FIRST, OP_LAST};
    qp = '{105, 105, 107, 107, 107};
    psn = '{24'h10, 24'h11, 24'h20, 24'h20, 24'h21};
    tap = '{1, 0, 0, 1, 1};
    for (int k = 0; k < 3 + responses; k++) begin
      int index;
      index = traced_index(tap[k], opcode[k], qp[k], psn[k]);
      if (index >= 0 && tap[k] == 0)
        line = {line, $sformatf(" %0d (request %0d)", traced[index].accepted - first, qp[k])};
      if (index >= 0 && tap[k] == 1)
        line = {line, $sformatf(" %0d (response %0d)", traced[index].accepted - first, qp[k])};
    end
    note(line);
    if (length < SETUP_HOLD || length > SETUP_HOLD_LIMIT)
      fail($sformatf("%s: the hold must last %0d to %0d cycles", line, SETUP_HOLD, SETUP_HOLD_LIMIT));
    hold_trials++;
    if (length > hold_longest)
      hold_longest = length;
  endtask

  task setup_hold();
    vd_ready_percent = 100;
    hold_counts_reset();
    for (int k = 0; k < 3; k++)
      idle_hold(8'(106 + k));
    for (int target = 106; target <= 107; target++)
      for (int responses = 1; responses <= 2; responses++)
        for (int shift = -1; shift <= 3; shift++)
          race_hold(8'(target), responses, shift);
    hold_counts_report();
  endtask

  task run_races();
    if (case_on("replay_race"))
      replay_race();
    if (case_on("fatal_nak_race"))
      fatal_nak_race();
    if (case_on("three_way_race"))
      three_way_race();
    if (case_on("skid_race"))
      skid_race();
    if (case_on("race_latency"))
      race_latency();
    if (case_on("setup_hold"))
      setup_hold();
    check_counters("after the races");
  endtask

  // SHORT RESETS
  // Times go through a realtime argument, because Verilator 5.046 rounds $realtime to the time unit when it is
  // scaled in place
  function longint picoseconds(realtime time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  // The first ring edge r1 two or more ring cycles ahead whose last clk edge came more than clear_ps before it
  function void quiet_ring_edge(longint clear_ps, output longint r1, output longint clk_before);
    longint clk_ps;
    longint period_ps;
    clk_ps = picoseconds(core_edge_time);
    period_ps = picoseconds(clk_period_ns);
    r1 = picoseconds(ring_edge_time) + 5000;
    do begin
      r1 += 5000;
      clk_before = clk_ps + (r1 - clk_ps) / period_ps * period_ps;
    end while (r1 - clk_before <= clear_ps);
  endfunction

  // A reset pulse that rises 50 ps before ring edge r1. The held ring request is let go just after r1, so it
  // goes out at the next edge and reaches the node at the third edge after the rise.
  task pulse_before_edge(input bit core, input longint width_ps, input longint r1);
    #((r1 - 50 - width_ps - picoseconds($realtime)) / 1000.0);
    if (core) begin
      set_core_reset(0);
      core_reset_seen();
    end else begin
      set_ring_reset(0);
    end
    #(width_ps / 1000.0);
    if (core)
      set_core_reset(1);
    else
      set_ring_reset(1);
    #0.060;
    ring_send_hold = 0;
  endtask

  function string edge_text(longint width_ps, longint r1, longint clk_before);
    return $sformatf("low from %0.3f to %0.3f ns, R1 at %0.3f ns, clk edges at %0.3f and %0.3f ns, R3 at %0.3f ns",
                     (r1 - 50 - width_ps) / 1000.0, (r1 - 50) / 1000.0, r1 / 1000.0, clk_before / 1000.0,
                     clk_before / 1000.0 + clk_period_ns, (r1 + 10000) / 1000.0);
  endfunction

  // A register write at the third ring edge after a reset pulse that no clk edge sees before R1
  task write_after_pulse(input bit core, input longint width_ps, input bit [7:0] qp, output int status);
    bit [7:0]  tag;
    longint    r1;
    longint    clk_before;
    bit [31:0] value;
    string     what;

    ring_wait_all();
    settle();
    what = $sformatf("QP_SETUP of QP %0d at R3 after a %s reset of %0d ps", qp, core ? "core" : "ring", width_ps);
    ring_send_hold = 1;
    ring_issue(1, REG_QP_SETUP, setup_word(qp, 3, 1), tag);
    quiet_ring_edge(width_ps + 100, r1, clk_before);
    pulse_before_edge(core, width_ps, r1);
    note($sformatf("%s reset of %0d ps, %s", core ? "core" : "ring", width_ps, edge_text(width_ps, r1, clk_before)));
    ring_wait(tag, status, value);
    if (picoseconds(ring_access[tag].arrival_time) != r1 + 10000)
      fail($sformatf("%s reached the node at %0.3f ns, not at R3", what, ring_access[tag].arrival_time));
    if (status != (core ? RING_NOT_READY : RING_OK))
      fail($sformatf("%s: status %0d, expected %s", what, status, core ? "NOT_READY (2)" : "OK (0)"));
  endtask

  // The core sees the pulse only at the clk edge after R1
  task short_core_reset(input longint width_ps, input bit [7:0] qp);
    longint    pulse_cycle;
    int        status;
    bit [31:0] value;
    int        tries;

    write_after_pulse(1, width_ps, qp, status);
    pulse_cycle = cycle;
    awaiting_ready = 1;
    while (awaiting_ready && cycle < pulse_cycle + 5000)
      @(tick);
    if (awaiting_ready || taps_ready_cycle < pulse_cycle + 100)
      fail($sformatf("the taps were ready %0d cycles after a core reset of %0d ps, with no sweep between",
                     taps_ready_cycle - pulse_cycle, width_ps));
    else
      note($sformatf("taps ready %0d cycles after the core reset of %0d ps", taps_ready_cycle - pulse_cycle,
                     width_ps));

    // The node may refuse for a few ring cycles after the taps are ready
    tries = 0;
    do begin
      ring_access_now(0, REG_STATUS, 0, status, value);
      tries++;
    end while (status == RING_NOT_READY && tries < 40);
    if (status != RING_OK || value[0] != 1)
      fail($sformatf("STATUS after the core reset of %0d ps: status %0d value 0x%08h", width_ps, status, value));
    reg_read(REG_QP_SETUP, value);
    if (value == setup_word(qp, 3, 1))
      fail($sformatf("QP_SETUP reads 0x%08h after the core reset of %0d ps, the write refused during the sweep",
                     value, width_ps));
    request(OP_READ, qp, 0, RQ_UNMONITORED, 0, 2048);
    settle();
  endtask

  // A ring reset alone, placed the same way, leaves the request at R3 to be executed
  task short_ring_reset(input longint width_ps, input bit [7:0] qp);
    int status;

    write_after_pulse(0, width_ps, qp, status);
    model.setup(qp, 3, 1);
    cycles(SETTLE_CYCLES);
    reg_expect(REG_QP_SETUP, setup_word(qp, 3, 1), $sformatf("QP_SETUP after the ring reset of %0d ps", width_ps));
    ring_wait_all();
    request(OP_READ, qp, 0, RQ_OK, 0, 2048);
    settle();
    response(OP_FIRST, qp, 0, RS_OK, 1024);
    response(OP_LAST, qp, 1, RS_OK, 1024);
    settle();
  endtask

  task run_short_reset();
    longint width[3] = '{50, 150, 300};
    foreach (width[n]) begin
      short_core_reset(width[n], 8'(5 + n));
      short_ring_reset(width[n], 8'(8 + n));
    end
    check_counters("after the short resets");
  endtask

  task main();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    void'($value$plusargs("error_limit=%d", error_limit));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end
    watchdog_ns = 400000.0;
    start_run();
    case (test_name)
      "workload":     run_workload();
      "burst":        run_burst();
      "latency":      run_latency();
      "requests":     run_requests();
      "responses": begin
        run_responses();
        run_unmonitored();
      end
      "tracker":      run_tracker();
      "ring":         run_ring();
      "storm":        run_storm();
      "core_reset": begin
        run_core_reset();
        run_short_reset();
      end
      "ring_reset":   run_ring_reset();
      "backpressure": run_backpressure();
      "review": begin
        run_review();
        run_races();
      end
      "rates":        run_rates();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  endclass

endpackage

module rac_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rac_tb_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         rq_tvalid;
  logic [255:0] rq_tdata;
  logic         rq_tready;
  logic         rs_tvalid;
  logic [255:0] rs_tdata;
  logic         rs_tready;
  logic         vd_tvalid;
  logic [127:0] vd_tdata;
  logic [15:0]  vd_tkeep;
  logic         vd_tready;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  rac dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rq_tvalid      (rq_tvalid),
    .rq_tdata       (rq_tdata),
    .rq_tready      (rq_tready),
    .rs_tvalid      (rs_tvalid),
    .rs_tdata       (rs_tdata),
    .rs_tready      (rs_tready),
    .vd_tvalid      (vd_tvalid),
    .vd_tdata       (vd_tdata),
    .vd_tkeep       (vd_tkeep),
    .vd_tready      (vd_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  rac_bench bench = new();

  assign scan_en = 0;
  assign scan_in = 0;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", bench.clk_period_ns))
      bench.clk_period_ns = 0.909;
    clk = 0;
    forever begin
      real period;
      real low;
      period = bench.clk_slow_ns > 0.0 ? bench.clk_slow_ns : bench.clk_period_ns;
      low = $floor(period * 500.0) / 1000.0;
      #(low) clk = 1;
      #(period - low) clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #1.3;
    forever begin
      #2.5 ring_clk = 1;
      #2.5 ring_clk = 0;
    end
  end

  // RESET PINS
  initial begin
    rst_n = 1;
    ring_rst_n = 1;
    forever begin
      @(bench.pins_changed);
      rst_n = bench.reset_pin;
      ring_rst_n = bench.ring_reset_pin;
    end
  end

  always @(negedge ring_rst_n)
    bench.ring_reset_seen = 1;

  // WATCHDOG
  initial begin
    forever begin
      #1000;
      if ($realtime > bench.watchdog_ns) begin
        bench.fail($sformatf("watchdog expired at %0.0f ns", bench.watchdog_ns));
        $finish;
      end
    end
  end

  // TAPS AND VERDICTS
  initial begin
    rq_tvalid = 0;
    rq_tdata = 0;
    rs_tvalid = 0;
    rs_tdata = 0;
    vd_tready = 1;
  end

  always @(posedge clk) begin
    bench.core_edge(rst_n, rq_tvalid, rq_tready, rs_tvalid, rs_tready, vd_tvalid, vd_tdata, vd_tkeep, vd_tready);
    rq_tvalid <= bench.offer[0];
    rq_tdata <= bench.offer[0] ? bench.offer_item[0].data : '0;
    rs_tvalid <= bench.offer[1];
    rs_tdata <= bench.offer[1] ? bench.offer_item[1].data : '0;
    vd_tready <= bench.drive_vd_tready;
  end

  // RING
  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  always @(posedge ring_clk) begin
    bench.ring_edge(ring_rst_n, ring_out_valid, ring_out_data);
    ring_in_valid <= bench.drive_ring_valid;
    ring_in_data <= bench.drive_ring_beat;
  end

  initial
    bench.main();

endmodule
