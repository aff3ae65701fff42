package kvc_ref_model;

  import kvc_pkg::*;

  // TYPES
  typedef logic [ADDR_W-5:0] beat_addr_t;  // addr[33:4]
  typedef logic [27:0] dram_key_t;         // {row, bank, column}

  typedef struct packed {
    logic [7:0]        cmd;
    logic [LNG_W-1:0]  lng;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] addr;
    logic [511:0]      payload;
  } request_t;

  typedef struct packed {
    logic [7:0]        cmd;
    logic [LNG_W-1:0]  lng;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] addr;
    logic [511:0]      data;
    logic [3:0]        data_known;   // beats to compare
    logic [7:0]        errstat;
    logic [7:0]        errstat_mask; // errstat bits to compare
    logic [1:0]        kind;         // 0 read, 1 write, 2 atomic, 3 malformed
    logic [1:0]        first_beat;
    logic [1:0]        beats;        // beats-1
    logic              optional;     // may be lost by a reset
    longint            sent_cycle;
  } expectation_t;

  localparam logic [1:0] EXP_READ = 2'd0;
  localparam logic [1:0] EXP_WRITE = 2'd1;
  localparam logic [1:0] EXP_ATOMIC = 2'd2;
  localparam logic [1:0] EXP_MALFORMED = 2'd3;

  // ADDRESSES
  function automatic dram_key_t key_of_beat(input beat_addr_t beat);
    /* verilator no_inline_task */
    // beat = addr[33:4]: row [29:12], bank [11:8], column high [7:4], vault [3:2], beat [1:0]
    return {beat[29:12], beat[11:8], beat[7:4], beat[1:0]};
  endfunction

  // PACKETS
  function automatic logic [639:0] request_packet(input request_t request);
    /* verilator no_inline_task */
    logic [639:0] packet;
    int flits;
    flits = request.lng;
    if (flits < 1) begin
      flits = 1;
    end
    if (flits > MAX_FLITS) begin
      flits = MAX_FLITS;
    end
    packet = '0;
    packet[63:0] = make_header(request.cmd, request.lng, request.tag, request.addr);
    for (int k = 0; k < 4; k++) begin
      if (k < flits - 1) begin
        packet[64 + 128*k +: 128] = request.payload[128*k +: 128];
      end
    end
    return packet;
  endfunction

  function automatic int request_flits(input request_t request);
    /* verilator no_inline_task */
    if (request.lng < 1) begin
      return 1;
    end
    if (request.lng > MAX_FLITS) begin
      return MAX_FLITS;
    end
    return request.lng;
  endfunction

  function automatic request_t make_read(input logic [ADDR_W-1:0] addr, input int beats,
                                         input logic [TAG_W-1:0] tag);
    /* verilator no_inline_task */
    request_t request;
    request = '0;
    request.cmd = {KIND_READ, 4'(beats - 1)};
    request.lng = 1;
    request.tag = tag;
    request.addr = addr;
    return request;
  endfunction

  function automatic request_t make_write(input logic [ADDR_W-1:0] addr, input int beats,
                                          input logic [511:0] data, input logic [TAG_W-1:0] tag);
    /* verilator no_inline_task */
    request_t request;
    request = '0;
    request.cmd = {KIND_WRITE, 4'(beats - 1)};
    request.lng = 4'(beats + 1);
    request.tag = tag;
    request.addr = addr;
    request.payload = data;
    return request;
  endfunction

  function automatic request_t make_atomic(input logic [ADDR_W-1:0] addr, input logic [2:0] op,
                                           input logic [127:0] operand, input logic [TAG_W-1:0] tag);
    /* verilator no_inline_task */
    request_t request;
    request = '0;
    request.cmd = {KIND_ATOMIC, 1'b0, op};
    request.lng = 2;
    request.tag = tag;
    request.addr = addr;
    request.payload[127:0] = operand;
    return request;
  endfunction

  // Beats of a well-formed request, or -1 if the request is malformed.
  function automatic int request_beats(input request_t request);
    /* verilator no_inline_task */
    logic [3:0] kind;
    logic [3:0] detail;
    int beats;
    kind = request.cmd[7:4];
    detail = request.cmd[3:0];
    if (request.addr[3:0] != 4'h0) begin
      return -1;
    end
    case (kind)
      KIND_READ: begin
        if (detail > 3 || request.lng != 1) begin
          return -1;
        end
        beats = detail + 1;
      end
      KIND_WRITE: begin
        if (detail > 3 || request.lng != 4'(detail + 2)) begin
          return -1;
        end
        beats = detail + 1;
      end
      KIND_ATOMIC: begin
        if (detail > 5 || request.lng != 2) begin
          return -1;
        end
        beats = 1;
      end
      default: begin
        return -1;
      end
    endcase
    if (int'(request.addr[5:4]) + beats > 4) begin
      return -1;
    end
    return beats;
  endfunction

  function automatic logic [127:0] atomic_result(input logic [2:0] op, input logic [127:0] old_value,
                                                 input logic [127:0] operand);
    /* verilator no_inline_task */
    case (op)
      OP_ADD128: return old_value + operand;
      OP_ADD64X2: return {old_value[127:64] + operand[127:64], old_value[63:0] + operand[63:0]};
      OP_AND: return old_value & operand;
      OP_OR: return old_value | operand;
      OP_XOR: return old_value ^ operand;
      OP_CAS: begin
        if (old_value[63:0] == operand[63:0]) begin
          return {old_value[127:64], operand[127:64]};
        end
        return old_value;
      end
      default: return old_value;
    endcase
  endfunction

  // STIMULUS RANDOM
  class random_source;
    logic [63:0] state;

    function new(input int unsigned seed);
      state = {32'h2545_f491, seed} ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(input int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // MEMORY AND SCOREBOARD
  class memory_ref;
    logic [127:0] image [beat_addr_t];
    bit unknown [beat_addr_t];
    logic [143:0] stored_flip [beat_addr_t];
    logic [143:0] returned_flip [beat_addr_t];  // one DRAM read only
    expectation_t expected [int unsigned];
    int unsigned corrected [4];
    int unsigned uncorrected [4];
    bit counts_exact [4];
    int unsigned errors;
    int unsigned responses;
    int unsigned dropped;
    string name;

    function new(input string label);
      name = label;
      errors = 0;
      responses = 0;
      dropped = 0;
      for (int v = 0; v < 4; v++) begin
        corrected[v] = 0;
        uncorrected[v] = 0;
        counts_exact[v] = 1;
      end
    endfunction

    function void fail(input string text);
      errors++;
      $error("%s: %s", name, text);
    endfunction

    // The DRAM starts with every beat 0.
    function logic [127:0] beat_value(input beat_addr_t beat);
      if (image.exists(beat)) begin
        return image[beat];
      end
      return '0;
    endfunction

    function bit beat_known(input beat_addr_t beat);
      return !unknown.exists(beat);
    endfunction

    // A DRAM read of one beat: applies stored and one-shot bit flips and counts codewords. A
    // codeword with one flip is corrected, one with two is passed on as read.
    function void dram_read(input beat_addr_t beat, output logic [127:0] value, output bit known,
                            output logic [1:0] status);
      logic [143:0] flips;
      int vault;
      int count;
      vault = beat[3:2];
      value = beat_value(beat);
      known = beat_known(beat);
      status = 2'b00;
      flips = '0;
      if (stored_flip.exists(beat)) begin
        flips = stored_flip[beat];
      end
      if (returned_flip.exists(beat)) begin
        flips = flips ^ returned_flip[beat];
        returned_flip.delete(beat);
      end
      if (!known) begin
        counts_exact[vault] = 0;
        return;
      end
      for (int word = 0; word < 2; word++) begin
        count = $countones(flips[72*word +: 72]);
        if (count == 1) begin
          status[0] = 1'b1;
          corrected[vault]++;
        end else if (count > 1) begin
          status[1] = 1'b1;
          uncorrected[vault]++;
          value[64*word +: 64] = value[64*word +: 64] ^ flips[72*word +: 64];
        end
      end
    endfunction

    function void store(input beat_addr_t beat, input logic [127:0] value);
      image[beat] = value;
      unknown.delete(beat);
      stored_flip.delete(beat);
    endfunction

    // Bit flips that the bench has also put into the DRAM model. A missing entry is created
    // first, because reading one inside the same expression creates it from the array's
    // default, which the two-state simulator randomizes at start-up.
    function void add_stored_flip(input logic [ADDR_W-1:0] addr, input logic [143:0] mask);
      beat_addr_t beat;
      beat = addr[ADDR_W-1:4];
      if (!stored_flip.exists(beat)) begin
        stored_flip[beat] = '0;
      end
      stored_flip[beat] = stored_flip[beat] ^ mask;
    endfunction

    function void add_returned_flip(input logic [ADDR_W-1:0] addr, input logic [143:0] mask);
      beat_addr_t beat;
      beat = addr[ADDR_W-1:4];
      if (!returned_flip.exists(beat)) begin
        returned_flip[beat] = '0;
      end
      returned_flip[beat] = returned_flip[beat] ^ mask;
    endfunction

    function bit tag_busy(input logic [TAG_W-1:0] tag);
      return expected.exists(int'(tag));
    endfunction

    // Applies one request in arrival order and records its response.
    function void submit(input request_t request, input longint cycle);
      expectation_t response;
      int beats;
      beat_addr_t first;
      logic [127:0] value;
      logic [127:0] result;
      logic [1:0] status;
      bit known;

      if (expected.exists(int'(request.tag))) begin
        fail($sformatf("tag 0x%03h sent while still outstanding", request.tag));
      end
      response = '0;
      response.tag = request.tag;
      response.addr = request.addr;
      response.sent_cycle = cycle;
      response.errstat_mask = 8'hff;
      beats = request_beats(request);
      first = request.addr[ADDR_W-1:4];

      if (beats < 0) begin
        response.kind = EXP_MALFORMED;
        response.cmd = {KIND_ERROR_RSP, 4'h0};
        response.lng = 1;
        response.errstat = 8'h04;
      end else if (request.cmd[7:4] == KIND_READ) begin
        response.kind = EXP_READ;
        response.cmd = {KIND_READ_RSP, 4'(beats - 1)};
        response.lng = 4'(beats + 1);
        response.first_beat = request.addr[5:4];
        response.beats = 2'(beats - 1);
        for (int k = 0; k < beats; k++) begin
          dram_read(first + beat_addr_t'(k), value, known, status);
          response.data[128*k +: 128] = value;
          response.data_known[k] = known;
          response.errstat[1:0] = response.errstat[1:0] | status;
          if (!known) begin
            response.errstat_mask[1:0] = 2'b00;
          end
        end
      end else if (request.cmd[7:4] == KIND_WRITE) begin
        response.kind = EXP_WRITE;
        response.cmd = {KIND_WRITE_RSP, 4'h0};
        response.lng = 1;
        response.first_beat = request.addr[5:4];
        response.beats = 2'(beats - 1);
        for (int k = 0; k < beats; k++) begin
          store(first + beat_addr_t'(k), request.payload[128*k +: 128]);
        end
      end else begin
        response.kind = EXP_ATOMIC;
        response.cmd = {KIND_ATOMIC_RSP, 4'h0};
        response.lng = 2;
        response.first_beat = request.addr[5:4];
        dram_read(first, value, known, status);
        response.data[127:0] = value;
        response.data_known[0] = known;
        response.errstat[1:0] = status;
        if (!known) begin
          response.errstat_mask[1:0] = 2'b00;
        end
        if (!status[1]) begin
          result = atomic_result(request.cmd[2:0], value, request.payload[127:0]);
          store(first, result);
          if (!known) begin
            unknown[first] = 1;
          end
        end
      end
      expected[int'(request.tag)] = response;
    endfunction

    // Checks one response packet against its expectation and retires the tag.
    function void check_response(input logic [639:0] packet, input int flits, input longint cycle,
                                 output logic [TAG_W-1:0] tag_out);
      logic [63:0] header;
      logic [63:0] tail;
      logic [TAG_W-1:0] tag;
      expectation_t response;
      string where;

      header = packet[63:0];
      tag = hdr_tag(header);
      tag_out = tag;
      responses++;
      where = $sformatf("response tag 0x%03h at cycle %0d", tag, cycle);
      if (!expected.exists(int'(tag))) begin
        fail($sformatf("%s: no request outstanding with this tag (cmd 0x%02h)", where, hdr_cmd(header)));
        return;
      end
      response = expected[int'(tag)];
      expected.delete(int'(tag));
      if (flits < 1 || flits > MAX_FLITS) begin
        fail($sformatf("%s: %0d FLITs", where, flits));
        return;
      end
      tail = packet[128*(flits-1) + 64 +: 64];
      if (hdr_cmd(header) != response.cmd) begin
        fail($sformatf("%s: cmd 0x%02h, expected 0x%02h", where, hdr_cmd(header), response.cmd));
      end
      if (hdr_lng(header) != response.lng) begin
        fail($sformatf("%s: lng %0d, expected %0d", where, hdr_lng(header), response.lng));
      end
      if (flits != response.lng) begin
        fail($sformatf("%s: %0d FLITs, expected %0d", where, flits, response.lng));
      end
      if (hdr_addr(header) != response.addr) begin
        fail($sformatf("%s: addr 0x%09h, expected 0x%09h", where, hdr_addr(header), response.addr));
      end
      if (header[63:57] != 7'h00) begin
        fail($sformatf("%s: reserved header bits 0x%02h", where, header[63:57]));
      end
      if ((tail[7:0] & response.errstat_mask) != (response.errstat & response.errstat_mask)) begin
        fail($sformatf("%s: errstat 0x%02h, expected 0x%02h (mask 0x%02h)", where, tail[7:0],
                       response.errstat, response.errstat_mask));
      end
      if (tail[63:8] != 56'h0) begin
        fail($sformatf("%s: tail bits 0x%014h", where, tail[63:8]));
      end
      if (response.kind == EXP_READ || response.kind == EXP_ATOMIC) begin
        for (int k = 0; k < 4; k++) begin
          if (response.data_known[k] && packet[64 + 128*k +: 128] != response.data[128*k +: 128]) begin
            fail($sformatf("%s: data beat %0d of addr 0x%09h is 0x%032h, expected 0x%032h", where, k,
                           response.addr, packet[64 + 128*k +: 128], response.data[128*k +: 128]));
          end
        end
      end
    endfunction

    // A write or atomic answered while a core reset is on its way to the vault can still lose
    // the beats behind its DRAM command, so its beats become unknown.
    function void forget(input logic [TAG_W-1:0] tag);
      expectation_t response;
      if (!expected.exists(int'(tag))) begin
        return;
      end
      response = expected[int'(tag)];
      if (response.kind == EXP_WRITE || response.kind == EXP_ATOMIC) begin
        for (int k = 0; k <= int'(response.beats); k++) begin
          unknown[response.addr[ADDR_W-1:4] + beat_addr_t'(k)] = 1;
        end
      end
    endfunction

    function int outstanding();
      return expected.size();
    endfunction

    function int required_outstanding();
      int count;
      count = 0;
      foreach (expected[tag]) begin
        if (!expected[tag].optional) begin
          count++;
        end
      end
      return count;
    endfunction

    // A reset may lose any outstanding request. Their responses may still come and are then checked.
    function void make_optional();
      foreach (expected[tag]) begin
        expected[tag].optional = 1;
      end
    endfunction

    // Requests still missing after a reset settle: the beats they wrote are no longer known.
    function void drop_optional();
      int unsigned tags [$];
      expectation_t response;
      foreach (expected[tag]) begin
        if (expected[tag].optional) begin
          tags.push_back(tag);
        end
      end
      foreach (tags[i]) begin
        response = expected[tags[i]];
        if (response.kind == EXP_WRITE || response.kind == EXP_ATOMIC) begin
          for (int k = 0; k <= int'(response.beats); k++) begin
            unknown[response.addr[ADDR_W-1:4] + beat_addr_t'(k)] = 1;
          end
        end
        expected.delete(tags[i]);
        dropped++;
      end
    endfunction

    function void clear_counts(input int vault);
      corrected[vault] = 0;
      uncorrected[vault] = 0;
      counts_exact[vault] = 1;
    endfunction

    // Lines that hold a beat of unknown content, as line addresses (addr[33:6]).
    function void unknown_lines(ref logic [LINE_W-1:0] lines [$]);
      bit seen [logic [LINE_W-1:0]];
      lines.delete();
      foreach (unknown[beat]) begin
        if (!seen.exists(beat[ADDR_W-5:2])) begin
          seen[beat[ADDR_W-5:2]] = 1;
          lines.push_back(beat[ADDR_W-5:2]);
        end
      end
    endfunction
  endclass

endpackage
