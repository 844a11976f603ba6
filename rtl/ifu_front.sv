// Thread front end

module ifu_front
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic lb_valid,
  input  logic [LINE_BITS-1:0] lb_data,
  input  logic [LINE_EPOCH_BITS-1:0] lb_epoch,
  output logic [CREDIT_BITS-1:0] lb_credit,
  input  logic restart,
  input  logic [31:2] restart_pc,
  output logic dp_valid,
  output logic [31:2] dp_pc,
  output logic [2:0] dp_length,
  output logic [4*OP_BITS-1:0] dp_ops,
  output logic dp_illegal,
  output logic dp_loop0_end,
  output logic dp_loop1_end,
  input  logic dp_ready
);

  localparam int LINES = ALIGN_QUEUE_LINES;

  logic [LINE_EPOCH_BITS-1:0] line_epoch;
  logic line_accept;
  logic line_stale;
  logic [LINES-1:0][LINE_BITS-1:0] line_data;
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] pop_line;
  logic [CREDIT_BITS-1:0] occupied;
  logic [CREDIT_BITS-1:0] freed;

  logic packet_valid;
  logic packet_ready;
  logic [3:0][31:0] packet_words;
  logic [1:0] packet_last;
  logic packet_cut;
  logic [31:2] packet_pc;

  logic [3:0] slot_word;
  logic [3:0] slot_sub;
  logic [3:0][12:0] sub_code;
  logic [3:0][3:0] sub_unit;
  logic ops_cut;
  op_t [3:0] slot_op;
  logic [3:0] slot_illegal;
  logic illegal;
  op_t first_op;
  logic decoded_clk;

  // count restarts as line epochs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_epoch <= '0;
    end else if (restart) begin
      line_epoch <= line_epoch + 1'b1;
    end
  end

  // accept current lines only
  assign line_accept = lb_valid && lb_epoch == line_epoch && !restart;
  assign line_stale = lb_valid && !line_accept;

  ifu_align_queue #(
    .LINES(LINES)
  ) u_align_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(line_accept),
    .push_data(lb_data),
    .pop_line(pop_line),
    .clear(restart),
    .line_data(line_data),
    .line_valid(line_valid)
  );

  // return freed entries as credits
  always_comb begin
    occupied = '0;
    for (int i = 0; i < LINES; i++) begin
      occupied = occupied + CREDIT_BITS'(line_valid[i]);
    end
  end

  always_comb begin
    if (restart) begin
      freed = occupied + CREDIT_BITS'(lb_valid);
    end else begin
      freed = CREDIT_BITS'(|pop_line) + CREDIT_BITS'(line_stale);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_credit <= '0;
    end else begin
      lb_credit <= freed;
    end
  end

  ifu_aligner #(
    .LINES(LINES)
  ) u_aligner (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(restart),
    .restart_pc(restart_pc),
    .line_data(line_data),
    .line_valid(line_valid),
    .pop_line(pop_line),
    .packet_ready(packet_ready),
    .packet_valid(packet_valid),
    .packet_words(packet_words),
    .packet_last(packet_last),
    .packet_cut(packet_cut),
    .packet_pc(packet_pc)
  );

  ifu_duplex_expander u_duplex_expander (
    .words(packet_words),
    .last(packet_last),
    .slot_word(slot_word),
    .slot_sub(slot_sub),
    .sub_code(sub_code),
    .sub_unit(sub_unit),
    .ops_cut(ops_cut)
  );

  for (genvar k = 0; k < 4; k++) begin : g_slot
    ifu_slot_decoder u_slot_decoder (
      .use_word(slot_word[k]),
      .use_sub(slot_sub[k]),
      .word(packet_words[k]),
      .sub_code(sub_code[k]),
      .sub_unit(sub_unit[k]),
      .op(slot_op[k]),
      .illegal(slot_illegal[k])
    );
  end

  // mark illegal packets in slot 0
  assign illegal = packet_cut || ops_cut || |slot_illegal;

  always_comb begin
    first_op = slot_op[0];
    if (illegal) begin
      first_op.unit = UNIT_ILLEGAL;
    end
  end

  // load the decoded packet
  assign packet_ready = !dp_valid || dp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      dp_valid <= 1'b0;
    end else if (packet_ready) begin
      dp_valid <= packet_valid;
    end
  end

  ifu_clock_gate u_decoded_gate (
    .clk(clk),
    .enable(packet_ready),
    .scan_en(scan_en),
    .gated_clk(decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    dp_pc <= packet_pc;
    dp_length <= {1'b0, packet_last} + 3'd1;
    dp_ops <= {slot_op[3], slot_op[2], slot_op[1], first_op};
    dp_illegal <= illegal;
    dp_loop0_end <= !illegal && packet_last != 2'd0 && packet_words[0][15:14] == PARSE_LOOP_END;
    dp_loop1_end <= !illegal && packet_last[1] && packet_words[1][15:14] == PARSE_LOOP_END;
  end

endmodule
