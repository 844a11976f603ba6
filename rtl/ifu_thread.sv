// Thread partition

module ifu_thread
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [THREAD_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [THREAD_SCAN_CHAINS-1:0] scan_out,
  input  logic cfg_enable,
  input  logic [31:2] cfg_start_pc,
  input  logic cfg_cache_enable,
  input  logic cfg_invalidate,
  output logic fr_valid,
  output logic [31:0] fr_pc,
  input  logic fr_take,
  output logic fr_flush,
  input  logic lb_valid,
  input  logic [LINE_BITS-1:0] lb_data,
  input  logic [LINE_EPOCH_BITS-1:0] lb_epoch,
  output logic [CREDIT_BITS-1:0] lb_credit,
  output logic init_busy,
  output logic pk_valid,
  output logic [PACKET_BITS-1:0] pk_data,
  output logic pk_hit,
  output logic pk_cached,
  input  logic pk_take,
  input  logic rd_valid,
  input  logic [31:0] rd_pc,
  input  logic iss_acc
);

  logic restart;
  logic restart_run;
  logic [31:2] restart_pc;

  logic dp_valid;
  logic [31:2] dp_pc;
  logic [2:0] dp_length;
  logic [4*OP_BITS-1:0] dp_ops;
  logic dp_illegal;
  logic dp_loop0_end;
  logic dp_loop1_end;
  logic dp_ready;

  logic [PACKET_BITS-1:0] read_packet;
  logic [27:0] read_tag;
  logic lookup_valid;
  logic [5:0] lookup_index;
  logic fill_valid;
  logic [5:0] fill_index;
  logic [PACKET_BITS-1:0] fill_packet;
  logic [27:0] fill_tag;

  logic [31:2] packet_pc;
  logic packet_loop0_end;
  logic packet_loop1_end;
  logic packet_illegal;
  logic [4*OP_BITS-1:0] packet_ops;
  logic loop_back;
  logic [31:2] loop_back_pc;
  logic pass;
  logic loop_clear;
  logic loop_restore;

  logic full;
  logic [1:0] push_slot;
  logic push_hit;
  logic push_cached;
  logic [PACKET_BITS-1:2] push_packet;
  logic buffer_clear;

  // scan stitching drives the chain outputs
  assign scan_out = '0;

  ifu_front u_front (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lb_valid(lb_valid),
    .lb_data(lb_data),
    .lb_epoch(lb_epoch),
    .lb_credit(lb_credit),
    .restart(restart),
    .restart_pc(restart_pc),
    .dp_valid(dp_valid),
    .dp_pc(dp_pc),
    .dp_length(dp_length),
    .dp_ops(dp_ops),
    .dp_illegal(dp_illegal),
    .dp_loop0_end(dp_loop0_end),
    .dp_loop1_end(dp_loop1_end),
    .dp_ready(dp_ready)
  );

  ifu_fetch_sequencer u_fetch_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .restart_run(restart_run),
    .restart_pc(restart_pc),
    .fr_valid(fr_valid),
    .fr_pc(fr_pc),
    .fr_take(fr_take),
    .fr_flush(fr_flush)
  );

  ifu_packet_select u_packet_select (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_enable(cfg_enable),
    .cfg_start_pc(cfg_start_pc),
    .cfg_cache_enable(cfg_cache_enable),
    .cfg_invalidate(cfg_invalidate),
    .rd_valid(rd_valid),
    .rd_target(rd_pc[31:2]),
    .dp_valid(dp_valid),
    .dp_pc(dp_pc),
    .dp_length(dp_length),
    .dp_ops(dp_ops),
    .dp_illegal(dp_illegal),
    .dp_loop0_end(dp_loop0_end),
    .dp_loop1_end(dp_loop1_end),
    .dp_ready(dp_ready),
    .read_packet(read_packet),
    .read_tag(read_tag),
    .init_busy(init_busy),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_packet(fill_packet),
    .fill_tag(fill_tag),
    .packet_pc(packet_pc),
    .packet_loop0_end(packet_loop0_end),
    .packet_loop1_end(packet_loop1_end),
    .packet_illegal(packet_illegal),
    .packet_ops(packet_ops),
    .loop_back(loop_back),
    .loop_back_pc(loop_back_pc),
    .pass(pass),
    .loop_clear(loop_clear),
    .loop_restore(loop_restore),
    .full(full),
    .push_hit(push_hit),
    .push_cached(push_cached),
    .push_packet(push_packet),
    .buffer_clear(buffer_clear),
    .restart(restart),
    .restart_run(restart_run),
    .restart_pc(restart_pc)
  );

  // the redirect index goes straight from the pins to the SRAMs
  ifu_packet_cache u_packet_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_invalidate(cfg_invalidate),
    .redirect_valid(rd_valid),
    .redirect_index(rd_pc[7:2]),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_packet(fill_packet),
    .fill_tag(fill_tag),
    .read_packet(read_packet),
    .read_tag(read_tag),
    .init_busy(init_busy)
  );

  ifu_loop_state u_loop_state (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(loop_clear),
    .restore(loop_restore),
    .restore_tag(rd_pc[1:0]),
    .packet_pc(packet_pc),
    .packet_loop0_end(packet_loop0_end),
    .packet_loop1_end(packet_loop1_end),
    .packet_illegal(packet_illegal),
    .packet_ops(packet_ops),
    .loop_back(loop_back),
    .loop_back_pc(loop_back_pc),
    .pass(pass),
    .pass_slot(push_slot),
    .iss_acc(iss_acc)
  );

  ifu_packet_buffer u_packet_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(buffer_clear),
    .push(pass),
    .push_packet(push_packet),
    .push_hit(push_hit),
    .push_cached(push_cached),
    .full(full),
    .push_slot(push_slot),
    .pk_take(pk_take),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_hit(pk_hit),
    .pk_cached(pk_cached)
  );

endmodule
