// Asynchronous FIFO with Gray pointers and an ordered reset of its two sides.
module rac_async_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH       = 4,
  parameter bit WRITE_LEADS = 1'b1  // the write side is the one reset first
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst,    // asserted asynchronously, released on wr_clk
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_up,     // out of reset

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst,    // asserted asynchronously, released on rd_clk
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_up      // out of reset
);

  function automatic int address_bits(int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int ADDR = address_bits(DEPTH);

  // RESET ORDER
  // Both resets are asserted by the same pair of reset pins. The leading side
  // is in reset while its own reset is asserted. The following side enters
  // reset with its own reset and leaves only after it has seen the leading
  // side enter and leave reset. Each side clears its pointer and its copy of
  // the other side's pointer while in reset, so that neither side reads a
  // pointer that the other has not yet cleared.
  logic wr_hold;
  logic rd_hold;

  if (WRITE_LEADS) begin : g_write_leads
    logic leader_rst;  // write-side reset seen on rd_clk
    logic seen;
    logic up;

    assign wr_hold = wr_rst;

    rac_sync u_leader_sync (
      .clk (rd_clk),
      .rst (1'b0),
      .d   (wr_rst),
      .q   (leader_rst)
    );

    always_ff @(posedge rd_clk) begin
      if (rd_rst) begin
        up   <= 1'b0;
        seen <= leader_rst;
      end else if (leader_rst) begin
        up   <= 1'b0;
        seen <= 1'b1;
      end else if (seen) begin
        up   <= 1'b1;
        seen <= 1'b0;
      end
    end

    assign rd_hold = !up;
  end else begin : g_read_leads
    logic leader_rst;  // read-side reset seen on wr_clk
    logic seen;
    logic up;

    assign rd_hold = rd_rst;

    rac_sync u_leader_sync (
      .clk (wr_clk),
      .rst (1'b0),
      .d   (rd_rst),
      .q   (leader_rst)
    );

    always_ff @(posedge wr_clk) begin
      if (wr_rst) begin
        up   <= 1'b0;
        seen <= leader_rst;
      end else if (leader_rst) begin
        up   <= 1'b0;
        seen <= 1'b1;
      end else if (seen) begin
        up   <= 1'b1;
        seen <= 1'b0;
      end
    end

    assign wr_hold = !up;
  end

  assign wr_up = !wr_hold;
  assign rd_up = !rd_hold;

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE SIDE
  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_gray_synced;
  logic [ADDR:0] rd_gray;
  logic          full;
  logic          push;

  rac_sync #(.WIDTH(ADDR + 1)) u_rd_pointer_sync (
    .clk (wr_clk),
    .rst (wr_hold),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  assign full     = wr_gray == {~rd_gray_synced[ADDR:ADDR-1], rd_gray_synced[ADDR-2:0]};
  assign wr_ready = !wr_hold && !full;
  assign push     = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= (wr_binary + 1'b1) ^ ((wr_binary + 1'b1) >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_binary[ADDR-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  logic [ADDR:0] rd_binary;
  logic [ADDR:0] wr_gray_synced;
  logic          empty;
  logic          pop;

  rac_sync #(.WIDTH(ADDR + 1)) u_wr_pointer_sync (
    .clk (rd_clk),
    .rst (rd_hold),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  assign empty    = rd_gray == wr_gray_synced;
  assign rd_valid = !rd_hold && !empty;
  assign rd_data  = storage[rd_binary[ADDR-1:0]];
  assign pop      = rd_valid && rd_ready;

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= (rd_binary + 1'b1) ^ ((rd_binary + 1'b1) >> 1);
    end
  end

endmodule
