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
  longint cycle = 0;
  longint release_cycle = 0;
  longint last_progress_cycle = 0;
  bit judge = 0;
  bit core_checks = 0;
  bit fabric_checks = 0;
  bit core_was_reset = 1;
  int errors = 0;
  bit [3:0] enabled = 0;
  bit cache_on = 0;
  longint thread_fetches[4] = '{default: 0};
  longint thread_progress_cycle[4] = '{default: 0};
  bit [26:0] last_fetch_line[4];
  longint fetch_restarts[4] = '{default: 0};
  longint last_redirect_cycle[4] = '{default: -10000};
  bit [3:0] fetch_closed = 4'hF;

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
    if (!rst_n) begin
      if (!core_was_reset && judge) begin
        $display("cycle %0d: core reset asserted", cycle);
      end
      core_was_reset = 1;
      if (icache != null) begin
        icache.reset();
        exec.core_reset(cycle);
      end
      fetch_waiting = 0;
      issue_waiting = 0;
      enabled = 0;
      fetch_closed = 4'hF;
      cache_on = 0;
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

      // no new request of a thread whose disable has been answered
      if (fetch_valid === 1'b1 && !fetch_waiting && fetch_closed[fetch_tid]) begin
        fail($sformatf("new fetch request 0x%08h of thread %0d, which is disabled", fetch_pc, fetch_tid));
      end

      fetch_taken = fetch_valid === 1'b1 && fetch_ready;
      line_taken = line_valid && line_ready === 1'b1;
      if (fetch_taken) begin
        icache.fetch_taken(cycle, fetch_tid, fetch_pc);
        thread_fetches[fetch_tid]++;
        if (fetch_pc[4:0] != 5'd0 || fetch_pc[31:5] != last_fetch_line[fetch_tid] + 27'd1) begin
          fetch_restarts[fetch_tid]++;
        end
        last_fetch_line[fetch_tid] = fetch_pc[31:5];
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

    // data phase
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1;
        return;
      end
      if (hready) begin
        break;
      end
    end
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
        "straight": begin
          programs[t].straight(400);
          programs[t].wrap();
        end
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

  // Thread enables and cache enable; a rising enable restarts the thread's stream. A falling
  // enable stops the thread in the models only after the response, because the bus does not
  // show the clk edge of the write, and a packet taken for the issue port by then may follow.
  task automatic write_control(bit [3:0] threads, bit cache);
    for (int t = 0; t < 4; t++) begin
      if (threads[t] && !enabled[t]) begin
        exec.start_thread(t, cycle);
      end
    end
    if (cache != cache_on) begin
      exec.cache_change(cache, cycle, 200);
    end
    fetch_closed &= ~threads;
    reg_write(ADDRESS_CONTROL, {23'd0, cache, 4'd0, threads});
    for (int t = 0; t < 4; t++) begin
      if (enabled[t] && !threads[t]) begin
        exec.stop_thread(t, issue_valid === 1'b1 && issue_tid == 2'(t));
      end
    end
    fetch_closed = ~threads;
    enabled = threads;
    cache_on = cache;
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
  task automatic run_workload();
    real rate;
    build_programs("workload");
    power_on_reset();
    configure(4'hF, 1);
    exec.window_start = release_cycle + 2000;
    exec.window_end = release_cycle + 12000;
    while (cycle < release_cycle + 12000) begin
      run_cycles(1000);
      report_progress("workload");
    end
    rate = real'(exec.window_count) / 10000.0;
    $display("FIGURE packets_per_cycle %0.4f", rate);
    if (rate < 0.95) begin
      fail($sformatf("packets_per_cycle %0.4f below 0.95", rate));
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
    check_counters();
    require_cover("illegal packets");
    require_cover("illegal packets of four words");
    require_progress(300);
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
    write_control(4'hF, 1);
    run_with_progress(1000, "all threads again");
    check_counters();
    require_progress(200);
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

    // read 0 from control bits outside the enables
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FEF0);
    reg_expect(ADDRESS_CONTROL, 0);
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

    // An acknowledge raised just before the reset still needs two synchronizer edges, one
    // edge to end the wait and one for the master, so OKAY may end an access up to the
    // fourth edge after the assertion. Any later end is an interrupted access.
    if (reset_edges >= 0 && response_edges > reset_edges + 4) begin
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

  // One thread's next line is held back about 100 cycles while it is redirected every few
  // cycles, so that its dropped and outstanding lines run into their bound of 32.
  task automatic slow_line_storm(int thread, int gap);
    longint fetches_before;
    quiet_redirects();
    icache.most_outstanding[thread] = 0;
    icache.slow_requests[thread] = 1;
    for (int i = 0; i < 300 && icache.slow_requests[thread] != 0; i++) begin
      next_cycle();
    end
    exec.storm_tid = thread;
    exec.storm_gap = gap;
    exec.storm_next = 0;
    exec.storm_on = 1;
    fetches_before = thread_fetches[thread];
    run_cycles(110);
    exec.storm_on = 0;
    $display("cycle %0d: thread %0d redirected every %0d cycles behind a slow line, %0d requests, at most %0d lines outstanding",
             cycle, thread, gap, thread_fetches[thread] - fetches_before, icache.most_outstanding[thread]);
    if (icache.most_outstanding[thread] >= 32) begin
      exec.count("dropped and outstanding lines at their bound");
    end
    resume_redirects();
    run_cycles(400);
  endtask

  // A redirect at every edge for one thread must not take issue cycles from the others
  task automatic redirect_every_cycle(int thread);
    longint accepted_before[4];
    longint others;
    quiet_redirects();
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

  task automatic run_drop_bound();
    build_programs("workload");
    exec.planned_max = 2;
    power_on_reset();
    reg_write(ADDRESS_FETCH_LEAD, 32);
    configure(4'hF, 1);
    run_with_progress(1500, "warm-up, fetch lead 32");
    for (int t = 0; t < 4; t++) begin
      slow_line_storm(t, 5 + t % 2);
    end
    report_progress("redirects behind a slow line");
    for (int t = 0; t < 4; t++) begin
      redirect_every_cycle(t);
    end
    report_progress("redirect at every edge");
    run_with_progress(1000, "after the storms");
    check_counters();
    require_cover("dropped and outstanding lines at their bound");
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
    write_control(4'hF, 1);
    resume_redirects();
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

  // summary and verdict
  function void finish_run();
    int total;
    total = errors + exec.errors + icache.errors;
    foreach (exec.reached[name]) begin
      $display("COVER %s: %0d", name, exec.reached[name]);
    end
    $display("redirects %0d, to cached packets measured %0d (worst %0d cycles), others %0d (worst %0d cycles)",
             exec.redirects, exec.hit_redirects, exec.worst_hit_latency, exec.miss_redirects,
             exec.worst_miss_latency);
    if (exec.redirects != 0) begin
      $display("FIGURE redirect_hit_cycles %0d", exec.worst_hit_latency);
    end
    $display("FIGURE cycles %0d", cycle - release_cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", total);
    end
    $finish;
  endfunction

  // watchdog
  initial begin
    #150us;
    fail("watchdog: run did not finish");
    finish_run();
  end

  initial begin
    int model_errors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s seed %0d", test_name, seed);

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

    case (test_name)
      "workload": run_workload();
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
