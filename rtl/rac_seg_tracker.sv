// Flop entries that follow multi-segment reads in flight, one entry per QP at most.
module rac_seg_tracker #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               core_rst,

  // lookup by QP, a stage ahead of the update
  input  logic [7:0]         look_qp,
  output logic               look_hit,
  output logic [ENTRIES-1:0] look_onehot,
  output logic [23:0]        look_next,
  output logic [23:0]        look_last,
  output logic [12:0]        look_lastpay,

  // lowest free entry
  output logic               free_any,
  output logic [ENTRIES-1:0] free_onehot,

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
    look_next    = '0;
    look_last    = '0;
    look_lastpay = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      look_onehot[index] = entry_valid[index] && (entry_qp[index] == look_qp);
      if (look_onehot[index]) begin
        look_next    = look_next    | entry_next[index];
        look_last    = look_last    | entry_last[index];
        look_lastpay = look_lastpay | entry_lastpay[index];
      end
    end
  end

  assign look_hit = |look_onehot;

  // FREE ENTRY SEARCH
  always_comb begin
    logic found;
    found       = 1'b0;
    free_onehot = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (!entry_valid[index] && !found) begin
        free_onehot[index] = 1'b1;
        found              = 1'b1;
      end
    end
  end

  assign free_any = ~&entry_valid;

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
