// Register block in the core domain, serving one ring access at a time.
module rac_regs #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         core_rst,

  // RING NODE
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [7:0]   req_tag,
  input  logic [15:0]  req_address,
  input  logic [31:0]  req_data,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic         rsp_write,
  output logic [1:0]   rsp_status,
  output logic [7:0]   rsp_tag,
  output logic [15:0]  rsp_address,
  output logic [31:0]  rsp_data,
  input  logic         rsp_ready,
  input  logic         link_up,

  // CHECKER CORE
  output logic         setup_valid,
  output logic [7:0]   setup_qp,
  output logic [2:0]   setup_mtu,
  output logic         setup_monitor,
  input  logic         setup_done,
  input  logic         sweep_done,
  output logic         core_ready,

  // VERDICT UNIT
  output logic         cnt_clear,
  output logic [5:0]   cnt_addr,
  input  logic [31:0]  cnt_data,
  output logic         log_clear,
  input  logic [31:0]  log_count,
  output logic         log_rd_req,
  output logic [5:0]   log_rd_index,
  input  logic         log_rd_done,
  input  logic [255:0] log_rd_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5241_4301;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_COUNTER,
    WAIT_LOG,
    WAIT_SETUP,
    ANSWER
  } state_t;

  state_t state;

  // ACCESS REGISTER
  logic        op_write;
  logic [7:0]  op_tag;
  logic [15:0] op_address;
  logic [31:0] op_data;
  logic        orphan;   // the link went down, so nobody waits for the answer

  assign req_ready = state == IDLE;

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      op_write   <= req_write;
      op_tag     <= req_tag;
      op_address <= req_address;
      op_data    <= req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      orphan <= 1'b0;
    end else if (req_valid && req_ready) begin
      orphan <= 1'b0;
    end else if (!link_up) begin
      orphan <= 1'b1;
    end
  end

  // ADDRESS DECODE
  logic hit_id;
  logic hit_control;
  logic hit_status;
  logic hit_params;
  logic hit_setup;
  logic hit_counter;
  logic hit_log_count;
  logic hit_log_index;
  logic hit_log_data;
  logic hit_any;
  logic setup_code_valid;

  assign hit_id        = op_address == 16'h0000;
  assign hit_control   = op_address == 16'h0004;
  assign hit_status    = op_address == 16'h0008;
  assign hit_params    = op_address == 16'h000C;
  assign hit_setup     = op_address == 16'h0010;
  assign hit_log_count = op_address == 16'h0200;
  assign hit_log_index = op_address == 16'h0204;
  assign hit_log_data  = op_address[15:5] == 11'h011 && op_address[1:0] == 2'b00;

  // 0x100 to 0x17C are class counters, 0x180 and 0x184 the log-drop counters
  assign hit_counter = op_address[15:8] == 8'h01 && op_address[1:0] == 2'b00
                       && (!op_address[7] || op_address[6:3] == 4'd0);

  assign hit_any = hit_id || hit_control || hit_status || hit_params || hit_setup || hit_counter
                   || hit_log_count || hit_log_index || hit_log_data;

  assign setup_code_valid = op_data[10:8] >= 3'd1 && op_data[10:8] <= 3'd5;

  assign cnt_addr = op_address[7:2];

  // REGISTERS
  logic [31:0] setup_value;
  logic [5:0]  log_index;
  logic [31:0] read_value;

  assign setup_qp      = setup_value[7:0];
  assign setup_mtu     = setup_value[10:8];
  assign setup_monitor = setup_value[16];
  assign log_rd_index  = log_index;

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = IDENTIFIER;
    end
    if (hit_status) begin
      read_value = {31'd0, sweep_done};
    end
    if (hit_params) begin
      read_value = 32'(TRACKER_ENTRIES);
    end
    if (hit_setup) begin
      read_value = setup_value;
    end
    if (hit_log_count) begin
      read_value = log_count;
    end
    if (hit_log_index) begin
      read_value = {26'd0, log_index};
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state       <= IDLE;
      setup_valid <= 1'b0;
      cnt_clear   <= 1'b0;
      log_clear   <= 1'b0;
      log_rd_req  <= 1'b0;
      setup_value <= 32'd0;
      log_index   <= 6'd0;
      rsp_status  <= STATUS_OK;
      rsp_data    <= 32'd0;
    end else begin
      setup_valid <= 1'b0;
      cnt_clear   <= 1'b0;
      log_clear   <= 1'b0;
      log_rd_req  <= 1'b0;

      unique case (state)
        IDLE: begin
          if (req_valid) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          rsp_status <= hit_any ? STATUS_OK : STATUS_BAD_ADDRESS;
          rsp_data   <= read_value;
          state      <= ANSWER;
          if (op_write) begin
            rsp_data <= 32'd0;
            if (hit_control) begin
              cnt_clear <= op_data[0];
              log_clear <= op_data[1];
            end
            if (hit_log_index) begin
              log_index <= op_data[5:0];
            end
            if (hit_setup && setup_code_valid) begin
              setup_valid <= 1'b1;
              setup_value <= op_data;
              state       <= WAIT_SETUP;
            end
            if (hit_setup && !setup_code_valid) begin
              rsp_status <= STATUS_BAD_ADDRESS;
            end
          end else if (hit_counter) begin
            state <= WAIT_COUNTER;
          end else if (hit_log_data) begin
            log_rd_req <= 1'b1;
            state      <= WAIT_LOG;
          end
        end

        WAIT_COUNTER: begin
          rsp_data <= cnt_data;
          state    <= ANSWER;
        end

        WAIT_LOG: begin
          if (log_rd_done) begin
            rsp_data <= log_rd_data[{op_address[4:2], 5'd0} +: 32];
            state    <= ANSWER;
          end
        end

        WAIT_SETUP: begin
          if (setup_done) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (rsp_ready || orphan) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign rsp_valid   = state == ANSWER && !orphan;
  assign rsp_write   = op_write;
  assign rsp_tag     = op_tag;
  assign rsp_address = op_address;

  // READY FLAG
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done;
    end
  end

endmodule
