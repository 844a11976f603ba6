// Testbench instruction cache and execution models

package ifu_tb_env;

  import ifu_ref_model::*;
  import ifu_tb_program::*;

  localparam int MAX_REPORTS = 20;

  typedef struct packed {
    bit [31:0] pc;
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
    int fetch_stall_percent;
    int line_gap_percent;
    int errors;
    longint fetches;
    longint fetches_since_reset;
    longint lines;

    // directed holds: a thread's requests at the port and its returns
    bit hold_fetch;
    bit [1:0] hold_fetch_tid;
    bit release_fetch;
    bit hold_lines[4];
    bit force_line;
    bit [1:0] force_line_tid;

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
      errors = 0;
      fetches = 0;
      lines = 0;
      order = 0;
      generation = 0;
      hold_fetch = 0;
      release_fetch = 0;
      force_line = 0;
      for (int t = 0; t < 4; t++) begin
        hold_lines[t] = 0;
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
      line_valid = 0;
      fetch_ready = 0;
    endfunction

    function void fetch_taken(longint cycle, bit [1:0] tid, bit [31:0] pc);
      line_request_t request;
      if (pc[1:0] != 2'b00) begin
        error(cycle, $sformatf("thread %0d fetch_pc 0x%08h is not word aligned", tid, pc));
      end
      request.pc = pc;
      request.ready = cycle + latency - 1 + random.range(0, extra_latency);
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
      outstanding[line_tid]--;
      line_valid = 0;
      lines++;
    endfunction

    function bit line_ready_for(bit [1:0] tid, longint cycle);
      return queue[tid].size() != 0 && queue[tid][0].ready <= cycle;
    endfunction

    function void present(bit [1:0] tid);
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

      // keep a presented line until it is taken
      if (line_valid) begin
        return;
      end
      if (force_line) begin
        force_line = 0;
        present(force_line_tid);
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
        present(2'(chosen));
      end
    endfunction
  endclass

  // Execution: accepts packets, checks them against the model, sends redirects
  class ifu_exec_model;
    ifu_thread_model models[4];
    ifu_program programs[4];
    ifu_hit_model hit_models[4];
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
    bit cache_enabled;
    longint trust_cycle;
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

    // redirect latency
    bit measuring[4];
    longint measure_start[4];
    bit measure_hit[4];
    bit measure_ready[4];
    int worst_hit_latency;
    int hit_redirects;
    int worst_miss_latency;
    int miss_redirects;

    // counts
    longint accepted[4];
    longint accepted_total;
    longint issued_count;
    longint window_start;
    longint window_end;
    longint window_count;
    longint redirects;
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
      cache_enabled = 0;
      trust_cycle = 0;
      worst_hit_latency = 0;
      hit_redirects = 0;
      worst_miss_latency = 0;
      miss_redirects = 0;
      accepted_total = 0;
      issued_count = 0;
      window_start = -1;
      window_end = -1;
      window_count = 0;
      redirects = 0;
      errors = 0;
      for (int t = 0; t < 4; t++) begin
        hit_models[t] = new();
        accepted[t] = 0;
        redirects_on[t] = 1;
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
        measuring[t] = 0;
        recent[t].delete();
        forget_cache(t);
      end
      issued_count = 0;
      cache_enabled = 0;
      issue_ready = 0;
      redirect_valid = 0;
    endfunction

    // thread enable: the stream restarts at the start PC with cleared loops
    function void start_thread(int tid, longint cycle);
      models[tid].restart(programs[tid].start);
      hit_models[tid].clear();
      started[tid] = 1;
      stopped[tid] = 0;
      pending[tid] = '0;
      eligible[tid] = 0;
      wrap_due[tid] = 0;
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
      cache_enabled = enabled;
      trust_cycle = cycle + settle;
      for (int t = 0; t < 4; t++) begin
        forget_cache(t);
      end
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
        end
      end
    endfunction

    function void accept(longint cycle, bit [1:0] tid, bit [255:0] seen);
      packet_t packet;
      bit [255:0] expected;
      acceptance_t entry;
      int latency;

      accepted[tid]++;
      accepted_total++;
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

      // check the next packet of the current path
      packet = models[tid].expected();
      expected = pack(packet, models[tid].tag);
      compare(cycle, tid, "issued", expected, seen);
      last_tag[tid] = models[tid].tag;
      void'(models[tid].advance());
      hit_models[tid].packet(packet, models[tid].last_looped);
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
      if (cache_enabled && cycle >= trust_cycle && !packet.illegal) begin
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
          end
        end
      end
    endfunction

    function void redirect_sampled(longint cycle, bit [1:0] tid, bit [31:0] pc, bit port_holds_thread);
      pending_t fired;
      loop_state_t state;
      redirects++;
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
      measure_hit[tid] = cache_enabled && cycle >= trust_cycle && shadow_hit(tid, pc[31:2]);
      if (measure_hit[tid]) begin
        count("redirect to a cached packet");
      end

      models[tid].redirect(pc[31:2], pc[1:0]);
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

    function bit cached_target(int tid, output bit [29:0] target);
      acceptance_t candidates[$];
      for (int i = 0; i < recent[tid].size(); i++) begin
        if (shadow_hit(tid, recent[tid][i].pc)) begin
          candidates.push_back(recent[tid][i]);
        end
      end
      if (candidates.size() == 0 || !cache_enabled) begin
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
