// Instruction front end reference model

package ifu_ref_model;

  // unit codes of a decoded op
  localparam bit [3:0] UNIT_NOP = 4'd0;
  localparam bit [3:0] UNIT_ALU = 4'd1;
  localparam bit [3:0] UNIT_MUL = 4'd2;
  localparam bit [3:0] UNIT_LOAD = 4'd3;
  localparam bit [3:0] UNIT_STORE = 4'd4;
  localparam bit [3:0] UNIT_BRANCH = 4'd5;
  localparam bit [3:0] UNIT_LOOP = 4'd6;
  localparam bit [3:0] UNIT_SYSTEM = 4'd7;
  localparam bit [3:0] UNIT_ILLEGAL = 4'd15;

  // parse bits, word[15:14]
  localparam bit [1:0] PARSE_DUPLEX = 2'b00;
  localparam bit [1:0] PARSE_NOT_END = 2'b01;
  localparam bit [1:0] PARSE_LOOP_END = 2'b10;
  localparam bit [1:0] PARSE_END = 2'b11;

  // decoded-packet cache geometry
  localparam int CACHE_ENTRIES = 64;

  typedef bit [55:0] op_bits_t;

  typedef struct packed {
    bit [29:0] start0;
    bit [13:0] count0;
    bit [29:0] start1;
    bit [13:0] count1;
  } loop_state_t;

  typedef struct packed {
    bit [29:0] pc;
    bit [2:0] length;
    bit [3:0][55:0] ops;
    bit illegal;
    bit loop0_end;
    bit loop1_end;
    bit [1:0] setup_valid;
    bit [1:0][29:0] setup_start;
    bit [1:0][13:0] setup_count;
  } packet_t;

  // Small xorshift generator, so that a seed gives the same run in every simulator
  class ifu_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) begin
        state = 32'h1234_5678;
      end
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Program memory of one thread, one 32-bit word per word address
  class ifu_image;
    bit [31:0] words[bit [29:0]];

    function void put(bit [29:0] address, bit [31:0] value);
      words[address] = value;
    endfunction

    // Fill unwritten memory with one-word ALU packets that carry their own
    // address in the immediate, so that a line from the wrong address shows.
    function bit [31:0] filler(bit [29:0] address);
      return {4'b0110, address[5:0], address[10:6], address[11], PARSE_END, address[25:12]};
    endfunction

    function bit [31:0] word(bit [29:0] address);
      if (words.exists(address)) begin
        return words[address];
      end
      return filler(address);
    endfunction

    function ifu_image copy();
      ifu_image result;
      result = new();
      result.words = words;
      return result;
    endfunction

    function bit [255:0] line(bit [31:0] pc);
      bit [255:0] data;
      bit [29:0] base;
      base = {pc[31:5], 3'b000};
      for (int i = 0; i < 8; i++) begin
        data[32*i +: 32] = word(base + 30'(i));
      end
      return data;
    endfunction
  endclass

  // field extraction
  function automatic bit [24:0] sign_extend(bit [24:0] value, int width);
    bit [24:0] result;
    result = value;
    for (int i = width; i < 25; i++) begin
      result[i] = value[width-1];
    end
    return result;
  endfunction

  function automatic op_bits_t make_op(bit sub, bit [3:0] unit, bit [5:0] opcode,
                                       bit [4:0] rd, bit [4:0] rs, bit [4:0] rt,
                                       bit rd_en, bit rs_en, bit rt_en, bit imm_en,
                                       bit [24:0] imm);
    return {1'b1, sub, unit, opcode, rd, rs, rt, rd_en, rs_en, rt_en, imm_en, imm};
  endfunction

  function automatic op_bits_t illegal_op(bit sub);
    return {1'b1, sub, UNIT_ILLEGAL, 50'd0};
  endfunction

  // decode a normal word
  function automatic op_bits_t decode_normal(bit [31:0] w);
    bit [3:0] iclass;
    bit [5:0] minor;
    bit [4:0] d;
    bit x;
    bit [4:0] s;
    bit [4:0] t;
    bit [3:0] u;
    iclass = w[31:28];
    minor = w[27:22];
    d = w[21:17];
    x = w[16];
    s = w[13:9];
    t = w[8:4];
    u = w[3:0];
    case (iclass)
      4'b0000: return make_op(0, UNIT_NOP, minor, 0, 0, 0, 0, 0, 0, 0, 0);
      4'b0001: return make_op(0, UNIT_ALU, minor, d, s, t, 1, 1, 1, 0, 0);
      4'b0010: return make_op(0, UNIT_ALU, minor, d, s, 0, 1, 1, 0, 1, sign_extend({15'd0, x, t, u}, 10));
      4'b0011: return make_op(0, UNIT_MUL, minor, d, s, t, 1, 1, 1, 0, 0);
      4'b0100: return make_op(0, UNIT_LOAD, minor, d, s, 0, 1, 1, 0, 1, sign_extend({15'd0, x, t, u}, 10));
      4'b0101: return make_op(0, UNIT_STORE, minor, 0, s, d, 0, 1, 1, 1, sign_extend({15'd0, x, t, u}, 10));
      4'b0110: return make_op(0, UNIT_ALU, minor, d, 0, 0, 1, 0, 0, 1, sign_extend({10'd0, x, s, t, u}, 15));
      4'b0111: return make_op(0, UNIT_BRANCH, minor, 0, 0, 0, 0, 0, 0, 1, sign_extend({3'd0, d, x, s, t, u, 2'b00}, 22));
      4'b1000: return make_op(0, UNIT_LOOP, {5'd0, x}, 0, 0, 0, 0, 0, 0, 1, {minor, d, s, t, u});
      4'b1001: return make_op(0, UNIT_SYSTEM, minor, 0, s, 0, 0, 1, 0, 0, 0);
      default: return illegal_op(0);
    endcase
  endfunction

  // decode one duplex sub-instruction for the unit of its half
  function automatic op_bits_t decode_sub(bit [12:0] b, bit [3:0] unit);
    bit [3:0] op4;
    bit [3:0] a;
    bit [4:0] c;
    bit [5:0] opcode;
    op4 = b[12:9];
    a = b[8:5];
    c = b[4:0];
    opcode = {2'b11, op4};
    case (unit)
      UNIT_ALU: begin
        if (op4[3]) begin
          return make_op(1, UNIT_ALU, opcode, {1'b0, a}, 0, 0, 1, 0, 0, 1, sign_extend({20'd0, c}, 5));
        end
        return make_op(1, UNIT_ALU, opcode, {1'b0, a}, c, 0, 1, 1, 0, 0, 0);
      end
      UNIT_LOAD: return make_op(1, UNIT_LOAD, opcode, {1'b0, a}, 5'd29, 0, 1, 1, 0, 1, {18'd0, c, 2'b00});
      UNIT_STORE: return make_op(1, UNIT_STORE, opcode, 0, 5'd29, {1'b0, a}, 0, 1, 1, 1, {18'd0, c, 2'b00});
      default: return illegal_op(1);
    endcase
  endfunction

  // units of the high and low halves by duplex group
  function automatic bit [7:0] duplex_units(bit [2:0] group);
    case (group)
      3'd0: return {UNIT_ALU, UNIT_ALU};
      3'd1: return {UNIT_LOAD, UNIT_ALU};
      3'd2: return {UNIT_LOAD, UNIT_LOAD};
      3'd3: return {UNIT_STORE, UNIT_ALU};
      3'd4: return {UNIT_STORE, UNIT_LOAD};
      default: return {UNIT_ILLEGAL, UNIT_ILLEGAL};
    endcase
  endfunction

  // Form the packet that starts at a word address
  function automatic packet_t decode_packet(ifu_image image, bit [29:0] pc);
    packet_t packet;
    int slot;
    bit ended;
    bit cut;
    bit any_illegal;
    bit [31:0] w;
    bit [31:0] first_word;
    bit [31:0] second_word;
    bit [7:0] units;
    op_bits_t op;

    packet = '0;
    packet.pc = pc;
    slot = 0;
    ended = 0;
    cut = 0;
    any_illegal = 0;
    first_word = image.word(pc);
    second_word = image.word(pc + 30'd1);

    // collect words up to the end word or four words
    for (int i = 0; i < 4 && !ended; i++) begin
      w = image.word(pc + 30'(i));
      packet.length = 3'(i + 1);
      if (w[15:14] == PARSE_DUPLEX) begin
        units = duplex_units(w[31:29]);
        op = decode_sub(w[28:16], units[7:4]);
        packet.ops[slot] = op;
        any_illegal |= op[53:50] == UNIT_ILLEGAL;
        slot++;
        op = decode_sub(w[12:0], units[3:0]);
        if (slot < 4) begin
          packet.ops[slot] = op;
          any_illegal |= op[53:50] == UNIT_ILLEGAL;
          slot++;
        end else begin
          cut = 1;
        end
        ended = 1;
      end else begin
        op = decode_normal(w);
        packet.ops[slot] = op;
        any_illegal |= op[53:50] == UNIT_ILLEGAL;
        slot++;
        if (w[31:28] == 4'b1000) begin
          packet.setup_valid[w[16]] = 1;
          packet.setup_start[w[16]] = pc + {{19{w[27]}}, w[27:17]};
          packet.setup_count[w[16]] = w[13:0];
        end
        ended = w[15:14] == PARSE_END;
      end
    end
    cut |= !ended;

    // mark illegal packets
    packet.illegal = cut || any_illegal;
    if (packet.illegal) begin
      packet.ops[0][53:50] = UNIT_ILLEGAL;
      packet.setup_valid = 0;
    end else begin
      packet.loop0_end = packet.length >= 2 && first_word[15:14] == PARSE_LOOP_END;
      packet.loop1_end = packet.length >= 3 && second_word[15:14] == PARSE_LOOP_END;
    end
    return packet;
  endfunction

  // Apply a packet's loop ends and loop setups, and give the next PC
  function automatic bit [29:0] apply_loops(packet_t packet, ref loop_state_t state, output bit looped);
    bit [29:0] next;
    next = packet.pc + 30'(packet.length);
    looped = 0;
    if (packet.illegal) begin
      return next;
    end

    // take loop ends with the state from before the packet
    if (packet.loop0_end && state.count0 > 1) begin
      state.count0 = state.count0 - 1;
      next = state.start0;
      looped = 1;
    end else if (packet.loop0_end && state.count0 == 1) begin
      state.count0 = 0;
    end
    if (!looped && packet.loop1_end) begin
      if (state.count1 > 1) begin
        state.count1 = state.count1 - 1;
        next = state.start1;
        looped = 1;
      end else if (state.count1 == 1) begin
        state.count1 = 0;
      end
    end

    // apply loop setups
    if (packet.setup_valid[0]) begin
      state.start0 = packet.setup_start[0];
      state.count0 = packet.setup_count[0];
    end
    if (packet.setup_valid[1]) begin
      state.start1 = packet.setup_start[1];
      state.count1 = packet.setup_count[1];
    end
    return next;
  endfunction

  function automatic bit [255:0] pack(packet_t packet, bit [1:0] tag);
    return {packet.ops, packet.pc, tag};
  endfunction

  // Expected packet stream of one thread
  class ifu_thread_model;
    ifu_image image;
    bit [29:0] pc;
    loop_state_t state;
    loop_state_t committed;
    loop_state_t history[4];
    bit [1:0] tag;
    bit last_looped;

    function new(ifu_image image);
      this.image = image;
      reset();
    endfunction

    function void reset();
      pc = 0;
      state = '0;
      committed = '0;
      tag = 0;
      for (int i = 0; i < 4; i++) begin
        history[i] = '0;
      end
    endfunction

    // enable or start-PC restart
    function void restart(bit [29:0] start);
      pc = start;
      state = '0;
      committed = '0;
    endfunction

    function packet_t expected();
      return decode_packet(image, pc);
    endfunction

    // accept the next packet of the current path
    function packet_t advance();
      packet_t packet;
      packet = decode_packet(image, pc);
      pc = apply_loops(packet, state, last_looped);
      committed = state;
      history[tag] = state;
      tag++;
      return packet;
    endfunction

    // accept a packet decoded from code that has since been changed
    function void advance_with(packet_t packet);
      pc = apply_loops(packet, state, last_looped);
      committed = state;
      history[tag] = state;
      tag++;
    endfunction

    // accept a packet of an old epoch, which leaves the committed state alone
    function void advance_stale();
      history[tag] = committed;
      tag++;
    endfunction

    function void redirect(bit [29:0] target, bit [1:0] cause_tag);
      state = history[cause_tag];
      committed = state;
      pc = target;
    endfunction
  endclass

  // Cache hits that the plan's policy gives: lookups at loop backs and redirects, streaming
  // while hits follow, fills from the line path. A fill dropped for a redirect lookup is not
  // modelled, so the count is exact only where redirects meet a disabled cache.
  class ifu_hit_model;
    bit valid[CACHE_ENTRIES];
    bit [29:0] tags[CACHE_ENTRIES];
    bit streaming;
    int hits;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < CACHE_ENTRIES; i++) begin
        valid[i] = 0;
      end
      streaming = 0;
      hits = 0;
    endfunction

    function bit present(bit [29:0] pc);
      return valid[pc[5:0]] && tags[pc[5:0]] == pc;
    endfunction

    // A disabled cache misses, fills nothing and keeps its entries. The lookup at a loop back
    // is made with the cache as it is when the loop-end packet passes.
    function void packet(packet_t packet, bit looped, bit enabled = 1);
      if (enabled && streaming && present(packet.pc)) begin
        hits++;
      end else begin
        streaming = 0;
        if (enabled && !packet.illegal) begin
          valid[packet.pc[5:0]] = 1;
          tags[packet.pc[5:0]] = packet.pc;
        end
      end
      if (looped) begin
        streaming = enabled;
      end
    endfunction

    function void redirect(bit enabled);
      streaming = enabled;
    endfunction
  endclass

  // CONTROL: thread enables, cache enable and the cache disable of each thread
  class ifu_control_model;
    bit [3:0] thread_enable;
    bit cache_enable;
    bit [3:0] cache_disable;

    function new();
      reset(1);
    endfunction

    // Only a core reset clears the register. A fabric reset alone keeps every bit.
    function void reset(bit core);
      if (core) begin
        thread_enable = 0;
        cache_enable = 0;
        cache_disable = 0;
      end
    endfunction

    function void write(bit [31:0] value);
      thread_enable = value[3:0];
      cache_enable = value[8];
      cache_disable = value[15:12];
    endfunction

    function bit [31:0] read();
      return {16'd0, cache_disable, 3'd0, cache_enable, 4'd0, thread_enable};
    endfunction

    function bit thread_cache_enabled(int tid);
      return cache_enable && !cache_disable[tid];
    endfunction
  endclass

  // self-test procedures
  function automatic bit [31:0] loop_word(bit index, int offset, int count, bit [1:0] parse);
    bit [10:0] offset_bits;
    bit [13:0] count_bits;
    offset_bits = 11'(offset);
    count_bits = 14'(count);
    return {4'b1000, offset_bits[10:5], offset_bits[4:0], index, parse, count_bits};
  endfunction

  function automatic int check_stream(string name, ifu_thread_model model, bit [29:0] expected_pcs[$]);
    packet_t packet;
    int errors;
    errors = 0;
    foreach (expected_pcs[i]) begin
      packet = model.advance();
      if (packet.pc != expected_pcs[i]) begin
        $display("MODEL self-test %s: packet %0d at 0x%08h, expected 0x%08h", name, i,
                 {packet.pc, 2'b00}, {expected_pcs[i], 2'b00});
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int check_value(string name, bit [255:0] seen, bit [255:0] expected);
    if (seen !== expected) begin
      $display("MODEL self-test %s: seen %h expected %h", name, seen, expected);
      return 1;
    end
    return 0;
  endfunction

  // Run hand-written programs with known streams and decodes
  function automatic int self_test();
    ifu_image image;
    ifu_thread_model model;
    packet_t packet;
    ifu_hit_model hits;
    ifu_control_model control;
    int errors;
    errors = 0;

    // decode single words
    errors += check_value("alu register", 256'(decode_normal(32'h10CA_CC70)), 256'h84_3298_FC00_0000);
    errors += check_value("alu immediate", 256'(decode_normal(32'h2043_DA3F)), 256'h84_10B4_1BFF_FE3F);
    errors += check_value("load", 256'(decode_normal(32'h4005_C21A)), 256'h8C_0104_1BFF_FE1A);
    errors += check_value("store", 256'(decode_normal(32'h5047_FF7B)), 256'h90_107C_6FFF_FF7B);
    errors += check_value("alu wide", 256'(decode_normal(32'h6002_C000)), 256'h84_0080_1200_0000);
    errors += check_value("branch", 256'(decode_normal(32'h703F_FFFF)), 256'h94_0000_03FF_FFFC);
    errors += check_value("loop", 256'(decode_normal(32'h8FFF_C005)), 256'h98_1000_03FF_C005);
    errors += check_value("system", 256'(decode_normal(32'h9100_DE00)), 256'h9C_403C_0800_0000);
    errors += check_value("illegal", 256'(decode_normal(32'hA000_C000)), 256'hBC_0000_0000_0000);
    errors += check_value("duplex alu imm", 256'(decode_sub(13'h1E3F, UNIT_ALU)), 256'hC7_F080_13FF_FFFF);
    errors += check_value("duplex load", 256'(decode_sub(13'h0045, UNIT_LOAD)), 256'hCF_0174_1A00_0014);
    errors += check_value("duplex store", 256'(decode_sub(13'h0165, UNIT_STORE)), 256'hD3_0075_6E00_0014);

    // run a one-packet loop of count 3, then fall through
    image = new();
    image.put(30'h40, loop_word(0, 1, 3, PARSE_END));
    image.put(30'h41, 32'h0000_8000);
    image.put(30'h42, 32'h10CA_CC70);
    model = new(image);
    model.restart(30'h40);
    errors += check_stream("loop count 3", model, '{30'h40, 30'h41, 30'h41, 30'h41, 30'h43, 30'h44});

    // run the body once for counts of 1 and 0
    image.put(30'h40, loop_word(0, 1, 1, PARSE_END));
    model.restart(30'h40);
    errors += check_stream("loop count 1", model, '{30'h40, 30'h41, 30'h43});
    image.put(30'h40, loop_word(0, 1, 0, PARSE_END));
    model.restart(30'h40);
    errors += check_stream("loop count 0", model, '{30'h40, 30'h41, 30'h43});

    // restore the count after the cause on a redirect into the loop
    image.put(30'h40, loop_word(0, 1, 3, PARSE_END));
    model.restart(30'h40);
    errors += check_stream("before redirect", model, '{30'h40, 30'h41, 30'h41});
    model.redirect(30'h41, 2'd1);
    errors += check_stream("after redirect", model, '{30'h41, 30'h41, 30'h43});

    // run nested loops, outer count 2 and inner count 2
    image = new();
    image.put(30'h80, loop_word(1, 1, 2, PARSE_END));
    image.put(30'h81, loop_word(0, 1, 2, PARSE_END));
    image.put(30'h82, 32'h0000_8000);
    image.put(30'h83, 32'h0000_C000);
    image.put(30'h84, 32'h0000_4000);
    image.put(30'h85, 32'h0000_8000);
    image.put(30'h86, 32'h0000_C000);
    model = new(image);
    model.restart(30'h80);
    errors += check_stream("nested", model,
                           '{30'h80, 30'h81, 30'h82, 30'h82, 30'h84, 30'h81, 30'h82, 30'h82, 30'h84, 30'h87});

    // cut four words without an end and mark them illegal
    image = new();
    image.put(30'h100, 32'h0000_4000);
    image.put(30'h101, 32'h0000_4000);
    image.put(30'h102, 32'h0000_4000);
    image.put(30'h103, 32'h0000_4000);
    model = new(image);
    model.restart(30'h100);
    packet = model.expected();
    errors += check_value("cut at four words", pack(packet, 2'd2),
                          {56'h80_0000_0000_0000, 56'h80_0000_0000_0000, 56'h80_0000_0000_0000,
                           56'hBC_0000_0000_0000, 30'h100, 2'd2});
    errors += check_stream("after cut", model, '{30'h100, 30'h104});

    // cut three words and a duplex word, five ops, at four
    image.put(30'h103, 32'h0000_0000);
    packet = decode_packet(image, 30'h100);
    errors += check_value("five ops", {packet.illegal, 3'(packet.length), pack(packet, 2'd0)},
                          {1'b1, 3'd4, 56'hC7_0000_1800_0000, 56'h80_0000_0000_0000, 56'h80_0000_0000_0000,
                           56'hBC_0000_0000_0000, 30'h100, 2'd0});

    // end a packet of three ops with a legal duplex word
    image.put(30'h104, 32'h0000_4000);
    image.put(30'h105, 32'h3002_208B);
    packet = decode_packet(image, 30'h104);
    errors += check_value("duplex end", {packet.illegal, 3'(packet.length), pack(packet, 2'd3)},
                          {1'b0, 3'd2, 56'd0, 56'hC7_022C_1800_0000, 56'hCF_8074_1A00_0008,
                           56'h80_0000_0000_0000, 30'h104, 2'd3});

    // count cache hits of the count-3 loop
    image = new();
    image.put(30'h40, loop_word(0, 1, 3, PARSE_END));
    image.put(30'h41, 32'h0000_8000);
    image.put(30'h42, 32'h10CA_CC70);
    model = new(image);
    model.restart(30'h40);
    hits = new();
    repeat (6) begin
      packet = model.advance();
      hits.packet(packet, model.last_looped);
    end
    errors += check_value("loop hits", 256'(hits.hits), 256'd2);

    // count no hit while the cache is disabled, then hit its kept entries once it is enabled
    model.restart(30'h40);
    hits = new();
    repeat (6) begin
      packet = model.advance();
      hits.packet(packet, model.last_looped, 0);
    end
    errors += check_value("hits of a disabled cache", 256'(hits.hits), 256'd0);
    model.restart(30'h40);
    repeat (6) begin
      packet = model.advance();
      hits.packet(packet, model.last_looped);
    end
    hits.hits = 0;
    model.restart(30'h40);
    for (int i = 0; i < 6; i++) begin
      packet = model.advance();
      hits.packet(packet, model.last_looped, i >= 2);
    end
    errors += check_value("hits of kept entries", 256'(hits.hits), 256'd3);

    // read back CONTROL and give each thread's cache enable
    control = new();
    control.write(32'hFFFF_5EFA);
    errors += check_value("control read-back", 256'(control.read()), 256'h0000_500A);
    errors += check_value("thread cache enables",
                          256'({control.thread_cache_enabled(3), control.thread_cache_enabled(2),
                                control.thread_cache_enabled(1), control.thread_cache_enabled(0)}), 256'b0000);
    control.write(32'h0000_5100);
    errors += check_value("thread cache enables, cache on",
                          256'({control.thread_cache_enabled(3), control.thread_cache_enabled(2),
                                control.thread_cache_enabled(1), control.thread_cache_enabled(0)}), 256'b1010);
    control.reset(0);
    errors += check_value("control after a fabric reset", 256'(control.read()), 256'h0000_5100);
    control.reset(1);
    errors += check_value("control after a core reset", 256'(control.read()), 256'h0);

    return errors;
  endfunction

endpackage
