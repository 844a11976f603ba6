// Hardware loop state

module ifu_loop_state
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic restore,
  input  logic [1:0] restore_tag,
  input  logic [31:2] packet_pc,
  input  logic packet_loop0_end,
  input  logic packet_loop1_end,
  input  logic packet_illegal,
  input  op_t [3:0] packet_ops,
  output logic loop_back,
  output logic [31:2] loop_back_pc,
  input  logic pass,
  input  logic [1:0] pass_slot,
  input  logic iss_acc
);

  typedef struct packed {
    logic [31:2] start0;
    logic [13:0] count0;
    logic [31:2] start1;
    logic [13:0] count1;
  } loop_t;

  loop_t speculative;
  loop_t committed;
  loop_t after;
  loop_t acked;
  loop_t recorded [4];
  loop_t history [4];
  logic [3:0] recorded_current;
  logic [1:0] ack_tag;

  logic end0;
  logic back0;
  logic end1_seen;
  logic end1;
  logic back1;
  logic setup0;
  logic setup1;
  logic [3:0][31:2] slot_start;
  logic [3:0] slot_setup;
  logic [31:2] start0;
  logic [31:2] start1;
  logic [13:0] count0;
  logic [13:0] count1;
  logic [3:0] record_load;
  logic [3:0] record_clk;
  logic [3:0] history_load;
  logic [3:0] history_clk;

  // loop ends use the state from before the packet
  assign end0 = packet_loop0_end && speculative.count0 != 14'd0;
  assign back0 = packet_loop0_end && speculative.count0[13:1] != 13'd0;
  assign end1_seen = packet_loop1_end && !back0;
  assign end1 = end1_seen && speculative.count1 != 14'd0;
  assign back1 = end1_seen && speculative.count1[13:1] != 13'd0;

  assign loop_back = back0 || back1;
  assign loop_back_pc = back0 ? speculative.start0 : speculative.start1;

  // Add every slot's start offset before the setup is known. The cached
  // packet arrives late from the SRAM, so the adders run beside the search.
  for (genvar slot = 0; slot < 4; slot++) begin : g_start
    assign slot_start[slot] = packet_pc + {{19{packet_ops[slot].imm[24]}}, packet_ops[slot].imm[24:14]};
    assign slot_setup[slot] = packet_ops[slot].valid && packet_ops[slot].unit == UNIT_LOOP && !packet_illegal;
  end

  // find the last setup of each loop
  always_comb begin
    setup0 = 1'b0;
    setup1 = 1'b0;
    start0 = speculative.start0;
    start1 = speculative.start1;
    count0 = '0;
    count1 = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_setup[slot]) begin
        if (packet_ops[slot].opcode[0]) begin
          setup1 = 1'b1;
          start1 = slot_start[slot];
          count1 = packet_ops[slot].imm[13:0];
        end else begin
          setup0 = 1'b1;
          start0 = slot_start[slot];
          count0 = packet_ops[slot].imm[13:0];
        end
      end
    end
  end

  // state after the packet
  always_comb begin
    after = speculative;

    if (end0) begin
      after.count0 = speculative.count0 - 14'd1;
    end

    if (end1) begin
      after.count1 = speculative.count1 - 14'd1;
    end

    if (setup0) begin
      after.start0 = start0;
      after.count0 = count0;
    end

    if (setup1) begin
      after.start1 = start1;
      after.count1 = count1;
    end
  end

  // record the state after each passed packet in the slot of its issue tag
  for (genvar i = 0; i < 4; i++) begin : g_record
    assign record_load[i] = pass && pass_slot == 2'(i);

    ifu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(record_load[i]),
      .scan_en(scan_en),
      .gated_clk(record_clk[i])
    );

    loop_t entry;

    always_ff @(posedge record_clk[i]) begin
      entry <= after;
    end

    assign recorded[i] = entry;
  end

  // Packets taken before a redirect or a restart are acknowledged later
  // and must leave the committed state alone, so their records go stale.
  always_ff @(posedge clk) begin
    if (!rst_n || clear || restore) begin
      recorded_current <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (record_load[i]) begin
          recorded_current[i] <= 1'b1;
        end
      end
    end
  end

  // acknowledge in take order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_tag <= '0;
    end else if (iss_acc) begin
      ack_tag <= ack_tag + 2'd1;
    end
  end

  assign acked = recorded_current[ack_tag] ? recorded[ack_tag] : committed;

  // history of the committed state by issue tag
  for (genvar i = 0; i < 4; i++) begin : g_history
    assign history_load[i] = iss_acc && ack_tag == 2'(i);

    ifu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(history_load[i]),
      .scan_en(scan_en),
      .gated_clk(history_clk[i])
    );

    loop_t entry;

    always_ff @(posedge history_clk[i]) begin
      entry <= acked;
    end

    assign history[i] = entry;
  end

  // speculative and committed state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      speculative <= '0;
      committed <= '0;
    end else if (restore) begin
      speculative <= history[restore_tag];
      committed <= history[restore_tag];
    end else begin
      if (pass) begin
        speculative <= after;
      end
      if (iss_acc) begin
        committed <= acked;
      end
    end
  end

endmodule
