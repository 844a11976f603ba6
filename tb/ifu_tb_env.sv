// Testbench instruction cache and execution models

package ifu_tb_env;

  import ifu_ref_model::*;
  import ifu_tb_program::*;

  localparam int MAX_REPORTS = 20;

  // Cycles from the edge that disables a thread's cache to the acceptance of its last hit,
  // with issue_ready high and no redirect: that packet enters the output buffer at the edge
  // behind one of its thread, the round robin takes them by E+3 and E+7, and execution
  // accepts it at E+8.
  localparam int HIT_DRAIN = 8;

  // cycles from an accepted request to its line in the specification's workload
  localparam int LINE_RETURN = 6;

  typedef struct packed {
    bit [31:0] pc;
    longint taken;
    longint ready;
    longint order;
    int generation;
  } line_request_t;

  typedef struct packed {
    bit active;
    bit [1:0] cause_tag;
    longint cause_cycle;
    int later;
    int planned;
    bit [29:0] target;
    bit ready_low;
  } pending_t;

  typedef struct packed {
    bit [29:0] pc;
    longint cycle;
  } acceptance_t;

  // Instruction cache: in-order lines per thread after a fixed latency
  class ifu_icache_model;
    ifu_image images[4];
    ifu_random random;
    line_request_t queue[4][$];
    longint last_ready[4];
    int outstanding[4];
    longint order;
    int generation;
    int latency;
    int extra_latency;
    int slow_requests[4];
    int slow_latency;
    int most_outstanding[4];
    int fetch_stall_percent;
    int line_gap_percent;
    bit check_return;
    int errors;
    longint fetches;
    longint fetches_since_reset;
    longint lines;

    // directed holds: a thread's requests at the port, the port for a run of edges, and returns
    bit hold_fetch;
    bit [1:0] hold_fetch_tid;
    bit release_fetch;
    longint stall_start;
    int stall_edges;
    bit hold_lines[4];
    bit force_line;
    bit [1:0] force_line_tid;

    // directed hold of the line after a restart's first line
    bit hold_next_armed[4];
    bit hold_next_seen[4];
    bit [29:0] hold_next_target[4];
    longint hold_next_cycle[4];
    longint hold_first_cycle[4];

    // values for the next edge
    bit fetch_ready;
    bit line_valid;
    bit [1:0] line_tid;
    bit [255:0] line_data;

    function new(ifu_random random);
      this.random = random;
      latency = 6;
      extra_latency = 0;
      fetch_stall_percent = 0;
      line_gap_percent = 0;
      check_return = 0;
      errors = 0;
      fetches = 0;
      lines = 0;
      order = 0;
      generation = 0;
      hold_fetch = 0;
      release_fetch = 0;
      stall_start = 0;
      stall_edges = 0;
      force_line = 0;
      slow_latency = 100;
      for (int t = 0; t < 4; t++) begin
        hold_lines[t] = 0;
        slow_requests[t] = 0;
        most_outstanding[t] = 0;
      end
      reset();
    endfunction

    function void error(longint cycle, string message);
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH cycle %0d instruction cache: %s", cycle, message);
      end
    endfunction

    // drop every request at a core reset
    function void reset();
      for (int t = 0; t < 4; t++) begin
        queue[t].delete();
        last_ready[t] = 0;
        outstanding[t] = 0;
      end
      generation++;
      fetches_since_reset = 0;
      for (int t = 0; t < 4; t++) begin
        hold_next_armed[t] = 0;
      end
      line_valid = 0;
      fetch_ready = 0;
    endfunction

    function void fetch_taken(longint cycle, bit [1:0] tid, bit [31:0] pc);
      line_request_t request;
      if (pc[1:0] != 2'b00) begin
        error(cycle, $sformatf("thread %0d fetch_pc 0x%08h is not word aligned", tid, pc));
      end
      request.pc = pc;
      request.taken = cycle;
      request.ready = cycle + latency - 1 + random.range(0, extra_latency);
      if (slow_requests[tid] > 0) begin
        slow_requests[tid]--;
        request.ready = cycle + slow_latency - 1;
      end
      if (hold_next_armed[tid]) begin
        if (pc[31:2] == hold_next_target[tid]) begin
          hold_next_seen[tid] = 1;
        end else if (hold_next_seen[tid] && pc[31:5] == hold_next_target[tid][29:3] + 27'd1) begin
          request.ready = cycle + 100000;
          hold_next_armed[tid] = 0;
          hold_next_cycle[tid] = cycle;
        end
      end
      if (request.ready < last_ready[tid]) begin
        request.ready = last_ready[tid];
      end
      last_ready[tid] = request.ready;
      request.order = order++;
      request.generation = generation;
      queue[tid].push_back(request);
      outstanding[tid]++;
      fetches++;
      fetches_since_reset++;
      if (outstanding[tid] > most_outstanding[tid]) begin
        most_outstanding[tid] = outstanding[tid];
      end
      if (outstanding[tid] > 32) begin
        error(cycle, $sformatf("thread %0d has %0d lines outstanding, above 32", tid, outstanding[tid]));
      end
    endfunction

    function void line_taken(longint cycle);
      line_request_t request;
      if (!line_valid || queue[line_tid].size() == 0) begin
        error(cycle, "line taken while none was presented");
        return;
      end
      request = queue[line_tid].pop_front();
      if (request.generation != generation) begin
        error(cycle, $sformatf("thread %0d line for 0x%08h was requested before the last core reset",
                               line_tid, request.pc));
      end
      if (request.pc[31:2] == hold_next_target[line_tid] && hold_first_cycle[line_tid] < 0) begin
        hold_first_cycle[line_tid] = cycle;
      end
      outstanding[line_tid]--;
      line_valid = 0;
      lines++;
    endfunction

    // Hold back the line after the one that holds target, once the restart request for
    // target itself has been taken. Old requests are whole lines, so a target off word 0
    // cannot be mistaken for one of them.
    function void hold_next_line(bit [1:0] tid, bit [29:0] target);
      hold_next_armed[tid] = 1;
      hold_next_seen[tid] = 0;
      hold_next_target[tid] = target;
      hold_next_cycle[tid] = -1;
      hold_first_cycle[tid] = -1;
    endfunction

    // return the held line and the lines behind it from now on
    function void release_next_line(bit [1:0] tid, longint cycle);
      hold_next_armed[tid] = 0;
      foreach (queue[tid][i]) begin
        if (queue[tid][i].ready > cycle) begin
          queue[tid][i].ready = cycle;
        end
      end
      last_ready[tid] = cycle;
    endfunction

    // The line of the oldest request is offered from the edge at which it falls due until it
    // is taken, and no other line before it.
    function void check_return_rule(longint cycle);
      int oldest;
      oldest = -1;
      for (int t = 0; t < 4; t++) begin
        if (queue[t].size() != 0 && (oldest < 0 || queue[t][0].order < queue[oldest][0].order)) begin
          oldest = t;
        end
      end
      if (line_valid && (oldest < 0 || line_tid != 2'(oldest))) begin
        error(cycle, $sformatf("thread %0d line offered ahead of an older request", line_tid));
      end else if (line_valid && queue[oldest][0].taken + LINE_RETURN > cycle) begin
        error(cycle, $sformatf("thread %0d line for 0x%08h offered %0d cycles after its request, before it fell due",
                               oldest, queue[oldest][0].pc, cycle - queue[oldest][0].taken));
      end else if (!line_valid && oldest >= 0 && queue[oldest][0].taken + LINE_RETURN <= cycle) begin
        error(cycle, $sformatf("thread %0d line for 0x%08h requested at cycle %0d is due but not offered", oldest,
                               queue[oldest][0].pc, queue[oldest][0].taken));
      end
    endfunction

    function bit line_ready_for(bit [1:0] tid, longint cycle);
      return queue[tid].size() != 0 && queue[tid][0].ready <= cycle;
    endfunction

    // The cache must never offer a line that was requested before the last core reset
    function void present(longint cycle, bit [1:0] tid);
      if (queue[tid][0].generation != generation) begin
        error(cycle, $sformatf("thread %0d line for 0x%08h offered after a core reset that came after its request",
                               tid, queue[tid][0].pc));
      end
      line_valid = 1;
      line_tid = tid;
      line_data = images[tid].line(queue[tid][0].pc);
    endfunction

    // Choose the values for the next edge from what the design presents now
    function void plan(longint cycle, bit port_fetch_valid, bit [1:0] port_fetch_tid);
      int chosen;
      fetch_ready = !random.chance(fetch_stall_percent);
      if (hold_fetch && port_fetch_valid && port_fetch_tid == hold_fetch_tid) begin
        fetch_ready = release_fetch;
      end
      release_fetch = 0;
      if (cycle + 1 >= stall_start && cycle + 1 < stall_start + stall_edges) begin
        fetch_ready = 0;
      end

      // keep a presented line until it is taken
      if (line_valid) begin
        return;
      end
      if (force_line) begin
        force_line = 0;
        present(cycle, force_line_tid);
        return;
      end
      chosen = -1;
      for (int t = 0; t < 4; t++) begin
        if (!hold_lines[t] && line_ready_for(2'(t), cycle)) begin
          if (chosen < 0 || queue[t][0].order < queue[chosen][0].order) begin
            chosen = t;
          end
        end
      end
      if (chosen >= 0 && !random.chance(line_gap_percent)) begin
        present(cycle, 2'(chosen));
      end
    endfunction
  endclass

  // Execution: accepts packets, checks them against the model, sends redirects
  class ifu_exec_model;
    ifu_thread_model models[4];
    ifu_program programs[4];
    ifu_hit_model hit_models[4];
    ifu_hit_model lower_hit_models[4];
    ifu_random random;
    bit started[4];
    bit stopped[4];
    bit redirects_on[4];

    // redirect and stall policy
    int redirect_per_mille;
    int planned_max;
    int stall_percent;
    int redirect_stall_percent;
    int back_to_back_percent;
    int recent_percent;
    int loop_start_percent;
    int skip_percent;
    bit stall;

    // what the bench knows of each partition's packet cache
    bit cache_enabled[4];
    longint trust_cycle[4];

    // A change of a thread's cache enable lands at an edge between landing_from and
    // landing_to. Packets accepted in the cycles after it, up to HIT_DRAIN cycles with
    // issue_ready high, may meet either state, and so may a redirect whose lookup is made
    // before the edge and tested after it. hit_models take them as enabled and
    // lower_hit_models as disabled.
    longint landing_from[4];
    longint landing_to[4];
    bit cache_before[4];
    int ready_low_edges[4];
    bit shadow_valid[4][CACHE_ENTRIES];
    bit [29:0] shadow_pc[4][CACHE_ENTRIES];

    // per-thread state
    pending_t pending[4];
    bit eligible[4];
    bit wrap_due[4];
    longint last_accept_cycle[4];
    bit [1:0] last_tag[4];
    bit stale[4];
    packet_t stale_packet[4];
    bit stale_looped[4];
    acceptance_t recent[4][$];

    // directed stream of redirects to one thread
    bit storm_on;
    int storm_tid;
    int storm_gap;
    longint storm_next;

    // directed redirects of two threads in turn, each to a fixed target
    bit rhythm_on;
    int rhythm_tids[2];
    int rhythm_next_index;
    int rhythm_gap;
    longint rhythm_next;
    bit [29:0] rhythm_target[4];

    // directed redirects of several threads, each every cadence_spacing edges from its own
    // first edge, to its rhythm target
    bit cadence_on;
    bit cadence_member[4];
    int cadence_spacing;
    longint cadence_next[4];

    // redirects whose cause is the stale packet
    int stale_cause_percent;
    longint stale_accept_cycle[4];
    bit [1:0] stale_accept_tag[4];

    // code changed under a running thread: its packets decoded before the invalidate
    ifu_image old_images[4];
    int old_allowed[4];

    // redirect latency
    bit measuring[4];
    longint measure_start[4];
    bit measure_hit[4];
    bit measure_ready[4];
    int worst_hit_latency;
    int hit_redirects;
    int worst_miss_latency;
    longint worst_miss_cycle;
    int worst_miss_tid;
    int miss_redirects;

    // order of the latest acceptances
    acceptance_t accept_order[$];
    bit [1:0] accept_tids[$];

    // counts
    longint accepted[4];
    longint accepted_total;
    longint issued_count;
    longint window_start;
    longint window_end;
    longint window_count;
    longint redirects;
    longint thread_redirects[4];
    int reached[string];
    int errors;
    bit edge_issue_ready;

    // values for the next edge
    bit issue_ready;
    bit redirect_valid;
    bit [31:0] redirect_pc;
    bit [1:0] redirect_tid;

    function new(ifu_random random);
      this.random = random;
      redirect_per_mille = 31;
      planned_max = 1;
      stall_percent = 0;
      redirect_stall_percent = 0;
      back_to_back_percent = 0;
      recent_percent = 50;
      loop_start_percent = 0;
      skip_percent = 0;
      stall = 0;
      storm_on = 0;
      storm_tid = 0;
      storm_gap = 1;
      storm_next = 0;
      rhythm_on = 0;
      rhythm_gap = 2;
      rhythm_next_index = 0;
      rhythm_next = 0;
      cadence_on = 0;
      cadence_spacing = 3;
      stale_cause_percent = 0;
      worst_hit_latency = 0;
      hit_redirects = 0;
      worst_miss_latency = 0;
      worst_miss_cycle = -1;
      worst_miss_tid = -1;
      miss_redirects = 0;
      accepted_total = 0;
      issued_count = 0;
      window_start = -1;
      window_end = -1;
      window_count = 0;
      redirects = 0;
      errors = 0;
      for (int t = 0; t < 4; t++) begin
        thread_redirects[t] = 0;
        hit_models[t] = new();
        lower_hit_models[t] = new();
        trust_cycle[t] = 0;
        accepted[t] = 0;
        redirects_on[t] = 1;
        cadence_member[t] = 0;
      end
      core_reset(0);
    endfunction

    function void error(longint cycle, int tid, string message);
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH cycle %0d thread %0d: %s", cycle, tid, message);
      end
    endfunction

    function void count(string name);
      if (reached.exists(name)) begin
        reached[name]++;
      end else begin
        reached[name] = 1;
      end
    endfunction

    function int covered(string name);
      return reached.exists(name) ? reached[name] : 0;
    endfunction

    function void forget_cache(int tid);
      for (int i = 0; i < CACHE_ENTRIES; i++) begin
        shadow_valid[tid][i] = 0;
      end
    endfunction

    function void core_reset(longint cycle);
      for (int t = 0; t < 4; t++) begin
        if (models[t] != null) begin
          models[t].reset();
        end
        started[t] = 0;
        stopped[t] = 0;
        pending[t] = '0;
        eligible[t] = 0;
        wrap_due[t] = 0;
        stale[t] = 0;
        stale_accept_cycle[t] = -1;
        old_images[t] = null;
        measuring[t] = 0;
        recent[t].delete();
        forget_cache(t);
        if (hit_models[t] != null) begin
          hit_models[t].clear();
          lower_hit_models[t].clear();
        end
        cache_enabled[t] = 0;
        landing_from[t] = -100;
        landing_to[t] = -100;
        ready_low_edges[t] = 0;
      end
      storm_on = 0;
      rhythm_on = 0;
      cadence_on = 0;
      issued_count = 0;
      issue_ready = 0;
      redirect_valid = 0;
    endfunction

    // thread enable: the stream restarts at the start PC with cleared loops
    function void start_thread(int tid, longint cycle);
      models[tid].restart(programs[tid].start);
      hit_models[tid].streaming = 0;
      lower_hit_models[tid].streaming = 0;
      started[tid] = 1;
      stopped[tid] = 0;
      pending[tid] = '0;
      eligible[tid] = 0;
      wrap_due[tid] = 0;
      old_images[tid] = null;
      measuring[tid] = 0;
      recent[tid].delete();
      forget_cache(tid);
    endfunction

    // Thread disable: only the packet already at the issue port may still be issued
    function void stop_thread(int tid, bit port_holds_thread);
      loop_state_t state;
      pending[tid] = '0;
      eligible[tid] = 0;
      wrap_due[tid] = 0;
      measuring[tid] = 0;
      stopped[tid] = 1;
      if (port_holds_thread && !stale[tid]) begin
        stale[tid] = 1;
        stale_packet[tid] = models[tid].expected();
        state = models[tid].state;
        void'(apply_loops(stale_packet[tid], state, stale_looped[tid]));
      end
    endfunction

    // cache enable change or invalidate: nothing cached can be trusted for a while
    function void cache_change(bit enabled, longint cycle, longint settle);
      for (int t = 0; t < 4; t++) begin
        thread_cache_change(t, enabled, cycle, settle);
      end
    endfunction

    function void thread_cache_change(int tid, bit enabled, longint cycle, longint settle);
      cache_enabled[tid] = enabled;
      trust_cycle[tid] = cycle + settle;
      forget_cache(tid);
    endfunction

    // open the landing window once the bus has taken the write data
    function void open_landing(int tid, longint earliest);
      cache_before[tid] = cache_enabled[tid];
      landing_from[tid] = earliest;
      landing_to[tid] = 64'h3FFF_FFFF_FFFF_FFFF;
      ready_low_edges[tid] = 0;
    endfunction

    function void close_landing(int tid, longint latest);
      if (landing_to[tid] > latest) begin
        landing_to[tid] = latest;
      end
    endfunction

    // cache enable that a packet accepted at this cycle met, the upper or lower choice where
    // either is possible
    function bit accepted_enabled(int tid, longint cycle, bit upper);
      if (cycle <= landing_from[tid]) begin
        return cache_before[tid];
      end else if (cycle <= landing_to[tid] + HIT_DRAIN + ready_low_edges[tid]) begin
        return upper;
      end
      return cache_enabled[tid];
    endfunction

    // cache enable that a redirect sampled at this cycle meets with its lookup
    function bit lookup_enabled(int tid, longint cycle, bit upper);
      if (cycle < landing_from[tid] - 1) begin
        return cache_before[tid];
      end else if (cycle <= landing_to[tid] - 2) begin
        return upper;
      end
      return cache_enabled[tid];
    endfunction

    function bit shadow_hit(int tid, bit [29:0] pc);
      return shadow_valid[tid][pc[5:0]] && shadow_pc[tid][pc[5:0]] == pc;
    endfunction

    function string describe(bit [255:0] packet);
      return $sformatf("pc 0x%08h tag %0d slots %014h %014h %014h %014h", {packet[31:2], 2'b00}, packet[1:0],
                       packet[87:32], packet[143:88], packet[199:144], packet[255:200]);
    endfunction

    function void compare(longint cycle, int tid, string kind, bit [255:0] expected, bit [255:0] seen);
      string slots;
      if (seen === expected) begin
        return;
      end
      slots = "";
      for (int s = 0; s < 4; s++) begin
        if (seen[32+56*s +: 56] !== expected[32+56*s +: 56]) begin
          slots = {slots, $sformatf(" slot%0d", s)};
        end
      end
      if (seen[31:0] !== expected[31:0]) begin
        slots = {slots, " header"};
      end
      error(cycle, tid, $sformatf("%s packet differs in%s\n  expected %s\n  seen     %s", kind, slots,
                                  describe(expected), describe(seen)));
    endfunction

    // Remove entries that a fill of an old epoch may have changed: the old path's next
    // packets may have passed packet select, and fills just before the redirect may be lost.
    function void forget_old_path(int tid, longint cycle);
      bit [29:0] pc;
      loop_state_t state;
      packet_t packet;
      bit looped;
      pc = models[tid].pc;
      state = models[tid].state;
      for (int i = 0; i < 8; i++) begin
        packet = decode_packet(models[tid].image, pc);
        if (!packet.illegal && shadow_valid[tid][pc[5:0]] && shadow_pc[tid][pc[5:0]] != pc) begin
          shadow_valid[tid][pc[5:0]] = 0;
        end
        pc = apply_loops(packet, state, looped);
      end
      for (int i = 0; i < recent[tid].size(); i++) begin
        if (recent[tid][i].cycle + 4 >= cycle) begin
          shadow_valid[tid][recent[tid][i].pc[5:0]] = 0;
        end
      end
    endfunction

    // values of the port at this edge
    function void observe_edge(longint cycle, bit port_issue_ready);
      edge_issue_ready = port_issue_ready;
      if (!port_issue_ready) begin
        for (int t = 0; t < 4; t++) begin
          measure_ready[t] = 0;
          if (cycle > landing_from[t] && cycle <= landing_to[t] + HIT_DRAIN + ready_low_edges[t]) begin
            ready_low_edges[t]++;
          end
        end
      end
    endfunction

    function void accept(longint cycle, bit [1:0] tid, bit [255:0] seen);
      packet_t packet;
      packet_t old_packet;
      bit [255:0] expected;
      acceptance_t entry;
      int latency;

      accepted[tid]++;
      accepted_total++;
      entry.pc = seen[31:2];
      entry.cycle = cycle;
      accept_order.push_back(entry);
      accept_tids.push_back(tid);
      if (accept_order.size() > 16) begin
        void'(accept_order.pop_front());
        void'(accept_tids.pop_front());
      end
      issued_count++;
      if (cycle >= window_start && cycle < window_end) begin
        window_count++;
      end
      if (!started[tid]) begin
        error(cycle, tid, $sformatf("packet of a thread that was never enabled: %s", describe(seen)));
        return;
      end
      if (stopped[tid] && !stale[tid]) begin
        error(cycle, tid, $sformatf("packet of a disabled thread: %s", describe(seen)));
        return;
      end
      if (pending[tid].active) begin
        pending[tid].later++;
      end

      // check the one packet left at the port at a redirect edge
      if (stale[tid]) begin
        expected = pack(stale_packet[tid], models[tid].tag);
        compare(cycle, tid, "stale", expected, seen);
        stale_accept_cycle[tid] = cycle;
        stale_accept_tag[tid] = models[tid].tag;
        models[tid].advance_stale();
        stale[tid] = 0;
        eligible[tid] = 0;
        count("stale packet after a redirect");
        if (stale_looped[tid]) begin
          count("stale packet that loops back");
        end
        last_accept_cycle[tid] = cycle;
        return;
      end

      // Take a packet of the old code while fewer than the allowed number came; the
      // first packet of the new code ends the change.
      if (old_images[tid] != null) begin
        packet = models[tid].expected();
        if (seen !== pack(packet, models[tid].tag)) begin
          old_packet = decode_packet(old_images[tid], models[tid].pc);
          if (old_allowed[tid] > 0 && seen === pack(old_packet, models[tid].tag)) begin
            old_allowed[tid]--;
            count("packet of the old code after the invalidate");
            last_tag[tid] = models[tid].tag;
            models[tid].advance_with(old_packet);
            last_accept_cycle[tid] = cycle;
            eligible[tid] = !pending[tid].active;
            return;
          end
        end
        old_images[tid] = null;
      end

      // check the next packet of the current path
      packet = models[tid].expected();
      expected = pack(packet, models[tid].tag);
      compare(cycle, tid, "issued", expected, seen);
      last_tag[tid] = models[tid].tag;
      void'(models[tid].advance());
      hit_models[tid].packet(packet, models[tid].last_looped, accepted_enabled(tid, cycle, 1));
      lower_hit_models[tid].packet(packet, models[tid].last_looped, accepted_enabled(tid, cycle, 0));
      last_accept_cycle[tid] = cycle;
      eligible[tid] = !pending[tid].active;
      if (packet.illegal) begin
        count("illegal packets");
      end
      if (packet.length == 4 && packet.illegal) begin
        count("illegal packets of four words");
      end
      if (packet.loop0_end || packet.loop1_end) begin
        count("loop-end packets");
      end
      if (programs[tid].has_wrap && packet.pc == programs[tid].wrap_pc && eligible[tid]) begin
        wrap_due[tid] = 1;
      end

      // record the fill of every legal packet that the partition passed
      if (cache_enabled[tid] && cycle >= trust_cycle[tid] && !packet.illegal) begin
        shadow_valid[tid][packet.pc[5:0]] = 1;
        shadow_pc[tid][packet.pc[5:0]] = packet.pc;
      end
      entry.pc = packet.pc;
      entry.cycle = cycle;
      recent[tid].push_back(entry);
      if (recent[tid].size() > 32) begin
        void'(recent[tid].pop_front());
      end

      // time the first packet after a redirect
      if (measuring[tid]) begin
        measuring[tid] = 0;
        latency = int'(cycle - measure_start[tid]);
        if (measure_ready[tid] && measure_hit[tid]) begin
          hit_redirects++;
          if (latency > worst_hit_latency) begin
            worst_hit_latency = latency;
          end
          if (latency > 5) begin
            error(cycle, tid, $sformatf("redirect at cycle %0d to a cached packet took %0d cycles, above 5",
                                        measure_start[tid], latency));
          end
        end else if (measure_ready[tid]) begin
          miss_redirects++;
          if (latency > worst_miss_latency) begin
            worst_miss_latency = latency;
            worst_miss_cycle = measure_start[tid];
            worst_miss_tid = tid;
          end
        end
      end
    endfunction

    function void redirect_sampled(longint cycle, bit [1:0] tid, bit [31:0] pc, bit port_holds_thread);
      pending_t fired;
      loop_state_t state;
      redirects++;
      thread_redirects[tid]++;
      fired = pending[tid];
      if (!started[tid]) begin
        error(cycle, tid, "bench sent a redirect to a thread that is not running");
        return;
      end
      count($sformatf("redirect after %0d later packets", fired.later));
      if (fired.later > 3) begin
        error(cycle, tid, "bench sent a redirect after the fourth later packet");
      end
      if (!edge_issue_ready) begin
        count("redirect with issue_ready low");
      end
      if (models[tid].state.count0 != 0 || models[tid].state.count1 != 0) begin
        count("redirect inside a running loop");
      end
      if (pc[31:2] == models[tid].state.start0 && models[tid].state.count0 != 0) begin
        count("redirect to the loop start");
      end
      if (measuring[tid] && measure_start[tid] + 1 == cycle) begin
        count("back-to-back redirects of one thread");
      end

      // keep the old path's next packet for the one left at the port
      if (port_holds_thread && !stale[tid]) begin
        stale[tid] = 1;
        stale_packet[tid] = models[tid].expected();
        state = models[tid].state;
        void'(apply_loops(stale_packet[tid], state, stale_looped[tid]));
      end
      forget_old_path(tid, cycle);

      // Count the redirect as a hit only when the cache is enabled and settled since the last
      // invalidate or enable change, the target packet was accepted since then, and no packet
      // that the partition may have passed later shares its index (see forget_old_path).
      measuring[tid] = 1;
      measure_start[tid] = cycle;
      measure_ready[tid] = edge_issue_ready;
      measure_hit[tid] = cache_enabled[tid] && cycle >= trust_cycle[tid] && shadow_hit(tid, pc[31:2]);
      if (measure_hit[tid]) begin
        count("redirect to a cached packet");
      end

      models[tid].redirect(pc[31:2], pc[1:0]);
      hit_models[tid].redirect(lookup_enabled(tid, cycle, 1));
      lower_hit_models[tid].redirect(lookup_enabled(tid, cycle, 0));
      pending[tid] = '0;
      eligible[tid] = 0;
      wrap_due[tid] = 0;

      // send a second redirect for the same cause at the next edge
      if (redirects_on[tid] && random.range(0, 99) < back_to_back_percent) begin
        pending[tid] = fired;
        pending[tid].planned = 0;
        pending[tid].target = choose_target(tid);
        pending[tid].ready_low = 0;
      end
    endfunction

    function bit [29:0] choose_target(int tid);
      int roll;
      bit [29:0] pc;
      loop_state_t state;
      packet_t packet;
      bit looped;
      roll = random.range(0, 99);
      if (roll < recent_percent && recent[tid].size() != 0) begin
        return recent[tid][random.range(0, recent[tid].size() - 1)].pc;
      end
      roll -= recent_percent;
      if (roll < loop_start_percent && models[tid].state.count0 != 0) begin
        return models[tid].state.start0;
      end
      roll -= loop_start_percent;
      if (roll < skip_percent) begin
        pc = models[tid].pc;
        state = models[tid].state;
        repeat (2) begin
          packet = decode_packet(models[tid].image, pc);
          pc = apply_loops(packet, state, looped);
        end
        return pc;
      end
      return programs[tid].packet_starts[random.range(0, programs[tid].packet_starts.size() - 1)];
    endfunction

    // Directed redirect, caused by the thread's last packet of the current path
    function bit request_redirect(int tid, bit [29:0] target, bit ready_low);
      if (!started[tid] || pending[tid].active || !eligible[tid]) begin
        return 0;
      end
      pending[tid].active = 1;
      pending[tid].cause_tag = last_tag[tid];
      pending[tid].cause_cycle = last_accept_cycle[tid];
      pending[tid].later = 0;
      pending[tid].planned = 0;
      pending[tid].target = target;
      pending[tid].ready_low = ready_low;
      return 1;
    endfunction

    // Directed redirect of a thread whose last redirect has not issued its target yet. Its
    // cause is the same packet as that redirect's, since a later redirect wins.
    function bit request_redirect_again(int tid, bit [29:0] target);
      if (!started[tid] || pending[tid].active || eligible[tid]) begin
        return 0;
      end
      pending[tid].active = 1;
      pending[tid].cause_tag = last_tag[tid];
      pending[tid].cause_cycle = last_accept_cycle[tid];
      pending[tid].later = 0;
      pending[tid].planned = 0;
      pending[tid].target = target;
      pending[tid].ready_low = 0;
      return 1;
    endfunction

    function bit cached_target(int tid, output bit [29:0] target);
      acceptance_t candidates[$];
      for (int i = 0; i < recent[tid].size(); i++) begin
        if (shadow_hit(tid, recent[tid][i].pc)) begin
          candidates.push_back(recent[tid][i]);
        end
      end
      if (candidates.size() == 0 || !cache_enabled[tid]) begin
        return 0;
      end
      target = candidates[random.range(0, candidates.size() - 1)].pc;
      return 1;
    endfunction

    function bit [29:0] uncached_target(int tid);
      bit [29:0] pc;
      repeat (20) begin
        pc = programs[tid].packet_starts[random.range(0, programs[tid].packet_starts.size() - 1)];
        if (!shadow_valid[tid][pc[5:0]]) begin
          return pc;
        end
      end
      return pc;
    endfunction

    function bit idle();
      for (int t = 0; t < 4; t++) begin
        if (pending[t].active || stale[t]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // next packet of a thread loops back
    function bit loops_back(int tid);
      loop_state_t state;
      bit looped;
      state = models[tid].state;
      void'(apply_loops(models[tid].expected(), state, looped));
      return looped;
    endfunction

    // Choose issue_ready and the redirect for the next edge
    function void plan(longint cycle, bit port_valid, bit [1:0] port_tid);
      int chosen;
      bit [29:0] target;
      bit ready_low;
      bit ready_now;
      issue_ready = !stall && !random.chance(stall_percent);
      redirect_valid = 0;

      // pick new causes among the packets accepted at this edge
      for (int t = 0; t < 4; t++) begin
        if (started[t] && eligible[t] && last_accept_cycle[t] == cycle && !pending[t].active) begin
          if (wrap_due[t]) begin
            void'(request_redirect(t, programs[t].start, 0));
            wrap_due[t] = 0;
          end else if (redirects_on[t] && random.range(0, 999) < redirect_per_mille) begin
            target = choose_target(t);
            ready_low = random.range(0, 99) < redirect_stall_percent;
            void'(request_redirect(t, target, ready_low));
            pending[t].planned = random.range(0, planned_max);
          end
        end
      end

      // name a stale packet as the cause, with the loop start as target where a loop runs
      for (int t = 0; t < 4; t++) begin
        if (stale_cause_percent > 0 && started[t] && stale_accept_cycle[t] == cycle && !pending[t].active &&
            redirects_on[t] && random.range(0, 99) < stale_cause_percent) begin
          pending[t].active = 1;
          pending[t].cause_tag = stale_accept_tag[t];
          pending[t].cause_cycle = cycle;
          pending[t].later = 0;
          pending[t].planned = random.range(0, planned_max);
          pending[t].target = models[t].state.count0 > 1 ? models[t].state.start0 : choose_target(t);
          pending[t].ready_low = 0;
          count("redirect caused by a stale packet");
        end
      end

      // One redirect an edge, the most urgent first. A redirect that holds issue goes out
      // early when its thread's loop-back packet waits at the port, which then goes stale.
      chosen = -1;
      for (int t = 0; t < 4; t++) begin
        ready_now = pending[t].later >= pending[t].planned;
        if (pending[t].active && pending[t].ready_low && port_valid && port_tid == 2'(t) && !stale[t] &&
            loops_back(t)) begin
          ready_now = 1;
        end
        if (pending[t].active && ready_now) begin
          if (chosen < 0 || pending[t].later > pending[chosen].later) begin
            chosen = t;
          end
        end
      end
      if (chosen >= 0) begin
        redirect_valid = 1;
        redirect_tid = 2'(chosen);
        redirect_pc = {pending[chosen].target, pending[chosen].cause_tag};
        if (pending[chosen].ready_low) begin
          issue_ready = 0;
        end
      end

      // Redirect the storm thread every storm_gap edges, caused by its last packet
      if (chosen < 0 && storm_on && cycle + 1 >= storm_next) begin
        redirect_valid = 1;
        redirect_tid = 2'(storm_tid);
        redirect_pc = {choose_target(storm_tid), models[storm_tid].tag - 2'd1};
        storm_next = cycle + 1 + storm_gap;
      end

      // Redirect the two rhythm threads in turn, every rhythm_gap edges, caused by the last packet
      if (chosen < 0 && !redirect_valid && rhythm_on && cycle + 1 >= rhythm_next) begin
        redirect_valid = 1;
        redirect_tid = 2'(rhythm_tids[rhythm_next_index]);
        redirect_pc = {rhythm_target[redirect_tid], models[redirect_tid].tag - 2'd1};
        rhythm_next_index = 1 - rhythm_next_index;
        rhythm_next = cycle + 1 + rhythm_gap;
      end

      // Redirect each cadence thread at its own edges, caused by its last packet
      if (chosen < 0 && !redirect_valid && cadence_on) begin
        for (int t = 0; t < 4; t++) begin
          if (!redirect_valid && cadence_member[t] && cycle + 1 >= cadence_next[t]) begin
            redirect_valid = 1;
            redirect_tid = 2'(t);
            redirect_pc = {rhythm_target[t], models[t].tag - 2'd1};
            cadence_next[t] = cycle + 1 + cadence_spacing;
          end
        end
      end

      // Hold issue while a redirect is three packets late, so that no fourth later packet
      // of its thread is accepted before the redirect edge.
      for (int t = 0; t < 4; t++) begin
        if (pending[t].active && pending[t].later >= 3) begin
          issue_ready = 0;
        end
      end
    endfunction
  endclass

endpackage
