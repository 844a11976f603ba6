// Thread scheduler and issue register

module ifu_issue_scheduler
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [THREADS-1:0] pk_valid,
  input  logic [THREADS-1:0][PACKET_BITS-1:0] pk_data,
  input  logic [THREADS-1:0] pk_hit,
  input  logic [THREADS-1:0] pk_cached,
  output logic [THREADS-1:0] pk_take,

  input  logic [THREADS-1:0] rd_valid,
  input  logic redirect_valid,
  input  logic [1:0] redirect_tid,

  output logic issue_valid,
  output logic [PACKET_BITS-1:0] issue_packet,
  output logic [1:0] issue_tid,
  input  logic issue_ready,

  output logic [THREADS-1:0] iss_acc,
  output logic accepted,
  output logic accepted_cached
);

  logic issue_cached;
  logic issue_free;
  logic [THREADS-1:0] candidate;
  logic [THREADS-1:0] hit_candidate;
  logic [THREADS-1:0] turn_grant;
  logic [1:0] turn_tid;
  logic turn_found;
  logic [1:0] last_tid;
  logic [THREADS-1:0] grant;
  logic [1:0] grant_tid;
  logic [1:0] hit_tid;

  // skip a thread whose redirect is in its partition
  assign candidate = pk_valid & ~rd_valid;
  assign hit_candidate = candidate & pk_hit;

  ifu_top_round_robin u_round_robin (
    .request(candidate),
    .last(last_tid),
    .grant(turn_grant),
    .index(turn_tid),
    .found(turn_found)
  );

  // serve the packet of a redirect that hit first
  always_comb begin
    hit_tid = 2'd0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (hit_candidate[t]) begin
        hit_tid = 2'(t);
      end
    end
  end

  assign grant_tid = (hit_candidate != '0) ? hit_tid : turn_tid;
  assign grant = (hit_candidate != '0) ? (THREADS'(1) << hit_tid) : turn_grant;

  // keep the late port inputs to a few gates
  assign issue_free = ~issue_valid | issue_ready;

  for (genvar t = 0; t < THREADS; t++) begin : g_take
    assign pk_take[t] = grant[t] & issue_free & ~(redirect_valid & (redirect_tid == 2'(t)));
  end

  // load the issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      last_tid <= 2'd3;
    end else if (issue_free) begin
      issue_valid <= pk_take != '0;

      // Move the turn past a thread whose take the redirect port blocked too.
      // Its packet is discarded by that redirect, and a turn that stayed would
      // grant it again while other threads wait.
      if ((hit_candidate == '0) && turn_found) begin
        last_tid <= turn_tid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free) begin
      issue_packet <= pk_data[grant_tid];
      issue_tid <= grant_tid;
      issue_cached <= pk_cached[grant_tid];
    end
  end

  // report acceptances one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_acc <= '0;
      accepted <= 1'b0;
      accepted_cached <= 1'b0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        iss_acc[t] <= issue_valid & issue_ready & (issue_tid == 2'(t));
      end
      accepted <= issue_valid & issue_ready;
      accepted_cached <= issue_valid & issue_ready & issue_cached;
    end
  end

endmodule
