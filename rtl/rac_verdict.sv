// Verdict lanes and stream, violation counters and the violation log.
module rac_verdict (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // REQUEST LANE
  input  logic         rq_accept,
  input  logic         rq_vd_valid,
  input  logic [63:0]  rq_vd_data,
  input  logic [191:0] rq_vd_desc,
  output logic         rq_room,

  // RESPONSE LANE
  input  logic         rs_accept,
  input  logic         rs_vd_valid,
  input  logic [63:0]  rs_vd_data,
  input  logic [191:0] rs_vd_desc,
  output logic         rs_room,

  // VERDICT STREAM
  output logic         vd_tvalid,
  output logic [127:0] vd_tdata,
  output logic [15:0]  vd_tkeep,
  input  logic         vd_tready,

  // COUNTERS AND LOG
  input  logic         cnt_clear,
  input  logic [5:0]   cnt_addr,
  output logic [31:0]  cnt_data,
  input  logic         log_clear,
  output logic [31:0]  log_count,
  input  logic         log_rd_req,
  input  logic [5:0]   log_rd_index,
  output logic         log_rd_done,
  output logic [255:0] log_rd_data
);

  localparam int LANES    = 2;
  localparam int DEPTH    = 16;
  localparam int SLOTS    = 4;
  localparam int COUNTERS = 2 * 16 + LANES;

  // The output register is not counted as a credit, because it can stay
  // empty while the other lane's beat waits for vd_tready.
  localparam int CREDITS = DEPTH;

  // Class codes that have a counter, response lane in the upper half
  localparam logic [31:0] USED_CODES = {16'h3FFF, 16'h030F};

  // LANE INPUTS
  logic [LANES-1:0]         accept;
  logic [LANES-1:0]         in_valid;
  logic [LANES-1:0][63:0]   in_data;
  logic [LANES-1:0][255:0]  in_entry;  // log word
  logic [LANES-1:0]         room;

  assign accept   = {rs_accept, rq_accept};
  assign in_valid = {rs_vd_valid, rq_vd_valid};
  assign in_data  = {rs_vd_data, rq_vd_data};
  assign in_entry = {{rs_vd_desc, rs_vd_data}, {rq_vd_desc, rq_vd_data}};
  assign rq_room  = room[0];
  assign rs_room  = room[1];

  // OUTPUT BEAT
  // A presented beat is never changed, so an idle lane waits for the next beat.
  logic                   beat_valid;
  logic                   beat_load;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_valid_next;
  logic [LANES-1:0][63:0] lane_data;

  assign beat_load = !beat_valid || vd_tready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= |lane_valid_next;
    end
  end

  assign vd_tvalid = beat_valid;
  assign vd_tdata  = lane_data;
  assign vd_tkeep  = {{8{lane_valid[1]}}, {8{lane_valid[0]}}};

  // VERDICT LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  fill;
    logic [4:0]  credit_used;   // accepted and not yet taken
    logic [4:0]  credit_next;
    logic        empty;
    logic        bypass;
    logic        push;
    logic        pop;
    logic        take;
    logic        valid;
    logic [63:0] data;
    logic        data_clk;
    logic [63:0] storage [DEPTH];

    assign empty  = fill == 5'd0;
    assign pop    = beat_load && !empty;
    assign bypass = beat_load && empty && in_valid[lane];
    assign push   = in_valid[lane] && !bypass;
    assign take   = beat_valid && vd_tready && valid;

    assign credit_next = credit_used + {4'd0, accept[lane]} - {4'd0, take};

    // Storage
    // An entry is written whenever a verdict arrives at the write pointer,
    // bypassed or not, so the gate enable does not wait for vd_tready.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        entry_clk;
      logic [63:0] word;

      rac_clock_gate u_gate (
        .clk         (clk),
        .enable      (in_valid[lane] && write_pointer == 4'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= in_data[lane];
      end

      assign storage[entry] = word;
    end

    // Pointers and credits
    always_ff @(posedge clk) begin
      if (core_rst) begin
        write_pointer <= 4'd0;
        read_pointer  <= 4'd0;
        fill          <= 5'd0;
        credit_used   <= 5'd0;
        room[lane]    <= 1'b0;
        valid         <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 4'd1;
        end
        fill        <= fill + {4'd0, push} - {4'd0, pop};
        credit_used <= credit_next;
        room[lane]  <= credit_next <= 5'(CREDITS - 2);
        valid       <= lane_valid_next[lane];
      end
    end

    assign lane_valid_next[lane] = beat_load ? !empty || in_valid[lane] : valid;

    // Output register of the lane
    rac_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (beat_load && (!empty || in_valid[lane])),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= empty ? in_data[lane] : storage[read_pointer];
    end

    assign lane_valid[lane] = valid;
    assign lane_data[lane]  = data;

    // Credit bound
    lane_overflow : assert property (@(posedge clk) disable iff (core_rst) !(push && !pop && fill == 5'(DEPTH)));
    credit_overflow : assert property (@(posedge clk) disable iff (core_rst) credit_used <= 5'(CREDITS));
  end

  // LOG QUEUE
  // The request lane is queued first. A violation that finds no free slot,
  // counting the slot that the log memory empties this cycle, is dropped.
  logic [1:0]       queue_head;
  logic [2:0]       queue_fill;
  logic [2:0]       queue_free;
  logic [1:0]       queue_tail;
  logic [1:0]       queue_second;
  logic [255:0]     queue_slot [SLOTS];
  logic [LANES-1:0] violation;
  logic [LANES-1:0] log_take;
  logic [LANES-1:0] log_drop;
  logic [LANES-1:0] drop_pending;
  logic             macro_read;
  logic             macro_write;

  assign violation[0] = in_valid[0] && in_data[0][4];
  assign violation[1] = in_valid[1] && in_data[1][4];

  assign queue_free   = 3'd4 - queue_fill + {2'd0, macro_write};
  assign log_take[0]  = violation[0] && queue_free != 3'd0;
  assign log_take[1]  = violation[1] && queue_free > {2'd0, log_take[0]};
  assign log_drop     = violation & ~log_take;
  assign queue_tail   = queue_head + queue_fill[1:0];
  assign queue_second = queue_tail + {1'b0, log_take[0]};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         from_request;
    logic         from_response;
    logic         slot_clk;
    logic [255:0] word;

    assign from_request  = log_take[0] && queue_tail == 2'(slot);
    assign from_response = log_take[1] && queue_second == 2'(slot);

    rac_clock_gate u_gate (
      .clk         (clk),
      .enable      (from_request || from_response),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= from_request ? in_entry[0] : in_entry[1];
    end

    assign queue_slot[slot] = word;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_head   <= 2'd0;
      queue_fill   <= 3'd0;
      drop_pending <= '0;
    end else begin
      if (macro_write) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_fill   <= queue_fill + {2'd0, log_take[0]} + {2'd0, log_take[1]} - {2'd0, macro_write};
      drop_pending <= log_drop;
    end
  end

  // LOG MEMORY
  // A read waits exactly one cycle and then takes the memory ahead of the queue.
  logic [5:0]   write_index;
  logic [5:0]   read_index;
  logic         read_capture;
  logic [255:0] macro_data;
  logic         hold_clk;
  logic         log_rd_pending;

  assign macro_read  = log_rd_pending;
  assign macro_write = !log_rd_pending && queue_fill != 3'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      log_rd_pending <= 1'b0;
      read_capture   <= 1'b0;
      log_rd_done    <= 1'b0;
    end else begin
      log_rd_pending <= log_rd_req;
      read_capture   <= log_rd_pending;
      log_rd_done    <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= log_rd_index;
  end

  // The n-th violation logged goes to entry n mod 64, counting from 1, so
  // that LOG_COUNT points at the newest entry.
  always_ff @(posedge clk) begin
    if (core_rst || log_clear) begin
      write_index <= 6'd1;
    end else if (macro_write) begin
      write_index <= write_index + 6'd1;
    end
  end

  rac_sram_sp_64x256 u_log (
    .clk     (clk),
    .en      (macro_read || macro_write),
    .we      (macro_write),
    .addr    (macro_read ? read_index : write_index),
    .wr_data (queue_slot[queue_head]),
    .rd_data (macro_data)
  );

  rac_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    log_rd_data <= macro_data;
  end

  // COUNTERS
  // Verdicts are counted one cycle after they arrive. Each gate enable
  // covers every update of its counter, so the counters need no other enable.
  logic [LANES-1:0]      count_valid;
  logic [LANES-1:0][3:0] count_class;
  logic [31:0]           count_value [COUNTERS];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      count_valid <= '0;
    end else begin
      count_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_class <= {in_data[1][3:0], in_data[0][3:0]};
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    localparam int LANE = index < 32 ? index / 16 : index - 32;
    localparam int CODE = index % 16;

    if (index >= 32 || USED_CODES[index % 32]) begin : g_used
      logic [31:0] value;
      logic        bump;
      logic        counter_clk;

      if (index < 32) begin : g_class
        assign bump = count_valid[LANE] && count_class[LANE] == 4'(CODE) && value != '1;
      end else begin : g_drop
        assign bump = drop_pending[LANE] && value != '1;
      end

      rac_clock_gate u_gate (
        .clk         (clk),
        .enable      (bump || cnt_clear || core_rst),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (core_rst || cnt_clear) begin
          value <= 32'd0;
        end else begin
          value <= value + 32'd1;
        end
      end

      assign count_value[index] = value;
    end else begin : g_unused
      assign count_value[index] = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    cnt_data <= cnt_addr < 6'(COUNTERS) ? count_value[cnt_addr] : 32'd0;
  end

  // Log count
  logic log_count_clk;
  logic log_count_bump;

  assign log_count_bump = macro_write && log_count != '1;

  rac_clock_gate u_log_count_gate (
    .clk         (clk),
    .enable      (log_count_bump || log_clear || core_rst),
    .test_enable (scan_en),
    .gated_clk   (log_count_clk)
  );

  always_ff @(posedge log_count_clk) begin
    if (core_rst || log_clear) begin
      log_count <= 32'd0;
    end else begin
      log_count <= log_count + 32'd1;
    end
  end

endmodule
