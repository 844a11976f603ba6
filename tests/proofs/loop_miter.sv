// Loop state miter

module loop_miter
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic restore,
  input  logic [1:0] restore_tag,
  input  logic [31:2] packet_pc,
  input  logic packet_loop0_end,
  input  logic packet_loop1_end,
  input  logic packet_illegal,
  input  op_t [3:0] packet_ops,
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

  typedef struct packed {
    logic loop_back;
    logic [31:2] loop_back_pc;
    loop_t speculative;
    loop_t committed;
    loop_t [3:0] recorded;
    loop_t [3:0] history;
    logic [3:0] recorded_current;
    logic [1:0] ack_tag;
  } side_t;

  side_t original;
  side_t mutant;

  loop_original u_original (
    .clk, .rst_n, .scan_en(1'b0), .clear, .restore, .restore_tag, .packet_pc,
    .packet_loop0_end, .packet_loop1_end, .packet_illegal, .packet_ops,
    .loop_back(original.loop_back), .loop_back_pc(original.loop_back_pc),
    .pass, .pass_slot, .iss_acc,
    .state_speculative(original.speculative), .state_committed(original.committed),
    .state_recorded(original.recorded), .state_history(original.history),
    .state_recorded_current(original.recorded_current), .state_ack_tag(original.ack_tag)
  );

  loop_mutant u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .clear, .restore, .restore_tag, .packet_pc,
    .packet_loop0_end, .packet_loop1_end, .packet_illegal, .packet_ops,
    .loop_back(mutant.loop_back), .loop_back_pc(mutant.loop_back_pc),
    .pass, .pass_slot, .iss_acc,
    .state_speculative(mutant.speculative), .state_committed(mutant.committed),
    .state_recorded(mutant.recorded), .state_history(mutant.history),
    .state_recorded_current(mutant.recorded_current), .state_ack_tag(mutant.ack_tag)
  );

  // start1 may differ only while count1 is 0
  function automatic logic related(loop_t a, loop_t b);
    return a.start0 == b.start0 && a.count0 == b.count0 && a.count1 == b.count1
           && (a.start1 == b.start1 || a.count1 == 14'd0);
  endfunction

  logic state_related;

  always_comb begin
    state_related = related(original.speculative, mutant.speculative)
                    && related(original.committed, mutant.committed)
                    && original.recorded_current == mutant.recorded_current
                    && original.ack_tag == mutant.ack_tag;
    for (int i = 0; i < 4; i++) begin
      state_related = state_related && related(original.recorded[i], mutant.recorded[i])
                      && related(original.history[i], mutant.history[i]);
    end
  end

  // power up alike
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (original.speculative == mutant.speculative && original.committed == mutant.committed
              && original.recorded == mutant.recorded && original.history == mutant.history
              && original.recorded_current == mutant.recorded_current
              && original.ack_tag == mutant.ack_tag);
    end
  end

  always_comb begin
    state_check: assert (state_related);
    loop_back_check: assert (original.loop_back == mutant.loop_back);
`ifdef ANY_CYCLE_PC
    any_cycle_pc_check: assert (original.loop_back_pc == mutant.loop_back_pc);
`else
    loop_back_pc_check: assert (!original.loop_back || original.loop_back_pc == mutant.loop_back_pc);
`endif
  end

endmodule
