// Packet aligner

module ifu_aligner
  import ifu_pkg::*;
#(
  parameter int LINES = ALIGN_QUEUE_LINES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic restart,
  input  logic [31:2] restart_pc,
  input  logic [LINES-1:0][LINE_BITS-1:0] line_data,
  input  logic [LINES-1:0] line_valid,
  output logic [LINES-1:0] pop_line,
  input  logic packet_ready,
  output logic packet_valid,
  output logic [3:0][31:0] packet_words,
  output logic [1:0] packet_last,
  output logic packet_cut,
  output logic [31:2] packet_pc
);

  localparam int WINDOW_WORDS = WORDS_PER_LINE + 3;

  logic [LINES-1:0] head;
  logic [LINES-1:0] next;
  logic [WORDS_PER_LINE-1:0] start;
  (* dont_touch = "true" *) logic [LINES-1:0] data_head;
  logic [LINES-1:0] data_next;
  (* dont_touch = "true" *) logic [WORDS_PER_LINE-1:0] data_start;
  logic [WORDS_PER_LINE-1:0] restart_start;
  logic [31:5] line_pc;
  logic line_pc_load;
  logic line_pc_clk;
  logic packet_clk;

  logic [LINES-1:0][WORDS_PER_LINE-1:0] line_end;
  logic [WORDS_PER_LINE-1:0] head_end;
  logic [2:0] next_end;
  logic head_valid;
  logic next_valid;
  logic [WINDOW_WORDS-1:0] window_end;
  logic [WORDS_PER_LINE-1:0][3:0] stop;
  logic [WORDS_PER_LINE-1:0] cut;
  logic [WINDOW_WORDS-1:0] end_at;
  logic [WORDS_PER_LINE-1:0] next_start;
  logic [WORDS_PER_LINE-1:WORDS_PER_LINE-4] head_clear;
  logic line_done;
  logic needs_next;
  logic load;
  logic advance;
  logic [3:0] packet_end;
  logic [1:0] last;
  logic packet_cut_next;
  logic [2:0] start_word;

  logic [LINE_BITS-1:0] head_line;
  logic [95:0] next_words;
  logic [WINDOW_WORDS-1:0][31:0] window_words;
  logic [127:0] window_data;

  assign next = {head[LINES-2:0], head[LINES-1]};
  assign data_next = {data_head[LINES-2:0], data_head[LINES-1]};

  // mark end words in every line
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      for (int w = 0; w < WORDS_PER_LINE; w++) begin
        line_end[i][w] = line_data[i][32*w+14 +: 2] == PARSE_END || line_data[i][32*w+14 +: 2] == PARSE_DUPLEX;
      end
    end
  end

  // select end marks of head and next line
  always_comb begin
    head_end = '0;
    next_end = '0;
    head_valid = 1'b0;
    next_valid = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      head_end = head_end | (line_end[i] & {WORDS_PER_LINE{head[i]}});
      next_end = next_end | (line_end[i][2:0] & {3{next[i]}});
      head_valid = head_valid | (head[i] & line_valid[i]);
      next_valid = next_valid | (next[i] & line_valid[i]);
    end
  end

  assign window_end = {next_end, head_end};

  // find the end for every start word
  // Each start word gets its own priority pick, so that the start pointer only
  // selects a result and the pointer loop stays near 13 gate levels.
  always_comb begin
    for (int o = 0; o < WORDS_PER_LINE; o++) begin
      stop[o][0] = window_end[o];
      stop[o][1] = !window_end[o] && window_end[o+1];
      stop[o][2] = !window_end[o] && !window_end[o+1] && window_end[o+2];
      stop[o][3] = !window_end[o] && !window_end[o+1] && !window_end[o+2];
      cut[o] = stop[o][3] && !window_end[o+3];
    end
  end

  // select the end position of the current start word
  always_comb begin
    end_at = '0;
    for (int o = 0; o < WORDS_PER_LINE; o++) begin
      for (int k = 0; k < 4; k++) begin
        end_at[o+k] = end_at[o+k] | (start[o] && stop[o][k]);
      end
    end
  end

  // decide line end and next-line need from the head line alone
  // A packet that finds no end in the rest of the head line needs the next line
  // whatever that line holds. Keeping its marks out of this decision also keeps
  // unknown values of a line that never arrived out of the pointer in simulation.
  always_comb begin
    line_done = 1'b0;
    needs_next = 1'b0;
    for (int o = WORDS_PER_LINE - 4; o < WORDS_PER_LINE; o++) begin
      head_clear[o] = 1'b1;
      for (int w = o; w < WORDS_PER_LINE - 1; w++) begin
        head_clear[o] = head_clear[o] && !head_end[w];
      end
      line_done = line_done | (start[o] && head_clear[o]);
      if (o > WORDS_PER_LINE - 4) begin
        needs_next = needs_next | (start[o] && head_clear[o] && !head_end[WORDS_PER_LINE-1]);
      end
    end
  end

  // step to the word after the end
  assign next_start = {end_at[WORDS_PER_LINE-2:0], 1'b0} | WORDS_PER_LINE'(end_at[WINDOW_WORDS-1:WORDS_PER_LINE-1]);

  // advance only over words that have arrived
  assign load = !packet_valid || packet_ready;
  assign advance = load && head_valid && (!needs_next || next_valid) && !restart;
  assign pop_line = (advance && line_done) ? head : '0;

  // update the start pointer
  // The data mux and rotate read their own copy of the pointer, so that their
  // fanout of some 500 loads stays out of the one-cycle pointer loop. The copy
  // is marked dont_touch because synthesis would otherwise join equal registers.
  assign restart_start = WORDS_PER_LINE'(1) << restart_pc[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= LINES'(1);
      start <= WORDS_PER_LINE'(1);
      data_head <= LINES'(1);
      data_start <= WORDS_PER_LINE'(1);
    end else if (restart) begin
      head <= LINES'(1);
      start <= restart_start;
      data_head <= LINES'(1);
      data_start <= restart_start;
    end else if (advance) begin
      start <= next_start;
      data_start <= next_start;
      if (line_done) begin
        head <= next;
        data_head <= data_next;
      end
    end
  end

  // follow the line address
  // The address loads through its own clock gate so that the pointer loop
  // drives one enable pin here instead of 27 multiplexers.
  assign line_pc_load = restart || (advance && line_done);

  ifu_clock_gate u_line_pc_gate (
    .clk(clk),
    .enable(line_pc_load),
    .scan_en(scan_en),
    .gated_clk(line_pc_clk)
  );

  always_ff @(posedge line_pc_clk) begin
    if (restart) begin
      line_pc <= restart_pc[31:5];
    end else begin
      line_pc <= line_pc + 27'd1;
    end
  end

  // encode length and cut for the packet
  always_comb begin
    packet_end = '0;
    packet_cut_next = 1'b0;
    start_word = '0;
    for (int o = 0; o < WORDS_PER_LINE; o++) begin
      packet_end = packet_end | (stop[o] & {4{data_start[o]}});
      packet_cut_next = packet_cut_next | (cut[o] && data_start[o]);
      start_word = start_word | (data_start[o] ? 3'(o) : 3'd0);
    end
  end

  assign last = {packet_end[3] || packet_end[2], packet_end[3] || packet_end[1]};

  // select head and next line data
  always_comb begin
    head_line = '0;
    next_words = '0;
    for (int i = 0; i < LINES; i++) begin
      head_line = head_line | (line_data[i] & {LINE_BITS{data_head[i]}});
      next_words = next_words | (line_data[i][95:0] & {96{data_next[i]}});
    end
  end

  // rotate the window to the start word
  assign window_words = {next_words, head_line};

  always_comb begin
    window_data = '0;
    for (int o = 0; o < WORDS_PER_LINE; o++) begin
      window_data = window_data | ({window_words[o+3], window_words[o+2], window_words[o+1], window_words[o]} & {128{data_start[o]}});
    end
  end

  // load the aligned packet
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      packet_valid <= 1'b0;
    end else if (load) begin
      packet_valid <= advance;
    end
  end

  ifu_clock_gate u_packet_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_words <= window_data;
    packet_last <= last;
    packet_cut <= packet_cut_next;
    packet_pc <= {line_pc, start_word};
  end

endmodule
