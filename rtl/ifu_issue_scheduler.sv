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
  logic [1:0] last_tid;

  logic [THREADS-1:0] first_turn;
  logic [1:0] first_turn_tid;
  logic first_turn_found;
  logic [THREADS-1:0] first_hit;
  logic first_from_hit;
  logic [THREADS-1:0] first_grant;
  logic [1:0] first_tid;
  logic first_found;

  logic [THREADS-1:0] rest;
  logic [THREADS-1:0] second_turn;
  logic [1:0] second_turn_tid;
  logic second_turn_found;
  logic [THREADS-1:0] second_hit;
  logic second_from_hit;
  logic [THREADS-1:0] second_grant;
  logic [1:0] second_tid;
  logic second_found;

  logic [THREADS-1:0][THREADS-1:0] redirected_take;
  logic blocked;
  logic [PACKET_BITS-1:0] first_packet;
  logic [PACKET_BITS-1:0] second_packet;

  function automatic logic [1:0] lowest(logic [THREADS-1:0] request);
    lowest = 2'd0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (request[t]) begin
        lowest = 2'(t);
      end
    end
  endfunction

  // skip a thread whose redirect is in its partition
  assign candidate = pk_valid & ~rd_valid;

  // first choice: a redirect's packet that hit, else the turn
  ifu_top_round_robin u_first_turn (
    .request(candidate),
    .last(last_tid),
    .grant(first_turn),
    .index(first_turn_tid),
    .found(first_turn_found)
  );

  assign first_hit = candidate & pk_hit;
  assign first_from_hit = first_hit != '0;
  assign first_tid = first_from_hit ? lowest(first_hit) : first_turn_tid;
  assign first_grant = first_from_hit ? (THREADS'(1) << lowest(first_hit)) : first_turn;
  assign first_found = first_from_hit | first_turn_found;

  // second choice, the same order without the first choice's thread
  assign rest = candidate & ~first_grant;

  ifu_top_round_robin u_second_turn (
    .request(rest),
    .last(last_tid),
    .grant(second_turn),
    .index(second_turn_tid),
    .found(second_turn_found)
  );

  assign second_hit = rest & pk_hit;
  assign second_from_hit = second_hit != '0;
  assign second_tid = second_from_hit ? lowest(second_hit) : second_turn_tid;
  assign second_grant = second_from_hit ? (THREADS'(1) << lowest(second_hit)) : second_turn;
  assign second_found = second_from_hit | second_turn_found;

  // Serve the second choice when a redirect of the first choice's thread is sampled at
  // this edge. That redirect discards the packet, and the redirect port is a late input,
  // so it only selects between two choices made without it.
  // The takes for each thread the redirect may name are formed from the early signals,
  // and the port inputs select among them last.
  for (genvar t = 0; t < THREADS; t++) begin : g_take
    for (genvar u = 0; u < THREADS; u++) begin : g_named
      if (u == t) begin : g_own
        assign redirected_take[t][u] = 1'b0;
      end else begin : g_other
        assign redirected_take[t][u] = first_grant[u] ? second_grant[t] : first_grant[t];
      end
    end

    assign pk_take[t] = issue_free & (redirect_valid ? redirected_take[t][redirect_tid] : first_grant[t]);
  end

  assign blocked = redirect_valid & first_grant[redirect_tid];

  // keep the late port inputs to a few gates
  assign issue_free = ~issue_valid | issue_ready;
  assign first_packet = pk_data[first_tid];
  assign second_packet = pk_data[second_tid];

  // load the issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      last_tid <= 2'd3;
    end else if (issue_free) begin
      issue_valid <= pk_take != '0;

      // Move the turn to a thread served in its turn, and past a thread whose take the
      // redirect port blocked in its turn.
      if (!blocked) begin
        if (first_found && !first_from_hit) begin
          last_tid <= first_tid;
        end
      end else if (second_found && !second_from_hit) begin
        last_tid <= second_tid;
      end else if (!first_from_hit) begin
        last_tid <= first_tid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free) begin
      issue_packet <= blocked ? second_packet : first_packet;
      issue_tid <= blocked ? second_tid : first_tid;
      issue_cached <= blocked ? pk_cached[second_tid] : pk_cached[first_tid];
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
