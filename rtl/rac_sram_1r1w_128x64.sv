// One-read one-write 128x64 context memory on the fakeregfile_128x64 macro.
module rac_sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic read_clk;
  logic write_clk;

  // The macro takes its clock-pin energy on every edge of each port's clock,
  // enabled or not, so each clock is gated by its port's enable. Scan
  // stitching joins the test enables to scan_en.
  rac_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  rac_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  // Read data follows rd_en by one cycle. A read and a write of one
  // address in the same cycle return the old word.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
