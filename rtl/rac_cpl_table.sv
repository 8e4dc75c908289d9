// Per-QP 3-bit pointer table in flops, one writer and two readers.
module rac_cpl_table (
  input  logic       clk,
  input  logic       core_rst,

  input  logic       wr_en,
  input  logic [7:0] wr_qp,
  input  logic [2:0] wr_data,

  input  logic [7:0] rd_a_qp,
  output logic [2:0] rd_a_data,

  input  logic [7:0] rd_b_qp,
  output logic [2:0] rd_b_data
);

  logic [2:0] pointer [256];

  // STORAGE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int index = 0; index < 256; index++) begin
        pointer[index] <= 3'd0;
      end
    end else if (wr_en) begin
      pointer[wr_qp] <= wr_data;
    end
  end

  // READ PORTS
  assign rd_a_data = pointer[rd_a_qp];
  assign rd_b_data = pointer[rd_b_qp];

endmodule
