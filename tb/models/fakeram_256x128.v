// Simulation model of the fakeram_256x128 single-port macro, with the pins of its LEF and Liberty views.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer     index;

  // A write replaces the whole word; the kit's own model ORs it into the old
  // one. Read data is registered and held until the next read.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (index = 0; index < 256; index = index + 1)
        mem[index] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
