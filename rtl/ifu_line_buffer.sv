// Line buffer and line delivery

module ifu_line_buffer
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic line_valid,
  input  logic [LINE_BITS-1:0] line_data,
  input  logic [1:0] line_tid,

  input  logic [THREADS-1:0] fr_flush,
  input  logic [THREADS-1:0] dropping,
  input  logic [THREADS-1:0] last_dropped,
  output logic [THREADS-1:0] line_returned,
  output logic [THREADS-1:0][5:0] buffered,

  input  logic [THREADS-1:0][CREDIT_BITS-1:0] lb_credit,
  output logic [THREADS-1:0] lb_valid,
  output logic [LINE_BITS-1:0] lb_data,
  output logic [LINE_EPOCH_BITS-1:0] lb_epoch
);

  logic head_valid;
  logic [LINE_BITS-1:0] head_data;
  logic [1:0] head_tid;

  logic [THREADS-1:0][4:0] write_slot;
  logic [THREADS-1:0][4:0] read_slot;
  logic [THREADS-1:0][CREDIT_BITS-1:0] credit;
  logic [THREADS-1:0][LINE_EPOCH_BITS-1:0] epoch;

  logic head_drop;
  logic head_bypass;
  logic head_write;
  logic bypass_allowed;
  logic [THREADS-1:0] bypass_ready;
  logic offered_bypass;

  logic [THREADS-1:0] deliver_request;
  logic [THREADS-1:0] read_grant;
  logic [1:0] read_tid;
  logic [1:0] last_read_tid;
  logic read_found;
  logic read_issue;
  logic read_pending;
  logic [1:0] read_pending_tid;
  logic [LINE_EPOCH_BITS-1:0] read_pending_epoch;

  logic sram_enable;
  logic [6:0] sram_address;
  logic [LINE_BITS-1:0] sram_read_data;

  // Take the offered line at every edge into the head register, which is done with it
  // in one cycle, so the line-return port never holds a line back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      head_data <= line_data;
      head_tid <= line_tid;
    end
  end

  // drop, bypass or write the head line
  assign head_drop = dropping[head_tid] | fr_flush[head_tid];
  assign bypass_allowed = (buffered[head_tid] == 6'd0) & (credit[head_tid] != '0) & ~read_pending;
  assign head_bypass = head_valid & ~head_drop & bypass_allowed;
  assign head_write = head_valid & ~head_drop & ~bypass_allowed;

  for (genvar t = 0; t < THREADS; t++) begin : g_returned
    assign line_returned[t] = head_valid & (head_tid == 2'(t));
  end

  // pick the next delivery read
  for (genvar t = 0; t < THREADS; t++) begin : g_deliver
    assign deliver_request[t] = (buffered[t] != 6'd0) & (credit[t] != '0) & ~fr_flush[t];
    assign bypass_ready[t] = (buffered[t] == 6'd0) & (credit[t] != '0)
                             & (~dropping[t] | (last_dropped[t] & head_valid & (head_tid == 2'(t))));
  end

  ifu_top_round_robin u_round_robin (
    .request(deliver_request),
    .last(last_read_tid),
    .grant(read_grant),
    .index(read_tid),
    .found(read_found)
  );

  // A write of the head line has the arrays before a delivery read, and no read starts
  // while a line is taken that can bypass at the next edge, so that the line bus is free
  // for it. A thread's last dropped line at the head leaves it free to bypass.
  assign offered_bypass = line_valid & bypass_ready[line_tid];
  assign read_issue = read_found & ~head_write & ~offered_bypass;

  // each cycle the arrays take one write or one read
  assign sram_enable = read_issue | head_write;
  assign sram_address = head_write ? {head_tid, write_slot[head_tid]} : {read_tid, read_slot[read_tid]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_sram
    ifu_line_sram u_line_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(sram_enable),
      .write(head_write),
      .address(sram_address),
      .write_data(head_data[bank*64 +: 64]),
      .read_data(sram_read_data[bank*64 +: 64])
    );
  end

  // keep each thread's queue, credits and epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      buffered <= '0;
      credit <= '{default: CREDIT_BITS'(ALIGN_QUEUE_LINES)};
      epoch <= '0;
      last_read_tid <= 2'd3;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic written;
        logic read;
        logic sent;

        written = head_write & (head_tid == 2'(t));
        read = read_issue & read_grant[t];
        sent = read | (head_bypass & (head_tid == 2'(t)));

        // empty the queue and advance the epoch on a flush
        if (fr_flush[t]) begin
          write_slot[t] <= 5'd0;
          read_slot[t] <= 5'd0;
          buffered[t] <= 6'd0;
          epoch[t] <= epoch[t] + 1'b1;
        end else begin
          write_slot[t] <= write_slot[t] + 5'(written);
          read_slot[t] <= read_slot[t] + 5'(read);
          buffered[t] <= buffered[t] + 6'(written) - 6'(read);
        end
        credit[t] <= credit[t] + lb_credit[t] - CREDIT_BITS'(sent);
      end
      if (read_issue) begin
        last_read_tid <= read_tid;
      end
    end
  end

  // deliver a read line one edge after the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      lb_valid <= '0;
    end else begin
      read_pending <= read_issue;
      for (int t = 0; t < THREADS; t++) begin
        lb_valid[t] <= (read_pending & (read_pending_tid == 2'(t))) | (head_bypass & (head_tid == 2'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pending_tid <= read_tid;
      read_pending_epoch <= epoch[read_tid];
    end
    if (read_pending) begin
      lb_data <= sram_read_data;
      lb_epoch <= read_pending_epoch;
    end else if (head_bypass) begin
      lb_data <= head_data;
      lb_epoch <= epoch[head_tid];
    end
  end

endmodule
