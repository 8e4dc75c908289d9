// Flop entries that follow multi-segment reads in flight, one entry per QP at most.
module rac_seg_tracker #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               core_rst,

  // lookup by QP, a stage ahead of the update, with the segment compares done in every entry
  input  logic [7:0]         look_qp,
  input  logic [23:0]        look_psn,
  input  logic [15:0]        look_payload,
  output logic               look_hit,
  output logic [ENTRIES-1:0] look_onehot,
  output logic               look_next_equal,     // psn is the entry's next PSN
  output logic               look_last_equal,     // psn is the entry's last PSN
  output logic               look_lastpay_equal,  // payload is what the Last must carry

  // two lowest free entries
  output logic               free_one,            // at least one entry free
  output logic               free_two,            // at least two entries free
  output logic [ENTRIES-1:0] free_first,
  output logic [ENTRIES-1:0] free_second,

  // update
  input  logic               upd_valid,
  input  logic [1:0]         upd_op,        // 1 allocate, 2 advance, 3 free
  input  logic [ENTRIES-1:0] upd_onehot,
  input  logic [7:0]         upd_qp,
  input  logic [23:0]        upd_next,
  input  logic [23:0]        upd_last,
  input  logic [12:0]        upd_lastpay
);

  localparam logic [1:0] OpAllocate = 2'd1;
  localparam logic [1:0] OpAdvance  = 2'd2;
  localparam logic [1:0] OpFree     = 2'd3;

  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         entry_qp      [ENTRIES];
  logic [23:0]        entry_next    [ENTRIES];
  logic [23:0]        entry_last    [ENTRIES];
  logic [12:0]        entry_lastpay [ENTRIES];

  // LOOKUP
  always_comb begin
    look_next_equal    = 1'b0;
    look_last_equal    = 1'b0;
    look_lastpay_equal = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      look_onehot[index] = entry_valid[index] && (entry_qp[index] == look_qp);
      look_next_equal    = look_next_equal    || (look_onehot[index] && (entry_next[index] == look_psn));
      look_last_equal    = look_last_equal    || (look_onehot[index] && (entry_last[index] == look_psn));
      look_lastpay_equal = look_lastpay_equal || (look_onehot[index] && ({3'd0, entry_lastpay[index]} == look_payload));
    end
  end

  assign look_hit = |look_onehot;

  // FREE ENTRY SEARCH
  // lowest set bit by x & -x, twice
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_rest;

  assign free        = ~entry_valid;
  assign free_first  = free & (~free + 1'b1);
  assign free_rest   = free & ~free_first;
  assign free_second = free_rest & (~free_rest + 1'b1);

  assign free_one = |free_first;
  assign free_two = |free_second;

  // UPDATE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
    end else if (upd_valid) begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (upd_onehot[index]) begin
          if (upd_op == OpAllocate) begin
            entry_valid[index] <= 1'b1;
          end else if (upd_op == OpFree) begin
            entry_valid[index] <= 1'b0;
          end
        end
      end
    end
  end

  // entry fields hold data only
  always_ff @(posedge clk) begin
    if (upd_valid) begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (upd_onehot[index] && (upd_op == OpAllocate)) begin
          entry_qp[index]      <= upd_qp;
          entry_last[index]    <= upd_last;
          entry_lastpay[index] <= upd_lastpay;
        end
        if (upd_onehot[index] && ((upd_op == OpAllocate) || (upd_op == OpAdvance))) begin
          entry_next[index] <= upd_next;
        end
      end
    end
  end

  // at most one entry per QP
  assert property (@(posedge clk) disable iff (core_rst) (look_onehot & (look_onehot - 1'b1)) == '0);

endmodule
