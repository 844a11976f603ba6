// Instruction front end testbench

module ifu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ifu_ref_model::*;
  import ifu_tb_program::*;
  import ifu_tb_env::*;

  // register map
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h004;
  localparam bit [11:0] ADDRESS_INVALIDATE = 12'h008;
  localparam bit [11:0] ADDRESS_FETCH_LEAD = 12'h00C;
  localparam bit [11:0] ADDRESS_START_PC = 12'h010;
  localparam bit [11:0] ADDRESS_ISSUED = 12'h020;
  localparam bit [11:0] ADDRESS_HITS = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h4D45_4401;
  localparam bit [2:0] SIZE_WORD = 3'b010;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Edges from a CONTROL write's edge to the first edge at which the fetch port can take
  // the first request of a thread that the write enables
  localparam int ENABLE_TO_REQUEST = 5;
  localparam int DELIVERY_GAP = 32;
  localparam real DELIVERY_RATE = 0.9;
  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 0;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = 0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic fetch_valid;
  logic [31:0] fetch_pc;
  logic [1:0] fetch_tid;
  logic fetch_ready = 0;
  logic line_valid = 0;
  logic [255:0] line_data = 0;
  logic [1:0] line_tid = 0;
  logic line_ready;
  logic issue_valid;
  logic [255:0] issue_packet;
  logic [1:0] issue_tid;
  logic issue_ready = 0;
  logic redirect_valid = 0;
  logic [31:0] redirect_pc = 0;
  logic [1:0] redirect_tid = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [27:0] scan_in = 0;
  logic [27:0] scan_out;

  ifu_top dut (.*);

  // run state
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 1.111;
  ifu_random random;
  ifu_image images[4];
  ifu_program programs[4];
  ifu_icache_model icache;
  ifu_exec_model exec;
  ifu_control_model control;
  longint cycle = 0;
  longint release_cycle = 0;
  longint last_progress_cycle = 0;
  bit judge = 0;
  bit core_checks = 0;
  bit fabric_checks = 0;
  bit core_was_reset = 1;
  int errors = 0;
  bit [3:0] enabled = 0;
  longint thread_fetches[4] = '{default: 0};
  longint thread_progress_cycle[4] = '{default: 0};
  bit [26:0] last_fetch_line[4];
  longint fetch_restarts[4] = '{default: 0};
  longint last_redirect_cycle[4] = '{default: -10000};
  bit [3:0] fetch_closed = 4'hF;
  realtime clk_edge_ns[32];
  bit marker_armed[4];
  longint marker_cycle[4];
  longint marker_after_other[4];
  longint request_presented_cycle = -100;
  longint port_blocked_cycle = -100;
  longint stalled_edges = 0;
  longint marker_blocked[4];
  longint landing_earliest;
  longint landing_latest;
  longint landing_edge;
  event address_phase_taken;
  longint address_phase_cycle;
  event data_phase_started;
  longint data_phase_cycle;
  realtime response_ns;
  bit core_reset_in_wait;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = !clk;
    end
  end

  always #1.25 hclk = !hclk;

  longint hclk_edges = 0;
  always @(posedge hclk) hclk_edges++;

  // Fabric: hready comes from this slave only in its data phase, as a default slave would drive it
  logic fabric_data_phase = 0;
  logic fabric_idle_phase = 0;
  bit error_first = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_data_phase <= 0;
      fabric_idle_phase <= 0;
    end else if (hready) begin
      fabric_data_phase <= hsel;
      fabric_idle_phase <= hsel && !htrans[1];
    end
  end

  assign hready = fabric_data_phase ? hreadyout : 1'b1;

  function void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endfunction

  // check AHB-Lite responses
  always @(posedge hclk) begin
    if (hresetn && fabric_checks && fabric_data_phase) begin
      if (fabric_idle_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("IDLE or BUSY transfer answered with hreadyout %b hresp %b", hreadyout, hresp));
      end
      if (hresp === 1'b1 && hreadyout === 1'b1 && !error_first) begin
        fail("ERROR response without its first cycle");
      end
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
        fail($sformatf("ERROR response second cycle has hreadyout %b hresp %b", hreadyout, hresp));
      end
      error_first = hresp === 1'b1 && hreadyout === 1'b0;
    end else begin
      error_first = 0;
    end
  end

  // no valid or ready output while its reset is asserted
  task automatic check_core_reset_outputs();
    if (fetch_valid !== 1'b0 || line_ready !== 1'b0 || issue_valid !== 1'b0) begin
      fail($sformatf("rst_n low but fetch_valid %b line_ready %b issue_valid %b", fetch_valid, line_ready,
                     issue_valid));
    end
  endtask

  task automatic check_fabric_reset_outputs();
    if (hreadyout !== 1'b0) begin
      fail($sformatf("hresetn low but hreadyout %b", hreadyout));
    end
  endtask

  // Sample just after each edge, so that a reset asserted at the edge has reached the outputs
  always @(clk) begin
    #0.01;
    if (core_checks && !rst_n) begin
      check_core_reset_outputs();
    end
  end

  always @(negedge rst_n) begin
    #0.01;
    if (core_checks && !rst_n) begin
      check_core_reset_outputs();
    end
  end

  always @(hclk) begin
    #0.01;
    if (fabric_checks && !hresetn) begin
      check_fabric_reset_outputs();
    end
  end

  always @(negedge hresetn) begin
    #0.01;
    if (fabric_checks && !hresetn) begin
      check_fabric_reset_outputs();
    end
  end

  // Line return open. The line buffer takes a line at every edge, so line_ready must be
  // high at every edge once the core logic has left reset, two edges after rst_n rises.
  // The release is compared with earlier edges only, because a release at an edge may be
  // taken there or at the next one. With test_mode high the check starts one edge late.
  realtime core_release_ns = 0;
  realtime ready_edge_ns[2] = '{0.0, 0.0};

  always @(posedge rst_n) core_release_ns = $realtime;

  initial forever begin
    @(posedge clk);
    if (core_checks && rst_n === 1'b1 && core_release_ns < ready_edge_ns[test_mode ? 1 : 0] &&
        line_ready !== 1'b1) begin
      fail($sformatf("line_ready %b at an edge with the core out of reset", line_ready));
    end
    ready_edge_ns[0] = ready_edge_ns[1];
    ready_edge_ns[1] = $realtime;
  end

  // Port bound on lines due. A request counts from its presentation until its line is
  // taken. A restart is known from an address off the next line or from a redirect, so a
  // restart onto the very next line can only pass as a sequential request.
  localparam int PORT_LINES = 10;
  localparam int PORT_LINES_MOST = 13;
  bit port_bound_checks = 0;
  bit [3:0] redirect_since_request = 4'hF;
  int lines_due_edges = 0;
  int most_lines_due = 0;

  function void check_port_bound();
    int due;
    bit first;
    due = 0;
    for (int t = 0; t < 4; t++) begin
      due += icache.outstanding[t];
    end

    // judge a new request against the lines due before it
    if (fetch_valid === 1'b1 && !fetch_waiting) begin
      first = fetch_pc[4:0] != 5'd0 || fetch_pc[31:5] != last_fetch_line[fetch_tid] + 27'd1 ||
              redirect_since_request[fetch_tid];
      if (due >= PORT_LINES && !(first && icache.outstanding[fetch_tid] == 0)) begin
        fail($sformatf("thread %0d request 0x%08h presented with %0d lines due, %0d of its own", fetch_tid, fetch_pc,
                       due, icache.outstanding[fetch_tid]));
      end
      if (due == PORT_LINES - 1) begin
        exec.count("request that fills the port bound");
      end else if (due >= PORT_LINES) begin
        exec.count("restarted thread's first request beyond the port bound");
      end
      redirect_since_request[fetch_tid] = 0;
    end

    // bound the total, the presented request included
    if (fetch_valid === 1'b1) begin
      due++;
    end
    if (due > PORT_LINES_MOST) begin
      fail($sformatf("%0d lines due at the fetch port, above %0d", due, PORT_LINES_MOST));
    end
    if (due > most_lines_due) begin
      most_lines_due = due;
    end
    lines_due_edges = due >= PORT_LINES ? lines_due_edges + 1 : 0;
    if (lines_due_edges == 100) begin
      exec.count("port bound held for 100 edges");
    end
  endfunction

  // Fetch turns. A restarted thread's first request is known from its address, as above,
  // and its second is the thread's next request. The holding register takes the next line
  // one edge after the first moves to the port, and from then on that line goes ahead of
  // every request in turn. Between the acceptance of the first and that of the next line, a
  // request that is neither a first nor a second after a restart must therefore have been
  // presented one cycle after the first, which also holds while the port stalls. The rule
  // needs a fetch lead above 1 and the port bound not reached, as in test=fetch_turns.
  typedef struct {
    longint cycle;
    bit [1:0] tid;
    bit [31:0] pc;
    bit first;
  } fetch_record_t;

  bit fetch_turn_checks = 0;
  bit second_due[4];
  bit second_pending[4];
  longint first_presented_cycle[4];
  longint second_request_cycle[4];
  longint second_presented_cycle[4];
  int turn_faults = 0;
  fetch_record_t fetch_records[$];

  function void check_fetch_turn(bit [1:0] tid, bit [31:0] pc);
    fetch_record_t entry;
    bit first;
    bit ahead;
    first = pc[4:0] != 5'd0 || pc[31:5] != last_fetch_line[tid] + 27'd1;

    // Judge a request in turn against every second request that waits. A redirect ends the
    // wait but not the thread's own pending second, which may still be launched until the
    // flush.
    ahead = first || second_pending[tid];
    for (int t = 0; t < 4; t++) begin
      if (second_due[t] && t != int'(tid) && !ahead && request_presented_cycle != first_presented_cycle[t] + 1) begin
        turn_faults++;
        fail($sformatf("thread %0d request 0x%08h presented at cycle %0d is taken in turn between thread %0d's first request, presented at cycle %0d, and its next line, but only a request presented one cycle after a restarted thread's first can come before its second, which goes ahead of the turn",
                       tid, pc, request_presented_cycle, t, first_presented_cycle[t]));
      end
    end
    if (second_due[tid] && !first) begin
      second_due[tid] = 0;
      second_request_cycle[tid] = cycle;
      second_presented_cycle[tid] = request_presented_cycle;
    end
    second_pending[tid] = first;
    if (first) begin
      second_due[tid] = 1;
      first_presented_cycle[tid] = request_presented_cycle;
      second_request_cycle[tid] = -1;
    end

    entry.cycle = cycle;
    entry.tid = tid;
    entry.pc = pc;
    entry.first = first;
    fetch_records.push_back(entry);
    if (fetch_records.size() > 200) begin
      void'(fetch_records.pop_front());
    end
  endfunction

  // Observe the transfers of each edge
  bit fetch_waiting = 0;
  bit [31:0] waiting_fetch_pc;
  bit [1:0] waiting_fetch_tid;
  bit issue_waiting = 0;
  bit [255:0] waiting_packet;
  bit [1:0] waiting_issue_tid;

  // Both processes wait on the edge inside the loop, because Verilator may reorder the
  // statements of an always block around class method calls that change the models.
  initial forever begin
    bit fetch_taken;
    bit line_taken;
    @(posedge clk);
    cycle++;
    clk_edge_ns[cycle % 32] = $realtime;
    if (!rst_n) begin
      if (!core_was_reset && judge) begin
        $display("cycle %0d: core reset asserted", cycle);
      end
      core_was_reset = 1;
      if (icache != null) begin
        icache.reset();
        exec.core_reset(cycle);
        control.reset(1);
      end
      fetch_waiting = 0;
      issue_waiting = 0;
      enabled = 0;
      fetch_closed = 4'hF;
      redirect_since_request = 4'hF;
    end else if (judge) begin
      if (core_was_reset) begin
        core_was_reset = 0;
        release_cycle = cycle;
        last_progress_cycle = cycle;
        $display("cycle %0d: core reset released", cycle);
      end

      if ($isunknown({fetch_valid, line_ready, issue_valid})) begin
        fail($sformatf("unknown control output: fetch_valid %b line_ready %b issue_valid %b", fetch_valid,
                       line_ready, issue_valid));
      end

      // check that a presented request or packet stays until taken
      if (fetch_waiting && (fetch_valid !== 1'b1 || fetch_pc !== waiting_fetch_pc || fetch_tid !== waiting_fetch_tid)) begin
        fail($sformatf("fetch request thread %0d 0x%08h withdrawn or changed before fetch_ready", waiting_fetch_tid,
                       waiting_fetch_pc));
      end
      if (issue_waiting && (issue_valid !== 1'b1 || issue_packet !== waiting_packet || issue_tid !== waiting_issue_tid)) begin
        fail($sformatf("issue packet of thread %0d withdrawn or changed before issue_ready", waiting_issue_tid));
      end

      if (port_bound_checks) begin
        check_port_bound();
      end

      // no new request of a thread whose disable has been answered
      if (fetch_valid === 1'b1 && !fetch_waiting && fetch_closed[fetch_tid]) begin
        fail($sformatf("new fetch request 0x%08h of thread %0d, which is disabled", fetch_pc, fetch_tid));
      end

      // note each new request, and the first of a thread whose enable a CONTROL write raises
      if (fetch_valid === 1'b1 && !fetch_waiting) begin
        if (marker_armed[fetch_tid]) begin
          marker_armed[fetch_tid] = 0;
          marker_cycle[fetch_tid] = cycle;
          marker_after_other[fetch_tid] = request_presented_cycle;
          marker_blocked[fetch_tid] = port_blocked_cycle;
        end
        request_presented_cycle = cycle;
      end
      if (fetch_valid === 1'b1 && !fetch_ready) begin
        port_blocked_cycle = cycle;
        stalled_edges++;
      end

      fetch_taken = fetch_valid === 1'b1 && fetch_ready;
      line_taken = line_valid && line_ready === 1'b1;
      if (fetch_taken) begin
        if (fetch_turn_checks) begin
          check_fetch_turn(fetch_tid, fetch_pc);
        end
        icache.fetch_taken(cycle, fetch_tid, fetch_pc);
        thread_fetches[fetch_tid]++;
        if (fetch_pc[4:0] != 5'd0 || fetch_pc[31:5] != last_fetch_line[fetch_tid] + 27'd1) begin
          fetch_restarts[fetch_tid]++;
        end
        last_fetch_line[fetch_tid] = fetch_pc[31:5];
      end
      if (icache.check_return) begin
        icache.check_return_rule(cycle);
      end
      if (line_taken) begin
        icache.line_taken(cycle);
      end
      exec.observe_edge(cycle, issue_ready);
      if (issue_valid === 1'b1 && issue_ready) begin
        exec.accept(cycle, issue_tid, issue_packet);
        last_progress_cycle = cycle;
      end
      if (redirect_valid) begin
        last_redirect_cycle[redirect_tid] = cycle;
        redirect_since_request[redirect_tid] = 1;
        second_due[redirect_tid] = 0;
        exec.redirect_sampled(cycle, redirect_tid, redirect_pc,
                              issue_valid === 1'b1 && !issue_ready && issue_tid == redirect_tid);
        if (fetch_taken && fetch_tid == redirect_tid && line_taken && line_tid == redirect_tid) begin
          exec.count("redirect with a fetch and a line return of its thread");
        end
      end

      fetch_waiting = fetch_valid === 1'b1 && !fetch_ready;
      waiting_fetch_pc = fetch_pc;
      waiting_fetch_tid = fetch_tid;
      issue_waiting = issue_valid === 1'b1 && !issue_ready;
      waiting_packet = issue_packet;
      waiting_issue_tid = issue_tid;

      // stop a run that no longer makes progress
      if (enabled != 0 && !exec.stall && cycle - last_progress_cycle > 3000) begin
        fail("no packet accepted for 3000 cycles");
        finish_run();
      end

      // every enabled thread must keep issuing while execution accepts
      for (int t = 0; t < 4; t++) begin
        if (!enabled[t] || exec.stall || (issue_valid === 1'b1 && issue_ready && issue_tid == 2'(t))) begin
          thread_progress_cycle[t] = cycle;
        end else if (cycle - thread_progress_cycle[t] > 2000) begin
          fail($sformatf("thread %0d issued nothing for 2000 cycles", t));
          thread_progress_cycle[t] = cycle;
        end
      end
      if (errors + exec.errors + icache.errors > 60) begin
        finish_run();
      end
    end
  end

  // Drive the inputs for the next edge from what the design presents now
  initial forever begin
    @(negedge clk);
    if (judge && rst_n) begin
      exec.plan(cycle, issue_valid === 1'b1, issue_tid);
      icache.plan(cycle, fetch_valid === 1'b1, fetch_tid);
      issue_ready = exec.issue_ready;
      redirect_valid = exec.redirect_valid;
      redirect_pc = exec.redirect_pc;
      redirect_tid = exec.redirect_tid;
      fetch_ready = icache.fetch_ready;
      line_valid = icache.line_valid;
      line_tid = icache.line_tid;
      line_data = icache.line_data;
    end else begin
      issue_ready = 0;
      redirect_valid = 0;
      fetch_ready = 0;
      line_valid = 0;
    end
  end

  // AHB-Lite master
  task automatic ahb_address(bit write, bit [11:0] address, bit [2:0] size);
    hsel = 1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = size;
  endtask

  task automatic bus_idle();
    hsel = 0;
    htrans = TRANS_IDLE;
  endtask

  task automatic ahb_finish(bit [31:0] data, output bit [31:0] read_data, output bit error_response,
                            output bit aborted);
    aborted = 0;
    error_response = 0;
    read_data = 0;

    // wait for the address phase to be taken
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1;
        bus_idle();
        return;
      end
      if (hready) begin
        break;
      end
    end
    address_phase_cycle = cycle;
    ->address_phase_taken;

    // data phase, whose first edge is the earliest at which the slave takes the write data
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    data_phase_cycle = -1;
    core_reset_in_wait = 0;
    forever begin
      @(posedge hclk);
      if (data_phase_cycle < 0) begin
        data_phase_cycle = cycle;
        ->data_phase_started;
      end
      if (!hresetn) begin
        aborted = 1;
        return;
      end
      if (hready) begin
        break;
      end
      if (!rst_n) begin
        core_reset_in_wait = 1;
      end
    end
    response_ns = $realtime;
    read_data = hrdata;
    error_response = hresp;
  endtask

  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size,
                            output bit [31:0] read_data, output bit error_response, output bit aborted);
    @(negedge hclk);
    ahb_address(write, address, size);
    ahb_finish(data, read_data, error_response, aborted);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    ahb_access(1, address, data, SIZE_WORD, unused, error_response, aborted);
    if (error_response || aborted) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered with ERROR", data, address));
    end
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit error_response;
    bit aborted;
    ahb_access(0, address, 0, SIZE_WORD, data, error_response, aborted);
    if (error_response || aborted) begin
      fail($sformatf("read of 0x%03h answered with ERROR", address));
    end
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic expect_error(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, string why);
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    ahb_access(write, address, data, size, unused, error_response, aborted);
    if (!error_response || aborted) begin
      fail($sformatf("%s: access to 0x%03h answered with OKAY, expected ERROR", why, address));
    end
  endtask

  // cycle tasks
  task automatic next_cycle();
    @(posedge clk);
    #0.05;
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      next_cycle();
    end
  endtask

  // Thread 0's code crosses word address 0x8000 and the others lie high in the
  // address space, so that fetch and loop start addresses carry into the upper bits.
  function bit [29:0] region(int tid);
    case (tid)
      0: return 30'h0000_7FC0;
      1: return 30'h3FFF_E000;
      2: return 30'h2AAA_A000;
      default: return 30'h1555_4000;
    endcase
  endfunction

  // Build one program per thread, each in its own region
  task automatic build_programs(string kind);
    bit [29:0] start;
    for (int t = 0; t < 4; t++) begin
      images[t] = new();
      start = region(t) + 30'(random.range(0, 7));
      programs[t] = new(images[t], random, start);
      case (kind)
        "loops": programs[t].loop_catalogue(t % 2);
        "loop_mix": programs[t].loop_mix(300);
        "illegal": begin
          programs[t].alignment_catalogue();
          if (t < 2) begin
            programs[t].random_data(700);
          end else begin
            programs[t].illegal_mix(250);
          end
        end
        "four_word": programs[t].four_word(400);
        "long_loop": begin
          programs[t].straight(1);
          programs[t].random_loop(6, 10, 4000, 4000);
        end
        "loop_of_eight": begin
          programs[t].straight(1);
          programs[t].loop(8, 4000);
        end
        "straight": begin
          programs[t].straight(400);
          programs[t].wrap();
        end
        "long_straight": begin
          programs[t].straight(24000);
          programs[t].wrap();
        end
        "straight_workload": programs[t].workload(400, 1);
        default: programs[t].workload(400);
      endcase
      icache.images[t] = images[t];
      exec.programs[t] = programs[t];
      exec.models[t] = new(images[t]);
    end
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    hresetn = 0;
    repeat (2) @(posedge clk);
    core_checks = 1;
    repeat (2) @(posedge hclk);
    fabric_checks = 1;
    repeat (8) @(posedge clk);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    judge = 1;
    repeat (20) @(posedge hclk);
  endtask

  // Thread enables and cache enables; a rising enable restarts the thread's stream. A falling
  // enable stops the thread in the models only after the response, because the bus does not
  // show the clk edge of the write, and a packet taken for the issue port by then may follow.
  // For the same reason the models take either cache state for a thread whose cache enable
  // changes, around an edge that the bus bounds: no earlier than the third clk edge after the
  // first edge of the data phase, and before the last three hclk edges of the response. A
  // thread that the write enables marks the edge with its first fetch request.
  task automatic write_control(bit [3:0] threads, bit cache, bit [3:0] cache_disable = 4'd0,
                               bit [31:0] ignored = 32'd0);
    bit [31:0] value;
    bit [3:0] rising;
    bit [3:0] cache_next;
    bit [3:0] landing;
    value = {16'd0, cache_disable, 3'd0, cache, 4'd0, threads} | ignored;
    rising = threads & ~enabled;
    for (int t = 0; t < 4; t++) begin
      if (rising[t]) begin
        exec.start_thread(t, cycle);
      end
      cache_next[t] = cache && !cache_disable[t];
      landing[t] = cache_next[t] != control.thread_cache_enabled(t) && enabled[t] && threads[t];
      if (cache_next[t] != control.thread_cache_enabled(t) && !landing[t]) begin
        exec.thread_cache_change(t, cache_next[t], cycle, 200);
      end
      marker_armed[t] = rising[t];
    end
    fetch_closed &= ~threads;
    landing_edge = -1;

    // open the landing window once the data phase has started
    fork
      reg_write(ADDRESS_CONTROL, value);
      begin
        @(data_phase_started);
        landing_earliest = data_phase_cycle + 3;
        for (int t = 0; t < 4; t++) begin
          if (landing[t]) begin
            exec.open_landing(t, landing_earliest);
            exec.thread_cache_change(t, cache_next[t], cycle, 200);
          end
        end
      end
    join
    control.write(value);
    landing_latest = last_edge_before(response_ns - 3 * HCLK_PERIOD_NS);
    for (int t = 0; t < 4; t++) begin
      if (landing[t]) begin
        exec.close_landing(t, landing_latest);
      end
    end
    for (int t = 0; t < 4; t++) begin
      if (enabled[t] && !threads[t]) begin
        exec.stop_thread(t, issue_valid === 1'b1 && issue_tid == 2'(t));
      end
    end
    fetch_closed = ~threads;
    enabled = threads;
    if (landing != 0 && rising != 0) begin
      find_landing_edge(rising, landing);
    end
  endtask

  // last clk edge before a time, among the last 32
  function longint last_edge_before(realtime limit);
    for (longint c = cycle; c > cycle - 32; c--) begin
      if (clk_edge_ns[c % 32] < limit) begin
        return c;
      end
    end
    return cycle - 32;
  endfunction

  // The fetch port can take the first request of a thread that the write enables at the
  // fifth edge after the write's edge, unless another request went first. Only a first
  // request that no other request can have delayed gives the edge, else it only bounds it
  // from above.
  task automatic find_landing_edge(bit [3:0] rising, bit [3:0] landing);
    longint marked;
    int marker;
    // the request may have come before the response
    marker = -1;
    forever begin
      for (int t = 0; t < 4; t++) begin
        if (rising[t] && !marker_armed[t] && marker < 0) begin
          marker = t;
        end
      end
      if (marker >= 0 || cycle > landing_latest + ENABLE_TO_REQUEST + 1) begin
        break;
      end
      next_cycle();
    end
    for (int t = 0; t < 4; t++) begin
      marker_armed[t] = 0;
    end
    if (marker < 0) begin
      return;
    end
    marked = marker_cycle[marker] - ENABLE_TO_REQUEST;
    if (marked < landing_earliest) begin
      fail($sformatf("thread %0d fetched at cycle %0d, so the CONTROL write landed by cycle %0d, before the bus allows (%0d)",
                     marker, marker_cycle[marker], marked, landing_earliest));
      return;
    end
    if (marker_after_other[marker] != marker_cycle[marker] - 1 && marker_blocked[marker] < marker_cycle[marker] - 2) begin
      if (marked > landing_latest) begin
        fail($sformatf("thread %0d fetched first at cycle %0d, so the CONTROL write landed at cycle %0d, after the bus allows (%0d)",
                       marker, marker_cycle[marker], marked, landing_latest));
      end
      landing_edge = marked;
      landing_earliest = marked;
    end
    if (marked < landing_latest) begin
      landing_latest = marked;
    end
    for (int t = 0; t < 4; t++) begin
      if (landing[t]) begin
        exec.close_landing(t, landing_latest);
        exec.landing_from[t] = landing_earliest;
      end
    end
  endtask

  task automatic configure(bit [3:0] threads, bit cache);
    for (int t = 0; t < 4; t++) begin
      if (threads[t]) begin
        reg_write(ADDRESS_START_PC + 12'(4 * t), {programs[t].start, 2'b00});
      end
    end
    write_control(threads, cache);
    $display("cycle %0d: threads %b enabled, cache %0d", cycle, threads, cache);
  endtask

  // Hold issue, let pending redirects go out, and compare the counters with the bench's counts
  task automatic quiet_redirects();
    for (int t = 0; t < 4; t++) begin
      exec.redirects_on[t] = 0;
    end
    for (int i = 0; i < 200 && !exec.idle(); i++) begin
      next_cycle();
    end
    if (!exec.idle()) begin
      fail("pending redirects did not drain");
    end
  endtask

  task automatic resume_redirects();
    for (int t = 0; t < 4; t++) begin
      exec.redirects_on[t] = 1;
    end
  endtask

  task automatic check_counters();
    bit [31:0] issued;
    bit [31:0] hits;
    quiet_redirects();
    exec.stall = 1;
    run_cycles(20);
    reg_read(ADDRESS_ISSUED, issued);
    reg_read(ADDRESS_HITS, hits);
    $display("cycle %0d: ISSUED %0d HITS %0d, bench counted %0d packets", cycle, issued, hits,
             exec.issued_count);
    if (issued != 32'(exec.issued_count)) begin
      fail($sformatf("ISSUED reads %0d, %0d packets were accepted", issued, exec.issued_count));
    end
    if (hits > issued) begin
      fail($sformatf("HITS %0d above ISSUED %0d", hits, issued));
    end
    exec.stall = 0;
    resume_redirects();
  endtask

  task automatic report_progress(string phase);
    $display("cycle %0d: %s, accepted %0d %0d %0d %0d, redirects %0d, mismatches %0d", cycle, phase,
             exec.accepted[0], exec.accepted[1], exec.accepted[2], exec.accepted[3], exec.redirects,
             errors + exec.errors + icache.errors);
  endtask

  task automatic run_with_progress(int count, string phase);
    for (int done = 0; done < count; done += 1000) begin
      run_cycles(count - done < 1000 ? count - done : 1000);
      report_progress(phase);
    end
  endtask

  task automatic require_cover(string name);
    if (exec.covered(name) == 0) begin
      fail($sformatf("case not reached: %s", name));
    end
  endtask

  task automatic require_progress(longint minimum);
    for (int t = 0; t < 4; t++) begin
      if (exec.accepted[t] < minimum) begin
        fail($sformatf("thread %0d issued only %0d packets", t, exec.accepted[t]));
      end
    end
  endtask

  // sustained four-thread workload
  task automatic workload_program(string kind = "workload");
    build_programs(kind);
    icache.check_return = 1;
    power_on_reset();
    configure(4'hF, 1);
    exec.window_start = release_cycle + 2000;
    exec.window_end = release_cycle + 12000;
    while (cycle < release_cycle + 12000) begin
      run_cycles(1000);
      report_progress(kind);
    end
  endtask

  task automatic run_workload(string kind = "workload");
    real rate;
    workload_program(kind);
    rate = real'(exec.window_count) / 10000.0;
    $display("FIGURE packets_per_cycle %0.4f", rate);
    if (rate < 0.95) begin
      fail($sformatf("packets_per_cycle %0.4f below 0.95", rate));
    end
    if (exec.worst_miss_latency > 32) begin
      fail($sformatf("redirect to a packet that missed took %0d cycles, above 32", exec.worst_miss_latency));
    end
    check_counters();
    require_progress(1000);
  endtask

  // Run every program to its end and give the hits that the loops must make
  task automatic run_programs_to_end(string phase);
    longint limit;
    bit done;
    limit = cycle + 20000;
    done = 0;
    while (!done && cycle < limit) begin
      run_cycles(100);
      done = 1;
      for (int t = 0; t < 4; t++) begin
        if (enabled[t] && exec.models[t].pc < programs[t].cursor + 16) begin
          done = 0;
        end
      end
    end
    report_progress(phase);
    if (!done) begin
      fail($sformatf("%s: programs did not reach their end", phase));
    end
  endtask

  task automatic run_loops();
    bit [31:0] hits;
    int expected;
    build_programs("loops");
    exec.redirect_per_mille = 0;
    power_on_reset();

    // run every iteration from the line path
    configure(4'hF, 0);
    run_programs_to_end("loops without the cache");
    check_counters();
    reg_expect(ADDRESS_HITS, 0);

    // run iterations after the first from the cache
    write_control(4'h0, 0);
    run_cycles(100);
    reg_write(ADDRESS_HITS, 0);
    write_control(4'hF, 1);
    run_programs_to_end("loops with the cache");
    quiet_redirects();
    exec.stall = 1;
    run_cycles(20);
    reg_read(ADDRESS_HITS, hits);
    expected = 0;
    for (int t = 0; t < 4; t++) begin
      expected += exec.hit_models[t].hits;
    end
    $display("cycle %0d: HITS %0d, loops give %0d", cycle, hits, expected);
    if (hits != 32'(expected)) begin
      fail($sformatf("HITS reads %0d, the loops give %0d cache hits", hits, expected));
    end
    exec.stall = 0;
    check_counters();
  endtask

  // Branch every thread to its program's start, caused by its last packet
  task automatic redirect_to_starts();
    bit sent;
    for (int t = 0; t < 4; t++) begin
      sent = 0;
      for (int i = 0; i < 200 && !sent; i++) begin
        sent = exec.request_redirect(t, programs[t].start, 0);
        if (!sent) begin
          next_cycle();
        end
      end
      if (!sent) begin
        fail($sformatf("thread %0d could not be redirected to its new code", t));
      end
    end
  endtask

  // Write a new program after each thread's code and branch every thread to it
  task automatic branch_to_new_code(string kind, int packets);
    quiet_redirects();
    for (int t = 0; t < 4; t++) begin
      programs[t] = new(images[t], random, programs[t].cursor + 30'd16);
      case (kind)
        "wide_loops": programs[t].wide_loops(packets);
        "illegal_slots": programs[t].illegal_slots(packets);
        default: programs[t].workload(packets);
      endcase
      exec.programs[t] = programs[t];
    end
    redirect_to_starts();
    resume_redirects();
  endtask

  // Send each thread to a packet of its code and wait until it is taken
  task automatic redirect_each(bit [29:0] targets[4]);
    bit sent[4];
    bit all_sent;
    sent = '{default: 0};
    all_sent = 0;
    for (int i = 0; i < 200 && !all_sent; i++) begin
      all_sent = 1;
      for (int t = 0; t < 4; t++) begin
        if (!sent[t]) begin
          sent[t] = exec.request_redirect(t, targets[t], 0);
        end
        all_sent &= sent[t];
      end
      next_cycle();
    end
    if (!all_sent) begin
      fail("a thread could not be redirected within the loop catalogue");
    end
  endtask

  // Run a loop of each wide count, loop index and setup word, then joint setups of either
  // order. Each item is entered by a redirect. In one item of each count and index, four more
  // redirects to the loop start, caused by packets of successive tags, restore its first
  // iterations from every history entry.
  task automatic wide_count_catalogue();
    bit [29:0] setups[4][$];
    bit [29:0] bodies[4][$];
    bit restores[$];
    bit [29:0] targets[4];
    quiet_redirects();
    exec.redirect_per_mille = 0;
    for (int t = 0; t < 4; t++) begin
      programs[t] = new(images[t], random, programs[t].cursor + 30'd16);
      for (int bit_index = 2; bit_index < 14; bit_index++) begin
        for (int index = 0; index < 2; index++) begin
          for (int position = 0; position < 4; position++) begin
            setups[t].push_back(programs[t].cursor);
            programs[t].setup(1'(index), (1 << bit_index) + 6, 4, position);
            bodies[t].push_back(programs[t].cursor);
            programs[t].random_packet(index == 1 ? 2'b10 : 2'b01, index == 1 ? 3 : 2);
            if (t == 0) begin
              restores.push_back(position == bit_index % 4);
            end
          end
        end
      end
      for (int order = 0; order < 4; order++) begin
        setups[t].push_back(programs[t].cursor);
        bodies[t].push_back(programs[t].cursor + 30'd4);
        programs[t].joint_setup(4 + order / 2, 3, order % 2);
        if (t == 0) begin
          restores.push_back(0);
        end
      end
      programs[t].wrap();
      exec.programs[t] = programs[t];
    end

    for (int item = 0; item < setups[0].size(); item++) begin
      for (int t = 0; t < 4; t++) begin
        targets[t] = setups[t][item];
      end
      redirect_each(targets);
      if (restores[item]) begin
        run_cycles(24);
        for (int t = 0; t < 4; t++) begin
          targets[t] = bodies[t][item];
        end
        repeat (4) begin
          redirect_each(targets);
          run_cycles(4);
        end
      end
      run_cycles(60);
    end
    report_progress("loop catalogue of wide counts");
    exec.redirect_per_mille = 30;
  endtask

  // Run loops with wide counts and joint setups under redirects, then disable and enable
  // every thread at once while its loop runs from the packet cache.
  task automatic wide_loop_phase();
    wide_count_catalogue();
    branch_to_new_code("wide_loops", 150);
    run_with_progress(6000, "wide loop counts");

    // Redirect mostly to the running loop's start, often caused by the stale packet, so that
    // the first iterations of a wide count are restored from the history and the committed state.
    exec.redirect_per_mille = 150;
    exec.recent_percent = 10;
    exec.loop_start_percent = 60;
    exec.skip_percent = 0;
    exec.back_to_back_percent = 0;
    exec.redirect_stall_percent = 50;
    exec.stale_cause_percent = 100;
    run_with_progress(4000, "restores inside wide loops");
    for (int t = 0; t < 4; t++) begin
      reg_write(ADDRESS_START_PC + 12'(4 * t), {programs[t].start, 2'b00});
    end
    for (int trial = 0; trial < 4; trial++) begin
      quiet_redirects();
      write_control(4'h0, 1);
      write_control(4'hF, 1);
      resume_redirects();
      run_cycles(400);
    end
    report_progress("restarts inside wide loops");
    check_counters();
  endtask

  // redirects into loops, after one to three later packets, back to back and at loop backs
  task automatic run_loop_redirects();
    build_programs("loop_mix");
    exec.redirect_per_mille = 120;
    exec.planned_max = 3;
    exec.redirect_stall_percent = 40;
    exec.back_to_back_percent = 25;
    exec.recent_percent = 30;
    exec.loop_start_percent = 30;
    exec.skip_percent = 20;
    exec.stale_cause_percent = 50;
    power_on_reset();
    configure(4'hF, 1);
    run_with_progress(6000, "loop redirects");
    check_counters();
    for (int n = 0; n <= 3; n++) begin
      require_cover($sformatf("redirect after %0d later packets", n));
    end
    require_cover("back-to-back redirects of one thread");
    require_cover("redirect to the loop start");
    require_cover("redirect inside a running loop");
    require_cover("redirect with issue_ready low");
    require_cover("stale packet that loops back");
    require_cover("redirect caused by a stale packet");
    require_progress(300);

    // wide loop counts
    wide_loop_phase();
  endtask

  // A redirect that hits while two other threads restart after misses
  task automatic collision_trial(int hit_thread, int delay);
    bit [29:0] target;
    int first_miss;
    int second_miss;
    int hits_before;
    first_miss = (hit_thread + 1) % 4;
    second_miss = (hit_thread + 2) % 4;
    for (int i = 0; i < 200; i++) begin
      if (exec.eligible[hit_thread] && exec.eligible[first_miss] && exec.eligible[second_miss] &&
          exec.cached_target(hit_thread, target)) begin
        break;
      end
      next_cycle();
    end
    if (!exec.cached_target(hit_thread, target)) begin
      return;
    end
    exec.stall = 1;
    run_cycles(2);
    if (!exec.request_redirect(first_miss, exec.uncached_target(first_miss), 1)) begin
      exec.stall = 0;
      return;
    end
    next_cycle();
    void'(exec.request_redirect(second_miss, exec.uncached_target(second_miss), 1));
    run_cycles(1 + delay);
    hits_before = exec.hit_redirects;
    if (exec.request_redirect(hit_thread, target, 0)) begin
      exec.stall = 0;
      run_cycles(30);
      if (exec.hit_redirects > hits_before) begin
        exec.count("cached redirect against two miss restarts");
      end
    end
    exec.stall = 0;
  endtask

  // A redirect at the edge that takes a fetch request and returns a line of its thread
  task automatic coincidence_trial(int thread);
    bit [29:0] target;
    bit fired;
    icache.hold_lines[thread] = 1;
    icache.hold_fetch = 1;
    icache.hold_fetch_tid = 2'(thread);
    fired = 0;
    for (int i = 0; i < 80 && !fired; i++) begin
      next_cycle();
      if (fetch_valid === 1'b1 && fetch_tid == 2'(thread)) begin
        if (icache.line_ready_for(2'(thread), cycle) && !icache.line_valid && line_ready === 1'b1 &&
            exec.eligible[thread]) begin
          if (!exec.cached_target(thread, target)) begin
            target = exec.uncached_target(thread);
          end
          fired = exec.request_redirect(thread, target, 0);
          icache.release_fetch = fired;
          icache.force_line = fired;
          icache.force_line_tid = 2'(thread);
        end else if (icache.queue[thread].size() == 0) begin
          icache.release_fetch = 1;
        end
      end
    end
    next_cycle();
    icache.hold_lines[thread] = 0;
    icache.hold_fetch = 0;
    run_cycles(3);
  endtask

  // A cached target that waits through an issue stall keeps its priority, so it is among
  // the first two packets accepted when execution takes packets again
  task automatic hit_priority_trial(int thread);
    bit [29:0] target;
    longint redirects_before;
    longint total_before;
    longint taken;
    bit found;
    quiet_redirects();
    for (int i = 0; i < 200 && !(exec.eligible[thread] && exec.cached_target(thread, target)); i++) begin
      next_cycle();
    end
    exec.stall = 1;
    run_cycles(2);
    redirects_before = exec.redirects;
    if (!exec.cached_target(thread, target) || !exec.request_redirect(thread, target, 0)) begin
      exec.stall = 0;
      resume_redirects();
      return;
    end
    for (int i = 0; i < 10 && exec.redirects == redirects_before; i++) begin
      next_cycle();
    end
    run_cycles(4 + thread);
    total_before = exec.accepted_total;
    exec.stall = 0;
    for (int i = 0; i < 20 && exec.accepted_total < total_before + 2; i++) begin
      next_cycle();
    end
    if (exec.measure_hit[thread]) begin
      taken = exec.accepted_total - total_before;
      found = 0;
      for (int i = 0; i < 2 && i < taken; i++) begin
        if (exec.accept_tids[exec.accept_tids.size() - taken + i] == 2'(thread) &&
            exec.accept_order[exec.accept_order.size() - taken + i].pc == target) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("thread %0d cached target 0x%08h was not among the first two packets after an issue stall",
                       thread, {target, 2'b00}));
      end
      exec.count("cached target waiting through an issue stall");
    end
    resume_redirects();
  endtask

  task automatic run_redirects();
    build_programs("workload");
    exec.planned_max = 2;
    power_on_reset();
    configure(4'hF, 1);
    run_with_progress(1500, "warm-up");
    quiet_redirects();
    for (int trial = 0; trial < 12; trial++) begin
      collision_trial(trial % 4, 8 + 2 * trial);
    end
    report_progress("hit against miss restarts");
    for (int trial = 0; trial < 16; trial++) begin
      coincidence_trial(trial % 4);
    end
    report_progress("redirect with fetch and line return");
    for (int trial = 0; trial < 16; trial++) begin
      hit_priority_trial(trial % 4);
    end
    report_progress("cached targets behind an issue stall");
    resume_redirects();
    exec.redirect_per_mille = 125;
    run_with_progress(1500, "frequent redirects");
    check_counters();
    require_cover("cached redirect against two miss restarts");
    require_cover("redirect with a fetch and a line return of its thread");
    require_cover("cached target waiting through an issue stall");
    require_progress(300);
  endtask

  // jumps into data, cut packets, five ops and illegal ops
  task automatic run_illegal();
    build_programs("illegal");
    exec.redirect_per_mille = 40;
    exec.recent_percent = 30;
    power_on_reset();
    configure(4'hF, 1);
    run_with_progress(4000, "illegal words");
    run_catalogues();
    check_counters();
    require_cover("illegal packets");
    require_cover("illegal packets of four words");
    require_progress(300);

    // illegal words in later slots
    branch_to_new_code("illegal_slots", 200);
    run_with_progress(1500, "illegal words in every slot");
    check_counters();
  endtask

  // Run every thread through its alignment catalogue from the start with no redirect, so that
  // each shape at each word passes the aligner of each thread
  task automatic run_catalogues();
    bit [3:0] sent;
    bit [3:0] passed;
    quiet_redirects();
    sent = 0;
    for (int i = 0; i < 200 && sent != 4'hF; i++) begin
      for (int t = 0; t < 4; t++) begin
        if (!sent[t] && exec.request_redirect(t, programs[t].start, 0)) begin
          sent[t] = 1;
        end
      end
      next_cycle();
    end
    run_cycles(10);
    passed = 0;
    for (int i = 0; i < 4000 && passed != 4'hF; i++) begin
      for (int t = 0; t < 4; t++) begin
        if (exec.models[t].pc - programs[t].start >= programs[t].catalogue_end - programs[t].start) begin
          passed[t] = 1;
        end
      end
      next_cycle();
    end
    report_progress("alignment catalogues without redirects");
    for (int t = 0; t < 4; t++) begin
      if (!passed[t]) begin
        fail($sformatf("thread %0d did not pass its alignment catalogue", t));
      end
    end
    resume_redirects();
  endtask

  // Run a subset of the threads with lines piled up in the line buffer, so that line
  // delivery serves each pair of threads on its own
  task automatic run_subset(bit [3:0] threads);
    quiet_redirects();
    exec.stall = 1;
    run_cycles(10);
    write_control(threads, 1);
    run_cycles(150);
    exec.stall = 0;
    resume_redirects();
    run_with_progress(2500, $sformatf("threads %b alone", threads));
  endtask

  // back pressure on every port
  task automatic run_backpressure();
    build_programs("workload");
    exec.planned_max = 2;
    power_on_reset();
    reg_write(ADDRESS_FETCH_LEAD, 3);
    configure(4'hF, 1);
    icache.fetch_stall_percent = 30;
    icache.line_gap_percent = 30;
    icache.extra_latency = 8;
    exec.stall_percent = 30;
    run_with_progress(3000, "back pressure, fetch lead 3");
    reg_write(ADDRESS_FETCH_LEAD, 32);
    run_with_progress(2000, "back pressure, fetch lead 32");

    // hold issue until the line buffer holds far more than half its lines for each thread
    quiet_redirects();
    icache.fetch_stall_percent = 0;
    icache.line_gap_percent = 0;
    exec.stall = 1;
    run_cycles(300);
    exec.stall = 0;
    resume_redirects();
    run_with_progress(1000, "after a long issue stall");
    check_counters();

    // pairs of neighbouring and opposite threads, and one thread alone
    run_subset(4'b0011);
    run_subset(4'b0101);
    run_subset(4'b1001);
    run_subset(4'b0100);
    check_issue_turns();
    write_control(4'hF, 1);
    run_with_progress(1000, "all threads again");
    check_counters();
    require_progress(200);
  endtask

  // Write every FETCH_LEAD value and read back the stored, limited one, with issue held
  task automatic sweep_fetch_lead();
    quiet_redirects();
    exec.stall = 1;
    for (int value = 0; value < 64; value++) begin
      reg_write(ADDRESS_FETCH_LEAD, 32'(value) | 32'hFFFF_FFC0);
      reg_expect(ADDRESS_FETCH_LEAD, value == 0 ? 1 : value > 32 ? 32 : value);
    end
    reg_write(ADDRESS_FETCH_LEAD, 8);
    reg_expect(ADDRESS_FETCH_LEAD, 8);
    exec.stall = 0;
    resume_redirects();
    report_progress("every FETCH_LEAD value written and read");
  endtask

  // Hold issue until every enabled thread has a packet ready, then release it. Redirects are
  // held off before the stall, so that no target packet that hit can go ahead of the turn.
  task automatic issue_turn_trial(bit [3:0] threads);
    longint counts[4];
    bit [3:0] served;
    int wanted;
    int seen;
    int order[$];
    quiet_redirects();
    write_control(threads, 1);
    run_cycles(100);
    exec.stall = 1;
    run_cycles(200);
    wanted = $countones(threads);
    served = 0;
    seen = 0;
    for (int t = 0; t < 4; t++) begin
      counts[t] = exec.accepted[t];
    end
    exec.stall = 0;
    for (int i = 0; i < 400 && seen < wanted; i++) begin
      next_cycle();
      for (int t = 0; t < 4; t++) begin
        if (exec.accepted[t] != counts[t]) begin
          counts[t] = exec.accepted[t];
          if (threads[t]) begin
            order.push_back(t);
            if (served[t]) begin
              fail($sformatf("threads %b: thread %0d issued twice before every waiting thread had its turn, order %p",
                             threads, t, order));
            end
            served[t] = 1;
            seen++;
          end
        end
      end
    end
    if (seen < wanted) begin
      fail($sformatf("threads %b: only %0d packets issued after a long issue stall", threads, seen));
    end
    resume_redirects();
  endtask

  // check the issue turn for every set of two or more threads, twice each
  task automatic check_issue_turns();
    bit [3:0] sets[$] = '{4'hF, 4'b0101, 4'b1010, 4'b0111, 4'b1011, 4'b1101, 4'b1110, 4'b0011, 4'b0110,
                         4'b1100, 4'b1001};
    for (int round = 0; round < 2; round++) begin
      foreach (sets[i]) begin
        issue_turn_trial(sets[i]);
      end
    end
    report_progress("issue turns after long stalls");
  endtask

  // Run with test_mode high and scan_en low, where the reset pins reach the logic directly
  task automatic run_in_test_mode();
    longint counts[4];
    for (int t = 0; t < 4; t++) begin
      counts[t] = exec.accepted[t];
    end
    @(negedge clk);
    test_mode = 1;
    run_with_progress(1000, "test_mode high, scan_en low");
    reg_expect(ADDRESS_CONTROL, 32'h0000_010F);
    reg_expect(ADDRESS_FETCH_LEAD, 8);
    for (int t = 0; t < 4; t++) begin
      if (exec.accepted[t] - counts[t] < 50) begin
        fail($sformatf("thread %0d issued only %0d packets with test_mode high", t, exec.accepted[t] - counts[t]));
      end
    end
    @(negedge clk);
    test_mode = 0;
  endtask

  // every register, wrong sizes, unmapped addresses, idle transfers, invalidate
  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] counted;
    longint before_access;
    longint after_access;
    longint fetches_before;
    longint accepted_before;
    int polls;
    build_programs("workload");
    power_on_reset();

    // check reset values
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_CONTROL, 0);
    reg_expect(ADDRESS_FETCH_LEAD, 8);
    for (int t = 0; t < 4; t++) begin
      reg_expect(ADDRESS_START_PC + 12'(4 * t), 0);
    end
    reg_expect(ADDRESS_ISSUED, 0);
    reg_expect(ADDRESS_HITS, 0);
    reg_expect(ADDRESS_INVALIDATE, 0);

    // check unmapped addresses, the read-only ID and ignored address bits
    for (int i = 0; i < 5; i++) begin
      bit [11:0] address;
      address = i == 0 ? 12'h028 : i == 1 ? 12'h02C : i == 2 ? 12'h040 : i == 3 ? 12'h400 : 12'hFFC;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0);
    end
    reg_write(ADDRESS_ID, 0);
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_ID | 12'h003, ID_VALUE);

    // refuse sizes other than a word
    expect_error(1, ADDRESS_CONTROL, 32'h0000_010F, 3'b000, "byte write");
    expect_error(1, ADDRESS_CONTROL, 32'h0000_010F, 3'b001, "halfword write");
    expect_error(1, ADDRESS_CONTROL, 32'h0000_010F, 3'b011, "doubleword write");
    expect_error(0, ADDRESS_ID, 0, 3'b000, "byte read");
    reg_expect(ADDRESS_CONTROL, 0);

    // send IDLE and BUSY with the slave selected
    @(negedge hclk);
    hsel = 1;
    haddr = ADDRESS_CONTROL;
    hwrite = 1;
    htrans = TRANS_IDLE;
    @(negedge hclk);
    htrans = TRANS_BUSY;
    @(negedge hclk);
    bus_idle();
    @(negedge hclk);
    reg_expect(ADDRESS_CONTROL, 0);

    // keep bits 31 to 2 of the start PCs
    for (int t = 0; t < 4; t++) begin
      reg_write(ADDRESS_START_PC + 12'(4 * t), 32'hFFFF_FFFF);
      reg_expect(ADDRESS_START_PC + 12'(4 * t), 32'hFFFF_FFFC);
      reg_write(ADDRESS_START_PC + 12'(4 * t), 32'h1234_5677 + 32'(t));
      reg_expect(ADDRESS_START_PC + 12'(4 * t), (32'h1234_5677 + 32'(t)) & 32'hFFFF_FFFC);
    end

    // limit the fetch lead
    reg_write(ADDRESS_FETCH_LEAD, 0);
    reg_expect(ADDRESS_FETCH_LEAD, 1);
    reg_write(ADDRESS_FETCH_LEAD, 33);
    reg_expect(ADDRESS_FETCH_LEAD, 32);
    reg_write(ADDRESS_FETCH_LEAD, 63);
    reg_expect(ADDRESS_FETCH_LEAD, 32);
    reg_write(ADDRESS_FETCH_LEAD, 32);
    reg_expect(ADDRESS_FETCH_LEAD, 32);
    reg_write(ADDRESS_FETCH_LEAD, 1);
    reg_expect(ADDRESS_FETCH_LEAD, 1);
    reg_write(ADDRESS_FETCH_LEAD, 8);
    reg_expect(ADDRESS_FETCH_LEAD, 8);

    // read back the cache disables and 0 from the other control bits outside the enables
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FEF0);
    control.write(32'hFFFF_FEF0);
    reg_expect(ADDRESS_CONTROL, control.read());
    if (icache.fetches_since_reset != 0) begin
      fail("fetch requests while no thread was enabled");
    end

    // start traffic
    configure(4'hF, 1);
    reg_expect(ADDRESS_CONTROL, 32'h0000_010F);
    run_with_progress(1000, "registers, traffic");

    // invalidate while running
    exec.cache_change(1, cycle, 400);
    reg_write(ADDRESS_INVALIDATE, 1);
    reg_expect(ADDRESS_INVALIDATE, 1);
    polls = 0;
    do begin
      reg_read(ADDRESS_INVALIDATE, data);
      polls++;
    end while (data != 0 && polls < 40);
    if (data != 0) begin
      fail("INVALIDATE still busy after 40 reads");
    end
    reg_write(ADDRESS_INVALIDATE, 0);
    reg_expect(ADDRESS_INVALIDATE, 0);
    run_with_progress(1000, "after invalidate");

    // clear the counters and count exactly
    check_counters();
    quiet_redirects();
    exec.stall = 1;
    run_cycles(20);
    reg_write(ADDRESS_ISSUED, 32'h1234);
    reg_write(ADDRESS_HITS, 32'h5678);
    reg_expect(ADDRESS_ISSUED, 0);
    reg_expect(ADDRESS_HITS, 0);
    exec.issued_count = 0;
    accepted_before = exec.accepted_total;
    exec.stall = 0;
    resume_redirects();
    run_cycles(600);
    quiet_redirects();
    exec.stall = 1;
    run_cycles(20);
    counted = 32'(exec.accepted_total - accepted_before);
    reg_expect(ADDRESS_ISSUED, counted);
    reg_read(ADDRESS_HITS, data);
    if (data > counted) begin
      fail($sformatf("HITS %0d above the %0d packets issued since the clear", data, counted));
    end
    exec.stall = 0;

    // Disable threads 0 and 2 with issue held, so that only a packet at the port may follow
    quiet_redirects();
    exec.stall = 1;
    run_cycles(10);
    write_control(4'b1010, 1);
    exec.stall = 0;
    run_cycles(50);
    fetches_before = thread_fetches[0] + thread_fetches[2];
    accepted_before = exec.accepted[0] + exec.accepted[2];
    run_cycles(300);
    if (thread_fetches[0] + thread_fetches[2] != fetches_before ||
        exec.accepted[0] + exec.accepted[2] != accepted_before) begin
      fail("thread 0 or 2 fetched or issued while disabled");
    end
    for (int t = 0; t < 4; t += 2) begin
      programs[t].start = programs[t].packet_starts[programs[t].packet_starts.size() / 2];
      reg_write(ADDRESS_START_PC + 12'(4 * t), {programs[t].start, 2'b00});
    end
    write_control(4'hF, 1);
    resume_redirects();
    run_with_progress(1000, "threads 0 and 2 restarted");

    // disable threads 1 and 3 and enable them again at once at other start PCs, issue held
    quiet_redirects();
    exec.stall = 1;
    run_cycles(10);
    write_control(4'b0101, 1);
    for (int t = 1; t < 4; t += 2) begin
      programs[t].start = programs[t].packet_starts[programs[t].packet_starts.size() / 3];
      reg_write(ADDRESS_START_PC + 12'(4 * t), {programs[t].start, 2'b00});
    end
    write_control(4'hF, 1);
    exec.stall = 0;
    resume_redirects();
    run_with_progress(1000, "threads 1 and 3 restarted");

    // turn the cache off and on while running
    write_control(4'hF, 0);
    run_with_progress(800, "cache disabled");
    write_control(4'hF, 1);
    run_with_progress(800, "cache enabled");
    check_counters();

    // Clear each thread's enable while packets flow. Once the write is answered, only the
    // packet already at the issue port may follow, and the thread presents no new request.
    for (int t = 0; t < 4; t++) begin
      quiet_redirects();
      write_control(4'hF & ~(4'b0001 << t), 1);
      run_cycles(100);
      write_control(4'hF, 1);
      resume_redirects();
      run_cycles(200);
    end
    report_progress("each thread disabled while packets flow");

    // Clear ISSUED during traffic. The clear wins over a count at its edge, so the packets
    // accepted after the response count and those before the address phase do not.
    for (int trial = 0; trial < 4; trial++) begin
      run_cycles(97 + 31 * trial);
      before_access = exec.accepted_total;
      reg_write(ADDRESS_ISSUED, 0);
      after_access = exec.accepted_total;
      run_cycles(200);
      quiet_redirects();
      exec.stall = 1;
      run_cycles(20);
      reg_read(ADDRESS_ISSUED, data);
      if (data < 32'(exec.accepted_total - after_access) || data > 32'(exec.accepted_total - before_access)) begin
        fail($sformatf("ISSUED reads %0d after a clear during traffic, expected %0d to %0d", data,
                       exec.accepted_total - after_access, exec.accepted_total - before_access));
      end
      exec.stall = 0;
      resume_redirects();
    end

    // clear again with issue held, so that the bench counts exactly
    quiet_redirects();
    exec.stall = 1;
    run_cycles(20);
    reg_write(ADDRESS_ISSUED, 0);
    exec.issued_count = 0;
    exec.stall = 0;
    resume_redirects();

    // count past 65535 packets, reading during traffic across the carry into the upper half
    while (exec.issued_count < 65536 - 250) begin
      run_cycles(exec.issued_count < 65536 - 5500 ? 5000 : 100);
      if (exec.issued_count < 65536 - 5500) begin
        report_progress($sformatf("counting past 65535 packets, %0d so far", exec.issued_count));
      end
    end
    for (int i = 0; i < 40; i++) begin
      before_access = exec.issued_count;
      reg_read(ADDRESS_ISSUED, data);
      after_access = exec.issued_count;
      if (data < 32'(before_access) || data > 32'(after_access)) begin
        fail($sformatf("ISSUED reads %0d during traffic, expected %0d to %0d", data, before_access, after_access));
      end
    end
    report_progress($sformatf("ISSUED read across its carry at %0d packets", exec.issued_count));
    if (exec.issued_count < 65536 + 100) begin
      fail($sformatf("only %0d packets counted, short of the carry into the upper half", exec.issued_count));
    end
    check_counters();
    sweep_fetch_lead();
    require_progress(300);
  endtask

  // Start an access whose address phase is sampled at edge E1 or E2 after a reset pin
  // rose at release_edges, and expect ERROR
  task automatic access_after_release(longint release_edges, int edge_number, bit write, bit [11:0] address,
                                      string why);
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    while (hclk_edges < release_edges + longint'(edge_number - 1)) begin
      @(posedge hclk);
      #0.01;
    end
    #0.1;
    ahb_address(write, address, SIZE_WORD);
    ahb_finish(32'h0000_0003, unused, error_response, aborted);
    if (!error_response || aborted) begin
      fail($sformatf("%s at E%0d answered with OKAY, expected ERROR", why, edge_number));
    end
  endtask

  // wait so that the next access is sampled at edge E16 or later
  task automatic wait_until_served(longint release_edges);
    while (hclk_edges < release_edges + 15) begin
      @(posedge hclk);
      #0.01;
    end
  endtask

  // Assert the core reset at a chosen time into a write, release it at a chosen phase of hclk
  // and check the accesses at E1 or E2 and from E16 on. The write must never land after the reset.
  task automatic core_reset_phase(int phase);
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    longint reset_edges;
    longint response_edges;
    longint release_edges;
    configure(4'hF, 1);
    run_cycles(100 + 13 * phase);
    reset_edges = -1;
    fork
      begin
        ahb_access(1, ADDRESS_FETCH_LEAD, 32'(3 + phase % 20), SIZE_WORD, unused, error_response, aborted);
        response_edges = hclk_edges;
      end
      begin
        @(negedge hclk);
        #(1.35 + 0.97 * phase);
        rst_n = 0;
        reset_edges = hclk_edges;
      end
    join

    // An access still waiting at an edge with the core reset asserted is interrupted, and so
    // is one that ends after the fourth edge from the assertion.
    if (reset_edges >= 0 && (core_reset_in_wait || response_edges > reset_edges + 4)) begin
      exec.count("write interrupted by the core reset");
      if (!error_response || aborted) begin
        fail($sformatf("write ending %0d hclk edges after the core reset was asserted answered with OKAY",
                       response_edges - reset_edges));
      end
    end
    repeat (6) @(posedge clk);

    // release at a phase of hclk that moves with each trial
    @(posedge hclk);
    #(0.15 + 0.31 * (phase % 7));
    rst_n = 1;
    release_edges = hclk_edges;
    access_after_release(release_edges, 1 + phase % 2, phase % 3 != 0, ADDRESS_FETCH_LEAD, "access after the core reset");
    wait_until_served(release_edges);
    reg_expect(ADDRESS_FETCH_LEAD, 8);
    reg_expect(ADDRESS_CONTROL, 0);
    if (icache.fetches_since_reset != 0) begin
      fail("fetch requests after the core reset without an enable");
    end
  endtask

  // Assert the fabric reset at a chosen time into a write while the core runs. After the
  // release, accesses at E1 or E2 get ERROR, and from E16 on every access is served and sees
  // no old acknowledge or a second copy of the old write.
  task automatic fabric_reset_phase(int phase);
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    bit [31:0] known;
    bit [31:0] fresh;
    bit [31:0] data;
    longint release_edges;
    longint accepted_before;
    known = 32'h0BAD_0000 | 32'(phase << 4);
    fresh = 32'h0600_0000 | 32'(phase << 8);
    reg_write(ADDRESS_START_PC + 12'h00C, known);
    fork
      begin
        ahb_access(1, ADDRESS_START_PC + 12'h00C, 32'h0777_7770, SIZE_WORD, unused, error_response, aborted);
      end
      begin
        @(negedge hclk);
        #(1.35 + 1.07 * phase);
        hresetn = 0;
      end
    join
    accepted_before = exec.accepted_total;
    repeat (4 + phase % 3) @(posedge hclk);
    #(0.2 + 0.37 * (phase % 6));
    hresetn = 1;
    release_edges = hclk_edges;
    access_after_release(release_edges, 1 + phase % 2, phase % 3 != 1, ADDRESS_START_PC + 12'h00C,
                         "access after the fabric reset");
    wait_until_served(release_edges);
    if (exec.accepted_total - accepted_before < 5) begin
      fail("traffic stopped during the fabric reset");
    end

    // the interrupted write may have landed, but never after a new one
    reg_read(ADDRESS_START_PC + 12'h00C, data);
    if (data != known && data != 32'h0777_7770) begin
      fail($sformatf("START_PC3 reads 0x%08h after the fabric reset", data));
    end
    reg_write(ADDRESS_START_PC + 12'h00C, fresh);
    reg_expect(ADDRESS_START_PC + 12'h00C, fresh);
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_START_PC + 12'h00C, fresh);
    reg_write(ADDRESS_START_PC + 12'h00C, {programs[3].start, 2'b00});
  endtask

  // Core reset alone: during an access, during traffic, and an access at its release
  task automatic run_core_reset();
    build_programs("workload");
    power_on_reset();
    configure(4'hF, 1);
    run_with_progress(1500, "before core reset");

    // a write that the core reset interrupts ends with ERROR and is never performed
    @(negedge hclk);
    ahb_address(1, ADDRESS_FETCH_LEAD, SIZE_WORD);
    @(posedge hclk);
    #0.3;
    rst_n = 0;
    @(negedge hclk);
    bus_idle();
    hwdata = 5;
    forever begin
      @(posedge hclk);
      if (hready) begin
        break;
      end
    end
    if (hresp !== 1'b1) begin
      fail("write interrupted by the core reset answered with OKAY");
    end

    // access while the core is in reset
    expect_error(0, ADDRESS_ID, 0, SIZE_WORD, "read during core reset");
    repeat (20) @(posedge clk);

    // release, and write in the first fabric cycle after it
    @(posedge hclk);
    #0.1;
    rst_n = 1;
    expect_error(1, ADDRESS_CONTROL, 32'h0000_010F, SIZE_WORD, "write in the first cycle after the core reset");
    repeat (30) @(posedge hclk);
    reg_expect(ADDRESS_FETCH_LEAD, 8);
    reg_expect(ADDRESS_CONTROL, 0);
    if (icache.fetches_since_reset != 0) begin
      fail("fetch requests after the core reset without an enable");
    end
    configure(4'hF, 1);
    run_with_progress(2000, "after core reset");
    check_counters();
    run_in_test_mode();

    // reset the core briefly at an odd time during traffic
    #(0.37 * clk_period_ns);
    rst_n = 0;
    repeat (5) @(posedge clk);
    #(0.61 * clk_period_ns);
    rst_n = 1;
    repeat (20) @(posedge hclk);
    configure(4'hF, 1);
    run_with_progress(1500, "after second core reset");
    check_counters();

    // core resets at many phases of a write and of the fabric clock
    for (int phase = 0; phase < 14; phase++) begin
      core_reset_phase(phase);
    end
    report_progress("core resets at many phases");
    require_cover("write interrupted by the core reset");
    configure(4'hF, 1);
    run_with_progress(1500, "after the last core reset");
    check_counters();
    require_progress(300);
  endtask

  // Fabric reset alone: the core keeps running with its configuration
  task automatic run_fabric_reset();
    bit [31:0] unused;
    bit error_response;
    bit aborted;
    longint accepted_before;
    build_programs("workload");
    power_on_reset();
    configure(4'hF, 1);
    run_with_progress(1500, "before fabric reset");

    // reset in the data phase of a read
    @(negedge hclk);
    ahb_address(0, ADDRESS_ISSUED, SIZE_WORD);
    @(posedge hclk);
    @(negedge hclk);
    bus_idle();
    hresetn = 0;
    accepted_before = exec.accepted_total;
    repeat (8) @(posedge hclk);

    // a write presented at the release edge is answered with ERROR and not performed
    @(negedge hclk);
    hresetn = 1;
    ahb_address(1, ADDRESS_CONTROL, SIZE_WORD);
    ahb_finish(32'h0000_0000, unused, error_response, aborted);
    if (!error_response || aborted) begin
      fail("write at the fabric reset release answered with OKAY");
    end
    if (exec.accepted_total - accepted_before < 10) begin
      fail("traffic stopped during the fabric reset");
    end

    // Wait past the sixteenth edge after the release, from which every access must be served
    repeat (16) @(posedge hclk);
    reg_expect(ADDRESS_CONTROL, 32'h0000_010F);
    reg_expect(ADDRESS_START_PC, {programs[0].start, 2'b00});
    run_with_progress(1500, "after fabric reset");

    // reset again between accesses, then read in the first cycle after it
    @(negedge hclk);
    hresetn = 0;
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    ahb_address(0, ADDRESS_ID, SIZE_WORD);
    ahb_finish(0, unused, error_response, aborted);
    if (!error_response || aborted) begin
      fail("read at the fabric reset release answered with OKAY");
    end
    repeat (16) @(posedge hclk);
    reg_expect(ADDRESS_ID, ID_VALUE);
    run_with_progress(1000, "after second fabric reset");

    // fabric resets at many phases of a write while the core runs
    for (int phase = 0; phase < 14; phase++) begin
      fabric_reset_phase(phase);
    end
    report_progress("fabric resets at many phases");
    reg_expect(ADDRESS_CONTROL, 32'h0000_010F);
    run_with_progress(1000, "after the last fabric reset");
    check_counters();
    require_progress(300);
  endtask

  // One thread's next line is held back about 300 cycles while it is redirected every few
  // cycles, so that its dropped lines fill the port bound and hold the other threads.
  task automatic slow_line_storm(int thread, int gap);
    longint fetches_before;
    longint storm_start;
    int neighbour;
    quiet_redirects();
    icache.most_outstanding[thread] = 0;
    most_lines_due = 0;

    // Hold the line long enough for about 50 redirects. While the other three threads fetch at
    // every turn of the port, this thread gets only one request between redirects.
    icache.slow_latency = 300;
    icache.slow_requests[thread] = 1;
    for (int i = 0; i < 300 && icache.slow_requests[thread] != 0; i++) begin
      next_cycle();
    end
    exec.storm_tid = thread;
    exec.storm_gap = gap;
    exec.storm_next = 0;
    exec.storm_on = 1;
    fetches_before = thread_fetches[thread];
    storm_start = cycle;
    run_cycles(150);

    // Redirect another thread once the slow lines fill the port. It has no line due, so its
    // first request must pass the bound.
    neighbour = (thread + 1) % 4;
    for (int i = 0; i < 50 && !exec.request_redirect(neighbour, exec.uncached_target(neighbour), 0); i++) begin
      next_cycle();
    end
    wait_until(storm_start + 280);
    exec.storm_on = 0;
    $display("cycle %0d: thread %0d redirected every %0d cycles behind a slow line, %0d requests, at most %0d of its lines and %0d in all due",
             cycle, thread, gap, thread_fetches[thread] - fetches_before, icache.most_outstanding[thread],
             most_lines_due);
    resume_redirects();
    run_cycles(400);
  endtask

  // A redirect at every edge for one thread must not take issue cycles from the others
  task automatic redirect_every_cycle(int thread);
    longint accepted_before[4];
    longint others;
    quiet_redirects();

    // Wait for the other threads to finish earlier restarts before counting. With a fetch lead
    // of 32, a restarted thread can wait behind up to 128 due lines at the line-return port.
    run_cycles(150);
    for (int t = 0; t < 4; t++) begin
      accepted_before[t] = exec.accepted[t];
    end
    exec.storm_tid = thread;
    exec.storm_gap = 1;
    exec.storm_next = 0;
    exec.storm_on = 1;
    run_cycles(100);
    exec.storm_on = 0;
    others = 0;
    for (int t = 0; t < 4; t++) begin
      if (t != thread) begin
        others += exec.accepted[t] - accepted_before[t];
        if (exec.accepted[t] == accepted_before[t]) begin
          fail($sformatf("thread %0d issued nothing in 100 cycles while thread %0d was redirected at every edge",
                         t, thread));
        end
      end
    end
    $display("cycle %0d: thread %0d redirected at every edge for 100 cycles, the others issued %0d packets", cycle,
             thread, others);
    if (others < 50) begin
      fail($sformatf("the other threads issued %0d packets in 100 cycles while thread %0d was redirected at every edge",
                     others, thread));
    end
    resume_redirects();
    run_cycles(300);
  endtask

  // Hold one thread's lines until they alone fill the port bound, then redirect two or three
  // other threads with no line due at the given gaps. The first request of each must pass
  // the bound. Like an enable's, it can be taken ENABLE_TO_REQUEST edges after its redirect,
  // and each of the two other threads that may restart with no line due can put one first
  // request ahead of it. From the edge at which the request can first move to the port,
  // every edge that stalls the port adds one.
  localparam int HELD_BOUND_FIRST = ENABLE_TO_REQUEST + 2;
  localparam int REDIRECT_TO_MOVE = ENABLE_TO_REQUEST - 1;

  task automatic held_bound_trial(int holder, int threads[3], int gaps[2], int count, int stall,
                                  output bit complete);
    bit [29:0] targets[3];
    longint edges[3];
    longint fetches[3];
    longint stalls_before[3];
    int stalls[3];
    int taken[3];
    bit own_line[3];
    bit ready;
    bit waited;
    string result;
    quiet_redirects();

    // Fill the bound with the holder's lines. Restart the holder first, so that its
    // buffered lines cannot keep it at the fetch lead.
    icache.slow_latency = 1000;
    icache.slow_requests[holder] = 1;
    for (int i = 0; i < 50 && !exec.request_redirect(holder, exec.uncached_target(holder), 0); i++) begin
      next_cycle();
    end
    for (int i = 0; i < 300 && icache.slow_requests[holder] != 0; i++) begin
      next_cycle();
    end
    ready = 0;
    for (int i = 0; i < 400 && !ready; i++) begin
      next_cycle();
      ready = icache.outstanding[holder] >= PORT_LINES;
      for (int t = 0; t < 4; t++) begin
        if (t != holder && icache.outstanding[t] != 0) begin
          ready = 0;
        end
      end
    end
    if (!ready) begin
      fail($sformatf("thread %0d's held lines did not fill the port bound alone, %0d of them due", holder,
                     icache.outstanding[holder]));
    end

    // plan the redirects, the first one edge from now
    most_lines_due = 0;
    edges[0] = cycle + 1;
    for (int i = 0; i < count; i++) begin
      targets[i] = exec.uncached_target(threads[i]);
      if (i > 0) begin
        edges[i] = edges[i - 1] + gaps[i - 1];
      end
      fetches[i] = thread_fetches[threads[i]];
      stalls[i] = 0;
      taken[i] = -1;
      own_line[i] = 0;
    end

    // Stall the port from the edge that can take the first thread's request until the second
    // thread's request has waited for the given number of edges, so that a first request
    // waits in its holding register behind a stalled port.
    if (stall > 0) begin
      icache.stall_start = edges[0] + ENABLE_TO_REQUEST;
      icache.stall_edges = int'(edges[1] - edges[0]) + stall - 1;
    end

    // Send each redirect at its edge and time the next request of its thread. A thread
    // that restarts on its own, as at a loop back, may have a request taken up to its
    // flush edge, two edges after the redirect. That line is then due at the flush, so
    // the thread is left out of the trial.
    for (int step = 0; step < 40; step++) begin
      for (int i = 0; i < count; i++) begin
        if (edges[i] == cycle + 1 && !exec.request_redirect(threads[i], targets[i], 0)) begin
          fail($sformatf("thread %0d could not be redirected at cycle %0d", threads[i], edges[i]));
        end
      end
      next_cycle();
      for (int i = 0; i < count; i++) begin
        if (cycle == edges[i] && last_redirect_cycle[threads[i]] != edges[i]) begin
          fail($sformatf("thread %0d redirect missed its edge %0d", threads[i], edges[i]));
        end
        if (cycle == edges[i] + REDIRECT_TO_MOVE - 1) begin
          stalls_before[i] = stalled_edges;
        end
        if (taken[i] < 0 && thread_fetches[threads[i]] != fetches[i]) begin
          taken[i] = int'(cycle - edges[i]);
          stalls[i] = int'(stalled_edges - stalls_before[i]);
          own_line[i] = taken[i] <= 2;
          if (!own_line[i] && last_fetch_line[threads[i]] != 27'(targets[i] >> 3)) begin
            fail($sformatf("thread %0d request for line 0x%08h taken ahead of its first request for 0x%08h",
                           threads[i], {last_fetch_line[threads[i]], 5'b00000}, {targets[i], 2'b00}));
          end
        end
      end
    end

    // judge each first request
    icache.stall_edges = 0;
    complete = 1;
    waited = 0;
    result = "";
    for (int i = 0; i < count; i++) begin
      if (own_line[i]) begin
        complete = 0;
        result = {result, $sformatf(" %0d@+%0d:left out", threads[i], edges[i] - edges[0])};
        continue;
      end
      if (taken[i] < 0) begin
        stalls[i] = int'(stalled_edges - stalls_before[i]);
      end
      result = {result, $sformatf(" %0d@+%0d:%s", threads[i], edges[i] - edges[0],
                                  taken[i] < 0 ? "none" : $sformatf("%0d", taken[i])),
                stalls[i] > 0 ? $sformatf(" (%0d stalled)", stalls[i]) : ""};
      if (taken[i] < 0 || taken[i] > HELD_BOUND_FIRST + stalls[i]) begin
        fail($sformatf("thread %0d first request after its redirect at cycle %0d not taken within %0d edges, %0d of them stalled, while thread %0d's lines hold the port bound, but a restarted thread's first request with no line due passes the bound",
                       threads[i], edges[i], HELD_BOUND_FIRST + stalls[i], stalls[i], holder));
      end
      if (stalls[i] > 0) begin
        waited = 1;
      end
    end
    if (icache.outstanding[holder] < PORT_LINES) begin
      complete = 0;
    end
    $display("cycle %0d: thread %0d holds %0d lines, edges from redirect to first request%s, at most %0d lines due",
             cycle, holder, icache.outstanding[holder], result, most_lines_due);
    if (complete) begin
      exec.count("first requests of restarted threads beyond one thread's held lines");
    end
    if (complete && waited) begin
      exec.count("first request beyond one thread's held lines behind a stalled port");
    end

    // return the held lines
    icache.release_next_line(2'(holder), cycle);
    resume_redirects();
    run_cycles(100);
  endtask

  // Run each pattern of gaps behind one holder, with the port free and then stalled for one
  // to three edges, again where a thread had to be left out
  task automatic held_bound_restarts(int holder);
    int threads[3];
    int gap_pairs[5][2] = '{'{1, 1}, '{1, 2}, '{2, 1}, '{1, 0}, '{2, 0}};
    int stall;
    bit complete;
    for (int round = 0; round < 2; round++) begin
      for (int pattern = 0; pattern < 5; pattern++) begin
        for (int i = 0; i < 3; i++) begin
          threads[i] = (holder + 1 + (i + pattern) % 3) % 4;
        end
        stall = round == 0 ? 0 : 1 + (holder + pattern) % 3;
        complete = 0;
        for (int attempt = 0; attempt < 3 && !complete; attempt++) begin
          held_bound_trial(holder, threads, gap_pairs[pattern], pattern < 3 ? 3 : 2, stall, complete);
        end
        if (!complete) begin
          fail($sformatf("thread %0d holding the port bound: no complete trial of gaps %0d %0d with %0d stalled edges in 3 attempts",
                         holder, gap_pairs[pattern][0], gap_pairs[pattern][1], stall));
        end
      end
    end
  endtask

  task automatic run_drop_bound();
    build_programs("workload");
    exec.planned_max = 2;
    port_bound_checks = 1;
    power_on_reset();
    reg_write(ADDRESS_FETCH_LEAD, 32);
    configure(4'hF, 1);
    run_with_progress(1500, "warm-up, fetch lead 32");
    for (int t = 0; t < 4; t++) begin
      slow_line_storm(t, 5 + t % 2);
    end
    report_progress("redirects behind a slow line");

    // Turn the packet caches off for the restarts behind held lines. A thread that leaves
    // its cached code restarts at the expected PC, which can be its next line, and the
    // port bound check would then take its first request for an ordinary one.
    write_control(4'hF, 0);
    for (int t = 0; t < 4; t++) begin
      held_bound_restarts(t);
    end
    write_control(4'hF, 1);
    report_progress("restarts behind one thread's lines");
    for (int t = 0; t < 4; t++) begin
      redirect_every_cycle(t);
    end
    report_progress("redirect at every edge");
    run_with_progress(1000, "after the storms");
    check_counters();
    require_cover("request that fills the port bound");
    require_cover("port bound held for 100 edges");
    require_cover("restarted thread's first request beyond the port bound");
    require_cover("first requests of restarted threads beyond one thread's held lines");
    require_cover("first request beyond one thread's held lines behind a stalled port");
    require_progress(300);
  endtask

  // Change the code under the running threads, invalidate, wait for the sweep and branch:
  // no packet of the old code may follow, neither from a line nor from the packet cache.
  task automatic change_code(int round);
    bit [29:0] targets[4];
    bit [31:0] data;
    int polls;
    bit sent;
    quiet_redirects();
    for (int t = 0; t < 4; t++) begin
      if (!exec.cached_target(t, targets[t])) begin
        targets[t] = programs[t].start;
      end
    end

    // let old lines pile up in the line buffer and the queues
    exec.stall = 1;
    run_cycles(150);

    // write new code over each thread's program
    for (int t = 0; t < 4; t++) begin
      exec.old_images[t] = images[t].copy();
      exec.old_allowed[t] = 2 + int'(issue_valid === 1'b1 && issue_tid == 2'(t));
      programs[t] = new(images[t], random, programs[t].start);
      programs[t].straight(400);
      programs[t].wrap();
      exec.programs[t] = programs[t];
    end
    exec.cache_change(1, cycle, 400);
    reg_write(ADDRESS_INVALIDATE, 1);
    exec.stall = 0;
    polls = 0;
    do begin
      reg_read(ADDRESS_INVALIDATE, data);
      polls++;
    end while (data != 0 && polls < 40);
    if (data != 0) begin
      fail("INVALIDATE still busy after 40 reads");
    end
    report_progress($sformatf("code changed and invalidated, round %0d", round));

    // branch to packets that the caches held in the old code
    for (int t = 0; t < 4; t++) begin
      sent = 0;
      for (int i = 0; i < 200 && !sent; i++) begin
        sent = exec.request_redirect(t, targets[t], 0);
        if (!sent) begin
          next_cycle();
        end
      end
      if (!sent) begin
        fail($sformatf("thread %0d could not be redirected after the invalidate", t));
      end
    end
    resume_redirects();
    run_with_progress(1000, "after the branch into new code");
  endtask

  // Invalidate while packets flow in straight code, away from any redirect. Each running thread
  // must restart fetch exactly once, at its next expected PC, so a packet that passed packet
  // select at the write edge is never fetched again.
  task automatic invalidate_in_flow(bit [3:0] threads, int trial);
    longint restarts_before[4];
    longint enable_cycle;
    longint restarts;
    bit [31:0] data;
    int polls;

    // restart the chosen threads at their start, with issue held while the enables change
    quiet_redirects();
    exec.stall = 1;
    run_cycles(10);
    write_control(4'h0, 1);
    write_control(threads, 1);
    enable_cycle = cycle;
    exec.stall = 0;
    run_cycles(100 + 7 * trial);

    // invalidate and wait for the sweep
    for (int t = 0; t < 4; t++) begin
      restarts_before[t] = fetch_restarts[t];
    end
    exec.cache_change(1, cycle, 400);
    reg_write(ADDRESS_INVALIDATE, 1);
    polls = 0;
    do begin
      reg_read(ADDRESS_INVALIDATE, data);
      polls++;
    end while (data != 0 && polls < 40);
    if (data != 0) begin
      fail("INVALIDATE still busy after 40 reads");
    end
    run_cycles(60);

    // judge threads with no redirect since their enable, such as a wrap branch
    for (int t = 0; t < 4; t++) begin
      if (threads[t] && last_redirect_cycle[t] < enable_cycle) begin
        restarts = fetch_restarts[t] - restarts_before[t];
        exec.count("one fetch restart for an invalidate in flow");
        $display("cycle %0d: invalidate in flow, thread %0d restarted fetch %0d times", cycle, t, restarts);
        if (restarts != 1) begin
          fail($sformatf("thread %0d restarted fetch %0d times for one invalidate in straight code", t,
                         restarts));
        end
      end
    end
  endtask

  // Find the packets from pc on that lie wholly in its line. Returns the first packet that
  // does not, and the first word of the last whole packet when it ends the line, or of the
  // packet that crosses into the next line (0 when there is none).
  function automatic bit [29:0] line_walk(int tid, bit [29:0] pc, output int end_start, output int cross_start);
    packet_t packet;
    bit [29:0] first;
    first = pc;
    end_start = 0;
    cross_start = 0;
    while (pc[29:3] == first[29:3]) begin
      packet = decode_packet(images[tid], pc);
      if (int'(pc[2:0]) + int'(packet.length) > 8) begin
        cross_start = int'(pc[2:0]);
        break;
      end
      end_start = int'(pc[2:0]) + int'(packet.length) == 8 ? int'(pc[2:0]) : 0;
      pc += 30'(packet.length);
    end
    return pc;
  endfunction

  // Choose a target off word 0 whose line ends in the wanted shape: shapes 5 to 7 a packet
  // from that word to the last, shapes 13 to 15 a packet from word shape - 8 that crosses
  // into the next line, after at least one whole packet
  function automatic bit [29:0] hold_target(int tid, int shape);
    bit [29:0] candidate;
    int end_start;
    int cross_start;
    int last;
    last = programs[tid].packet_starts.size() - 20;
    candidate = programs[tid].packet_starts[1];
    for (int attempt = 0; attempt < 400; attempt++) begin
      candidate = programs[tid].packet_starts[random.range(1, last)];
      if (candidate[2:0] == 3'd0 || candidate[29:3] == exec.models[tid].pc[29:3]) begin
        continue;
      end
      void'(line_walk(tid, candidate, end_start, cross_start));
      if (shape < 8 ? end_start == shape : cross_start == shape - 8 && int'(candidate[2:0]) < cross_start) begin
        break;
      end
    end
    return candidate;
  endfunction

  // Redirect every thread with the line after its target held back by the cache. Every packet
  // that lies wholly in the target's line must issue without that line, and the packet that
  // crosses into it must wait for it.
  task automatic line_hold_round(int round);
    bit [29:0] targets[4];
    bit [29:0] waiting;
    int end_start;
    int cross_start;
    bit [3:0] sent;
    bit [3:0] waiting_lines;
    longint last_first;
    quiet_redirects();
    for (int t = 0; t < 4; t++) begin
      targets[t] = hold_target(t, (round + t) % 6 < 3 ? 5 + (round + t) % 6 : 10 + (round + t) % 6);
    end

    // send the redirects and arm the holds
    sent = 0;
    for (int i = 0; i < 200 && sent != 4'hF; i++) begin
      for (int t = 0; t < 4; t++) begin
        if (!sent[t] && exec.request_redirect(t, targets[t], 0)) begin
          sent[t] = 1;
          icache.hold_next_line(2'(t), targets[t]);
        end
      end
      next_cycle();
    end

    // wait for each target's line and the held request behind it
    waiting_lines = sent;
    for (int i = 0; i < 400 && waiting_lines != 0; i++) begin
      for (int t = 0; t < 4; t++) begin
        if (icache.hold_next_cycle[t] >= 0 && icache.hold_first_cycle[t] >= 0) begin
          waiting_lines[t] = 0;
        end
      end
      next_cycle();
    end
    last_first = cycle;
    for (int t = 0; t < 4; t++) begin
      if (!sent[t]) begin
        fail($sformatf("thread %0d could not be redirected for a held line", t));
      end else if (waiting_lines[t]) begin
        fail($sformatf("thread %0d target 0x%08h: its line or the request for the next line did not come", t,
                       {targets[t], 2'b00}));
      end else if (icache.hold_first_cycle[t] > last_first) begin
        last_first = icache.hold_first_cycle[t];
      end
    end

    // judge once the target lines have had time to issue
    wait_until(last_first + 80);
    for (int t = 0; t < 4; t++) begin
      waiting = line_walk(t, targets[t], end_start, cross_start);
      if (end_start >= 5) begin
        exec.count($sformatf("held line after a packet from word %0d to the last", end_start));
      end
      if (cross_start != 0 && targets[t][2:0] != 3'(cross_start)) begin
        exec.count($sformatf("held line that a packet from word %0d crosses into", cross_start));
      end
      if (sent[t] && !waiting_lines[t] && exec.models[t].pc != waiting) begin
        fail($sformatf("thread %0d redirected to 0x%08h with the next line held: next packet 0x%08h, expected 0x%08h",
                       t, {targets[t], 2'b00}, {exec.models[t].pc, 2'b00}, {waiting, 2'b00}));
      end
      icache.release_next_line(2'(t), cycle);
    end
    run_cycles(40);
  endtask

  task automatic run_line_holds();
    reg_write(ADDRESS_FETCH_LEAD, 4);
    write_control(4'hF, 0);
    run_cycles(100);
    for (int round = 0; round < 18; round++) begin
      line_hold_round(round);
    end
    report_progress("next line held after redirects");
    reg_write(ADDRESS_FETCH_LEAD, 32);
    for (int word = 5; word < 8; word++) begin
      require_cover($sformatf("held line after a packet from word %0d to the last", word));
      require_cover($sformatf("held line that a packet from word %0d crosses into", word));
    end
  endtask

  // Change the code again and branch to old packets of the last two cache entries, which the
  // sweep must clear as well as the others
  task automatic change_code_at_last_entries();
    bit [29:0] targets[4];
    bit [31:0] data;
    int polls;
    bit sent;
    run_with_progress(1000, "filling the caches again");
    quiet_redirects();
    for (int t = 0; t < 4; t++) begin
      targets[t] = programs[t].start;
      for (int index = 62; index < 64; index++) begin
        if (exec.shadow_valid[t][index]) begin
          targets[t] = exec.shadow_pc[t][index];
        end
      end
    end

    // write new code with issue held
    exec.stall = 1;
    run_cycles(20);
    for (int t = 0; t < 4; t++) begin
      exec.old_images[t] = images[t].copy();
      exec.old_allowed[t] = 2 + int'(issue_valid === 1'b1 && issue_tid == 2'(t));
      programs[t] = new(images[t], random, programs[t].start);
      programs[t].straight(400);
      programs[t].wrap();
      exec.programs[t] = programs[t];
    end
    exec.cache_change(1, cycle, 400);
    reg_write(ADDRESS_INVALIDATE, 1);
    exec.stall = 0;
    polls = 0;
    do begin
      reg_read(ADDRESS_INVALIDATE, data);
      polls++;
    end while (data != 0 && polls < 40);
    if (data != 0) begin
      fail("INVALIDATE still busy after 40 reads");
    end

    // branch to the old packets of entries 62 and 63
    for (int t = 0; t < 4; t++) begin
      sent = 0;
      for (int i = 0; i < 200 && !sent; i++) begin
        sent = exec.request_redirect(t, targets[t], 0);
        if (!sent) begin
          next_cycle();
        end
      end
      if (!sent) begin
        fail($sformatf("thread %0d could not be redirected after the invalidate", t));
      end
    end
    resume_redirects();
    run_with_progress(1000, "after the branch to the last entries");
  endtask

  // Branch after an invalidate into new code at the bottom of the address space, whose
  // upper PC bits equal a cleared tag word, then run code at the top of the address space.
  task automatic run_far_pages();
    bit [29:0] targets[4];
    bit [31:0] data;
    int polls;
    bit sent[4];
    bit all_sent;

    // write code at the bottom with issue held, so that no thread fills after the sweep
    quiet_redirects();
    exec.stall = 1;
    run_cycles(20);
    for (int t = 0; t < 4; t++) begin
      programs[t] = new(images[t], random, 30'(random.range(0, 7)));
      programs[t].workload(60);
      exec.programs[t] = programs[t];
      targets[t] = programs[t].packet_starts[3];
      sent[t] = 0;
    end
    exec.cache_change(1, cycle, 400);
    reg_write(ADDRESS_INVALIDATE, 1);
    polls = 0;
    do begin
      reg_read(ADDRESS_INVALIDATE, data);
      polls++;
    end while (data != 0 && polls < 40);
    if (data != 0) begin
      fail("INVALIDATE still busy after 40 reads");
    end

    // branch into packets that were never filled
    all_sent = 0;
    for (int i = 0; i < 200 && !all_sent; i++) begin
      all_sent = 1;
      for (int t = 0; t < 4; t++) begin
        if (!sent[t]) begin
          sent[t] = exec.request_redirect(t, targets[t], 0);
        end
        all_sent &= sent[t];
      end
      if (!all_sent) begin
        exec.stall = 0;
        next_cycle();
      end
    end
    if (!all_sent) begin
      fail("a thread could not be redirected into the bottom page");
    end
    exec.stall = 0;
    resume_redirects();
    run_with_progress(1000, "code at the bottom of the address space");

    // every upper PC bit set
    quiet_redirects();
    for (int t = 0; t < 4; t++) begin
      programs[t] = new(images[t], random, 30'h3FFF_FE00 + 30'(random.range(0, 7)));
      programs[t].workload(60);
      exec.programs[t] = programs[t];
    end
    redirect_to_starts();
    resume_redirects();
    run_with_progress(1500, "code at the top of the address space");
  endtask

  task automatic run_invalidate();
    build_programs("straight");
    exec.redirect_per_mille = 60;
    exec.recent_percent = 70;
    power_on_reset();
    reg_write(ADDRESS_FETCH_LEAD, 32);
    configure(4'hF, 1);
    run_with_progress(1500, "straight code");
    for (int round = 0; round < 3; round++) begin
      change_code(round);
    end
    for (int trial = 0; trial < 12; trial++) begin
      invalidate_in_flow(trial < 4 ? 4'hF : 4'b0001 << (trial % 4), trial);
    end
    report_progress("invalidates in flow");
    run_line_holds();
    write_control(4'hF, 1);
    resume_redirects();

    // the last entries and the far ends of the address space
    change_code_at_last_entries();
    run_far_pages();
    check_counters();
    require_cover("packet of the old code after the invalidate");
    require_cover("one fetch restart for an invalidate in flow");
    require_progress(300);
  endtask

  // four-word packets of straight code at the workload's redirect rate; a figure only
  task automatic run_four_word();
    real rate;
    build_programs("four_word");
    exec.recent_percent = 0;
    power_on_reset();
    configure(4'hF, 1);
    exec.window_start = release_cycle + 2000;
    exec.window_end = release_cycle + 12000;
    while (cycle < release_cycle + 12000) begin
      run_cycles(1000);
      report_progress("four-word packets");
    end
    rate = real'(exec.window_count) / 10000.0;
    $display("FIGURE packets_per_cycle_four_word %0.4f", rate);

    // In straight code a thread restarts fetch only at its enable, at a redirect, and once
    // after the cache stream that a redirect hit
    for (int t = 0; t < 4; t++) begin
      $display("thread %0d: %0d fetch restarts for %0d redirects", t, fetch_restarts[t], exec.thread_redirects[t]);
      if (fetch_restarts[t] > 2 * exec.thread_redirects[t] + 1) begin
        fail($sformatf("thread %0d restarted fetch %0d times for %0d redirects in straight code", t,
                       fetch_restarts[t], exec.thread_redirects[t]));
      end
    end
    check_counters();
    require_progress(1000);
  endtask

  // Read HITS with issue held and compare it with the hit models since the last check, then
  // clear the counter and the models' counts
  task automatic check_hits(string phase);
    bit [31:0] hits;
    longint lower;
    longint upper;
    string counts;
    quiet_redirects();
    exec.stall = 1;
    run_cycles(20);
    reg_read(ADDRESS_HITS, hits);
    lower = 0;
    upper = 0;
    counts = "";
    for (int t = 0; t < 4; t++) begin
      lower += exec.lower_hit_models[t].hits;
      upper += exec.hit_models[t].hits;
      if (exec.lower_hit_models[t].hits == exec.hit_models[t].hits) begin
        counts = {counts, $sformatf(" %0d", exec.hit_models[t].hits)};
      end else begin
        counts = {counts, $sformatf(" %0d-%0d", exec.lower_hit_models[t].hits, exec.hit_models[t].hits)};
      end
    end
    $display("cycle %0d: %s, HITS %0d, threads give%s", cycle, phase, hits, counts);
    if (longint'(hits) < lower || longint'(hits) > upper) begin
      fail($sformatf("%s: HITS reads %0d, the hit models give %0d to %0d", phase, hits, lower, upper));
    end
    reg_write(ADDRESS_HITS, 0);
    for (int t = 0; t < 4; t++) begin
      exec.hit_models[t].hits = 0;
      exec.lower_hit_models[t].hits = 0;
    end
    exec.stall = 0;
    resume_redirects();
  endtask

  // the threads that must have hit since the last check, as the hit models give it
  task automatic require_hits(bit [3:0] threads, string phase);
    for (int t = 0; t < 4; t++) begin
      if (threads[t] && exec.lower_hit_models[t].hits == 0) begin
        fail($sformatf("%s: thread %0d made no cache hit", phase, t));
      end
    end
  endtask

  // Read a register with its address phase sampled at edge E(edge_number) after a reset
  // pin rose at release_edges, and expect it served
  task automatic read_at_edge(longint release_edges, int edge_number, bit [11:0] address, bit [31:0] expected,
                              string why);
    bit [31:0] data;
    bit error_response;
    bit aborted;
    while (hclk_edges < release_edges + longint'(edge_number - 1)) begin
      @(posedge hclk);
      #0.01;
    end
    if (hclk_edges != release_edges + longint'(edge_number - 1)) begin
      fail($sformatf("%s: the bus was still busy at E%0d", why, edge_number));
    end
    #0.1;
    ahb_address(0, address, SIZE_WORD);
    ahb_finish(0, data, error_response, aborted);
    if (error_response || aborted) begin
      fail($sformatf("%s at E%0d answered with ERROR", why, edge_number));
    end else if (data !== expected) begin
      fail($sformatf("%s at E%0d: register 0x%03h reads 0x%08h, expected 0x%08h", why, edge_number, address,
                     data, expected));
    end
  endtask

  // Redirect a thread whose cache is disabled to a packet that the cache still holds. Its
  // lines are held back, so a target that came from the disabled cache would show at once.
  task automatic redirect_to_kept_entry(int thread);
    bit [29:0] kept[$];
    bit [29:0] target;
    longint redirects_before;
    longint accepted_before;
    bit sent;
    foreach (programs[thread].packet_starts[i]) begin
      target = programs[thread].packet_starts[i];
      if (exec.lower_hit_models[thread].present(target)) begin
        kept.push_back(target);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("thread %0d holds no packet in its cache to redirect to", thread));
      return;
    end
    target = kept[random.range(0, kept.size() - 1)];

    // send the redirect after a packet of the thread, with its lines held from then on
    redirects_before = exec.redirects;
    sent = 0;
    for (int i = 0; i < 400 && !sent; i++) begin
      next_cycle();
      if (exec.last_accept_cycle[thread] == cycle) begin
        sent = exec.request_redirect(thread, target, 0);
      end
    end
    if (!sent) begin
      fail($sformatf("thread %0d could not be redirected to a kept entry", thread));
      return;
    end
    icache.hold_lines[thread] = 1;
    for (int i = 0; i < 10 && exec.redirects == redirects_before; i++) begin
      next_cycle();
    end
    accepted_before = exec.accepted[thread];
    run_cycles(40);
    if (exec.accepted[thread] != accepted_before) begin
      fail($sformatf("thread %0d issued 0x%08h with its lines held after a redirect, so its disabled cache hit",
                     thread, {target, 2'b00}));
    end

    // the target comes from the line that is now returned
    icache.hold_lines[thread] = 0;
    for (int i = 0; i < 200 && exec.accepted[thread] == accepted_before; i++) begin
      next_cycle();
    end
    if (exec.accepted[thread] == accepted_before) begin
      fail($sformatf("thread %0d issued nothing after a redirect to a kept entry", thread));
    end
    $display("cycle %0d: thread %0d redirected to 0x%08h in its disabled cache, issued from the line", cycle,
             thread, {target, 2'b00});
    exec.count("redirect to a kept entry of a disabled cache");
  endtask

  // Hold back a thread's lines until it has issued nothing for 40 cycles. Its cache must be
  // disabled, or it would run on from the cache.
  task automatic drain_thread(int thread);
    longint accepted_before;
    int quiet;
    icache.hold_lines[thread] = 1;
    quiet = 0;
    for (int i = 0; i < 1500 && quiet < 40; i++) begin
      accepted_before = exec.accepted[thread];
      next_cycle();
      quiet = exec.accepted[thread] == accepted_before ? quiet + 1 : 0;
    end
    if (quiet < 40) begin
      fail($sformatf("thread %0d still issued after its lines were held for 1500 cycles", thread));
    end
  endtask

  // Redirect a thread to a packet that its cache holds, timed against a CONTROL write that
  // changes the thread's cache enable and raises the enable of a marker thread
  int edge_hits[2][int];
  longint edge_guess = 6;

  task automatic redirect_edge_trial(int thread, int marker, bit enable, int offset);
    bit [3:0] others;
    bit [3:0] disables;
    bit [29:0] kept[$];
    bit [29:0] target;
    longint redirect_cycle;
    longint accepted_before;
    bit target_hit;
    bit expect_hit;
    int relative;
    string change;
    string outcome;
    string expected;
    others = 4'hF & ~(4'b0001 << marker);
    change = enable ? string'("enables") : string'("disables");
    disables = enable ? 4'b0001 << thread : 4'd0;

    // stop the marker, and set the thread's cache to the state before the write
    write_control(others, 1, disables);
    run_cycles(300);
    foreach (programs[thread].packet_starts[i]) begin
      if (exec.lower_hit_models[thread].present(programs[thread].packet_starts[i])) begin
        kept.push_back(programs[thread].packet_starts[i]);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("thread %0d holds no packet in its cache to redirect to", thread));
      return;
    end
    target = kept[random.range(0, kept.size() - 1)];

    // Hold the thread's lines until the port bound stops its requests, so that its request
    // after the redirect waits and cannot delay the marker's first request.
    icache.hold_lines[thread] = 1;
    if (enable) begin
      drain_thread(thread);
    end else begin
      redirect_now(thread, kept[0]);
    end
    run_cycles(100);

    // write, with the redirect sampled at the chosen offset from the address phase
    fork
      write_control(4'hF, 1, enable ? 4'd0 : 4'b0001 << thread);
      begin
        @(address_phase_taken);
        next_cycle();
        wait_until(address_phase_cycle + offset - 1);
        if (!exec.request_redirect(thread, target, 0)) begin
          fail($sformatf("thread %0d could not be redirected at its cache edge", thread));
        end
        next_cycle();
        redirect_cycle = cycle;
        accepted_before = exec.accepted[thread];
        wait_until(redirect_cycle + 5);
        target_hit = exec.accepted[thread] != accepted_before;
        wait_until(redirect_cycle + 30);
        if (!target_hit && exec.accepted[thread] != accepted_before) begin
          fail($sformatf("thread %0d issued the target of its redirect at cycle %0d with its lines held",
                         thread, redirect_cycle));
        end
      end
    join
    if (last_redirect_cycle[thread] != redirect_cycle) begin
      fail($sformatf("thread %0d: redirect sampled at cycle %0d, not %0d", thread, last_redirect_cycle[thread],
                     redirect_cycle));
    end

    // judge against the write's edge where the marker gives it
    if (landing_edge < 0) begin
      $display("cycle %0d: thread %0d redirected at cycle %0d, CONTROL edge from %0d to %0d, not marked", cycle,
               thread, redirect_cycle, landing_earliest, landing_latest);
    end else begin
      relative = int'(redirect_cycle - landing_edge);
      edge_guess = landing_edge - address_phase_cycle;
      expect_hit = relative >= -1 ? enable : !enable;
      outcome = target_hit ? string'("hit") : string'("missed");
      expected = expect_hit ? string'("hit") : string'("miss");
      $display("cycle %0d: thread %0d redirected %0d cycles from the CONTROL edge that %s its cache, target %s",
               cycle, thread, relative, change, outcome);
      if (target_hit != expect_hit) begin
        fail($sformatf("thread %0d redirected %0d cycles from the CONTROL edge that %s its cache: the lookup %s, expected a %s",
                       thread, relative, change, outcome, expected));
      end
      if (edge_hits[enable].exists(relative)) begin
        edge_hits[enable][relative]++;
      end else begin
        edge_hits[enable][relative] = 1;
      end
    end

    // the models check the packets and HITS once the lines return
    icache.hold_lines[thread] = 0;
    run_cycles(400);
    check_hits($sformatf("thread %0d redirected at its cache edge", thread));
  endtask

  // redirect a thread at once, caused by its last packet
  task automatic redirect_now(int thread, bit [29:0] target);
    longint redirects_before;
    redirects_before = exec.redirects;
    for (int i = 0; i < 400 && !exec.request_redirect(thread, target, 0); i++) begin
      next_cycle();
    end
    for (int i = 0; i < 20 && exec.redirects == redirects_before; i++) begin
      next_cycle();
    end
    if (exec.redirects == redirects_before) begin
      fail($sformatf("thread %0d could not be redirected", thread));
    end
  endtask

  // Sweep a redirect over the edge of a CONTROL write that disables one thread's cache and
  // one that enables another's, until every relative cycle that the lookup rule separates
  // has been met
  task automatic redirect_edge_sweep();
    int wanted[$];
    string change;
    string seen;
    wanted = '{-2, -1, 0};
    reg_write(ADDRESS_FETCH_LEAD, 32);
    for (int enable = 0; enable < 2; enable++) begin
      foreach (wanted[i]) begin
        for (int attempt = 0; attempt < 6 && !edge_hits[enable].exists(wanted[i]); attempt++) begin
          redirect_edge_trial(enable ? 1 : 0, enable ? 3 : 2, enable, int'(edge_guess) + wanted[i]);
        end
      end
    end
    reg_write(ADDRESS_FETCH_LEAD, 8);

    // report the relative cycles met
    for (int enable = 0; enable < 2; enable++) begin
      change = enable ? string'("enables") : string'("disables");
      seen = "";
      for (int relative = -8; relative <= 8; relative++) begin
        if (edge_hits[enable].exists(relative)) begin
          seen = {seen, $sformatf(" %0d (%0dx)", relative, edge_hits[enable][relative])};
        end
      end
      $display("redirects at the edge that %s a cache, cycles from the edge:%s", change, seen);
      foreach (wanted[i]) begin
        if (!edge_hits[enable].exists(wanted[i])) begin
          fail($sformatf("no redirect met the edge that %s a cache at cycle %0d", change, wanted[i]));
        end
      end
    end
  endtask

  // Disable one thread's cache in its loop and enable it again while the others hit
  task automatic toggle_thread_cache(int thread);
    bit [3:0] others;
    others = 4'hF & ~(4'b0001 << thread);
    write_control(4'hF, 1, 4'b0001 << thread);
    reg_expect(ADDRESS_CONTROL, control.read());
    run_cycles(400);
    check_hits($sformatf("thread %0d cache disabled in its loop", thread));

    // no hit of the disabled thread, not even at a redirect to a kept entry
    run_cycles(300);
    redirect_to_kept_entry(thread);
    run_cycles(300);
    require_hits(others, $sformatf("thread %0d cache disabled", thread));
    check_hits($sformatf("thread %0d cache disabled, redirected", thread));

    // Enable it again with nothing of the thread in flight, so that every later packet meets
    // the enabled cache and its kept entries hit from the next loop back on.
    drain_thread(thread);
    write_control(4'hF, 1);
    run_cycles(2);
    icache.hold_lines[thread] = 0;
    run_cycles(600);
    require_hits(4'hF, $sformatf("thread %0d cache enabled again", thread));
    check_hits($sformatf("thread %0d cache enabled again", thread));
  endtask

  // Per-thread cache disable: read-back, reset values and the resets in traffic
  task automatic run_cache_disable();
    bit [31:0] patterns[$];
    longint release_edges;
    longint accepted_before;
    build_programs("long_loop");
    exec.redirect_per_mille = 0;
    power_on_reset();

    // read each disable bit back, with no thread enabled
    reg_expect(ADDRESS_CONTROL, 0);
    patterns = '{32'h0000_1000, 32'h0000_2000, 32'h0000_4000, 32'h0000_8000, 32'h0000_5100, 32'h0000_A000,
                 32'hFFFF_0EF0, 32'hFFFF_FFF0, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write(ADDRESS_CONTROL, patterns[i]);
      control.write(patterns[i]);
      reg_expect(ADDRESS_CONTROL, control.read());
    end
    if (icache.fetches_since_reset != 0) begin
      fail("fetch requests while no thread was enabled");
    end

    // run every loop from its cache
    configure(4'hF, 1);
    run_with_progress(1500, "loops from the cache");
    require_hits(4'hF, "every cache enabled");
    check_hits("every cache enabled");
    for (int t = 0; t < 4; t++) begin
      toggle_thread_cache(t);
    end
    report_progress("each thread's cache disabled and enabled in its loop");
    redirect_edge_sweep();
    report_progress("redirects at the cache edges");

    // turn every cache off with CONTROL[8] while two threads have their own disable set
    write_control(4'hF, 0, 4'b0110);
    reg_expect(ADDRESS_CONTROL, control.read());
    run_cycles(400);
    check_hits("CONTROL[8] at 0, threads 1 and 2 cache disabled");
    run_cycles(300);
    check_hits("CONTROL[8] at 0");

    // enable two caches while their threads run, with the bits that read 0 written as ones
    write_control(4'hF, 1, 4'b0101, 32'hFFFF_0EF0);
    reg_expect(ADDRESS_CONTROL, control.read());
    run_cycles(500);
    require_hits(4'b1010, "threads 0 and 2 cache disabled");
    check_hits("threads 0 and 2 cache disabled");

    // Reset the fabric alone in traffic. A write at E1 gets ERROR and changes nothing, and
    // CONTROL reads the same at E16, the first edge at which the bus must be served.
    accepted_before = exec.accepted_total;
    @(negedge hclk);
    hresetn = 0;
    control.reset(0);
    repeat (6) @(posedge hclk);
    #0.7;
    hresetn = 1;
    release_edges = hclk_edges;
    access_after_release(release_edges, 1, 1, ADDRESS_CONTROL, "write of CONTROL after the fabric reset");
    read_at_edge(release_edges, 16, ADDRESS_CONTROL, control.read(), "read of CONTROL after the fabric reset");
    if (exec.accepted_total - accepted_before < 10) begin
      fail("traffic stopped during the fabric reset");
    end
    run_cycles(600);
    require_hits(4'b1010, "after the fabric reset");
    check_hits("after the fabric reset, threads 0 and 2 cache disabled");

    // swap the disabled caches
    write_control(4'hF, 1, 4'b1010);
    reg_expect(ADDRESS_CONTROL, control.read());
    run_cycles(500);
    require_hits(4'b0101, "threads 1 and 3 cache disabled");
    check_hits("threads 1 and 3 cache disabled");

    // Reset the core alone in traffic. It clears the bits, and nothing is fetched or issued
    // until the threads are enabled again.
    run_cycles(200);
    #(0.37 * clk_period_ns);
    rst_n = 0;
    repeat (6) @(posedge clk);
    @(posedge hclk);
    #0.9;
    rst_n = 1;
    release_edges = hclk_edges;
    access_after_release(release_edges, 1, 1, ADDRESS_CONTROL, "write of CONTROL after the core reset");
    read_at_edge(release_edges, 16, ADDRESS_CONTROL, control.read(), "read of CONTROL after the core reset");
    reg_expect(ADDRESS_HITS, 0);
    reg_expect(ADDRESS_ISSUED, 0);
    if (icache.fetches_since_reset != 0) begin
      fail("fetch requests after the core reset without an enable");
    end

    // every cache follows CONTROL[8] alone again
    configure(4'hF, 1);
    run_with_progress(1500, "after the core reset");
    require_hits(4'hF, "after the core reset");
    check_hits("after the core reset");
    check_counters();
    require_cover("redirect to a kept entry of a disabled cache");
    require_progress(300);
  endtask

  // Redirect two threads in turn at every second edge, each to the second packet of its
  // cached loop. Every other thread has a packet ready throughout and must be served after
  // at most one packet or turn of each other thread, besides the hit targets.
  task automatic rhythm_trial(int first, int second);
    longint last_served[4];
    int targets[4];
    int others_served[4][4];
    bit redirected[4];
    longint counts[4];
    longint redirect_cycle[4];
    longint redirects_before;
    int quick_targets;
    longint served[4];
    int waiting;
    int bound;
    int worst[4];
    bit reported[4];
    quiet_redirects();
    run_cycles(40);
    for (int t = 0; t < 4; t++) begin
      counts[t] = exec.accepted[t];
      last_served[t] = cycle;
      targets[t] = 0;
      redirected[t] = 0;
      served[t] = 0;
      worst[t] = 0;
      reported[t] = 0;
      for (int u = 0; u < 4; u++) begin
        others_served[t][u] = 0;
      end
    end
    quick_targets = 0;
    redirects_before = exec.redirects;
    exec.rhythm_tids[0] = first;
    exec.rhythm_tids[1] = second;
    exec.rhythm_next_index = 0;
    exec.rhythm_next = 0;
    exec.rhythm_on = 1;

    for (int i = 0; i < 120; i++) begin
      next_cycle();

      // classify the packet accepted at this edge
      for (int t = 0; t < 4; t++) begin
        if (exec.accepted[t] != counts[t]) begin
          counts[t] = exec.accepted[t];
          for (int c = 0; c < 4; c++) begin
            if (c == t) begin
              continue;
            end
            if (redirected[t]) begin
              targets[c]++;
            end else begin
              others_served[c][t]++;
              if (others_served[c][t] > 1 && !reported[c] && c != first && c != second) begin
                fail($sformatf("redirects of threads %0d and %0d in turn: thread %0d waited for two packets of thread %0d",
                               first, second, c, t));
                reported[c] = 1;
              end
            end
          end
          if (redirected[t] && cycle - redirect_cycle[t] <= 5) begin
            quick_targets++;
          end
          redirected[t] = 0;
          served[t]++;
          last_served[t] = cycle;
          targets[t] = 0;
          for (int u = 0; u < 4; u++) begin
            others_served[t][u] = 0;
          end
        end
        if (last_redirect_cycle[t] == cycle) begin
          redirected[t] = 1;
          redirect_cycle[t] = cycle;
        end
      end

      // a waiting thread gets the port within one turn of each other thread and the hit targets
      for (int c = 0; c < 4; c++) begin
        if (c == first || c == second) begin
          continue;
        end
        waiting = int'(cycle - last_served[c]);
        bound = targets[c] + 3;
        if (waiting - targets[c] > worst[c]) begin
          worst[c] = waiting - targets[c];
        end
        if (waiting > bound && !reported[c]) begin
          fail($sformatf("redirects of threads %0d and %0d in turn: thread %0d waited %0d cycles, %0d hit targets and three turns allow %0d",
                         first, second, c, waiting, targets[c], bound));
          reported[c] = 1;
        end
      end
    end
    exec.rhythm_on = 0;
    $display("cycle %0d: threads %0d and %0d redirected in turn, %0d redirects, %0d targets within 5 cycles, issued %0d %0d %0d %0d, longest wait beside targets %0d %0d %0d %0d",
             cycle, first, second, exec.redirects - redirects_before, quick_targets, served[0], served[1], served[2],
             served[3], worst[0], worst[1], worst[2], worst[3]);

    // the rule holds only for targets that hit, so most of them must have
    if (quick_targets < (exec.redirects - redirects_before) * 3 / 4) begin
      fail($sformatf("redirects of threads %0d and %0d in turn: only %0d of %0d targets came within 5 cycles",
                     first, second, quick_targets, exec.redirects - redirects_before));
    end
    resume_redirects();
  endtask

  // every ordered pair of threads, all four looping from their caches
  task automatic run_redirect_turns();
    build_programs("loop_of_eight");
    exec.redirect_per_mille = 0;
    power_on_reset();
    configure(4'hF, 1);
    run_with_progress(400, "loops of eight packets from the cache");
    for (int t = 0; t < 4; t++) begin
      exec.rhythm_target[t] = programs[t].packet_starts[3];
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (first != second) begin
          rhythm_trial(first, second);
        end
      end
    end
    report_progress("redirects of two threads in turn");
    check_counters();
    require_progress(100);
  endtask

  // Redirect three threads at their own edges, each every spacing edges to the second packet
  // of its cached loop, so that at spacing 3 a redirect is sampled at every edge. The thread
  // left out has a packet ready throughout. Every edge that it waits must carry a packet of
  // another thread, and at most one of each other thread's packets besides the hit targets.
  task automatic cadence_trial(int left_out, int spacing, bit descending, int length);
    int members[3];
    longint counts[4];
    bit redirected[4];
    longint redirect_cycle[4];
    longint served[4];
    int in_turn[4];
    int hit_targets;
    int meanwhile;
    longint last_served;
    int waiting;
    int worst;
    int worst_after;
    int redirects;
    int followed;
    int quick_targets;
    bit reported;
    quiet_redirects();
    run_cycles(40);

    // rhythm threads in round-robin order after the left-out thread, or against it
    for (int i = 0; i < 3; i++) begin
      members[i] = descending ? (left_out + 3 - i) % 4 : (left_out + 1 + i) % 4;
    end
    for (int t = 0; t < 4; t++) begin
      counts[t] = exec.accepted[t];
      redirected[t] = 0;
      redirect_cycle[t] = -100;
      served[t] = 0;
      in_turn[t] = 0;
      exec.cadence_member[t] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      exec.cadence_member[members[i]] = 1;
      exec.cadence_next[members[i]] = cycle + 1 + i;
    end
    exec.cadence_spacing = spacing;
    exec.cadence_on = 1;
    hit_targets = 0;
    last_served = cycle;
    worst = 0;
    worst_after = 0;
    redirects = 0;
    followed = 0;
    quick_targets = 0;
    reported = 0;

    // stop the redirects after length edges and let the last targets come
    for (int i = 0; i < length + 10; i++) begin
      if (i == length) begin
        exec.cadence_on = 0;
      end
      next_cycle();

      // classify the packet accepted at this edge, then the redirect sampled at it
      for (int t = 0; t < 4; t++) begin
        if (exec.accepted[t] != counts[t]) begin
          counts[t] = exec.accepted[t];
          served[t]++;
          if (t == left_out) begin
            last_served = cycle;
            hit_targets = 0;
            for (int u = 0; u < 4; u++) begin
              in_turn[u] = 0;
            end
          end else if (redirected[t] && cycle - redirect_cycle[t] <= 5) begin
            quick_targets++;
            hit_targets++;
          end else begin
            in_turn[t]++;
            if (in_turn[t] > 1 && !reported) begin
              fail($sformatf("spacing %0d: thread %0d waited for two in-turn packets of thread %0d", spacing,
                             left_out, t));
              reported = 1;
            end
          end
          redirected[t] = 0;
        end
        if (last_redirect_cycle[t] == cycle) begin
          redirects++;
          if (redirected[t] && cycle - redirect_cycle[t] <= 3) begin
            followed++;
          end
          redirected[t] = 1;
          redirect_cycle[t] = cycle;
        end
      end

      // no edge without a packet while the left-out thread waits
      waiting = int'(cycle - last_served);
      meanwhile = hit_targets;
      for (int u = 0; u < 4; u++) begin
        meanwhile += in_turn[u];
      end
      if (i < length && waiting > worst) begin
        worst = waiting;
      end else if (waiting > worst_after) begin
        worst_after = waiting;
      end
      if (waiting > meanwhile && !reported) begin
        fail($sformatf("spacing %0d: no packet accepted at this edge while thread %0d waited, after %0d packets of other threads in its wait, %0d of them hit targets",
                       spacing, left_out, meanwhile, hit_targets));
        reported = 1;
      end
    end
    $display("cycle %0d: threads %0d %0d %0d redirected every %0d edges, %0d redirects, %0d targets within 5 cycles, issued %0d %0d %0d %0d, thread %0d waited at most %0d edges in a row, %0d after the redirects",
             cycle, members[0], members[1], members[2], spacing, redirects, quick_targets, served[0], served[1],
             served[2], served[3], left_out, worst, worst_after);

    // A target can come only where the thread's next redirect is at least four edges later.
    // The rule holds only for targets that hit, so most of those must have.
    if (quick_targets < (redirects - followed) * 3 / 4) begin
      fail($sformatf("spacing %0d: only %0d of %0d targets with room came within 5 cycles", spacing, quick_targets,
                     redirects - followed));
    end
    resume_redirects();
  endtask

  // each thread left out at each spacing, all four looping from their caches
  task automatic run_issue_rhythm();
    build_programs("loop_of_eight");
    exec.redirect_per_mille = 0;
    power_on_reset();
    configure(4'hF, 1);
    run_with_progress(400, "loops of eight packets from the cache");
    for (int t = 0; t < 4; t++) begin
      exec.rhythm_target[t] = programs[t].packet_starts[3];
    end
    for (int spacing = 3; spacing <= 6; spacing++) begin
      for (int left_out = 0; left_out < 4; left_out++) begin
        cadence_trial(left_out, spacing, 0, 500);
        cadence_trial(left_out, spacing, 1, 500);
      end
      report_progress($sformatf("three threads redirected every %0d edges", spacing));
    end
    check_counters();
    require_progress(100);
  endtask

  // Packet index of each thread's latest target, from which its stream goes on
  int stream_index[4];

  // Choose a target 20 packets past the given one, beyond any packet that packet select can
  // have passed, so that it misses the packet cache. It lies off word 0, so that its first
  // request shows. A crossing target is the last word of its line and continues into the next.
  function automatic int fresh_target(int tid, int after, bit crossing);
    int last;
    bit [29:0] pc;
    last = programs[tid].packet_starts.size() - 2;
    for (int i = after + 20; i < last; i++) begin
      pc = programs[tid].packet_starts[i];
      if (crossing ? pc[2:0] == 3'd7 && programs[tid].packet_starts[i + 1] != pc + 30'd1 : pc[2:0] != 3'd0) begin
        return i;
      end
    end
    return last;
  endfunction

  // Find the thread's next packet, searching from its latest target on and then from the start
  function automatic int stream_position(int tid);
    int last;
    last = programs[tid].packet_starts.size() - 2;
    for (int i = stream_index[tid]; i < last; i++) begin
      if (programs[tid].packet_starts[i] == exec.models[tid].pc) begin
        return i;
      end
    end
    for (int i = 0; i < stream_index[tid]; i++) begin
      if (programs[tid].packet_starts[i] == exec.models[tid].pc) begin
        return i;
      end
    end
    return stream_index[tid];
  endfunction

  // Redirect the threads of the plan to targets that miss, each at its offset from edge k,
  // where the crossing thread's last redirect goes to a target that needs two lines. A
  // thread may come twice, and then its later redirect wins. The fetch turn check runs
  // throughout, and each target must reach the issue port within 32 cycles. With stall
  // above 0 the port is stalled for that many edges from edge k+stall_offset.
  task automatic fetch_turn_trial(int crossing, int plan_tid[6], int plan_offset[6], int plan_count, int stall_offset,
                                  int stall, output int crossing_latency, output int other_latency);
    bit [29:0] targets[6];
    longint edges[6];
    bit final_redirect[6];
    int index[4];
    longint counts[4];
    longint measured_edge[4];
    bit [29:0] measured_target[4];
    int latency[4];
    longint k;
    longint earliest;
    longint next_line;
    int pending;
    bit sent;
    longint stalls_before;
    int stalls;
    string plan;
    string order;
    quiet_redirects();
    run_cycles(80);

    // plan the redirect edges, the earliest one edge from now
    earliest = 0;
    for (int i = 0; i < plan_count; i++) begin
      if (plan_offset[i] < earliest) begin
        earliest = plan_offset[i];
      end
    end
    k = cycle + 1 - earliest;
    for (int t = 0; t < 4; t++) begin
      index[t] = stream_position(t);
      latency[t] = -1;
      measured_edge[t] = -1;
    end
    plan = "";
    for (int i = 0; i < plan_count; i++) begin
      final_redirect[i] = 1;
      for (int j = i + 1; j < plan_count; j++) begin
        if (plan_tid[j] == plan_tid[i]) begin
          final_redirect[i] = 0;
        end
      end
      index[plan_tid[i]] = fresh_target(plan_tid[i], index[plan_tid[i]], plan_tid[i] == crossing && final_redirect[i]);
      targets[i] = programs[plan_tid[i]].packet_starts[index[plan_tid[i]]];
      edges[i] = k + plan_offset[i];
      if (final_redirect[i]) begin
        measured_edge[plan_tid[i]] = edges[i];
        measured_target[plan_tid[i]] = targets[i];
      end
      plan = {plan, $sformatf(" %0d@k%s%0d", plan_tid[i], plan_offset[i] < 0 ? "" : "+", plan_offset[i])};
    end
    for (int t = 0; t < 4; t++) begin
      stream_index[t] = index[t];
    end
    if (stall > 0) begin
      icache.stall_start = k + stall_offset;
      icache.stall_edges = stall;
      plan = {plan, $sformatf(", port stalled from k+%0d for %0d", stall_offset, stall)};
    end
    stalls = 0;

    // send each redirect at its edge and time the target of each thread's last one
    pending = 0;
    for (int t = 0; t < 4; t++) begin
      if (measured_edge[t] >= 0) begin
        pending++;
      end
    end
    for (int step = 0; step < 300 && pending > 0; step++) begin
      for (int i = 0; i < plan_count; i++) begin
        if (edges[i] == cycle + 1) begin
          sent = exec.request_redirect(plan_tid[i], targets[i], 0) ||
                 exec.request_redirect_again(plan_tid[i], targets[i]);
          if (!sent) begin
            fail($sformatf("thread %0d could not be redirected at cycle %0d", plan_tid[i], edges[i]));
          end
        end
      end
      next_cycle();
      for (int i = 0; i < plan_count; i++) begin
        if (cycle == edges[i] && last_redirect_cycle[plan_tid[i]] != edges[i]) begin
          fail($sformatf("thread %0d redirect missed its edge %0d", plan_tid[i], edges[i]));
        end
      end
      if (cycle == k + stall_offset - 1) begin
        stalls_before = stalled_edges;
      end else if (cycle == k + stall_offset + stall - 1) begin
        stalls = int'(stalled_edges - stalls_before);
      end
      for (int t = 0; t < 4; t++) begin
        if (cycle == measured_edge[t]) begin
          counts[t] = exec.accepted[t];
        end else if (measured_edge[t] >= 0 && cycle > measured_edge[t] && latency[t] < 0 &&
                     exec.accepted[t] != counts[t]) begin
          latency[t] = int'(cycle - measured_edge[t]);
          pending--;
        end
      end
    end

    // count a stall that the crossing thread's first or next line waited through
    icache.stall_edges = 0;
    next_line = second_request_cycle[crossing];
    if (stalls > 0 && next_line >= 0 && second_presented_cycle[crossing] >= k + stall_offset + stall) begin
      exec.count("restarted thread's first two requests behind a stalled port");
    end

    // show the requests from the crossing thread's redirect to its next line
    order = "";
    foreach (fetch_records[i]) begin
      if (fetch_records[i].cycle >= measured_edge[crossing] && (next_line < 0 || fetch_records[i].cycle <= next_line + 1)) begin
        order = {order, $sformatf(" k+%0d:%0d%s", fetch_records[i].cycle - measured_edge[crossing], fetch_records[i].tid,
                                  fetch_records[i].first ? "f" :
                                  fetch_records[i].cycle == next_line && fetch_records[i].tid == crossing ? "n" : "")};
      end
    end
    $display("cycle %0d: redirects%s, thread %0d to 0x%08h, latencies %0d %0d %0d %0d, requests%s", cycle, plan,
             crossing, {measured_target[crossing], 2'b00}, latency[0], latency[1], latency[2], latency[3], order);

    for (int t = 0; t < 4; t++) begin
      if (measured_edge[t] < 0) begin
        continue;
      end
      if (latency[t] < 0) begin
        fail($sformatf("thread %0d target of the redirect at cycle %0d never issued", t, measured_edge[t]));
      end else if (latency[t] <= 5) begin
        fail($sformatf("thread %0d target 0x%08h issued %0d cycles after its redirect, so it hit the packet cache",
                       t, {measured_target[t], 2'b00}, latency[t]));
      end else if (latency[t] > 32) begin
        fail($sformatf("thread %0d redirect at cycle %0d to 0x%08h, which missed, took %0d cycles, above 32", t,
                       measured_edge[t], {measured_target[t], 2'b00}, latency[t]));
      end
    end
    crossing_latency = latency[crossing];
    other_latency = 0;
    for (int t = 0; t < 4; t++) begin
      if (t != crossing && latency[t] > other_latency) begin
        other_latency = latency[t];
      end
    end
    resume_redirects();
  endtask

  // Each thread in turn crosses a line at its target while a follower restarts one to six
  // edges later. The other two restart ahead of them, some twice, to keep the fetch port busy
  // and to leave the turn in different places.
  task automatic run_fetch_turns();
    int plan_tid[6];
    int plan_offset[6];
    int plan_count;
    int crossing_latency;
    int other_latency;
    int worst_crossing;
    int worst_other;
    int trials;
    int faulted[2];
    int faults_before;
    int follower;
    int others[2];
    build_programs("long_straight");
    exec.redirect_per_mille = 0;
    fetch_turn_checks = 1;
    power_on_reset();
    configure(4'hF, 1);
    for (int t = 0; t < 4; t++) begin
      stream_index[t] = 0;
    end
    run_with_progress(600, "straight code");
    $display("requests are listed as k+edge:thread, f for a first request after a restart, n for the crossing thread's next line");
    worst_crossing = 0;
    worst_other = 0;
    trials = 0;
    faulted = '{0, 0};

    // run every plan with the port free, then stalled for one to three edges from k+4 to k+6
    for (int stalled = 0; stalled < 2; stalled++) begin
      for (int shape = 0; shape < 4; shape++) begin
        for (int crossing = 0; crossing < 4; crossing++) begin
          for (int step = 1; step < 4; step++) begin
            for (int delay = 1; delay <= 6; delay++) begin
              follower = (crossing + step) % 4;
              others[0] = (follower + 1) % 4 == crossing ? (follower + 2) % 4 : (follower + 1) % 4;
              others[1] = 6 - crossing - follower - others[0];
              case (shape)
                0: begin
                  plan_tid = '{others[0], others[1], crossing, follower, 0, 0};
                  plan_offset = '{-1 - delay % 3, -4, 0, delay, 0, 0};
                  plan_count = 4;
                end
                1: begin
                  plan_tid = '{others[0], others[1], follower, others[0], crossing, follower};
                  plan_offset = '{-12, -11, -10, -2, 0, delay};
                  plan_count = 6;
                end
                2: begin
                  plan_tid = '{others[0], others[1], crossing, follower, others[0], 0};
                  plan_offset = '{-9, -8, 0, delay, delay + 1, 0};
                  plan_count = 5;
                end
                default: begin
                  plan_tid = '{others[0], others[1], follower, others[1], crossing, follower};
                  plan_offset = '{-7, -6, -5, -1, 0, delay};
                  plan_count = 6;
                end
              endcase
              faults_before = turn_faults;
              fetch_turn_trial(crossing, plan_tid, plan_offset, plan_count, 4 + delay % 3, stalled ? step : 0,
                               crossing_latency, other_latency);
              trials++;
              if (turn_faults != faults_before) begin
                faulted[stalled]++;
              end
              if (crossing_latency > worst_crossing) begin
                worst_crossing = crossing_latency;
              end
              if (other_latency > worst_other) begin
                worst_other = other_latency;
              end
            end
          end
          report_progress($sformatf("shape %0d, thread %0d crossing a line at its target%s", shape, crossing,
                                    stalled ? ", port stalled" : ""));
        end
      end
    end
    $display("fetch turns: %0d trials, %0d with the port free and %0d with it stalled that broke a turn rule, worst latency %0d cycles for a crossing target and %0d for the others",
             trials, faulted[0], faulted[1], worst_crossing, worst_other);
    check_counters();
    require_cover("restarted thread's first two requests behind a stalled port");
    require_progress(100);
  endtask

  // Assert the core reset 2.25 to 4.8 hclk cycles into word writes and reads. Every access
  // still waiting for its acknowledge at an edge with the core reset asserted ends with
  // ERROR, and a write is never performed.
  task automatic reset_wait_trial(int step, bit write);
    bit [31:0] data;
    bit error_response;
    bit aborted;
    bit overlap;
    realtime offset_ns;
    longint release_edges;
    bit [11:0] address;
    address = write ? ADDRESS_START_PC + 12'h004 : ADDRESS_ID;

    // keep the offsets 0.15 ns clear of the hclk edges
    offset_ns = 2.25 * HCLK_PERIOD_NS + 0.3125 * step + 0.15;
    run_cycles(step % 5);
    @(negedge hclk);
    ahb_address(write, address, SIZE_WORD);
    fork
      ahb_finish(32'h5624_E9E7, data, error_response, aborted);
      begin
        @(address_phase_taken);
        #(offset_ns);
        rst_n = 0;
        #6.2;
        rst_n = 1;
        release_edges = hclk_edges;
      end
    join
    overlap = core_reset_in_wait;
    if (overlap) begin
      exec.count("access waiting at the core reset");
      if (!error_response || aborted) begin
        exec.count("waiting access answered with OKAY");
        fail($sformatf("%s of 0x%03h with the core reset asserted %0.2f hclk cycles after the address phase, while it waited, answered with OKAY",
                       write ? "write" : "read", address, offset_ns / HCLK_PERIOD_NS));
      end
    end
    wait_until_served(release_edges);
    if (write) begin
      reg_expect(address, 0);
    end
  endtask

  task automatic run_reset_in_wait();
    int waited;
    build_programs("workload");
    power_on_reset();
    for (int step = 0; step < 21; step++) begin
      reset_wait_trial(step, 1);
      reset_wait_trial(step, 0);
    end
    waited = exec.covered("access waiting at the core reset");
    $display("cycle %0d: 42 accesses with the core reset in their data phase, %0d still waiting at it, %0d of them answered with OKAY",
             cycle, waited, exec.covered("waiting access answered with OKAY"));
    if (waited < 20) begin
      fail($sformatf("only %0d of 42 accesses were still waiting at the core reset", waited));
    end
    reg_expect(ADDRESS_ID, ID_VALUE);
  endtask

  // Workload seeds whose programs took a redirect that missed past 32 cycles before the port
  // bound, worst first. Each runs as test=workload runs it at that seed.
  int miss_seeds[8] = '{53, 75, 172, 57, 123, 126, 136, 181};

  task automatic run_miss_bound();
    int base;
    int over;
    int worst;
    base = seed;
    over = 0;
    worst = 0;
    foreach (miss_seeds[i]) begin
      seed = miss_seeds[i];
      next_test("miss_bound");
      workload_program();
      $display("cycle %0d: seed %0d, %0d misses measured, worst %0d cycles at the redirect of thread %0d at cycle %0d",
               cycle, seed, exec.miss_redirects, exec.worst_miss_latency, exec.worst_miss_tid, exec.worst_miss_cycle);
      if (exec.worst_miss_latency > worst) begin
        worst = exec.worst_miss_latency;
      end
      if (exec.worst_miss_latency > 32) begin
        over++;
        fail($sformatf("seed %0d: redirect of thread %0d at cycle %0d to a packet that missed took %0d cycles, above 32",
                       seed, exec.worst_miss_tid, exec.worst_miss_cycle, exec.worst_miss_latency));
      end
      if (exec.miss_redirects < 50) begin
        fail($sformatf("seed %0d: only %0d redirects to packets that missed", seed, exec.miss_redirects));
      end
    end
    seed = base;
    $display("miss bound: %0d programs, %0d above 32 cycles, worst %0d", $size(miss_seeds), over, worst);
  endtask

  // Seeds of the workload with straight code only, each run as test=workload runs it at that
  // seed with every run straight code. The first ten break the bound when a restarted
  // thread's second request waits for the fetch turn. 2601 and 7212 are the seeds of 1 to
  // 8000 that break it, by one cycle, when the line buffer holds returned lines back with
  // line_ready low.
  int straight_seeds[] = '{270, 245, 92, 517, 696, 350, 144, 4, 465, 939, 2601, 7212};

  task automatic run_straight_miss();
    int base;
    int over;
    int worst;
    real rate;
    base = seed;
    over = 0;
    worst = 0;
    foreach (straight_seeds[i]) begin
      seed = straight_seeds[i];
      next_test("straight_miss");
      workload_program("straight_workload");
      rate = real'(exec.window_count) / 10000.0;
      $display("cycle %0d: seed %0d, straight code, %0d misses measured, worst %0d cycles at the redirect of thread %0d at cycle %0d, %0.4f packets a cycle",
               cycle, seed, exec.miss_redirects, exec.worst_miss_latency, exec.worst_miss_tid, exec.worst_miss_cycle, rate);
      if (exec.worst_miss_latency > worst) begin
        worst = exec.worst_miss_latency;
      end
      if (exec.worst_miss_latency > 32) begin
        over++;
        fail($sformatf("seed %0d: straight code, redirect of thread %0d at cycle %0d to a packet that missed took %0d cycles, above 32",
                       seed, exec.worst_miss_tid, exec.worst_miss_cycle, exec.worst_miss_latency));
      end
      if (exec.miss_redirects < 50) begin
        fail($sformatf("seed %0d: only %0d redirects to packets that missed", seed, exec.miss_redirects));
      end
    end
    seed = base;
    $display("straight miss: %0d programs, %0d above 32 cycles, worst %0d", straight_seeds.size(), over, worst);
  endtask

  // Each thread follows each of the other three once, so the line delivery turn starts from
  // every other thread in turn.
  int delivery_order[13] = '{0, 1, 2, 3, 0, 2, 1, 3, 2, 0, 3, 1, 0};

  task automatic delivery_phase(int thread, int previous);
    string after;
    longint start;
    longint accepted;
    longint gap;
    longint widest;
    real rate;

    after = previous < 0 ? "reset" : $sformatf("thread %0d", previous);

    // fill the line buffer with issue held
    exec.stall = 1;
    write_control(4'b0001 << thread, 0);
    run_cycles(150);

    // release issue and time every packet of the thread
    exec.stall = 0;
    start = exec.accepted[thread];
    gap = 0;
    widest = 0;
    for (int i = 0; i < 500; i++) begin
      accepted = exec.accepted[thread];
      next_cycle();
      gap = exec.accepted[thread] != accepted ? 0 : gap + 1;
      if (gap > widest) begin
        widest = gap;
      end
    end
    rate = real'(exec.accepted[thread] - start) / 500.0;
    $display("cycle %0d: thread %0d alone after %s, %0d packets in 500 cycles, %0.3f a cycle, widest gap %0d cycles",
             cycle, thread, after, exec.accepted[thread] - start, rate, widest);
    if (widest > DELIVERY_GAP) begin
      fail($sformatf("thread %0d alone after %s: %0d cycles without a packet, above %0d",
                     thread, after, widest, DELIVERY_GAP));
    end
    if (rate < DELIVERY_RATE) begin
      fail($sformatf("thread %0d alone after %s: %0.3f packets a cycle, below %0.2f",
                     thread, after, rate, DELIVERY_RATE));
    end
  endtask

  task automatic run_delivery_turns();
    build_programs("long_straight");
    power_on_reset();
    quiet_redirects();
    for (int t = 0; t < 4; t++) begin
      reg_write(ADDRESS_START_PC + 12'(4 * t), {programs[t].start, 2'b00});
    end

    for (int i = 0; i < $size(delivery_order); i++) begin
      delivery_phase(delivery_order[i], i == 0 ? -1 : delivery_order[i - 1]);
    end
    report_progress("delivery turns");
    check_counters();
  endtask

  // summary of one test, and the verdict of the run
  int earlier_errors = 0;
  int worst_hit_cycles = 0;
  longint hit_redirects_total = 0;
  longint run_cycles_total = 0;
  realtime test_start_ns = 0;

  function void report_test();
    foreach (exec.reached[name]) begin
      $display("COVER %s: %0d", name, exec.reached[name]);
    end
    $display("redirects %0d, to cached packets measured %0d (worst %0d cycles), others %0d (worst %0d cycles)",
             exec.redirects, exec.hit_redirects, exec.worst_hit_latency, exec.miss_redirects,
             exec.worst_miss_latency);
    if (exec.worst_hit_latency > worst_hit_cycles) begin
      worst_hit_cycles = exec.worst_hit_latency;
    end
    hit_redirects_total += exec.hit_redirects;
    run_cycles_total += cycle - release_cycle;
  endfunction

  function void finish_run();
    int total;
    report_test();
    total = errors + earlier_errors + exec.errors + icache.errors;
    // a run without a measured hit redirect has no such figure
    if (hit_redirects_total != 0) begin
      $display("FIGURE redirect_hit_cycles %0d", worst_hit_cycles);
    end
    $display("FIGURE cycles %0d", run_cycles_total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", total);
    end
    $finish;
  endfunction

  // Start the next test of the run from the state of time 0, with fresh models and the same
  // seed, so that it runs as it does alone
  task automatic next_test(string name);
    realtime first_edge;
    longint clk_ps;
    longint common_ps;
    longint now_ps;
    report_test();
    $display("test %s seed %0d", name, seed);
    judge = 0;

    // Wait for the phase of clk against hclk that time 0 had, so that every access crosses
    // at the same edges. The phases repeat at the least common multiple of the periods, and
    // hclk has 2500 ps.
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    clk_ps = longint'(($realtime - first_edge) * 1000.0);
    common_ps = clk_ps;
    while (common_ps % 2500 != 0) begin
      common_ps += clk_ps;
    end
    now_ps = longint'($realtime * 1000.0);
    #((real'((now_ps / common_ps + 1) * common_ps - now_ps)) / 1000.0);

    core_checks = 0;
    fabric_checks = 0;
    core_was_reset = 1;
    earlier_errors += exec.errors + icache.errors;
    random = new(seed);
    icache = new(random);
    exec = new(random);
    control = new();
    enabled = 0;
    fetch_closed = 4'hF;
    port_bound_checks = 0;
    fetch_turn_checks = 0;
    fetch_records.delete();
    redirect_since_request = 4'hF;
    lines_due_edges = 0;
    most_lines_due = 0;
    for (int t = 0; t < 4; t++) begin
      thread_fetches[t] = 0;
      thread_progress_cycle[t] = 0;
      last_fetch_line[t] = 0;
      fetch_restarts[t] = 0;
      last_redirect_cycle[t] = -10000;
      second_due[t] = 0;
      second_pending[t] = 0;
    end
    test_start_ns = $realtime;
  endtask

  // watchdog, started again for each test of the run
  initial forever begin
    #1us;
    if ($realtime - test_start_ns >= 150us) begin
      fail("watchdog: run did not finish");
      finish_run();
    end
  end

  // split a comma-separated list of tests
  function automatic void split_tests(string list, ref string names[$]);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  initial begin
    int model_errors;
    string tests[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_tests(test_name, tests);
    $display("test %s seed %0d", tests[0], seed);

    // model self-test
    model_errors = self_test();
    if (model_errors != 0) begin
      errors += model_errors;
      $display("MISMATCH reference model self-test: %0d errors", model_errors);
    end else begin
      $display("reference model self-test passed");
    end

    random = new(seed);
    icache = new(random);
    exec = new(random);
    control = new();

    // A run may name several tests, such as +test=core_reset,fabric_reset, which run in turn
    foreach (tests[i]) begin
      if (i > 0) begin
        next_test(tests[i]);
      end
      case (tests[i])
        "workload": run_workload();
        "straight_workload": run_workload("straight_workload");
        "loops": run_loops();
        "loop_redirects": run_loop_redirects();
        "redirects": run_redirects();
        "illegal": run_illegal();
        "backpressure": run_backpressure();
        "registers": run_registers();
        "core_reset": run_core_reset();
        "fabric_reset": run_fabric_reset();
        "drop_bound": run_drop_bound();
        "invalidate": run_invalidate();
        "four_word": run_four_word();
        "cache_disable": run_cache_disable();
        "redirect_turns": run_redirect_turns();
        "issue_rhythm": run_issue_rhythm();
        "fetch_turns": run_fetch_turns();
        "reset_in_wait": run_reset_in_wait();
        "miss_bound": run_miss_bound();
        "straight_miss": run_straight_miss();
        "delivery_turns": run_delivery_turns();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    finish_run();
  end

endmodule
