// Request pipeline: tap register, request context, retry, overflow and fence checks, record writes.
module rac_req_checker (
  input  logic         clk,
  input  logic         core_rst,

  // request tap
  input  logic         rq_tvalid,
  output logic         rq_tready,
  input  logic [191:0] rq_tdata,       // descriptor bits 191:0

  // verdict lane
  input  logic         rq_room,
  output logic         rq_accept,
  output logic         rq_vd_valid,
  output logic [63:0]  rq_vd_data,
  output logic [191:0] rq_vd_desc,

  // QP setup
  input  logic         setup_valid,
  input  logic [7:0]   setup_qp,
  input  logic [2:0]   setup_mtu,
  input  logic         setup_monitor,
  input  logic         rsp_setup_written,   // response side has written the setup back
  output logic         setup_release,       // both taps may take descriptors again
  output logic         setup_done,

  // init sweep
  input  logic         sweep_active,
  input  logic [7:0]   sweep_index,

  // issue pointer table (owned) and completion pointer table (read)
  output logic         issue_wr_en,
  output logic [7:0]   issue_wr_qp,
  output logic [2:0]   issue_wr_data,
  output logic [7:0]   issue_rd_qp,
  input  logic [2:0]   issue_rd_data,
  output logic [7:0]   cpl_rd_qp,
  input  logic [2:0]   cpl_rd_data,

  // record store
  output logic [3:0]   rec_wr_mask,
  output logic [7:0]   rec_wr_qp,
  output logic [127:0] rec_wr_data,
  input  logic [3:0]   rec_wr_held
);

  // RECORD AND CONTEXT LAYOUT
  localparam int RecValid  = 0;
  localparam int RecPsn    = 1;
  localparam int RecLength = 25;
  localparam int RecType   = 57;
  localparam int RecFence  = 59;
  localparam int RecAcked  = 60;
  localparam int RecValue  = 61;

  localparam int CtxValid    = 0;
  localparam int CtxMtu      = 1;
  localparam int CtxNext     = 4;
  localparam int CtxBase     = 28;
  localparam int CtxRetained = 52;

  localparam logic [3:0] ClassOk          = 4'd0;
  localparam logic [3:0] ClassRetry       = 4'd1;
  localparam logic [3:0] ClassIgnored     = 4'd2;
  localparam logic [3:0] ClassUnmonitored = 4'd3;
  localparam logic [3:0] ClassFence       = 4'd8;
  localparam logic [3:0] ClassOverflow    = 4'd9;

  localparam logic [23:0] WindowMax = 24'h7F_FFFF;

  // Slot k of a QP lives in bank (k + offset) mod 4, so QPs that move in step spread their
  // accesses over the four banks instead of meeting on one.
  function automatic logic [1:0] bank_offset(input logic [7:0] qp);
    return qp[1:0] + qp[3:2] + qp[5:4] + qp[7:6];
  endfunction

  logic stall;
  logic s3_go;

  // TAP REGISTER AND SKID
  logic         tready_q;
  logic [23:0]  sequence_count;    // descriptors accepted before the last edge
  logic         accepted_q;        // a descriptor was accepted at the last edge
  logic [23:0]  sequence_next;
  logic         hold_q;
  logic         setup_pending;
  logic [7:0]   setup_qp_q;
  logic [2:0]   setup_mtu_q;
  logic         setup_monitor_q;

  logic         s0_valid;
  logic         s0_setup;
  logic [191:0] s0_desc;
  logic [23:0]  s0_sequence;
  logic         skid_valid;
  logic [191:0] skid_desc;
  logic [23:0]  skid_sequence;

  logic         accept;
  logic         s0_free;
  logic         s0_insert;
  logic         skid_valid_next;
  logic         hold_next;

  assign accept    = rq_tvalid && tready_q;
  assign rq_accept = accept;
  assign rq_tready = tready_q;

  assign s0_free   = !s0_valid || !stall;
  assign s0_insert = s0_free && !skid_valid && !tready_q && setup_pending;

  always_comb begin
    if (s0_free) begin
      skid_valid_next = skid_valid && accept;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  assign hold_next = setup_valid || (hold_q && !setup_release);

  // The tap data goes straight to the tap and skid registers, whose loads depend only on
  // registered state (tready_q and the stall), so tvalid reaches a few flops only. The
  // sequence count advances a cycle after each acceptance for the same reason.
  assign sequence_next = sequence_count + {23'd0, accepted_q};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s0_valid       <= 1'b0;
      s0_setup       <= 1'b0;
      skid_valid     <= 1'b0;
      tready_q       <= 1'b0;
      sequence_count <= '0;
      accepted_q     <= 1'b0;
      hold_q         <= 1'b0;
      setup_pending  <= 1'b0;
    end else begin
      if (s0_free) begin
        s0_valid <= skid_valid || accept || s0_insert;
        s0_setup <= s0_insert;
      end
      skid_valid <= skid_valid_next;
      tready_q   <= !sweep_active && rq_room && !hold_next && !skid_valid_next;
      sequence_count <= sequence_next;
      accepted_q     <= accept;
      hold_q        <= hold_next;
      setup_pending <= setup_valid || (setup_pending && !s0_insert);
    end
  end

  always_ff @(posedge clk) begin
    if (setup_valid) begin
      setup_qp_q      <= setup_qp;
      setup_mtu_q     <= setup_mtu;
      setup_monitor_q <= setup_monitor;
    end
    if (s0_free) begin
      if (skid_valid) begin
        s0_desc     <= skid_desc;
        s0_sequence <= skid_sequence;
      end else if (tready_q) begin
        s0_desc     <= rq_tdata;
        s0_sequence <= sequence_next;
      end else if (s0_insert) begin
        s0_desc     <= {176'd0, setup_qp_q, 8'd0};
        s0_sequence <= '0;
      end
    end
    if (tready_q && !s0_free) begin
      skid_desc     <= rq_tdata;
      skid_sequence <= sequence_next;
    end
  end

  // STAGE 0: DECODE, CONTEXT AND POINTER READS
  logic [7:0]   s0_opcode;
  logic [7:0]   s0_qp;
  logic [23:0]  s0_psn;
  logic [31:0]  s0_length;
  logic         s0_is_read;
  logic         s0_is_atomic;
  logic [1:0]   s0_type;
  logic [31:0]  s0_span_length;
  logic         s0_single;          // spans one PSN: an atomic, or a read of length 0
  logic [23:0]  s0_psn_next;
  logic [4:0][23:0] s0_span_by_mtu;
  logic [4:0][23:0] s0_next_by_mtu;
  logic [63:0]  context_rd_data [2];

  assign s0_opcode      = s0_desc[7:0];
  assign s0_qp          = s0_desc[15:8];
  assign s0_psn         = s0_desc[39:16];
  assign s0_length      = s0_desc[95:64];
  assign s0_is_read     = (s0_opcode == 8'h0C);
  assign s0_is_atomic   = (s0_opcode == 8'h13) || (s0_opcode == 8'h14);
  assign s0_type        = s0_is_read ? 2'd0 : ((s0_opcode == 8'h13) ? 2'd1 : 2'd2);
  assign s0_span_length = s0_is_read ? s0_length : 32'd0;

  assign s0_single   = !s0_is_read || (s0_length == 32'd0);
  assign s0_psn_next = s0_psn + 24'd1;

  // span and next PSN of a read for each MTU: ceil(length / MTU), psn + span
  always_comb begin
    for (int code = 1; code <= 5; code++) begin
      logic [23:0] whole;
      logic        partial;
      whole   = 24'(s0_length >> (7 + code));
      partial = (s0_length & ((32'd1 << (7 + code)) - 32'd1)) != 32'd0;
      s0_span_by_mtu[code - 1] = whole + {23'd0, partial};
      s0_next_by_mtu[code - 1] = s0_psn + whole + {23'd0, partial};
    end
  end

  assign issue_rd_qp = s0_qp;
  assign cpl_rd_qp   = s0_qp;

  // STAGE 1: CONTEXT DATA AND HISTORY MERGE
  logic         s1_valid;
  logic         s1_setup;
  logic [191:0] s1_desc;
  logic [23:0]  s1_sequence;
  logic         s1_op_valid;
  logic [1:0]   s1_type;
  logic [31:0]  s1_span_length;
  logic         s1_single;
  logic [23:0]  s1_psn_next;
  logic [4:0][23:0] s1_span_by_mtu;
  logic [4:0][23:0] s1_next_by_mtu;
  logic [2:0]   s1_issue;
  logic [2:0]   s1_completion;
  logic         s1_use_hold;
  logic [52:0]  s1_hold_context;
  logic [2:0]   s1_hold_issue;
  logic [23:0]  s1_hold_window;

  // write history: the write performed last cycle
  logic         history_valid;
  logic [7:0]   history_qp;
  logic [52:0]  history_context;
  logic [2:0]   history_issue;
  logic [23:0]  history_window;

  // stage 3 results, used by the merge and the bypass
  logic         s3_valid;
  logic         s3_setup;
  logic [191:0] s3_desc;
  logic [23:0]  s3_sequence;
  logic [3:0]   s3_class;
  logic [1:0]   s3_slot;
  logic [1:0]   s3_bank;
  logic         s3_record;
  logic         s3_context_write;
  logic         s3_monitored;
  logic [2:0]   s3_mtu;
  logic [23:0]  s3_next;
  logic [23:0]  s3_base;
  logic [23:0]  s3_window;
  logic         s3_retained;
  logic [2:0]   s3_issue;
  logic [1:0]   s3_type;
  logic [31:0]  s3_span_length;
  logic [23:0]  s3_last;
  logic [23:0]  s3_span_less_one;
  logic [7:0]   s3_qp;
  logic [52:0]  s3_context;

  logic [7:0]   s1_qp;
  logic [52:0]  s1_context_raw;
  logic [2:0]   s1_issue_raw;
  logic [52:0]  s1_context;
  logic [2:0]   s1_issue_merged;
  logic [23:0]  s1_window_raw;
  logic [1:0][23:0] s1_macro_window;
  logic [23:0]  s1_window;
  logic [2:0]   s1_mtu;
  logic [23:0]  s1_next;
  logic [23:0]  s1_base;
  logic [23:0]  s1_span;
  logic [23:0]  s1_next_new;
  logic         s1_stall_hold;

  assign s1_qp = s1_desc[15:8];

  // The window at a macro output is a subtraction with a prefix tree of carries, because
  // synthesis mapped the plain subtraction as a carry chain behind the macro's access time.
  function automatic logic [23:0] difference(input logic [23:0] minuend, input logic [23:0] subtrahend);
    logic [23:0] propagate;
    logic [23:0] generate_any;   // carry out of this span of bits
    logic [23:0] propagate_all;  // carry passes this span of bits
    logic [23:0] result;
    propagate     = ~(minuend ^ subtrahend);
    generate_any  = minuend & ~subtrahend;
    generate_any[0] = generate_any[0] | propagate[0];   // carry in of the two's complement
    propagate_all = propagate;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int index = 23; index >= span; index--) begin
        generate_any[index]  = generate_any[index] | (propagate_all[index] & generate_any[index - span]);
        propagate_all[index] = propagate_all[index] & propagate_all[index - span];
      end
    end
    result[0] = ~propagate[0];
    for (int index = 1; index < 24; index++) begin
      result[index] = propagate[index] ^ generate_any[index - 1];
    end
    return result;
  endfunction

  // the window (next PSN - base PSN) is formed for each source, each macro included,
  // before the merge selects one
  for (genvar half = 0; half < 2; half++) begin : g_window
    assign s1_macro_window[half] = difference(context_rd_data[half][CtxNext +: 24], context_rd_data[half][CtxBase +: 24]);
  end

  always_comb begin
    if (s1_use_hold) begin
      s1_context_raw = s1_hold_context;
      s1_issue_raw   = s1_hold_issue;
      s1_window_raw  = s1_hold_window;
    end else begin
      s1_context_raw = context_rd_data[s1_qp[7]][52:0];
      s1_issue_raw   = s1_issue;
      s1_window_raw  = s1_macro_window[s1_qp[7]];
    end

    s1_context      = s1_context_raw;
    s1_issue_merged = s1_issue_raw;
    s1_window       = s1_window_raw;
    if (history_valid && (history_qp == s1_qp)) begin
      s1_context      = history_context;
      s1_issue_merged = history_issue;
      s1_window       = history_window;
    end
    if (s3_valid && s3_context_write && (s3_qp == s1_qp)) begin
      s1_context      = s3_context;
      s1_issue_merged = s3_issue;
      s1_window       = s3_window;
    end
  end

  assign s1_mtu  = s1_context[CtxMtu +: 3];
  assign s1_next = s1_context[CtxNext +: 24];
  assign s1_base = s1_context[CtxBase +: 24];

  // span and next PSN for the QP's MTU
  always_comb begin
    case (s1_mtu)
      3'd1:    {s1_span, s1_next_new} = {s1_span_by_mtu[0], s1_next_by_mtu[0]};
      3'd2:    {s1_span, s1_next_new} = {s1_span_by_mtu[1], s1_next_by_mtu[1]};
      3'd3:    {s1_span, s1_next_new} = {s1_span_by_mtu[2], s1_next_by_mtu[2]};
      3'd4:    {s1_span, s1_next_new} = {s1_span_by_mtu[3], s1_next_by_mtu[3]};
      default: {s1_span, s1_next_new} = {s1_span_by_mtu[4], s1_next_by_mtu[4]};
    endcase
    if (s1_single) begin
      s1_span     = 24'd1;
      s1_next_new = s1_psn_next;
    end
  end

  // STAGE 2: RETRY, OVERFLOW AND FENCE (one-cycle loop per QP)
  logic         s2_valid;
  logic         s2_setup;
  logic [191:0] s2_desc;
  logic [23:0]  s2_sequence;
  logic         s2_op_valid;
  logic [1:0]   s2_type;
  logic [31:0]  s2_span_length;
  logic [2:0]   s2_completion;
  logic         s2_same_previous;
  logic         s2_monitored;
  logic [2:0]   s2_mtu;
  logic [23:0]  s2_next;
  logic [23:0]  s2_base;
  logic [23:0]  s2_window;
  logic         s2_retained;
  logic [2:0]   s2_issue;
  logic [23:0]  s2_next_new;
  logic [23:0]  s2_span;
  logic [1:0]   s2_bank_offset;

  assign s1_stall_hold = s1_valid && stall;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
      s1_setup <= 1'b0;
      s2_valid <= 1'b0;
      s2_setup <= 1'b0;
    end else if (!stall) begin
      s1_valid <= s0_valid;
      s1_setup <= s0_setup;
      s2_valid <= s1_valid;
      s2_setup <= s1_setup;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s1_desc        <= s0_desc;
      s1_sequence    <= s0_sequence;
      s1_op_valid    <= s0_is_read || s0_is_atomic;
      s1_type        <= s0_type;
      s1_span_length <= s0_span_length;
      s1_single      <= s0_single;
      s1_psn_next    <= s0_psn_next;
      s1_span_by_mtu <= s0_span_by_mtu;
      s1_next_by_mtu <= s0_next_by_mtu;
      s1_issue       <= issue_rd_data;
      s1_completion  <= cpl_rd_data;
      s1_use_hold    <= 1'b0;

      s2_desc          <= s1_desc;
      s2_sequence      <= s1_sequence;
      s2_op_valid      <= s1_op_valid;
      s2_type          <= s1_type;
      s2_span_length   <= s1_span_length;
      s2_completion    <= s1_completion;
      s2_same_previous <= s2_valid && (s2_desc[15:8] == s1_qp);
      s2_monitored     <= s1_context[CtxValid];
      s2_mtu           <= s1_mtu;
      s2_next          <= s1_next;
      s2_base          <= s1_base;
      s2_window        <= s1_window;
      s2_retained      <= s1_context[CtxRetained];
      s2_issue         <= s1_issue_merged;
      s2_next_new      <= s1_next_new;
      s2_span          <= s1_span;
      s2_bank_offset   <= bank_offset(s1_qp);
    end else if (s1_stall_hold) begin
      // keep the merged context, since the macro output moves on
      s1_use_hold     <= 1'b1;
      s1_hold_context <= s1_context;
      s1_hold_issue   <= s1_issue_merged;
      s1_hold_window  <= s1_window;
    end
  end

  logic [23:0] s2_psn;
  logic        s2_fence;
  logic [23:0] s2_base_clamped;
  logic        own_retry;
  logic        previous_retry;
  logic [23:0] own_gap;
  logic [23:0] previous_gap;

  logic [23:0] loop_next;
  logic [23:0] loop_base;
  logic [23:0] loop_window;
  logic        loop_retained;
  logic [2:0]  loop_issue;
  logic        loop_retry;
  logic [23:0] loop_gap;
  logic [2:0]  outstanding;
  logic        busy;
  logic        full;
  logic        active;
  logic        record;
  logic        move_next;
  logic        reset_base;
  logic        clamp;

  logic [23:0] new_next;
  logic [23:0] new_base;
  logic [23:0] new_window;
  logic        new_retained;
  logic [2:0]  new_issue;
  logic [3:0]  new_class;

  assign s2_psn   = s2_desc[39:16];
  assign s2_fence = s2_desc[40];

  // psn lies in [next - window, next) when (next - psn - 1) mod 2^24 < window. That is
  // taken from one three-operand sum and the carry of next - psn - 1, which is shallower
  // than a subtraction followed by a compare.
  // only bit 24 of each sum is used
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic in_window(input logic [23:0] next, input logic [23:0] window, input logic [23:0] psn);
    logic [24:0] pair;
    logic [25:0] triple;
    pair   = {1'b0, next} + {1'b0, ~psn};
    triple = {2'b0, next} + {2'b0, ~psn} + {2'b0, ~window} + 26'd1;
    return !(triple[24] ^ pair[24]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // retry test against both candidate states, selected late
  assign own_retry       = s2_retained && in_window(s2_next, s2_window, s2_psn);
  assign previous_retry  = s3_retained && in_window(s3_next, s3_window, s2_psn);
  assign own_gap         = s2_next_new - s2_base;
  assign previous_gap    = s2_next_new - s3_base;
  assign s2_base_clamped = s2_next_new + 24'h80_0001;

  always_comb begin
    if (s2_same_previous) begin
      loop_next     = s3_next;
      loop_base     = s3_base;
      loop_window   = s3_window;
      loop_retained = s3_retained;
      loop_issue    = s3_issue;
      loop_retry    = previous_retry;
      loop_gap      = previous_gap;
    end else begin
      loop_next     = s2_next;
      loop_base     = s2_base;
      loop_window   = s2_window;
      loop_retained = s2_retained;
      loop_issue    = s2_issue;
      loop_retry    = own_retry;
      loop_gap      = own_gap;
    end
  end

  assign outstanding = loop_issue - s2_completion;
  assign busy        = (outstanding != 3'd0);
  assign full        = outstanding[2];
  assign active      = s2_valid && !s2_setup && s2_op_valid && s2_monitored;
  assign move_next   = active && !loop_retry;
  assign record      = move_next && !full;
  assign reset_base  = !loop_retained || !busy;
  assign clamp       = reset_base ? s2_span[23] : loop_gap[23];

  always_comb begin
    new_next     = move_next ? s2_next_new : loop_next;
    new_base     = loop_base;
    new_window   = loop_window;
    new_retained = loop_retained || record;
    new_issue    = loop_issue + {2'd0, record};
    if (record ? clamp : move_next && loop_gap[23]) begin
      new_base   = s2_base_clamped;
      new_window = WindowMax;
    end else if (record && reset_base) begin
      new_base   = s2_psn;
      new_window = s2_span;
    end else if (move_next) begin
      new_window = loop_gap;
    end

    if (!s2_op_valid) begin
      new_class = ClassIgnored;
    end else if (!s2_monitored) begin
      new_class = ClassUnmonitored;
    end else if (loop_retry) begin
      new_class = ClassRetry;
    end else if (full) begin
      new_class = ClassOverflow;
    end else if (s2_fence && busy) begin
      new_class = ClassFence;
    end else begin
      new_class = ClassOk;
    end
  end

  // STAGE 3: WRITE-BACK, RECORD WRITE AND VERDICT
  assign s3_qp = s3_desc[15:8];
  assign s3_context = {s3_retained, s3_base, s3_next, s3_mtu, s3_monitored};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      s3_valid <= 1'b0;
      s3_setup <= 1'b0;
    end else if (!stall) begin
      s3_valid <= s2_valid;
      s3_setup <= s2_setup;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s3_desc     <= s2_desc;
      s3_sequence <= s2_sequence;
      s3_type     <= s2_type;
      s3_span_length <= s2_span_length;
      s3_last     <= s2_next_new - 24'd1;
      s3_span_less_one <= s2_span - 24'd1;
      if (s2_setup) begin
        s3_class         <= ClassOk;
        s3_slot          <= 2'd0;
        s3_bank          <= 2'd0;
        s3_record        <= 1'b0;
        s3_context_write <= 1'b1;
        s3_monitored     <= setup_monitor_q;
        s3_mtu           <= setup_mtu_q;
        s3_next          <= '0;
        s3_base          <= '0;
        s3_window        <= '0;
        s3_retained      <= 1'b0;
        s3_issue         <= 3'd0;
      end else begin
        s3_class         <= new_class;
        s3_slot          <= record ? loop_issue[1:0] : 2'd0;
        s3_bank          <= loop_issue[1:0] + s2_bank_offset;
        s3_record        <= record;
        s3_context_write <= move_next;
        s3_monitored     <= s2_monitored;
        s3_mtu           <= s2_mtu;
        s3_next          <= new_next;
        s3_base          <= new_base;
        s3_window        <= new_window;
        s3_retained      <= new_retained;
        s3_issue         <= new_issue;
      end
    end
  end

  // a record write waits while its bank's request entry is full
  logic rsp_written_q;
  logic setup_may_finish;

  // wait for the registered flag, which keeps the response stall off the request enables
  assign setup_may_finish = rsp_written_q && (rec_wr_held == 4'd0);
  assign stall = s3_valid && ((s3_record && rec_wr_held[s3_bank]) || (s3_setup && !setup_may_finish));
  assign s3_go = s3_valid && !stall;

  assign setup_release = s3_go && s3_setup;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rsp_written_q <= 1'b0;
      setup_done    <= 1'b0;
    end else begin
      rsp_written_q <= (rsp_written_q || rsp_setup_written) && !setup_release;
      setup_done    <= setup_release;
    end
  end

  // STAGE 4: VERDICT REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      rq_vd_valid <= 1'b0;
    end else begin
      rq_vd_valid <= s3_go && !s3_setup;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_go) begin
      rq_vd_data <= {s3_sequence, s3_desc[39:16], s3_qp, s3_slot, 1'b0, s3_class[3], s3_class};
      rq_vd_desc <= s3_desc;
    end
  end

  // pointer write-back
  assign issue_wr_en   = s3_go && (s3_record || s3_setup);
  assign issue_wr_qp   = s3_qp;
  assign issue_wr_data = s3_issue;

  // record write, or the setup's invalidation of all four slots
  always_comb begin
    rec_wr_mask = 4'd0;
    rec_wr_qp   = s3_qp;
    rec_wr_data = '0;
    if (s3_go && s3_record) begin
      rec_wr_mask[s3_bank]            = 1'b1;
      rec_wr_data[RecValid]           = 1'b1;
      rec_wr_data[RecPsn +: 24]       = s3_desc[39:16];
      rec_wr_data[RecLength +: 32]    = s3_span_length;
      rec_wr_data[RecType +: 2]       = s3_type;
      rec_wr_data[RecFence]           = s3_desc[40];
      rec_wr_data[RecAcked]           = 1'b0;
      rec_wr_data[RecValue +: 24]     = s3_last;
      rec_wr_data[RecValue + 24 +: 24] = s3_span_less_one;  // lets the response side test a resume with one subtraction
    end else if (s3_go && s3_setup) begin
      rec_wr_mask = 4'b1111;
    end
  end

  // write history
  always_ff @(posedge clk) begin
    if (core_rst) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= s3_go && s3_context_write;
    end
  end

  always_ff @(posedge clk) begin
    history_qp      <= s3_qp;
    history_context <= s3_context;
    history_issue   <= s3_issue;
    history_window  <= s3_window;
  end

  // CONTEXT MACROS (QP[7] selects the macro)
  for (genvar half = 0; half < 2; half++) begin : g_context
    logic        read_enable;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    assign read_enable = s0_valid && !s0_setup && (s0_qp[7] == half[0]);

    always_comb begin
      if (sweep_active) begin
        write_enable  = !sweep_index[7];
        write_address = sweep_index[6:0];
        write_data    = '0;
      end else begin
        write_enable  = s3_go && s3_context_write && (s3_qp[7] == half[0]);
        write_address = s3_qp[6:0];
        write_data    = {11'd0, s3_context};
      end
    end

    rac_sram_1r1w_128x64 u_context (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (s0_qp[6:0]),
      .rd_data (context_rd_data[half]),
      .wr_en   (write_enable),
      .wr_addr (write_address),
      .wr_data (write_data)
    );
  end

  // window never exceeds 2^23 - 1 after a record
  assert property (@(posedge clk) disable iff (core_rst)
    !(s3_go && s3_record && s3_window[23]));

  // at most four requests outstanding
  assert property (@(posedge clk) disable iff (core_rst)
    !(s2_valid && s2_monitored && !s2_setup) || (outstanding <= 3'd4));

endmodule
