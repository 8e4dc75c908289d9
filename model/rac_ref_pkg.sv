package rac_ref_pkg;

  // OPCODES
  localparam bit [7:0] OP_READ       = 8'h0C;
  localparam bit [7:0] OP_CMP_SWAP   = 8'h13;
  localparam bit [7:0] OP_FETCH_ADD  = 8'h14;
  localparam bit [7:0] OP_FIRST      = 8'h0D;
  localparam bit [7:0] OP_MIDDLE     = 8'h0E;
  localparam bit [7:0] OP_LAST       = 8'h0F;
  localparam bit [7:0] OP_ONLY       = 8'h10;
  localparam bit [7:0] OP_ACK        = 8'h11;
  localparam bit [7:0] OP_ATOMIC_ACK = 8'h12;

  // REQUEST CLASSES
  localparam bit [3:0] RQ_OK          = 4'd0;
  localparam bit [3:0] RQ_RETRY       = 4'd1;
  localparam bit [3:0] RQ_IGNORED     = 4'd2;
  localparam bit [3:0] RQ_UNMONITORED = 4'd3;
  localparam bit [3:0] RQ_FENCE       = 4'd8;
  localparam bit [3:0] RQ_OVERFLOW    = 4'd9;

  // RESPONSE CLASSES
  localparam bit [3:0] RS_OK           = 4'd0;
  localparam bit [3:0] RS_REPLAY       = 4'd1;
  localparam bit [3:0] RS_NAK_SEQUENCE = 4'd2;
  localparam bit [3:0] RS_NAK_FATAL    = 4'd3;
  localparam bit [3:0] RS_TRACKER_FULL = 4'd4;
  localparam bit [3:0] RS_UNTRACKED    = 4'd5;
  localparam bit [3:0] RS_IGNORED      = 4'd6;
  localparam bit [3:0] RS_UNMONITORED  = 4'd7;
  localparam bit [3:0] RS_OPCODE       = 4'd8;
  localparam bit [3:0] RS_LENGTH       = 4'd9;
  localparam bit [3:0] RS_PSN          = 4'd10;
  localparam bit [3:0] RS_REPLAY_VALUE = 4'd11;
  localparam bit [3:0] RS_UNEXPECTED   = 4'd12;
  localparam bit [3:0] RS_INCOMPLETE   = 4'd13;

  // REGISTER MAP
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_CONTROL      = 16'h0004;
  localparam bit [15:0] REG_STATUS       = 16'h0008;
  localparam bit [15:0] REG_PARAMS       = 16'h000C;
  localparam bit [15:0] REG_QP_SETUP     = 16'h0010;
  localparam bit [15:0] REG_REQ_COUNT    = 16'h0100;
  localparam bit [15:0] REG_RSP_COUNT    = 16'h0140;
  localparam bit [15:0] REG_REQ_LOG_DROP = 16'h0180;
  localparam bit [15:0] REG_RSP_LOG_DROP = 16'h0184;
  localparam bit [15:0] REG_LOG_COUNT    = 16'h0200;
  localparam bit [15:0] REG_LOG_INDEX    = 16'h0204;
  localparam bit [15:0] REG_LOG_DATA     = 16'h0220;
  localparam bit [31:0] ID_VALUE         = 32'h5241_4301;

  localparam int unsigned PSN_MASK = 32'h00FF_FFFF;
  localparam int unsigned PSN_HALF = 32'h0080_0000;

  typedef enum bit [1:0] {KIND_READ, KIND_CMP_SWAP, KIND_FETCH_ADD} kind_e;
  typedef enum bit [1:0] {SEG_IDLE, SEG_TRACKED, SEG_UNTRACKED, SEG_REPLAYED} seg_e;

  typedef struct {
    bit          valid;
    bit [23:0]   psn;
    bit [23:0]   last_psn;
    bit [31:0]   length;
    kind_e       kind;
    bit          fence;
    bit          acked;
    bit [63:0]   value;
  } record_t;

  typedef struct {
    bit          monitored;
    bit [2:0]    mtu_code;
    int unsigned mtu;
    bit [23:0]   next_psn;   // request side
    bit          retained;
    bit [2:0]    issue;
    bit [2:0]    completion; // response side
    bit [23:0]   expected;
    seg_e        seg;
    bit [23:0]   seg_next;   // read in progress
    bit [23:0]   seg_last;
    int unsigned seg_last_payload;
    record_t     rec[4];
  } qp_t;

  function automatic int unsigned mtu_bytes(bit [2:0] code);
    return 128 << code;
  endfunction

  function automatic bit [23:0] psn_add(bit [23:0] a, longint unsigned b);
    return 24'((longint'(a) + b) & PSN_MASK);
  endfunction

  function automatic bit [23:0] psn_diff(bit [23:0] a, bit [23:0] b);
    return 24'((int'(a) - int'(b)) & PSN_MASK);
  endfunction

  // p is behind x
  function automatic bit psn_behind(bit [23:0] p, bit [23:0] x);
    int unsigned distance;
    distance = psn_diff(x, p);
    return distance >= 1 && distance <= PSN_HALF - 1;
  endfunction

  // PSNs spanned by a read
  function automatic longint unsigned read_span(bit [31:0] length, int unsigned mtu);
    if (length == 0)
      return 1;
    return (longint'(length) + mtu - 1) / mtu;
  endfunction

  function automatic bit is_violation(bit [3:0] class_code);
    return class_code[3];
  endfunction

  function automatic bit [63:0] make_verdict(bit [3:0] class_code, bit tap, bit [1:0] slot, bit [7:0] qp,
                                             bit [23:0] psn, bit [23:0] number);
    return {number, psn, qp, slot, tap, class_code[3], class_code};
  endfunction

  function automatic string request_class_name(bit [3:0] code);
    case (code)
      RQ_OK:          return "OK";
      RQ_RETRY:       return "RETRY";
      RQ_IGNORED:     return "IGNORED";
      RQ_UNMONITORED: return "UNMONITORED";
      RQ_FENCE:       return "FENCE";
      RQ_OVERFLOW:    return "OVERFLOW";
      default:        return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic string response_class_name(bit [3:0] code);
    case (code)
      RS_OK:           return "OK";
      RS_REPLAY:       return "REPLAY";
      RS_NAK_SEQUENCE: return "NAK_SEQUENCE";
      RS_NAK_FATAL:    return "NAK_FATAL";
      RS_TRACKER_FULL: return "TRACKER_FULL";
      RS_UNTRACKED:    return "UNTRACKED";
      RS_IGNORED:      return "IGNORED";
      RS_UNMONITORED:  return "UNMONITORED";
      RS_OPCODE:       return "OPCODE";
      RS_LENGTH:       return "LENGTH";
      RS_PSN:          return "PSN";
      RS_REPLAY_VALUE: return "REPLAY_VALUE";
      RS_UNEXPECTED:   return "UNEXPECTED";
      RS_INCOMPLETE:   return "INCOMPLETE";
      default:         return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic string verdict_text(bit [63:0] verdict);
    return $sformatf("%s qp %0d psn 0x%06h slot %0d seq %0d",
                     verdict[5] ? response_class_name(verdict[3:0]) : request_class_name(verdict[3:0]),
                     verdict[15:8], verdict[39:16], verdict[7:6], verdict[63:40]);
  endfunction

  // DESCRIPTOR BUILDERS
  function automatic bit [255:0] request_descriptor(bit [7:0] opcode, bit [7:0] qp, bit [23:0] psn, bit fence,
                                                    bit [31:0] length, bit [63:0] operand = 0,
                                                    bit [63:0] compare = 0);
    bit [255:0] descriptor;
    descriptor = '0;
    descriptor[7:0] = opcode;
    descriptor[15:8] = qp;
    descriptor[39:16] = psn;
    descriptor[40] = fence;
    descriptor[95:64] = length;
    descriptor[159:96] = operand;
    descriptor[223:160] = compare;
    return descriptor;
  endfunction

  function automatic bit [255:0] response_descriptor(bit [7:0] opcode, bit [7:0] qp, bit [23:0] psn,
                                                     bit [15:0] payload = 0, bit [7:0] syndrome = 0,
                                                     bit [63:0] original = 0);
    bit [255:0] descriptor;
    descriptor = '0;
    descriptor[7:0] = opcode;
    descriptor[15:8] = qp;
    descriptor[39:16] = psn;
    descriptor[47:40] = syndrome;
    descriptor[63:48] = payload;
    descriptor[127:64] = original;
    return descriptor;
  endfunction

  class rac_ref;
    int unsigned tracker_entries;
    int unsigned tracker_used;
    qp_t         qp_state[256];
    bit [23:0]   request_sequence;
    bit [23:0]   response_sequence;
    int unsigned request_count[16];
    int unsigned response_count[16];
    bit [255:0]  request_violations[$];  // log words in lane order
    bit [255:0]  response_violations[$];

    function new(int unsigned entries);
      tracker_entries = entries;
      core_reset();
    endfunction

    function void core_reset();
      qp_t blank;
      tracker_used = 0;
      request_sequence = 0;
      response_sequence = 0;
      foreach (qp_state[qp])
        qp_state[qp] = blank;
      clear_counters();
      request_violations.delete();
      response_violations.delete();
    endfunction

    function void clear_counters();
      foreach (request_count[code]) begin
        request_count[code] = 0;
        response_count[code] = 0;
      end
    endfunction

    // A verdict that the bench accepted in either of two classes (both violations)
    function void reclass_response(bit [23:0] number, bit [3:0] from_code, bit [3:0] to_code);
      response_count[from_code]--;
      response_count[to_code]++;
      foreach (response_violations[k])
        if (response_violations[k][63:40] == number)
          response_violations[k][3:0] = to_code;
    endfunction

    function int unsigned outstanding(bit [7:0] qp);
      return 3'(qp_state[qp].issue - qp_state[qp].completion);
    endfunction

    function bit slot_outstanding(bit [7:0] qp, int slot);
      bit found;
      found = 0;
      for (int k = 0; k < outstanding(qp); k++)
        if (2'(qp_state[qp].completion + k) == slot)
          found = 1;
      return found;
    endfunction

    function void end_read(bit [7:0] qp);
      if (qp_state[qp].seg == SEG_TRACKED)
        tracker_used--;
      qp_state[qp].seg = SEG_IDLE;
    endfunction

    // QP_SETUP write
    function void setup(bit [7:0] qp, bit [2:0] mtu_code, bit monitor);
      end_read(qp);
      qp_state[qp].monitored = monitor;
      qp_state[qp].mtu_code = mtu_code;
      qp_state[qp].mtu = mtu_bytes(mtu_code);
      qp_state[qp].next_psn = 0;
      qp_state[qp].retained = 0;
      qp_state[qp].issue = 0;
      qp_state[qp].completion = 0;
      qp_state[qp].expected = 0;
      for (int k = 0; k < 4; k++)
        qp_state[qp].rec[k].valid = 0;
    endfunction

    function void count(bit tap, bit [63:0] verdict, bit [255:0] descriptor);
      bit [3:0] code;
      code = verdict[3:0];
      if (tap == 0) begin
        if (request_count[code] != 32'hFFFF_FFFF)
          request_count[code]++;
        if (is_violation(code))
          request_violations.push_back({descriptor[191:0], verdict});
      end else begin
        if (response_count[code] != 32'hFFFF_FFFF)
          response_count[code]++;
        if (is_violation(code))
          response_violations.push_back({descriptor[191:0], verdict});
      end
    endfunction

    // REQUEST TAP
    function bit [63:0] request(bit [255:0] descriptor);
      bit [7:0]        opcode;
      bit [7:0]        qp;
      bit [23:0]       psn;
      bit              fence;
      bit [31:0]       length;
      bit [3:0]        code;
      bit [1:0]        slot;
      bit [23:0]       last_psn;
      int unsigned     busy;
      bit [63:0]       verdict;

      opcode = descriptor[7:0];
      qp = descriptor[15:8];
      psn = descriptor[39:16];
      fence = descriptor[40];
      length = descriptor[95:64];
      slot = 0;

      if (!(opcode inside {OP_READ, OP_CMP_SWAP, OP_FETCH_ADD})) begin
        code = RQ_IGNORED;
      end else if (!qp_state[qp].monitored) begin
        code = RQ_UNMONITORED;
      end else begin
        if (opcode == OP_READ)
          last_psn = psn_add(psn, read_span(length, qp_state[qp].mtu) - 1);
        else
          last_psn = psn;
        busy = outstanding(qp);

        if (qp_state[qp].retained && psn_behind(psn, qp_state[qp].next_psn)) begin
          code = RQ_RETRY;
        end else if (busy >= 4) begin
          code = RQ_OVERFLOW;
          qp_state[qp].next_psn = psn_add(last_psn, 1);
        end else begin
          code = (fence && busy >= 1) ? RQ_FENCE : RQ_OK;
          slot = qp_state[qp].issue[1:0];
          qp_state[qp].rec[slot] = '{valid: 1, psn: psn, last_psn: last_psn, length: length,
                                     kind: opcode == OP_READ ? KIND_READ :
                                           opcode == OP_CMP_SWAP ? KIND_CMP_SWAP : KIND_FETCH_ADD,
                                     fence: fence, acked: 0, value: 0};
          qp_state[qp].retained = 1;
          qp_state[qp].issue++;
          qp_state[qp].next_psn = psn_add(last_psn, 1);
        end
      end

      verdict = make_verdict(code, 0, slot, qp, psn, request_sequence);
      request_sequence++;
      count(0, verdict, descriptor);
      return verdict;
    endfunction

    // Start of a read at psn with length and last PSN (head or resume case)
    function bit [3:0] start_read(bit [7:0] qp, bit [7:0] opcode, bit [23:0] psn, bit [31:0] length,
                                  bit [23:0] last_psn, bit [15:0] payload);
      int unsigned mtu;
      int unsigned span;
      bit          bad;

      mtu = qp_state[qp].mtu;
      span = psn_diff(last_psn, psn) + 1;
      if (opcode == OP_ONLY || span == 1) begin
        bad = opcode != OP_ONLY || payload > mtu || payload != length;
        qp_state[qp].completion++;
        qp_state[qp].expected = psn_add(last_psn, 1);
        return bad ? RS_LENGTH : RS_OK;
      end

      bad = payload != mtu;
      qp_state[qp].seg_next = psn_add(psn, 1);
      qp_state[qp].seg_last = last_psn;
      qp_state[qp].seg_last_payload = length - (span - 1) * mtu;
      qp_state[qp].expected = psn_add(psn, 1);
      if (tracker_used < tracker_entries) begin
        tracker_used++;
        qp_state[qp].seg = SEG_TRACKED;
        return bad ? RS_LENGTH : RS_OK;
      end
      qp_state[qp].seg = SEG_UNTRACKED;
      return bad ? RS_LENGTH : RS_TRACKER_FULL;
    endfunction

    // RESPONSE TAP
    function bit [63:0] response(bit [255:0] descriptor);
      bit [7:0]        opcode;
      bit [7:0]        qp;
      bit [23:0]       psn;
      bit [7:0]        syndrome;
      bit [15:0]       payload;
      bit [63:0]       original;
      bit [3:0]        code;
      bit [1:0]        slot;
      bit [63:0]       verdict;

      opcode = descriptor[7:0];
      qp = descriptor[15:8];
      psn = descriptor[39:16];
      syndrome = descriptor[47:40];
      payload = descriptor[63:48];
      original = descriptor[127:64];
      slot = 0;

      if (opcode < OP_FIRST || opcode > OP_ATOMIC_ACK) begin
        code = RS_IGNORED;
      end else if (!qp_state[qp].monitored) begin
        code = RS_UNMONITORED;
      end else if (opcode == OP_ACK) begin
        if (syndrome[7:5] == 3'b011 && syndrome[4:0] == 0) begin
          code = RS_NAK_SEQUENCE;
          end_read(qp);
          qp_state[qp].expected = psn;
        end else if (syndrome[7:5] == 3'b011 && syndrome[4:0] inside {1, 2, 3}) begin
          code = RS_NAK_FATAL;
          end_read(qp);
          qp_state[qp].completion = qp_state[qp].issue;
          qp_state[qp].expected = psn;
        end else begin
          code = RS_IGNORED;
        end
      end else if (opcode == OP_MIDDLE || opcode == OP_LAST) begin
        code = continue_read(qp, opcode, psn, payload);
      end else begin
        code = start_response(qp, opcode, psn, payload, original, slot);
      end

      verdict = make_verdict(code, 1, slot, qp, psn, response_sequence);
      response_sequence++;
      count(1, verdict, descriptor);
      return verdict;
    endfunction

    function bit [3:0] start_response(bit [7:0] qp, bit [7:0] opcode, bit [23:0] psn, bit [15:0] payload,
                                      bit [63:0] original, output bit [1:0] slot);
      seg_e        prior;
      int unsigned busy;
      bit [1:0]    head;
      record_t     record;
      bit          atomic_opcode;
      int unsigned offset;
      int unsigned span;
      bit [3:0]    code;
      int          match;

      slot = 0;
      prior = qp_state[qp].seg;
      end_read(qp);

      busy = outstanding(qp);
      head = qp_state[qp].completion[1:0];
      record = qp_state[qp].rec[head];
      atomic_opcode = opcode == OP_ATOMIC_ACK;
      offset = psn_diff(psn, record.psn);
      span = psn_diff(record.last_psn, record.psn) + 1;

      if (busy >= 1 && psn == record.psn) begin
        // head
        slot = head;
        if (atomic_opcode != (record.kind != KIND_READ)) begin
          code = RS_OPCODE;
        end else if (atomic_opcode) begin
          qp_state[qp].rec[head].acked = 1;
          qp_state[qp].rec[head].value = original;
          qp_state[qp].completion++;
          qp_state[qp].expected = psn_add(psn, 1);
          code = RS_OK;
        end else begin
          code = start_read(qp, opcode, psn, record.length, record.last_psn, payload);
        end
      end else if (busy >= 1 && record.kind == KIND_READ && !atomic_opcode && offset >= 1 && offset <= span - 1) begin
        // resume
        slot = head;
        code = start_read(qp, opcode, psn, record.length - offset * qp_state[qp].mtu, record.last_psn, payload);
      end else if (psn_behind(psn, qp_state[qp].expected)) begin
        match = -1;
        for (int k = 0; k < 4; k++)
          if (match < 0 && qp_state[qp].rec[k].valid && !slot_outstanding(qp, k) &&
              qp_state[qp].rec[k].psn == psn && atomic_opcode == (qp_state[qp].rec[k].kind != KIND_READ))
            match = k;
        if (match >= 0) begin
          // replay
          slot = 2'(match);
          if (atomic_opcode) begin
            code = (!qp_state[qp].rec[match].acked || qp_state[qp].rec[match].value == original) ?
                   RS_REPLAY : RS_REPLAY_VALUE;
          end else begin
            code = RS_REPLAY;
            if (opcode == OP_FIRST)
              qp_state[qp].seg = SEG_REPLAYED;
          end
        end else begin
          // behind: a reused record or a replay from inside a read, unchecked
          code = RS_REPLAY;
          if (opcode == OP_FIRST)
            qp_state[qp].seg = SEG_REPLAYED;
        end
      end else begin
        code = busy >= 1 ? RS_PSN : RS_UNEXPECTED;
      end

      if ((prior == SEG_TRACKED || prior == SEG_UNTRACKED) && !is_violation(code))
        code = RS_INCOMPLETE;
      return code;
    endfunction

    // Middle and Last verdicts carry slot 0
    function bit [3:0] continue_read(bit [7:0] qp, bit [7:0] opcode, bit [23:0] psn, bit [15:0] payload);
      bit [3:0]    code;
      record_t     head;
      int unsigned offset;

      // a segment not behind E ends a replay
      if (qp_state[qp].seg == SEG_REPLAYED && !psn_behind(psn, qp_state[qp].expected))
        qp_state[qp].seg = SEG_IDLE;

      case (qp_state[qp].seg)
        SEG_IDLE: begin
          head = qp_state[qp].rec[qp_state[qp].completion[1:0]];
          offset = psn_diff(psn, head.psn);
          if (outstanding(qp) >= 1 && head.kind == KIND_READ && offset >= 1 &&
              offset <= psn_diff(head.last_psn, head.psn)) begin
            // the start of the head read was lost
            code = RS_INCOMPLETE;
            qp_state[qp].expected = psn_add(psn, 1);
            if (opcode == OP_LAST)
              qp_state[qp].completion++;
            else
              qp_state[qp].seg = SEG_UNTRACKED;
          end else begin
            code = RS_OPCODE;
          end
        end
        SEG_UNTRACKED: begin
          code = RS_UNTRACKED;
          if (opcode == OP_LAST) begin
            qp_state[qp].completion++;
            qp_state[qp].expected = psn_add(psn, 1);
            qp_state[qp].seg = SEG_IDLE;
          end
        end
        SEG_REPLAYED: begin
          code = RS_REPLAY;
          if (opcode == OP_LAST)
            qp_state[qp].seg = SEG_IDLE;
        end
        default: begin
          if (psn != qp_state[qp].seg_next) begin
            code = RS_PSN;
          end else if (opcode == OP_MIDDLE && psn == qp_state[qp].seg_last) begin
            code = RS_OPCODE;
          end else if (opcode == OP_MIDDLE) begin
            code = payload == qp_state[qp].mtu ? RS_OK : RS_LENGTH;
            qp_state[qp].seg_next = psn_add(psn, 1);
            qp_state[qp].expected = psn_add(psn, 1);
          end else begin
            if (psn != qp_state[qp].seg_last)
              code = RS_LENGTH;
            else
              code = payload == qp_state[qp].seg_last_payload ? RS_OK : RS_LENGTH;
            end_read(qp);
            qp_state[qp].completion++;
            qp_state[qp].expected = psn_add(psn, 1);
          end
        end
      endcase
      return code;
    endfunction

  endclass

endpackage
