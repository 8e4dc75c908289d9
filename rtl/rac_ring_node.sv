// Register ring node with the clock-domain crossing to the register block.
module rac_ring_node (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,   // memories swept
  output logic        req_valid,    // register access for rac_regs
  output logic        req_write,
  output logic [7:0]  req_tag,
  output logic [15:0] req_address,
  output logic [31:0] req_data,
  input  logic        req_ready,
  input  logic        rsp_valid,    // answer from rac_regs
  input  logic        rsp_write,
  input  logic [1:0]  rsp_status,
  input  logic [7:0]  rsp_tag,
  input  logic [15:0] rsp_address,
  input  logic [31:0] rsp_data,
  output logic        rsp_ready,
  output logic        link_up       // core sides of both FIFOs out of reset
);

  localparam logic [1:0] STATUS_BUSY      = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;

  // RESETS
  // The node itself follows ring_rst_n alone. Both FIFO sides follow either
  // reset pin, the ring side first (see rac_async_fifo).
  logic either_rst_n;
  logic ring_rst;
  logic fifo_ring_rst;
  logic fifo_core_rst;

  assign either_rst_n = rst_n && ring_rst_n;

  rac_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (ring_rst)
  );

  rac_reset_sync u_fifo_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (either_rst_n),
    .rst_out  (fifo_ring_rst)
  );

  rac_reset_sync u_fifo_core_reset (
    .clk      (clk),
    .rst_n_in (either_rst_n),
    .rst_out  (fifo_core_rst)
  );

  // Core ready
  // Cleared from the fall of rst_n, because core_ready itself falls only at the
  // next clk edge, which can come after the FIFOs' ring sides leave reset. A
  // ring reset alone leaves it, so the first request after it sees the core.
  logic ready_rst;
  logic core_ready_ring;

  rac_reset_sync u_ready_reset (
    .clk      (ring_clk),
    .rst_n_in (rst_n),
    .rst_out  (ready_rst)
  );

  rac_sync u_ready_sync (
    .clk (ring_clk),
    .rst (ready_rst),
    .d   (core_ready),
    .q   (core_ready_ring)
  );

  // REQUEST FIFO
  logic        request_push;
  logic        request_room;
  logic        request_ring_up;
  logic        request_core_up;

  rac_async_fifo #(
    .WIDTH       (57),
    .DEPTH       (4),
    .WRITE_LEADS (1'b1)
  ) u_request_fifo (
    .wr_clk   (ring_clk),
    .wr_rst   (fifo_ring_rst),
    .wr_valid (request_push),
    .wr_data  ({ring_in_data[58], ring_in_data[55:0]}),
    .wr_ready (request_room),
    .wr_up    (request_ring_up),
    .rd_clk   (clk),
    .rd_rst   (fifo_core_rst),
    .rd_valid (req_valid),
    .rd_data  ({req_write, req_tag, req_address, req_data}),
    .rd_ready (req_ready),
    .rd_up    (request_core_up)
  );

  // RESPONSE FIFO
  logic        response_valid;
  logic        response_pop;
  logic        response_ring_up;
  logic        response_core_up;
  logic [58:0] response_word;

  rac_async_fifo #(
    .WIDTH       (59),
    .DEPTH       (4),
    .WRITE_LEADS (1'b0)
  ) u_response_fifo (
    .wr_clk   (clk),
    .wr_rst   (fifo_core_rst),
    .wr_valid (rsp_valid),
    .wr_data  ({rsp_write, rsp_status, rsp_tag, rsp_address, rsp_data}),
    .wr_ready (rsp_ready),
    .wr_up    (response_core_up),
    .rd_clk   (ring_clk),
    .rd_rst   (fifo_ring_rst),
    .rd_valid (response_valid),
    .rd_data  (response_word),
    .rd_ready (response_pop),
    .rd_up    (response_ring_up)
  );

  assign link_up = request_core_up && response_core_up;

  // RING SLOT
  // A request with hop 0 is taken. It is answered at once when the core or
  // the request FIFO cannot take it; otherwise its slot is free and may
  // carry a waiting answer.
  logic [3:0]  in_hop;
  logic        in_request;
  logic        take;
  logic        not_ready;
  logic        free_slot;
  logic [63:0] forward_beat;
  logic [63:0] refusal_beat;
  logic [63:0] answer_beat;

  assign in_hop     = ring_in_data[63:60];
  assign in_request = ring_in_valid && !ring_in_data[59];
  assign take       = in_request && in_hop == 4'd0 && !ring_rst;
  assign not_ready  = !core_ready_ring || !request_ring_up || !response_ring_up;

  assign request_push = take && !not_ready && request_room;
  assign free_slot    = !ring_in_valid || request_push;
  assign response_pop = free_slot && response_valid && !ring_rst;

  assign forward_beat = in_request ? {in_hop - 4'd1, ring_in_data[59:0]} : ring_in_data;
  assign refusal_beat = {4'd0, 1'b1, ring_in_data[58], not_ready ? STATUS_NOT_READY : STATUS_BUSY,
                         ring_in_data[55:32], 32'd0};
  assign answer_beat  = {4'd0, 1'b1, response_word};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 64'd0;
    end else begin
      ring_out_valid <= (ring_in_valid && !request_push) || response_pop;
      if (ring_in_valid && !take) begin
        ring_out_data <= forward_beat;
      end else if (take && !request_push) begin
        ring_out_data <= refusal_beat;
      end else begin
        ring_out_data <= answer_beat;
      end
    end
  end

endmodule
