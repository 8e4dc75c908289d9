// Simulation model of the fakeregfile_128x64 register-file macro, with the pins of its LEF and Liberty views.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  integer    index;

  // WRITE PORT
  // An unknown enable or address spoils the whole array, as a real macro may.
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (index = 0; index < 128; index = index + 1)
        mem[index] <= {64{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Data is registered and held until the next read. A read and a write of
  // one address on the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx))
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
