// Testbench program generator

package ifu_tb_program;

  import ifu_ref_model::*;

  class ifu_program;
    ifu_image image;
    ifu_random random;
    bit [29:0] start;
    bit [29:0] cursor;
    bit [29:0] packet_starts[$];
    bit [29:0] wrap_pc;
    bit has_wrap;
    bit [29:0] catalogue_end;

    function new(ifu_image image, ifu_random random, bit [29:0] start);
      this.image = image;
      this.random = random;
      this.start = start;
      cursor = start;
      has_wrap = 0;
    endfunction

    // legal normal word: every class but loop setup and the illegal ones
    function bit [31:0] normal_word();
      bit [31:0] w;
      int choice;
      w = random.next();
      choice = random.range(0, 8);
      w[31:28] = choice == 8 ? 4'b1001 : 4'(choice);
      return w;
    endfunction

    function bit [31:0] duplex_word();
      bit [31:0] w;
      w = random.next();
      w[31:29] = 3'(random.range(0, 4));
      w[15:14] = PARSE_DUPLEX;
      return w;
    endfunction

    // Write one packet; marks[0] and marks[1] set the loop-end parse bits
    function void packet(int length, bit duplex_end, bit [1:0] marks,
                         bit [31:0] special_word = 0, bit use_special = 0, int special_position = 0);
      bit [31:0] w;
      packet_starts.push_back(cursor);
      for (int i = 0; i < length; i++) begin
        w = (i == special_position && use_special) ? special_word : normal_word();
        if (i == length - 1) begin
          if (duplex_end) begin
            w = duplex_word();
          end else begin
            w[15:14] = PARSE_END;
          end
        end else if (i == 0) begin
          w[15:14] = marks[0] ? PARSE_LOOP_END : PARSE_NOT_END;
        end else if (i == 1) begin
          w[15:14] = marks[1] ? PARSE_LOOP_END : PARSE_NOT_END;
        end else begin
          // parse 10 past the second word means the same as 01
          w[15:14] = random.chance(50) ? PARSE_LOOP_END : PARSE_NOT_END;
        end
        image.put(cursor, w);
        cursor++;
      end
    endfunction

    // packet sizes of the sustained workload: 20/30/30/20 percent
    function int workload_length();
      int roll;
      roll = random.range(0, 99);
      if (roll < 20) begin
        return 1;
      end
      if (roll < 50) begin
        return 2;
      end
      if (roll < 80) begin
        return 3;
      end
      return 4;
    endfunction

    // One workload packet of at least a given length; one in ten ends with a duplex word
    function void random_packet(bit [1:0] marks, int minimum = 1);
      int length;
      bit duplex_end;
      length = workload_length();
      if (length < minimum) begin
        length = minimum;
      end
      duplex_end = length <= 3 && random.chance(12);
      packet(length, duplex_end, marks);
    endfunction

    function void straight(int count);
      repeat (count) begin
        random_packet(2'b00);
      end
    endfunction

    // Loop setup packet, placed at once before the body it starts, its setup op in any word
    function void setup(bit index, int count, int length = 0, int position = -1);
      if (length == 0) begin
        length = random.range(1, 4);
      end
      if (position < 0) begin
        position = random.range(0, length - 1);
      end
      packet(length, 0, 2'b00, loop_word(index, length, count, PARSE_NOT_END), 1, position);
    endfunction

    // Setup packet with two ops for the same loop, of which the later one counts
    function void double_setup(int count);
      bit [31:0] w;
      packet_starts.push_back(cursor);
      w = loop_word(0, 5, count + 2, PARSE_NOT_END);
      image.put(cursor, w);
      cursor++;
      w = normal_word();
      w[15:14] = PARSE_NOT_END;
      image.put(cursor, w);
      cursor++;
      image.put(cursor, loop_word(0, 3, count, PARSE_END));
      cursor++;
    endfunction

    function void loop(int body, int count);
      setup(0, count);
      repeat (body - 1) begin
        random_packet(2'b00);
      end
      random_packet(2'b01, 2);
    endfunction

    // draw the body first and the count second in every simulator
    function void random_loop(int body_low, int body_high, int count_low, int count_high);
      int body;
      int count;
      body = random.range(body_low, body_high);
      count = random.range(count_low, count_high);
      loop(body, count);
    endfunction

    // Loop 1 around a loop 0; the outer end is its own packet or shares the inner end
    function void nested(int inner_body, int inner_count, int outer_count, bit shared_end,
                         int inner_setup_length = 0, int inner_setup_position = -1);
      setup(1, outer_count);
      setup(0, inner_count, inner_setup_length, inner_setup_position);
      repeat (inner_body - 1) begin
        random_packet(2'b00);
      end
      if (shared_end) begin
        random_packet(2'b11, 3);
      end else begin
        random_packet(2'b01, 2);
        random_packet(2'b10, 3);
      end
    endfunction

    // Loop 0 whose body sets up loop 1 from a word at a given position, so that the
    // second pass takes the setup from the packet cache; loop 1 then runs once more
    function void cached_outer_setup(int position);
      setup(0, 2);
      packet(4, 0, 2'b00, loop_word(1, 6, 2, PARSE_NOT_END), 1, position);
      packet(2, 0, 2'b01);
      random_packet(2'b10, 3);
    endfunction

    // Loop whose body fills exactly the 64 entries of the packet cache
    function void loop_64_words(int count);
      int remaining;
      int length;
      setup(0, count);
      remaining = 64;
      while (remaining > 4) begin
        length = random.range(1, remaining - 2 < 4 ? remaining - 2 : 4);
        packet(length, length <= 3 && random.chance(12), 2'b00);
        remaining -= length;
      end
      packet(remaining, remaining <= 3 && random.chance(30), 2'b01);
    endfunction

    function bit [31:0] branch_word(bit [29:0] offset);
      return {4'b0111, 6'd0, offset[19:15], offset[14], PARSE_END, offset[13:0]};
    endfunction

    // one-word branch packet that execution always takes back to the start
    function void wrap();
      wrap_pc = cursor;
      has_wrap = 1;
      packet(1, 0, 2'b00, branch_word(start - cursor), 1, 0);
    endfunction

    // workload with nested loops, so that loop setups also come from the cache
    function void loop_mix(int packets);
      int inner_body;
      int inner_count;
      int outer_count;
      while (packet_starts.size() < packets) begin
        case (random.range(0, 9))
          0, 1, 2: straight(random.range(1, 4));
          3, 4: begin
            inner_body = random.range(1, 4);
            inner_count = random.range(2, 4);
            outer_count = random.range(2, 4);
            nested(inner_body, inner_count, outer_count, random.chance(30));
          end
          5: begin
            double_setup(random.range(2, 4));
            repeat (random.range(0, 2)) begin
              random_packet(2'b00);
            end
            random_packet(2'b01, 2);
          end
          default: random_loop(2, 12, 2, 8);
        endcase
      end
      wrap();
    endfunction

    // sustained workload program
    function void workload(int packets, bit straight_only = 0);
      while (packet_starts.size() < packets) begin
        // Keep the draw of the choice ahead of straight_only, so that a straight program
        // draws it for every run as the default program does.
        if (random.chance(45) || straight_only) begin
          straight(random.range(1, 6));
        end else begin
          random_loop(2, 12, 2, 8);
        end
      end
      wrap();
    endfunction

    // Loops of every small shape, each run once, from the start
    function void loop_catalogue(bit variant);
      straight(2);
      for (int count = 0; count <= 3; count++) begin
        loop(1, count);
        straight(1);
      end
      for (int body = 2; body <= 3; body++) begin
        for (int count = 1; count <= 3; count++) begin
          loop(body, count);
        end
      end
      straight(1);
      nested(1, 2, 2, 0);
      nested(2, 3, 3, 1);
      nested(1, 1, 3, 0);
      nested(2, 2, 3, 0, 4, 3);
      straight(1);
      for (int position = 0; position < 4; position++) begin
        nested(1, 2, 2, 0, 4, position);
        cached_outer_setup(position);
      end
      straight(1);
      double_setup(2);
      random_packet(2'b01, 2);
      straight(3);
      loop_64_words(variant ? 2 : 3);
      straight(2);
      random_loop(4, 12, 2, 8);
      straight(2);
    endfunction

    // four-word packets of straight code, the worst case of the line buffer
    function void four_word(int packets);
      repeat (packets) begin
        packet(4, 0, 2'b00);
      end
      wrap();
    endfunction

    // Packets of one to four words, a duplex end and the two cut shapes at every word of a line
    function void alignment_catalogue();
      bit [31:0] w;
      for (int offset = 0; offset < 8; offset++) begin
        for (int shape = 0; shape < 7; shape++) begin
          while (cursor[2:0] != 3'(offset)) begin
            packet(1, 0, 2'b00);
          end
          if (shape < 4) begin
            packet(shape + 1, 0, 2'b00);
          end else if (shape == 4) begin
            packet(2, 1, 2'b00);
          end else if (shape == 5) begin
            // four words without an end
            packet_starts.push_back(cursor);
            repeat (4) begin
              w = normal_word();
              w[15:14] = random.chance(50) ? PARSE_NOT_END : PARSE_LOOP_END;
              image.put(cursor, w);
              cursor++;
            end
          end else begin
            // three words and a duplex word
            packet_starts.push_back(cursor);
            repeat (3) begin
              w = normal_word();
              w[15:14] = PARSE_NOT_END;
              image.put(cursor, w);
              cursor++;
            end
            image.put(cursor, duplex_word());
            cursor++;
          end
        end
      end
      catalogue_end = cursor;
    endfunction

    // Words of any kind, as if a branch went into data; loop counts kept small
    function void random_data(int words);
      bit [31:0] w;
      repeat (words) begin
        w = random.next();
        if (w[31:28] == 4'b1000 && w[15:14] != PARSE_DUPLEX) begin
          w[13:0] = 14'(random.range(0, 3));
        end
        packet_starts.push_back(cursor);
        image.put(cursor, w);
        cursor++;
      end
    endfunction

    // Workload packets mixed with cut, five-op and illegal-op packets
    function void illegal_mix(int packets);
      bit [31:0] w;
      while (packet_starts.size() < packets) begin
        case (random.range(0, 9))
          0: begin
            // four words without an end
            packet_starts.push_back(cursor);
            repeat (4) begin
              w = normal_word();
              w[15:14] = random.chance(50) ? PARSE_NOT_END : PARSE_LOOP_END;
              image.put(cursor, w);
              cursor++;
            end
          end
          1: begin
            // three words and a duplex word
            packet_starts.push_back(cursor);
            repeat (3) begin
              w = normal_word();
              w[15:14] = PARSE_NOT_END;
              image.put(cursor, w);
              cursor++;
            end
            image.put(cursor, duplex_word());
            cursor++;
          end
          2: begin
            // illegal class or illegal duplex group
            packet_starts.push_back(cursor);
            w = random.next();
            if (random.chance(50)) begin
              w[31:28] = 4'(random.range(10, 15));
              w[15:14] = PARSE_END;
            end else begin
              w[31:29] = 3'(random.range(5, 7));
              w[15:14] = PARSE_DUPLEX;
            end
            image.put(cursor, w);
            cursor++;
          end
          3: begin
            random_loop(2, 5, 2, 4);
          end
          default: begin
            random_packet(2'b00);
          end
        endcase
      end
      wrap();
    endfunction
    // loop count with one high bit set, so that a lost bit shows within a few iterations
    function int wide_count();
      return (1 << random.range(2, 13)) + random.range(2, 3);
    endfunction

    function int any_count();
      return random.chance(50) ? random.range(2, 9) : wide_count();
    endfunction

    // Both loops set up by one packet, in either order and at any two words. Loop 1 starts
    // after the setup packet too, so its later iterations run loop 0's body once each.
    function void joint_setup(int inner_count, int outer_count, int order = -1);
      bit [31:0] w;
      int first;
      int second;
      bit outer_first;
      first = random.range(0, 2);
      second = random.range(first + 1, 3);
      outer_first = order < 0 ? random.chance(50) : order == 1;
      packet_starts.push_back(cursor);
      for (int i = 0; i < 4; i++) begin
        if (i == first || i == second) begin
          w = (i == first) == outer_first ? loop_word(1, 4, outer_count, PARSE_NOT_END)
                                          : loop_word(0, 4, inner_count, PARSE_NOT_END);
        end else begin
          w = normal_word();
        end
        w[15:14] = i == 3 ? PARSE_END : PARSE_NOT_END;
        image.put(cursor, w);
        cursor++;
      end
      repeat (random.range(0, 2)) begin
        random_packet(2'b00);
      end
      random_packet(2'b01, 2);
      random_packet(2'b10, 3);
    endfunction

    // loops with wide counts, joint setups and straight code
    function void wide_loops(int packets);
      while (packet_starts.size() < packets) begin
        case (random.range(0, 5))
          0: straight(random.range(1, 3));
          1, 2: joint_setup(random.range(2, 9), random.chance(25) ? wide_count() : random.range(2, 9));
          3: nested(random.range(1, 3), any_count(), any_count(), random.chance(30));
          default: loop(random.range(1, 4), wide_count());
        endcase
      end
      wrap();
    endfunction

    // illegal-class words in every word of a packet
    function void illegal_slots(int packets);
      bit [31:0] w;
      int length;
      while (packet_starts.size() < packets) begin
        if (random.chance(40)) begin
          random_packet(2'b00);
        end else begin
          length = random.range(2, 4);
          w = random.next();
          w[31:28] = 4'(random.range(10, 15));
          packet(length, length <= 3 && random.chance(20), 2'(random.range(0, 3)), w, 1,
                 random.range(0, length - 1));
        end
      end
      wrap();
    endfunction
  endclass

endpackage
