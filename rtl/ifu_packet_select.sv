// Packet select

module ifu_packet_select
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_enable,
  input  logic [31:2] cfg_start_pc,
  input  logic cfg_cache_enable,
  input  logic cfg_invalidate,
  input  logic rd_valid,
  input  logic [31:2] rd_target,
  input  logic dp_valid,
  input  logic [31:2] dp_pc,
  input  logic [2:0] dp_length,
  input  logic [4*OP_BITS-1:0] dp_ops,
  input  logic dp_illegal,
  input  logic dp_loop0_end,
  input  logic dp_loop1_end,
  output logic dp_ready,
  input  logic [PACKET_BITS-1:0] read_packet,
  // bit 27 of the tag word is spare
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0] read_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic init_busy,
  output logic lookup_valid,
  output logic [5:0] lookup_index,
  output logic fill_valid,
  output logic [5:0] fill_index,
  output logic [PACKET_BITS-1:0] fill_packet,
  output logic [27:0] fill_tag,
  output logic [31:2] packet_pc,
  output logic packet_loop0_end,
  output logic packet_loop1_end,
  output logic packet_illegal,
  output logic [4*OP_BITS-1:0] packet_ops,
  input  logic loop_back,
  input  logic [31:2] loop_back_pc,
  output logic pass,
  output logic loop_clear,
  output logic loop_restore,
  input  logic full,
  output logic push_hit,
  output logic push_cached,
  output logic [PACKET_BITS-1:2] push_packet,
  output logic buffer_clear,
  output logic restart,
  output logic restart_run,
  output logic [31:2] restart_pc
);

  logic enabled;
  logic enable_rise;
  logic enable_fall;
  logic active;
  logic redirect;
  logic invalidate;
  logic [31:2] expected_pc;
  logic cache_mode;
  logic lookup_done;
  logic redirect_lookup;
  logic cache_ready;
  logic tag_hit;
  logic cache_hit;
  logic hold;
  logic cache_pass;
  logic front_match;
  logic front_pass;
  logic front_mismatch;
  logic [2:0] cached_length;
  logic [2:0] packet_length;
  logic [2:0] low_sum;
  logic [31:4] upper_next;
  logic [31:2] sequential_pc;
  logic [31:2] next_pc;
  logic stream_lookup;
  logic pending_lookup;

  // thread enable edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= cfg_enable;
    end
  end

  assign enable_rise = cfg_enable && !enabled;
  assign enable_fall = !cfg_enable && enabled;
  assign active = cfg_enable && enabled;
  assign redirect = rd_valid && active;
  assign invalidate = cfg_invalidate && active;

  // hit test against the expected PC
  assign cache_ready = cfg_cache_enable && !init_busy;
  assign tag_hit = read_tag[26] && read_tag[23:0] == expected_pc[31:8];
  assign cache_hit = cache_mode && lookup_done && tag_hit && cache_ready;

  // pass only the expected packet
  assign hold = redirect || invalidate || !active || full;
  assign cache_pass = cache_hit && !hold;
  assign front_match = dp_valid && dp_pc == expected_pc;
  assign front_pass = !cache_mode && front_match && !hold;
  assign pass = cache_pass || front_pass;

  // A redirect or an invalidate restarts the front at the same edge, so
  // the front's ready may ignore them and stays off the pin timing.
  assign dp_ready = !cache_mode && front_match && !full && enabled;

  // present one packet to the loop state
  assign cached_length = {1'b0, read_packet[1:0]} + 3'd1;
  assign packet_length = cache_mode ? cached_length : dp_length;
  assign packet_pc = expected_pc;
  assign packet_loop0_end = cache_mode ? read_tag[24] : dp_loop0_end;
  assign packet_loop1_end = cache_mode ? read_tag[25] : dp_loop1_end;
  assign packet_illegal = !cache_mode && dp_illegal;
  assign packet_ops = cache_mode ? read_packet[PACKET_BITS-1:32] : dp_ops;

  // next expected PC, with the carry into PC[31:4] chosen by the length
  assign low_sum = {1'b0, expected_pc[3:2]} + packet_length;
  assign upper_next = expected_pc[31:4] + 28'd1;
  assign sequential_pc = {low_sum[2] ? upper_next : expected_pc[31:4], low_sum[1:0]};
  assign next_pc = loop_back ? loop_back_pc : sequential_pc;

  // Read the next entry while the current one is still being tested. A
  // miss throws the read away, which keeps the hit off the SRAM enable.
  assign stream_lookup = cache_mode && lookup_done && active && !full;
  assign pending_lookup = cache_mode && !lookup_done && active;
  assign lookup_valid = (stream_lookup || pending_lookup) && cache_ready;
  assign lookup_index = lookup_done ? next_pc[7:2] : expected_pc[7:2];

  // fill legal packets from the front
  assign fill_valid = front_pass && !dp_illegal && cache_ready;
  assign fill_index = dp_pc[7:2];
  assign fill_packet = {dp_ops, dp_pc, dp_length[1:0] - 2'd1};
  assign fill_tag = {1'b0, 1'b1, dp_loop1_end, dp_loop0_end, dp_pc[31:8]};

  // packet into the output buffer
  assign push_hit = redirect_lookup;
  assign push_cached = cache_mode;
  assign push_packet = cache_mode ? read_packet[PACKET_BITS-1:2] : {dp_ops, dp_pc};

  // flushes of the output buffer and the loop state
  assign buffer_clear = redirect || !cfg_enable;
  assign loop_clear = enable_rise;
  assign loop_restore = redirect;

  // restart the front and fetch
  assign front_mismatch = !cache_mode && dp_valid && dp_pc != expected_pc && active;
  assign restart = enable_rise || enable_fall || redirect || invalidate || front_mismatch;
  assign restart_run = cfg_enable;

  always_comb begin
    if (enable_rise) begin
      restart_pc = cfg_start_pc;
    end else if (redirect) begin
      restart_pc = rd_target;
    end else begin
      restart_pc = expected_pc;
    end
  end

  // expected PC
  always_ff @(posedge clk) begin
    if (enable_rise) begin
      expected_pc <= cfg_start_pc;
    end else if (redirect) begin
      expected_pc <= rd_target;
    end else if (pass) begin
      expected_pc <= next_pc;
    end
  end

  // source of the next packet
  always_ff @(posedge clk) begin
    if (!rst_n || !active || invalidate) begin
      cache_mode <= 1'b0;
      lookup_done <= 1'b0;
      redirect_lookup <= 1'b0;
    end else if (redirect) begin
      cache_mode <= 1'b1;
      lookup_done <= 1'b1;
      redirect_lookup <= 1'b1;
    end else if (cache_mode) begin
      if (lookup_done) begin
        if (!cache_hit) begin
          cache_mode <= 1'b0;
          lookup_done <= 1'b0;
        end
        if (cache_pass || !cache_hit) begin
          redirect_lookup <= 1'b0;
        end
      end else if (lookup_valid) begin
        lookup_done <= 1'b1;
      end else begin
        cache_mode <= 1'b0;
      end
    end else if (front_pass && loop_back && cache_ready) begin
      cache_mode <= 1'b1;
      lookup_done <= 1'b0;
    end
  end

endmodule
