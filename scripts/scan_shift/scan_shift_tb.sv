// Shifts random bits through every scan chain of the netlist and compares each output with its input.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;               // cycles shifted beyond the longest chain
  localparam int MAX_CYCLES = 8192;

  // DUT
  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  rac dut (
    .clk           (clk),
    .ring_clk      (clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rq_tvalid     (1'b0),
    .rq_tdata      (256'b0),
    .rq_tready     (),
    .rs_tvalid     (1'b0),
    .rs_tdata      (256'b0),
    .rs_tready     (),
    .vd_tvalid     (),
    .vd_tready     (1'b0),
    .vd_tdata      (),
    .vd_tkeep      (),
    .ring_in_valid (1'b0),
    .ring_in_data  (64'b0),
    .ring_out_valid(),
    .ring_out_data ()
  );

  always #5 clk = ~clk;                     // 100 MHz, both clocks in one

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  int expected_inversions [CHAINS];
  int cycles;
  int seed;
  int value;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no expected length for chain %0d", chain);
        $finish;
      end
      expected_length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no expected inversions for chain %0d", chain);
        $finish;
      end
      expected_inversions[chain] = value;
      if (expected_length[chain] + MARGIN > cycles)
        cycles = expected_length[chain] + MARGIN;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
  end

  // SHIFT
  // Each cycle's input is applied and its output sampled at the falling edge, so an output sampled n cycles
  // after an input has passed n flops.
  reg [CHAINS-1:0] stimulus [MAX_CYCLES];
  reg [CHAINS-1:0] response [MAX_CYCLES];

  function automatic bit shifted_copy(int chain, int delay, bit inverted);
    for (int n = delay; n < cycles; n++)
      if (response[n][chain] !== (stimulus[n - delay][chain] ^ inverted))
        return 0;
    return 1;
  endfunction

  int failures;
  int measured;
  bit inverted;

  initial begin
    #1;
    void'($urandom(seed));
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      response[n] = scan_out;
      stimulus[n] = $urandom;
      scan_in = stimulus[n];
    end

    // JUDGEMENT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int delay = 1; delay <= cycles - MARGIN / 2 && measured < 0; delay++)
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++)
          if (shifted_copy(chain, delay, polarity[0])) begin
            measured = delay;
            inverted = polarity[0];
          end
      if (measured < 0) begin
        $display("chain %0d: no shifted copy of the input at scan_out[%0d], netlist %0d flops", chain, chain,
                 expected_length[chain]);
        failures++;
      end else if (measured != expected_length[chain] || inverted != expected_inversions[chain][0]) begin
        $display("chain %0d: %0d flops, %0sinverted, against %0d flops and %0d inversions in the netlist", chain,
                 measured, inverted ? "" : "not ", expected_length[chain], expected_inversions[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0sinverted, as the netlist", chain, measured, inverted ? "" : "not ");
      end
    end
    if (failures)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains over %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
