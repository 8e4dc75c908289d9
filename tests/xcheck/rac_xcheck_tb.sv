`timescale 1ns / 1ps

module rac_xcheck_tb;

  localparam int    RESET_RING_CYCLES = 4;
  localparam int    SETTLE_RING       = 10;   // reset synchronizers and FIFO release
  localparam int    SETTLE_CORE       = 400;  // init sweep of 256 cycles plus margin
  localparam int    IDLE_CYCLES       = 400;
  localparam int    TRAFFIC_TIMEOUT   = 1000;
  localparam [31:0] ID_VALUE          = 32'h52414301;

  // CLOCKS
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  always #2.5 ring_clk = ~ring_clk;

  // DUT
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = 8'd0;
  logic [7:0]   scan_out;
  logic         rq_tvalid      = 1'b0;
  logic         rq_tready;
  logic [255:0] rq_tdata       = '0;
  logic         rs_tvalid      = 1'b0;
  logic         rs_tready;
  logic [255:0] rs_tdata       = '0;
  logic         vd_tvalid;
  logic         vd_tready      = 1'b1;
  logic [127:0] vd_tdata;
  logic [15:0]  vd_tkeep;
  logic         ring_in_valid  = 1'b0;
  logic [63:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  rac dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rq_tvalid      (rq_tvalid),
    .rq_tready      (rq_tready),
    .rq_tdata       (rq_tdata),
    .rs_tvalid      (rs_tvalid),
    .rs_tready      (rs_tready),
    .rs_tdata       (rs_tdata),
    .vd_tvalid      (vd_tvalid),
    .vd_tready      (vd_tready),
    .vd_tdata       (vd_tdata),
    .vd_tkeep       (vd_tkeep),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // UNKNOWN CHECKS
  // Outputs are sampled on the falling edge of their own clock, half a
  // period after the register that drives them has switched.
  typedef enum int {
    RqTready, RsTready, VdTvalid, VdTkeep, RingOutValid, ScanOut, VdLane0, VdLane1, RingOutData, Outputs
  } output_e;

  function automatic string output_name(input output_e which);
    case (which)
      RqTready:     return "rq_tready";
      RsTready:     return "rs_tready";
      VdTvalid:     return "vd_tvalid";
      VdTkeep:      return "vd_tkeep";
      RingOutValid: return "ring_out_valid";
      ScanOut:      return "scan_out";
      VdLane0:      return "vd_tdata lane 0";
      VdLane1:      return "vd_tdata lane 1";
      default:      return "ring_out_data";
    endcase
  endfunction

  bit checking       = 1'b0;
  int errors         = 0;
  int idle_lanes     = 0;
  int unknown_count [Outputs];

  // Report the first unknown sample of each output and count the rest
  task automatic flag(input output_e which, input logic [63:0] value);
    errors++;
    if (unknown_count[which] == 0)
      $display("XCHECK ERROR at %0.3f ns: %s is unknown (%0h)", $realtime, output_name(which), value);
    unknown_count[which]++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(rq_tready))
        flag(RqTready, rq_tready);
      if ($isunknown(rs_tready))
        flag(RsTready, rs_tready);
      if ($isunknown(vd_tvalid))
        flag(VdTvalid, vd_tvalid);
      if ($isunknown(vd_tkeep))
        flag(VdTkeep, vd_tkeep);
      if ($isunknown(scan_out))
        flag(ScanOut, scan_out);
      if (vd_tvalid === 1'b1) begin
        if (vd_tkeep[7:0] != 8'd0 && $isunknown(vd_tdata[63:0]))
          flag(VdLane0, vd_tdata[63:0]);
        if (vd_tkeep[15:8] != 8'd0 && $isunknown(vd_tdata[127:64]))
          flag(VdLane1, vd_tdata[127:64]);
        if ((vd_tkeep[7:0] == 8'd0 && $isunknown(vd_tdata[63:0]))
            || (vd_tkeep[15:8] == 8'd0 && $isunknown(vd_tdata[127:64])))
          idle_lanes++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid))
        flag(RingOutValid, ring_out_valid);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        flag(RingOutData, ring_out_data);
    end
  end

  // VERDICT AND RING MONITORS
  int request_verdicts  = 0;
  int response_verdicts = 0;
  int ring_answers      = 0;
  int ring_failures     = 0;

  always @(posedge clk) begin
    if (checking && vd_tvalid === 1'b1 && vd_tready === 1'b1) begin
      if (vd_tkeep[7:0] === 8'hFF) begin
        request_verdicts++;
        $display("XCHECK verdict at %0.3f ns: lane 0 %h", $realtime, vd_tdata[63:0]);
      end
      if (vd_tkeep[15:8] === 8'hFF) begin
        response_verdicts++;
        $display("XCHECK verdict at %0.3f ns: lane 1 %h", $realtime, vd_tdata[127:64]);
      end
    end
  end

  logic [7:0]  answer_tag;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1 && ring_out_data[59] === 1'b1) begin
      answer_tag    = ring_out_data[55:48];
      answer_status = ring_out_data[57:56];
      answer_data   = ring_out_data[31:0];
      ring_answers++;
    end
  end

  // STIMULUS
  task automatic ring_access(input bit write, input bit [7:0] tag, input bit [15:0] address,
                             input bit [31:0] data, output bit [31:0] answer);
    int seen;
    seen = ring_answers;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data  = {4'd0, 1'b0, write, 2'd0, tag, address, data};
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int cycle = 0; cycle < 40 && ring_answers == seen; cycle++)
      @(posedge ring_clk);
    #1;
    if (ring_answers == seen || answer_tag !== tag || answer_status !== 2'd0) begin
      ring_failures++;
      $display("XCHECK ERROR: ring access to %h (tag %h) got no OK answer", address, tag);
    end else begin
      $display("XCHECK ring answer at %0.3f ns: address %h data %h", $realtime, address, answer_data);
    end
    answer = answer_data;
  endtask

  task automatic send_request(input bit [255:0] descriptor);
    bit accepted = 1'b0;
    @(posedge clk);
    #0.1;
    rq_tvalid = 1'b1;
    rq_tdata  = descriptor;
    for (int cycle = 0; cycle < TRAFFIC_TIMEOUT && !accepted; cycle++) begin
      @(posedge clk);
      accepted = rq_tready === 1'b1;
    end
    if (!accepted)
      $display("XCHECK ERROR: rq descriptor not accepted");
    #0.1;
    rq_tvalid = 1'b0;
    rq_tdata  = '0;
  endtask

  task automatic send_response(input bit [255:0] descriptor);
    bit accepted = 1'b0;
    @(posedge clk);
    #0.1;
    rs_tvalid = 1'b1;
    rs_tdata  = descriptor;
    for (int cycle = 0; cycle < TRAFFIC_TIMEOUT && !accepted; cycle++) begin
      @(posedge clk);
      accepted = rs_tready === 1'b1;
    end
    if (!accepted)
      $display("XCHECK ERROR: rs descriptor not accepted");
    #0.1;
    rs_tvalid = 1'b0;
    rs_tdata  = '0;
  endtask

  // Read of QP 5, PSN 100, 256 bytes at MTU 256, its Only, and a request on
  // a QP that is not monitored
  bit [255:0] read_request  = {160'd0, 32'd256, 23'd0, 1'b0, 24'd100, 8'd5, 8'h0C};
  bit [255:0] read_only     = {192'd0, 16'd256, 8'd0, 24'd100, 8'd5, 8'h10};
  bit [255:0] stray_request = {160'd0, 32'd64, 23'd0, 1'b0, 24'd7, 8'd9, 8'h0C};

  bit [31:0] answer;
  realtime   release_time;
  realtime   check_start;

  initial begin
    $display("XCHECK reset: both resets low for %0d ring cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1.3;
    $display("XCHECK in reset: rq_tready %b rs_tready %b vd_tvalid %b vd_tkeep %h ring_out_valid %b scan_out %h",
             rq_tready, rs_tready, vd_tvalid, vd_tkeep, ring_out_valid, scan_out);
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;
    release_time = $realtime;

    repeat (SETTLE_RING) @(posedge ring_clk);
    repeat (SETTLE_CORE) @(posedge clk);
    checking    = 1'b1;
    check_start = $realtime;
    $display("XCHECK checking from %0.3f ns, %0.3f ns after release", $realtime, $realtime - release_time);

    ring_access(1'b0, 8'h11, 16'h0000, 32'd0, answer);
    if (answer !== ID_VALUE) begin
      ring_failures++;
      $display("XCHECK ERROR: ID read returned %h", answer);
    end
    ring_access(1'b1, 8'h12, 16'h0010, {15'd0, 1'b1, 5'd0, 3'd1, 8'd5}, answer);

    fork
      begin
        send_request(read_request);
        send_request(stray_request);
      end
      begin
        repeat (30) @(posedge clk);
        send_response(read_only);
      end
      begin
        repeat (12) @(posedge clk);
        #0.1;
        vd_tready = 1'b0;
        repeat (5) @(posedge clk);
        #0.1;
        vd_tready = 1'b1;
      end
    join

    for (int cycle = 0; cycle < TRAFFIC_TIMEOUT && (request_verdicts < 2 || response_verdicts < 1); cycle++)
      @(posedge clk);
    ring_access(1'b0, 8'h13, 16'h0100, 32'd0, answer);

    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("XCHECK traffic: %0d request and %0d response verdicts, %0d ring answers", request_verdicts,
             response_verdicts, ring_answers);
    if (idle_lanes != 0)
      $display("XCHECK note: %0d samples with unknown data in a lane whose tkeep is 0", idle_lanes);

    if (errors != 0 || ring_failures != 0 || request_verdicts != 2 || response_verdicts != 1) begin
      for (int which = 0; which < Outputs; which++)
        if (unknown_count[which] != 0)
          $display("XCHECK %s unknown in %0d samples", output_name(output_e'(which)), unknown_count[which]);
      $display("XCHECK FAIL: %0d unknown samples, %0d ring failures, %0d of 3 verdicts", errors, ring_failures,
               request_verdicts + response_verdicts);
      $fatal(1);
    end
    $display("XCHECK PASS: no unknown control output from %0.3f to %0.3f ns", check_start, $realtime);
    $finish;
  end

  // WATCHDOG
  initial begin
    #10000;
    $display("XCHECK FAIL: time-out at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule
