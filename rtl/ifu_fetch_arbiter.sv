// Fetch arbiter and fetch port

module ifu_fetch_arbiter
  import ifu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [THREADS-1:0] fr_valid,
  input  logic [THREADS-1:0][31:0] fr_pc,
  input  logic [THREADS-1:0] fr_flush,
  output logic [THREADS-1:0] fr_take,

  input  logic [5:0] fetch_lead,
  input  logic [THREADS-1:0][5:0] buffered,
  input  logic [THREADS-1:0] line_returned,
  output logic [THREADS-1:0] dropping,
  output logic [THREADS-1:0] last_dropped,

  output logic fetch_valid,
  output logic [31:0] fetch_pc,
  output logic [1:0] fetch_tid,
  input  logic fetch_ready
);

  // Bound the lines due of all threads, dropped ones included, because the cache returns
  // them in request order and a restarted thread's line waits behind them all. A line is
  // counted for eight cycles at the least, so ten keep up a request a cycle with two spare.
  localparam int PORT_LINES = 10;

  logic [THREADS-1:0] hold_valid;
  logic [THREADS-1:0][31:0] hold_pc;
  logic [THREADS-1:0][5:0] outstanding;
  logic [THREADS-1:0][5:0] dropped;
  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] restarted;
  logic [THREADS-1:0] second_due;
  logic [THREADS-1:0] first_requests;
  logic [THREADS-1:0] choice;
  logic [4:0] port_lines;
  logic port_room;
  logic [THREADS-1:0] grant;
  logic [1:0] grant_tid;
  logic [1:0] last_tid;
  logic grant_found;
  logic port_free;
  logic launch;

  // take a request whenever the holding register is empty
  assign fr_take = ~hold_valid;

  // apply the lead rule and the port bound to each waiting request
  for (genvar t = 0; t < THREADS; t++) begin : g_eligible
    logic [6:0] committed;

    assign committed = 7'(buffered[t]) + 7'(outstanding[t]);
    assign eligible[t] = hold_valid[t] & ~fr_flush[t] & (port_room | (restarted[t] & ~dropping[t]))
                         & (committed < 7'(fetch_lead));
    assign dropping[t] = dropped[t] != 6'd0;
    assign last_dropped[t] = dropped[t] == 6'd1;
  end

  // Send a restarted thread's first two requests ahead of the others, since its target
  // packet can cross into the second line, and the first past the port bound when none of
  // its own lines is due, so that lines held for one thread cannot stop it.
  assign port_room = port_lines < 5'(PORT_LINES);
  assign first_requests = eligible & (restarted | second_due);
  assign choice = (first_requests != '0) ? first_requests : eligible;

  ifu_top_round_robin u_round_robin (
    .request(choice),
    .last(last_tid),
    .grant(grant),
    .index(grant_tid),
    .found(grant_found)
  );

  // load the port when it is empty or accepted
  assign port_free = ~fetch_valid | fetch_ready;
  assign launch = port_free & grant_found;

  // hold one request per thread
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (fr_flush[t] || (launch && grant[t])) begin
          hold_valid[t] <= 1'b0;
        end else if (fr_valid[t]) begin
          hold_valid[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (!hold_valid[t]) begin
        hold_pc[t] <= fr_pc[t];
      end
    end
  end

  // count outstanding and dropped lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      dropped <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic [5:0] outstanding_next;
        logic [5:0] dropped_next;

        outstanding_next = outstanding[t];
        dropped_next = dropped[t];
        if (launch && grant[t]) begin
          outstanding_next = outstanding_next + 6'd1;
        end
        if (line_returned[t] && dropping[t]) begin
          dropped_next = dropped_next - 6'd1;
        end else if (line_returned[t]) begin
          outstanding_next = outstanding_next - 6'd1;
        end

        // a flush turns every line still due into a dropped one
        if (fr_flush[t]) begin
          dropped[t] <= dropped_next + outstanding_next;
          outstanding[t] <= 6'd0;
        end else begin
          dropped[t] <= dropped_next;
          outstanding[t] <= outstanding_next;
        end
      end
    end
  end

  // count the lines still due at the port, dropped ones included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_lines <= '0;
    end else begin
      port_lines <= port_lines + 5'(launch) - 5'(line_returned != '0);
    end
  end

  // mark each thread from its flush to its first and second requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarted <= '0;
      second_due <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (fr_flush[t]) begin
          restarted[t] <= 1'b1;
          second_due[t] <= 1'b0;
        end else if (launch && grant[t]) begin
          restarted[t] <= 1'b0;
          second_due[t] <= restarted[t];
        end
      end
    end
  end

  // present the chosen request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      last_tid <= 2'd3;
    end else if (port_free) begin
      fetch_valid <= grant_found;

      // A request that went ahead leaves the turn where it was, so the threads it
      // passed keep their places.
      if (grant_found && (first_requests == '0)) begin
        last_tid <= grant_tid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fetch_pc <= hold_pc[grant_tid];
      fetch_tid <= grant_tid;
    end
  end

endmodule
