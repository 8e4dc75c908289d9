// Single-port 256x128 record bank on the fakeram_256x128 macro.
module rac_sram_sp_256x128 (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic macro_clk;

  // The macro takes its clock-pin energy on every edge, enabled or not, so
  // its clock is gated by its own enable. Scan stitching joins the test
  // enable to scan_en.
  rac_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // Read data follows a read (en high, we low) by one cycle. A write
  // replaces the whole word.
  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (en),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
