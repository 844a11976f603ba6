// Instruction front end top level

module ifu_top
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic hclk,
  // The slave also samples hresetn as data, to record an access made at the edges before its reset is released.
  // verilator lint_off SYNCASYNCNET
  input  logic hresetn,
  // verilator lint_on SYNCASYNCNET
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  output logic fetch_valid,
  output logic [31:0] fetch_pc,
  output logic [1:0] fetch_tid,
  input  logic fetch_ready,

  input  logic line_valid,
  input  logic [LINE_BITS-1:0] line_data,
  input  logic [1:0] line_tid,
  output logic line_ready,

  output logic issue_valid,
  output logic [PACKET_BITS-1:0] issue_packet,
  output logic [1:0] issue_tid,
  input  logic issue_ready,

  input  logic redirect_valid,
  input  logic [31:0] redirect_pc,
  input  logic [1:0] redirect_tid,

  input  logic scan_en,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_hclk_n;
  logic fabric_rst_clk_n;

  logic [THREADS-1:0] cfg_enable;
  logic [THREADS-1:0][31:2] cfg_start_pc;
  logic [THREADS-1:0] thread_cache_enable;
  logic cfg_invalidate;
  logic [5:0] fetch_lead;

  logic [THREADS-1:0] fr_valid;
  logic [THREADS-1:0][31:0] fr_pc;
  logic [THREADS-1:0] fr_take;
  logic [THREADS-1:0] fr_flush;
  logic [THREADS-1:0] dropping;
  logic [THREADS-1:0] last_dropped;
  logic [THREADS-1:0] line_returned;
  logic [THREADS-1:0][5:0] buffered;

  logic [THREADS-1:0] lb_valid;
  logic [LINE_BITS-1:0] lb_data;
  logic [LINE_EPOCH_BITS-1:0] lb_epoch;
  logic [THREADS-1:0][CREDIT_BITS-1:0] lb_credit;
  logic [THREADS-1:0] init_busy;

  logic [THREADS-1:0] pk_valid;
  logic [THREADS-1:0][PACKET_BITS-1:0] pk_data;
  logic [THREADS-1:0] pk_hit;
  logic [THREADS-1:0] pk_cached;
  logic [THREADS-1:0] pk_take;
  logic [THREADS-1:0] rd_valid;
  logic [31:0] rd_pc;
  logic [THREADS-1:0] iss_acc;
  logic accepted;
  logic accepted_cached;

  logic fetch_valid_raw;
  logic issue_valid_raw;
  logic hreadyout_raw;

  logic request;
  logic offer;
  logic acknowledge;
  logic joined;
  logic [9:0] access_index;
  logic access_write;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  // synchronize each reset into both clocks
  ifu_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  ifu_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst_sync_n(fabric_rst_n)
  );

  ifu_reset_sync u_core_reset_on_hclk (
    .clk(hclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_hclk_n)
  );

  ifu_reset_sync u_fabric_reset_on_clk (
    .clk(clk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst_sync_n(fabric_rst_clk_n)
  );

  // close every handshake output while its domain is in reset
  assign fetch_valid = fetch_valid_raw & core_rst_n;
  // the line buffer takes a line at every edge out of the core reset
  assign line_ready = core_rst_n;
  assign issue_valid = issue_valid_raw & core_rst_n;
  assign hreadyout = hreadyout_raw & fabric_rst_n;

  // tie off the top's own scan chains
  assign scan_out[SCAN_CHAINS-1:THREADS*THREAD_SCAN_CHAINS] = '0;

  ifu_fetch_arbiter u_fetch_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .fr_valid(fr_valid),
    .fr_pc(fr_pc),
    .fr_flush(fr_flush),
    .fr_take(fr_take),
    .fetch_lead(fetch_lead),
    .buffered(buffered),
    .line_returned(line_returned),
    .dropping(dropping),
    .last_dropped(last_dropped),
    .fetch_valid(fetch_valid_raw),
    .fetch_pc(fetch_pc),
    .fetch_tid(fetch_tid),
    .fetch_ready(fetch_ready)
  );

  ifu_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_data(line_data),
    .line_tid(line_tid),
    .fr_flush(fr_flush),
    .dropping(dropping),
    .last_dropped(last_dropped),
    .line_returned(line_returned),
    .buffered(buffered),
    .lb_credit(lb_credit),
    .lb_valid(lb_valid),
    .lb_data(lb_data),
    .lb_epoch(lb_epoch)
  );

  ifu_issue_scheduler u_issue_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .pk_valid(pk_valid),
    .pk_data(pk_data),
    .pk_hit(pk_hit),
    .pk_cached(pk_cached),
    .pk_take(pk_take),
    .rd_valid(rd_valid),
    .redirect_valid(redirect_valid),
    .redirect_tid(redirect_tid),
    .issue_valid(issue_valid_raw),
    .issue_packet(issue_packet),
    .issue_tid(issue_tid),
    .issue_ready(issue_ready),
    .iss_acc(iss_acc),
    .accepted(accepted),
    .accepted_cached(accepted_cached)
  );

  ifu_redirect_input u_redirect_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .redirect_valid(redirect_valid),
    .redirect_pc(redirect_pc),
    .redirect_tid(redirect_tid),
    .rd_valid(rd_valid),
    .rd_pc(rd_pc)
  );

  ifu_config_regs u_config_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_clk_n),
    .request(request),
    .offer(offer),
    .access_index(access_index),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .acknowledge(acknowledge),
    .joined(joined),
    .access_read_data(access_read_data),
    .init_busy(init_busy),
    .accepted(accepted),
    .accepted_cached(accepted_cached),
    .cfg_enable(cfg_enable),
    .thread_cache_enable(thread_cache_enable),
    .cfg_invalidate(cfg_invalidate),
    .cfg_start_pc(cfg_start_pc),
    .fetch_lead(fetch_lead)
  );

  ifu_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(fabric_rst_n),
    .core_rst_n(core_rst_hclk_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .ready_out(hreadyout_raw),
    .hresp(hresp),
    .hrdata(hrdata),
    .request(request),
    .offer(offer),
    .access_index(access_index),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .acknowledge(acknowledge),
    .joined(joined),
    .access_read_data(access_read_data)
  );

  // thread partitions
  ifu_thread u_thread0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(scan_out[5:0]),
    .cfg_enable(cfg_enable[0]),
    .cfg_start_pc(cfg_start_pc[0]),
    .cfg_cache_enable(thread_cache_enable[0]),
    .cfg_invalidate(cfg_invalidate),
    .fr_valid(fr_valid[0]),
    .fr_pc(fr_pc[0]),
    .fr_take(fr_take[0]),
    .fr_flush(fr_flush[0]),
    .lb_valid(lb_valid[0]),
    .lb_data(lb_data),
    .lb_epoch(lb_epoch),
    .lb_credit(lb_credit[0]),
    .init_busy(init_busy[0]),
    .pk_valid(pk_valid[0]),
    .pk_data(pk_data[0]),
    .pk_hit(pk_hit[0]),
    .pk_cached(pk_cached[0]),
    .pk_take(pk_take[0]),
    .rd_valid(rd_valid[0]),
    .rd_pc(rd_pc),
    .iss_acc(iss_acc[0])
  );

  ifu_thread u_thread1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(scan_out[11:6]),
    .cfg_enable(cfg_enable[1]),
    .cfg_start_pc(cfg_start_pc[1]),
    .cfg_cache_enable(thread_cache_enable[1]),
    .cfg_invalidate(cfg_invalidate),
    .fr_valid(fr_valid[1]),
    .fr_pc(fr_pc[1]),
    .fr_take(fr_take[1]),
    .fr_flush(fr_flush[1]),
    .lb_valid(lb_valid[1]),
    .lb_data(lb_data),
    .lb_epoch(lb_epoch),
    .lb_credit(lb_credit[1]),
    .init_busy(init_busy[1]),
    .pk_valid(pk_valid[1]),
    .pk_data(pk_data[1]),
    .pk_hit(pk_hit[1]),
    .pk_cached(pk_cached[1]),
    .pk_take(pk_take[1]),
    .rd_valid(rd_valid[1]),
    .rd_pc(rd_pc),
    .iss_acc(iss_acc[1])
  );

  ifu_thread u_thread2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(scan_out[17:12]),
    .cfg_enable(cfg_enable[2]),
    .cfg_start_pc(cfg_start_pc[2]),
    .cfg_cache_enable(thread_cache_enable[2]),
    .cfg_invalidate(cfg_invalidate),
    .fr_valid(fr_valid[2]),
    .fr_pc(fr_pc[2]),
    .fr_take(fr_take[2]),
    .fr_flush(fr_flush[2]),
    .lb_valid(lb_valid[2]),
    .lb_data(lb_data),
    .lb_epoch(lb_epoch),
    .lb_credit(lb_credit[2]),
    .init_busy(init_busy[2]),
    .pk_valid(pk_valid[2]),
    .pk_data(pk_data[2]),
    .pk_hit(pk_hit[2]),
    .pk_cached(pk_cached[2]),
    .pk_take(pk_take[2]),
    .rd_valid(rd_valid[2]),
    .rd_pc(rd_pc),
    .iss_acc(iss_acc[2])
  );

  ifu_thread u_thread3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(scan_out[23:18]),
    .cfg_enable(cfg_enable[3]),
    .cfg_start_pc(cfg_start_pc[3]),
    .cfg_cache_enable(thread_cache_enable[3]),
    .cfg_invalidate(cfg_invalidate),
    .fr_valid(fr_valid[3]),
    .fr_pc(fr_pc[3]),
    .fr_take(fr_take[3]),
    .fr_flush(fr_flush[3]),
    .lb_valid(lb_valid[3]),
    .lb_data(lb_data),
    .lb_epoch(lb_epoch),
    .lb_credit(lb_credit[3]),
    .init_busy(init_busy[3]),
    .pk_valid(pk_valid[3]),
    .pk_data(pk_data[3]),
    .pk_hit(pk_hit[3]),
    .pk_cached(pk_cached[3]),
    .pk_take(pk_take[3]),
    .rd_valid(rd_valid[3]),
    .rd_pc(rd_pc),
    .iss_acc(iss_acc[3])
  );

endmodule
