// Simulation model of the fakeram7_64x256 single-port macro, with the pins of its LEF and Liberty views.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];
  integer     index;

  // A write replaces the whole word. Read data is registered and held until
  // the next read.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (index = 0; index < 64; index = index + 1)
        mem[index] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
