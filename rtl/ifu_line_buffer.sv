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
  output logic line_ready,

  input  logic [THREADS-1:0] fr_flush,
  input  logic [THREADS-1:0] dropping,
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
  logic spare_valid;
  logic [LINE_BITS-1:0] spare_data;
  logic [1:0] spare_tid;
  logic line_take;
  logic head_free;

  logic [THREADS-1:0][4:0] write_slot;
  logic [THREADS-1:0][4:0] read_slot;
  logic [THREADS-1:0][CREDIT_BITS-1:0] credit;
  logic [THREADS-1:0][LINE_EPOCH_BITS-1:0] epoch;

  logic head_drop;
  logic head_bypass;
  logic head_write;
  logic head_done;
  logic bypass_allowed;

  logic [THREADS-1:0] deliver_request;
  logic [THREADS-1:0] read_grant;
  logic [1:0] read_tid;
  logic [1:0] last_read_tid;
  logic read_issue;
  logic read_pending;
  logic [1:0] read_pending_tid;
  logic [LINE_EPOCH_BITS-1:0] read_pending_epoch;

  logic sram_enable;
  logic [6:0] sram_address;
  logic [LINE_BITS-1:0] sram_read_data;

  // accept a line while the spare entry is empty
  assign line_ready = ~spare_valid;
  assign line_take = line_valid & ~spare_valid;
  assign head_free = ~head_valid | head_done;

  // keep two entries behind the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | line_take;
        spare_valid <= 1'b0;
      end else if (line_take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head_data <= spare_data;
      head_tid <= spare_tid;
    end else if (head_free) begin
      head_data <= line_data;
      head_tid <= line_tid;
    end
    if (line_take) begin
      spare_data <= line_data;
      spare_tid <= line_tid;
    end
  end

  // pick the next delivery read
  for (genvar t = 0; t < THREADS; t++) begin : g_deliver
    assign deliver_request[t] = (buffered[t] != 6'd0) & (credit[t] != '0) & ~fr_flush[t];
  end

  ifu_top_round_robin u_round_robin (
    .request(deliver_request),
    .last(last_read_tid),
    .grant(read_grant),
    .index(read_tid),
    .found(read_issue)
  );

  // drop, bypass or write the head line
  assign head_drop = dropping[head_tid] | fr_flush[head_tid];
  assign bypass_allowed = (buffered[head_tid] == 6'd0) & (credit[head_tid] != '0) & ~read_pending;
  assign head_bypass = head_valid & ~head_drop & bypass_allowed;
  assign head_write = head_valid & ~head_drop & ~bypass_allowed & ~read_issue;
  assign head_done = head_valid & (head_drop | bypass_allowed | ~read_issue);

  for (genvar t = 0; t < THREADS; t++) begin : g_returned
    assign line_returned[t] = head_done & (head_tid == 2'(t));
  end

  // a delivery read has the arrays before a write
  assign sram_enable = read_issue | head_write;
  assign sram_address = read_issue ? {read_tid, read_slot[read_tid]} : {head_tid, write_slot[head_tid]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_sram
    ifu_line_sram u_line_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(sram_enable),
      .write(~read_issue),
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
