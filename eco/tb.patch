diff -ruN a/tb/ifu_ref_model.sv b/tb/ifu_ref_model.sv
--- a/tb/ifu_ref_model.sv	2026-12-21 22:22:48.493834814 +0000
+++ b/tb/ifu_ref_model.sv	2026-12-21 22:22:48.522621328 +0000
@@ -379,8 +379,9 @@
     endfunction
   endclass
 
-  // Cache hits that the plan's policy gives for a stream without redirects:
-  // lookups at loop backs, streaming while hits follow, fills from the line path.
+  // Cache hits that the plan's policy gives: lookups at loop backs and redirects, streaming
+  // while hits follow, fills from the line path. A fill dropped for a redirect lookup is not
+  // modelled, so the count is exact only where redirects meet a disabled cache.
   class ifu_hit_model;
     bit valid[CACHE_ENTRIES];
     bit [29:0] tags[CACHE_ENTRIES];
@@ -403,20 +404,60 @@
       return valid[pc[5:0]] && tags[pc[5:0]] == pc;
     endfunction
 
-    function void packet(packet_t packet, bit looped);
-      if (streaming && present(packet.pc)) begin
+    // A disabled cache misses, fills nothing and keeps its entries. The lookup at a loop back
+    // is made with the cache as it is when the loop-end packet passes.
+    function void packet(packet_t packet, bit looped, bit enabled = 1);
+      if (enabled && streaming && present(packet.pc)) begin
         hits++;
       end else begin
         streaming = 0;
-        if (!packet.illegal) begin
+        if (enabled && !packet.illegal) begin
           valid[packet.pc[5:0]] = 1;
           tags[packet.pc[5:0]] = packet.pc;
         end
       end
       if (looped) begin
-        streaming = 1;
+        streaming = enabled;
       end
     endfunction
+
+    function void redirect(bit enabled);
+      streaming = enabled;
+    endfunction
+  endclass
+
+  // CONTROL: thread enables, cache enable and the cache disable of each thread
+  class ifu_control_model;
+    bit [3:0] thread_enable;
+    bit cache_enable;
+    bit [3:0] cache_disable;
+
+    function new();
+      reset(1);
+    endfunction
+
+    // Only a core reset clears the register. A fabric reset alone keeps every bit.
+    function void reset(bit core);
+      if (core) begin
+        thread_enable = 0;
+        cache_enable = 0;
+        cache_disable = 0;
+      end
+    endfunction
+
+    function void write(bit [31:0] value);
+      thread_enable = value[3:0];
+      cache_enable = value[8];
+      cache_disable = value[15:12];
+    endfunction
+
+    function bit [31:0] read();
+      return {16'd0, cache_disable, 3'd0, cache_enable, 4'd0, thread_enable};
+    endfunction
+
+    function bit thread_cache_enabled(int tid);
+      return cache_enable && !cache_disable[tid];
+    endfunction
   endclass
 
   // self-test procedures
@@ -457,6 +498,7 @@
     ifu_thread_model model;
     packet_t packet;
     ifu_hit_model hits;
+    ifu_control_model control;
     int errors;
     errors = 0;
 
@@ -555,6 +597,43 @@
     end
     errors += check_value("loop hits", 256'(hits.hits), 256'd2);
 
+    // count no hit while the cache is disabled, then hit its kept entries once it is enabled
+    model.restart(30'h40);
+    hits = new();
+    repeat (6) begin
+      packet = model.advance();
+      hits.packet(packet, model.last_looped, 0);
+    end
+    errors += check_value("hits of a disabled cache", 256'(hits.hits), 256'd0);
+    model.restart(30'h40);
+    repeat (6) begin
+      packet = model.advance();
+      hits.packet(packet, model.last_looped);
+    end
+    hits.hits = 0;
+    model.restart(30'h40);
+    for (int i = 0; i < 6; i++) begin
+      packet = model.advance();
+      hits.packet(packet, model.last_looped, i >= 2);
+    end
+    errors += check_value("hits of kept entries", 256'(hits.hits), 256'd3);
+
+    // read back CONTROL and give each thread's cache enable
+    control = new();
+    control.write(32'hFFFF_5EFA);
+    errors += check_value("control read-back", 256'(control.read()), 256'h0000_500A);
+    errors += check_value("thread cache enables",
+                          256'({control.thread_cache_enabled(3), control.thread_cache_enabled(2),
+                                control.thread_cache_enabled(1), control.thread_cache_enabled(0)}), 256'b0000);
+    control.write(32'h0000_5100);
+    errors += check_value("thread cache enables, cache on",
+                          256'({control.thread_cache_enabled(3), control.thread_cache_enabled(2),
+                                control.thread_cache_enabled(1), control.thread_cache_enabled(0)}), 256'b1010);
+    control.reset(0);
+    errors += check_value("control after a fabric reset", 256'(control.read()), 256'h0000_5100);
+    control.reset(1);
+    errors += check_value("control after a core reset", 256'(control.read()), 256'h0);
+
     return errors;
   endfunction
 
diff -ruN a/tb/ifu_tb.sv b/tb/ifu_tb.sv
--- a/tb/ifu_tb.sv	2026-12-21 22:22:48.494190429 +0000
+++ b/tb/ifu_tb.sv	2026-12-21 22:22:48.544504155 +0000
@@ -19,6 +19,11 @@
   localparam bit [11:0] ADDRESS_HITS = 12'h024;
   localparam bit [31:0] ID_VALUE = 32'h4D45_4401;
   localparam bit [2:0] SIZE_WORD = 3'b010;
+  localparam real HCLK_PERIOD_NS = 2.5;
+
+  // Edges from a CONTROL write's edge to the first edge at which the fetch port can take
+  // the first request of a thread that the write enables
+  localparam int ENABLE_TO_REQUEST = 5;
   localparam bit [1:0] TRANS_IDLE = 2'b00;
   localparam bit [1:0] TRANS_BUSY = 2'b01;
   localparam bit [1:0] TRANS_NONSEQ = 2'b10;
@@ -69,6 +74,7 @@
   ifu_program programs[4];
   ifu_icache_model icache;
   ifu_exec_model exec;
+  ifu_control_model control;
   longint cycle = 0;
   longint release_cycle = 0;
   longint last_progress_cycle = 0;
@@ -78,13 +84,27 @@
   bit core_was_reset = 1;
   int errors = 0;
   bit [3:0] enabled = 0;
-  bit cache_on = 0;
   longint thread_fetches[4] = '{default: 0};
   longint thread_progress_cycle[4] = '{default: 0};
   bit [26:0] last_fetch_line[4];
   longint fetch_restarts[4] = '{default: 0};
   longint last_redirect_cycle[4] = '{default: -10000};
   bit [3:0] fetch_closed = 4'hF;
+  realtime clk_edge_ns[32];
+  bit marker_armed[4];
+  longint marker_cycle[4];
+  longint marker_after_other[4];
+  longint other_request_cycle = -100;
+  longint port_blocked_cycle = -100;
+  longint marker_blocked[4];
+  longint landing_earliest;
+  longint landing_latest;
+  longint landing_edge;
+  event address_phase_taken;
+  longint address_phase_cycle;
+  event data_phase_started;
+  longint data_phase_cycle;
+  realtime response_ns;
 
   // clocks
   initial begin
@@ -199,6 +219,7 @@
     bit line_taken;
     @(posedge clk);
     cycle++;
+    clk_edge_ns[cycle % 32] = $realtime;
     if (!rst_n) begin
       if (!core_was_reset && judge) begin
         $display("cycle %0d: core reset asserted", cycle);
@@ -207,12 +228,12 @@
       if (icache != null) begin
         icache.reset();
         exec.core_reset(cycle);
+        control.reset(1);
       end
       fetch_waiting = 0;
       issue_waiting = 0;
       enabled = 0;
       fetch_closed = 4'hF;
-      cache_on = 0;
     end else if (judge) begin
       if (core_was_reset) begin
         core_was_reset = 0;
@@ -240,6 +261,20 @@
         fail($sformatf("new fetch request 0x%08h of thread %0d, which is disabled", fetch_pc, fetch_tid));
       end
 
+      // first request of a thread whose enable a CONTROL write raises
+      if (fetch_valid === 1'b1 && !fetch_waiting) begin
+        if (marker_armed[fetch_tid]) begin
+          marker_armed[fetch_tid] = 0;
+          marker_cycle[fetch_tid] = cycle;
+          marker_after_other[fetch_tid] = other_request_cycle;
+          marker_blocked[fetch_tid] = port_blocked_cycle;
+        end
+        other_request_cycle = cycle;
+      end
+      if (fetch_valid === 1'b1 && !fetch_ready) begin
+        port_blocked_cycle = cycle;
+      end
+
       fetch_taken = fetch_valid === 1'b1 && fetch_ready;
       line_taken = line_valid && line_ready === 1'b1;
       if (fetch_taken) begin
@@ -349,13 +384,20 @@
         break;
       end
     end
+    address_phase_cycle = cycle;
+    ->address_phase_taken;
 
-    // data phase
+    // data phase, whose first edge is the earliest at which the slave takes the write data
     @(negedge hclk);
     bus_idle();
     hwdata = data;
+    data_phase_cycle = -1;
     forever begin
       @(posedge hclk);
+      if (data_phase_cycle < 0) begin
+        data_phase_cycle = cycle;
+        ->data_phase_started;
+      end
       if (!hresetn) begin
         aborted = 1;
         return;
@@ -364,6 +406,7 @@
         break;
       end
     end
+    response_ns = $realtime;
     read_data = hrdata;
     error_response = hresp;
   endtask
@@ -460,6 +503,10 @@
           end
         end
         "four_word": programs[t].four_word(400);
+        "long_loop": begin
+          programs[t].straight(1);
+          programs[t].random_loop(6, 10, 4000, 4000);
+        end
         "straight": begin
           programs[t].straight(400);
           programs[t].wrap();
@@ -488,20 +535,56 @@
     repeat (20) @(posedge hclk);
   endtask
 
-  // Thread enables and cache enable; a rising enable restarts the thread's stream. A falling
+  // Thread enables and cache enables; a rising enable restarts the thread's stream. A falling
   // enable stops the thread in the models only after the response, because the bus does not
   // show the clk edge of the write, and a packet taken for the issue port by then may follow.
-  task automatic write_control(bit [3:0] threads, bit cache);
+  // For the same reason the models take either cache state for a thread whose cache enable
+  // changes, around an edge that the bus bounds: no earlier than the third clk edge after the
+  // first edge of the data phase, and before the last three hclk edges of the response. A
+  // thread that the write enables marks the edge with its first fetch request.
+  task automatic write_control(bit [3:0] threads, bit cache, bit [3:0] cache_disable = 4'd0,
+                               bit [31:0] ignored = 32'd0);
+    bit [31:0] value;
+    bit [3:0] rising;
+    bit [3:0] cache_next;
+    bit [3:0] landing;
+    value = {16'd0, cache_disable, 3'd0, cache, 4'd0, threads} | ignored;
+    rising = threads & ~enabled;
     for (int t = 0; t < 4; t++) begin
-      if (threads[t] && !enabled[t]) begin
+      if (rising[t]) begin
         exec.start_thread(t, cycle);
       end
-    end
-    if (cache != cache_on) begin
-      exec.cache_change(cache, cycle, 200);
+      cache_next[t] = cache && !cache_disable[t];
+      landing[t] = cache_next[t] != control.thread_cache_enabled(t) && enabled[t] && threads[t];
+      if (cache_next[t] != control.thread_cache_enabled(t) && !landing[t]) begin
+        exec.thread_cache_change(t, cache_next[t], cycle, 200);
+      end
+      marker_armed[t] = rising[t];
     end
     fetch_closed &= ~threads;
-    reg_write(ADDRESS_CONTROL, {23'd0, cache, 4'd0, threads});
+    landing_edge = -1;
+
+    // open the landing window once the data phase has started
+    fork
+      reg_write(ADDRESS_CONTROL, value);
+      begin
+        @(data_phase_started);
+        landing_earliest = data_phase_cycle + 3;
+        for (int t = 0; t < 4; t++) begin
+          if (landing[t]) begin
+            exec.open_landing(t, landing_earliest);
+            exec.thread_cache_change(t, cache_next[t], cycle, 200);
+          end
+        end
+      end
+    join
+    control.write(value);
+    landing_latest = last_edge_before(response_ns - 3 * HCLK_PERIOD_NS);
+    for (int t = 0; t < 4; t++) begin
+      if (landing[t]) begin
+        exec.close_landing(t, landing_latest);
+      end
+    end
     for (int t = 0; t < 4; t++) begin
       if (enabled[t] && !threads[t]) begin
         exec.stop_thread(t, issue_valid === 1'b1 && issue_tid == 2'(t));
@@ -509,7 +592,70 @@
     end
     fetch_closed = ~threads;
     enabled = threads;
-    cache_on = cache;
+    if (landing != 0 && rising != 0) begin
+      find_landing_edge(rising, landing);
+    end
+  endtask
+
+  // last clk edge before a time, among the last 32
+  function longint last_edge_before(realtime limit);
+    for (longint c = cycle; c > cycle - 32; c--) begin
+      if (clk_edge_ns[c % 32] < limit) begin
+        return c;
+      end
+    end
+    return cycle - 32;
+  endfunction
+
+  // The fetch port can take the first request of a thread that the write enables at the
+  // fifth edge after the write's edge, unless another request went first. Only a first
+  // request that no other request can have delayed gives the edge, else it only bounds it
+  // from above.
+  task automatic find_landing_edge(bit [3:0] rising, bit [3:0] landing);
+    longint marked;
+    int marker;
+    // the request may have come before the response
+    marker = -1;
+    forever begin
+      for (int t = 0; t < 4; t++) begin
+        if (rising[t] && !marker_armed[t] && marker < 0) begin
+          marker = t;
+        end
+      end
+      if (marker >= 0 || cycle > landing_latest + ENABLE_TO_REQUEST + 1) begin
+        break;
+      end
+      next_cycle();
+    end
+    for (int t = 0; t < 4; t++) begin
+      marker_armed[t] = 0;
+    end
+    if (marker < 0) begin
+      return;
+    end
+    marked = marker_cycle[marker] - ENABLE_TO_REQUEST;
+    if (marked < landing_earliest) begin
+      fail($sformatf("thread %0d fetched at cycle %0d, so the CONTROL write landed by cycle %0d, before the bus allows (%0d)",
+                     marker, marker_cycle[marker], marked, landing_earliest));
+      return;
+    end
+    if (marker_after_other[marker] != marker_cycle[marker] - 1 && marker_blocked[marker] < marker_cycle[marker] - 2) begin
+      if (marked > landing_latest) begin
+        fail($sformatf("thread %0d fetched first at cycle %0d, so the CONTROL write landed at cycle %0d, after the bus allows (%0d)",
+                       marker, marker_cycle[marker], marked, landing_latest));
+      end
+      landing_edge = marked;
+      landing_earliest = marked;
+    end
+    if (marked < landing_latest) begin
+      landing_latest = marked;
+    end
+    for (int t = 0; t < 4; t++) begin
+      if (landing[t]) begin
+        exec.close_landing(t, landing_latest);
+        exec.landing_from[t] = landing_earliest;
+      end
+    end
   endtask
 
   task automatic configure(bit [3:0] threads, bit cache);
@@ -1258,9 +1404,10 @@
     reg_write(ADDRESS_FETCH_LEAD, 8);
     reg_expect(ADDRESS_FETCH_LEAD, 8);
 
-    // read 0 from control bits outside the enables
+    // read back the cache disables and 0 from the other control bits outside the enables
     reg_write(ADDRESS_CONTROL, 32'hFFFF_FEF0);
-    reg_expect(ADDRESS_CONTROL, 0);
+    control.write(32'hFFFF_FEF0);
+    reg_expect(ADDRESS_CONTROL, control.read());
     if (icache.fetches_since_reset != 0) begin
       fail("fetch requests while no thread was enabled");
     end
@@ -2184,20 +2331,463 @@
     require_progress(1000);
   endtask
 
-  // summary and verdict
-  function void finish_run();
-    int total;
-    total = errors + exec.errors + icache.errors;
+  // Read HITS with issue held and compare it with the hit models since the last check, then
+  // clear the counter and the models' counts
+  task automatic check_hits(string phase);
+    bit [31:0] hits;
+    longint lower;
+    longint upper;
+    string counts;
+    quiet_redirects();
+    exec.stall = 1;
+    run_cycles(20);
+    reg_read(ADDRESS_HITS, hits);
+    lower = 0;
+    upper = 0;
+    counts = "";
+    for (int t = 0; t < 4; t++) begin
+      lower += exec.lower_hit_models[t].hits;
+      upper += exec.hit_models[t].hits;
+      if (exec.lower_hit_models[t].hits == exec.hit_models[t].hits) begin
+        counts = {counts, $sformatf(" %0d", exec.hit_models[t].hits)};
+      end else begin
+        counts = {counts, $sformatf(" %0d-%0d", exec.lower_hit_models[t].hits, exec.hit_models[t].hits)};
+      end
+    end
+    $display("cycle %0d: %s, HITS %0d, threads give%s", cycle, phase, hits, counts);
+    if (longint'(hits) < lower || longint'(hits) > upper) begin
+      fail($sformatf("%s: HITS reads %0d, the hit models give %0d to %0d", phase, hits, lower, upper));
+    end
+    reg_write(ADDRESS_HITS, 0);
+    for (int t = 0; t < 4; t++) begin
+      exec.hit_models[t].hits = 0;
+      exec.lower_hit_models[t].hits = 0;
+    end
+    exec.stall = 0;
+    resume_redirects();
+  endtask
+
+  // the threads that must have hit since the last check, as the hit models give it
+  task automatic require_hits(bit [3:0] threads, string phase);
+    for (int t = 0; t < 4; t++) begin
+      if (threads[t] && exec.lower_hit_models[t].hits == 0) begin
+        fail($sformatf("%s: thread %0d made no cache hit", phase, t));
+      end
+    end
+  endtask
+
+  // Read a register with its address phase sampled at edge E(edge_number) after a reset
+  // pin rose at release_edges, and expect it served
+  task automatic read_at_edge(longint release_edges, int edge_number, bit [11:0] address, bit [31:0] expected,
+                              string why);
+    bit [31:0] data;
+    bit error_response;
+    bit aborted;
+    while (hclk_edges < release_edges + longint'(edge_number - 1)) begin
+      @(posedge hclk);
+      #0.01;
+    end
+    if (hclk_edges != release_edges + longint'(edge_number - 1)) begin
+      fail($sformatf("%s: the bus was still busy at E%0d", why, edge_number));
+    end
+    #0.1;
+    ahb_address(0, address, SIZE_WORD);
+    ahb_finish(0, data, error_response, aborted);
+    if (error_response || aborted) begin
+      fail($sformatf("%s at E%0d answered with ERROR", why, edge_number));
+    end else if (data !== expected) begin
+      fail($sformatf("%s at E%0d: register 0x%03h reads 0x%08h, expected 0x%08h", why, edge_number, address,
+                     data, expected));
+    end
+  endtask
+
+  // Redirect a thread whose cache is disabled to a packet that the cache still holds. Its
+  // lines are held back, so a target that came from the disabled cache would show at once.
+  task automatic redirect_to_kept_entry(int thread);
+    bit [29:0] kept[$];
+    bit [29:0] target;
+    longint redirects_before;
+    longint accepted_before;
+    bit sent;
+    foreach (programs[thread].packet_starts[i]) begin
+      target = programs[thread].packet_starts[i];
+      if (exec.lower_hit_models[thread].present(target)) begin
+        kept.push_back(target);
+      end
+    end
+    if (kept.size() == 0) begin
+      fail($sformatf("thread %0d holds no packet in its cache to redirect to", thread));
+      return;
+    end
+    target = kept[random.range(0, kept.size() - 1)];
+
+    // send the redirect after a packet of the thread, with its lines held from then on
+    redirects_before = exec.redirects;
+    sent = 0;
+    for (int i = 0; i < 400 && !sent; i++) begin
+      next_cycle();
+      if (exec.last_accept_cycle[thread] == cycle) begin
+        sent = exec.request_redirect(thread, target, 0);
+      end
+    end
+    if (!sent) begin
+      fail($sformatf("thread %0d could not be redirected to a kept entry", thread));
+      return;
+    end
+    icache.hold_lines[thread] = 1;
+    for (int i = 0; i < 10 && exec.redirects == redirects_before; i++) begin
+      next_cycle();
+    end
+    accepted_before = exec.accepted[thread];
+    run_cycles(40);
+    if (exec.accepted[thread] != accepted_before) begin
+      fail($sformatf("thread %0d issued 0x%08h with its lines held after a redirect, so its disabled cache hit",
+                     thread, {target, 2'b00}));
+    end
+
+    // the target comes from the line that is now returned
+    icache.hold_lines[thread] = 0;
+    for (int i = 0; i < 200 && exec.accepted[thread] == accepted_before; i++) begin
+      next_cycle();
+    end
+    if (exec.accepted[thread] == accepted_before) begin
+      fail($sformatf("thread %0d issued nothing after a redirect to a kept entry", thread));
+    end
+    $display("cycle %0d: thread %0d redirected to 0x%08h in its disabled cache, issued from the line", cycle,
+             thread, {target, 2'b00});
+    exec.count("redirect to a kept entry of a disabled cache");
+  endtask
+
+  // Hold back a thread's lines until it has issued nothing for 40 cycles. Its cache must be
+  // disabled, or it would run on from the cache.
+  task automatic drain_thread(int thread);
+    longint accepted_before;
+    int quiet;
+    icache.hold_lines[thread] = 1;
+    quiet = 0;
+    for (int i = 0; i < 1500 && quiet < 40; i++) begin
+      accepted_before = exec.accepted[thread];
+      next_cycle();
+      quiet = exec.accepted[thread] == accepted_before ? quiet + 1 : 0;
+    end
+    if (quiet < 40) begin
+      fail($sformatf("thread %0d still issued after its lines were held for 1500 cycles", thread));
+    end
+  endtask
+
+  // Redirect a thread to a packet that its cache holds, timed against a CONTROL write that
+  // changes the thread's cache enable and raises the enable of a marker thread
+  int edge_hits[2][int];
+  longint edge_guess = 6;
+
+  task automatic redirect_edge_trial(int thread, int marker, bit enable, int offset);
+    bit [3:0] others;
+    bit [3:0] disables;
+    bit [29:0] kept[$];
+    bit [29:0] target;
+    longint redirect_cycle;
+    longint accepted_before;
+    bit target_hit;
+    bit expect_hit;
+    int relative;
+    string change;
+    string outcome;
+    string expected;
+    others = 4'hF & ~(4'b0001 << marker);
+    change = enable ? string'("enables") : string'("disables");
+    disables = enable ? 4'b0001 << thread : 4'd0;
+
+    // stop the marker, and set the thread's cache to the state before the write
+    write_control(others, 1, disables);
+    run_cycles(300);
+    foreach (programs[thread].packet_starts[i]) begin
+      if (exec.lower_hit_models[thread].present(programs[thread].packet_starts[i])) begin
+        kept.push_back(programs[thread].packet_starts[i]);
+      end
+    end
+    if (kept.size() == 0) begin
+      fail($sformatf("thread %0d holds no packet in its cache to redirect to", thread));
+      return;
+    end
+    target = kept[random.range(0, kept.size() - 1)];
+
+    // Hold the thread's lines until its dropped and outstanding lines reach 32, so that its
+    // request after the redirect waits and cannot delay the marker's first request.
+    icache.hold_lines[thread] = 1;
+    if (enable) begin
+      drain_thread(thread);
+    end else begin
+      redirect_now(thread, kept[0]);
+    end
+    run_cycles(100);
+
+    // write, with the redirect sampled at the chosen offset from the address phase
+    fork
+      write_control(4'hF, 1, enable ? 4'd0 : 4'b0001 << thread);
+      begin
+        @(address_phase_taken);
+        next_cycle();
+        wait_until(address_phase_cycle + offset - 1);
+        if (!exec.request_redirect(thread, target, 0)) begin
+          fail($sformatf("thread %0d could not be redirected at its cache edge", thread));
+        end
+        next_cycle();
+        redirect_cycle = cycle;
+        accepted_before = exec.accepted[thread];
+        wait_until(redirect_cycle + 5);
+        target_hit = exec.accepted[thread] != accepted_before;
+        wait_until(redirect_cycle + 30);
+        if (!target_hit && exec.accepted[thread] != accepted_before) begin
+          fail($sformatf("thread %0d issued the target of its redirect at cycle %0d with its lines held",
+                         thread, redirect_cycle));
+        end
+      end
+    join
+    if (last_redirect_cycle[thread] != redirect_cycle) begin
+      fail($sformatf("thread %0d: redirect sampled at cycle %0d, not %0d", thread, last_redirect_cycle[thread],
+                     redirect_cycle));
+    end
+
+    // judge against the write's edge where the marker gives it
+    if (landing_edge < 0) begin
+      $display("cycle %0d: thread %0d redirected at cycle %0d, CONTROL edge from %0d to %0d, not marked", cycle,
+               thread, redirect_cycle, landing_earliest, landing_latest);
+    end else begin
+      relative = int'(redirect_cycle - landing_edge);
+      edge_guess = landing_edge - address_phase_cycle;
+      expect_hit = relative >= -1 ? enable : !enable;
+      outcome = target_hit ? string'("hit") : string'("missed");
+      expected = expect_hit ? string'("hit") : string'("miss");
+      $display("cycle %0d: thread %0d redirected %0d cycles from the CONTROL edge that %s its cache, target %s",
+               cycle, thread, relative, change, outcome);
+      if (target_hit != expect_hit) begin
+        fail($sformatf("thread %0d redirected %0d cycles from the CONTROL edge that %s its cache: the lookup %s, expected a %s",
+                       thread, relative, change, outcome, expected));
+      end
+      if (edge_hits[enable].exists(relative)) begin
+        edge_hits[enable][relative]++;
+      end else begin
+        edge_hits[enable][relative] = 1;
+      end
+    end
+
+    // the models check the packets and HITS once the lines return
+    icache.hold_lines[thread] = 0;
+    run_cycles(400);
+    check_hits($sformatf("thread %0d redirected at its cache edge", thread));
+  endtask
+
+  // redirect a thread at once, caused by its last packet
+  task automatic redirect_now(int thread, bit [29:0] target);
+    longint redirects_before;
+    redirects_before = exec.redirects;
+    for (int i = 0; i < 400 && !exec.request_redirect(thread, target, 0); i++) begin
+      next_cycle();
+    end
+    for (int i = 0; i < 20 && exec.redirects == redirects_before; i++) begin
+      next_cycle();
+    end
+    if (exec.redirects == redirects_before) begin
+      fail($sformatf("thread %0d could not be redirected", thread));
+    end
+  endtask
+
+  // Sweep a redirect over the edge of a CONTROL write that disables one thread's cache and
+  // one that enables another's, until every relative cycle that the lookup rule separates
+  // has been met
+  task automatic redirect_edge_sweep();
+    int wanted[$];
+    string change;
+    string seen;
+    wanted = '{-2, -1, 0};
+    reg_write(ADDRESS_FETCH_LEAD, 32);
+    for (int enable = 0; enable < 2; enable++) begin
+      foreach (wanted[i]) begin
+        for (int attempt = 0; attempt < 6 && !edge_hits[enable].exists(wanted[i]); attempt++) begin
+          redirect_edge_trial(enable ? 1 : 0, enable ? 3 : 2, enable, int'(edge_guess) + wanted[i]);
+        end
+      end
+    end
+    reg_write(ADDRESS_FETCH_LEAD, 8);
+
+    // report the relative cycles met
+    for (int enable = 0; enable < 2; enable++) begin
+      change = enable ? string'("enables") : string'("disables");
+      seen = "";
+      for (int relative = -8; relative <= 8; relative++) begin
+        if (edge_hits[enable].exists(relative)) begin
+          seen = {seen, $sformatf(" %0d (%0dx)", relative, edge_hits[enable][relative])};
+        end
+      end
+      $display("redirects at the edge that %s a cache, cycles from the edge:%s", change, seen);
+      foreach (wanted[i]) begin
+        if (!edge_hits[enable].exists(wanted[i])) begin
+          fail($sformatf("no redirect met the edge that %s a cache at cycle %0d", change, wanted[i]));
+        end
+      end
+    end
+  endtask
+
+  // Disable one thread's cache in its loop and enable it again while the others hit
+  task automatic toggle_thread_cache(int thread);
+    bit [3:0] others;
+    others = 4'hF & ~(4'b0001 << thread);
+    write_control(4'hF, 1, 4'b0001 << thread);
+    reg_expect(ADDRESS_CONTROL, control.read());
+    run_cycles(400);
+    check_hits($sformatf("thread %0d cache disabled in its loop", thread));
+
+    // no hit of the disabled thread, not even at a redirect to a kept entry
+    run_cycles(300);
+    redirect_to_kept_entry(thread);
+    run_cycles(300);
+    require_hits(others, $sformatf("thread %0d cache disabled", thread));
+    check_hits($sformatf("thread %0d cache disabled, redirected", thread));
+
+    // Enable it again with nothing of the thread in flight, so that every later packet meets
+    // the enabled cache and its kept entries hit from the next loop back on.
+    drain_thread(thread);
+    write_control(4'hF, 1);
+    run_cycles(2);
+    icache.hold_lines[thread] = 0;
+    run_cycles(600);
+    require_hits(4'hF, $sformatf("thread %0d cache enabled again", thread));
+    check_hits($sformatf("thread %0d cache enabled again", thread));
+  endtask
+
+  // Per-thread cache disable: read-back, reset values and the resets in traffic
+  task automatic run_cache_disable();
+    bit [31:0] patterns[$];
+    longint release_edges;
+    longint accepted_before;
+    build_programs("long_loop");
+    exec.redirect_per_mille = 0;
+    power_on_reset();
+
+    // read each disable bit back, with no thread enabled
+    reg_expect(ADDRESS_CONTROL, 0);
+    patterns = '{32'h0000_1000, 32'h0000_2000, 32'h0000_4000, 32'h0000_8000, 32'h0000_5100, 32'h0000_A000,
+                 32'hFFFF_0EF0, 32'hFFFF_FFF0, 32'h0000_0000};
+    foreach (patterns[i]) begin
+      reg_write(ADDRESS_CONTROL, patterns[i]);
+      control.write(patterns[i]);
+      reg_expect(ADDRESS_CONTROL, control.read());
+    end
+    if (icache.fetches_since_reset != 0) begin
+      fail("fetch requests while no thread was enabled");
+    end
+
+    // run every loop from its cache
+    configure(4'hF, 1);
+    run_with_progress(1500, "loops from the cache");
+    require_hits(4'hF, "every cache enabled");
+    check_hits("every cache enabled");
+    for (int t = 0; t < 4; t++) begin
+      toggle_thread_cache(t);
+    end
+    report_progress("each thread's cache disabled and enabled in its loop");
+    redirect_edge_sweep();
+    report_progress("redirects at the cache edges");
+
+    // turn every cache off with CONTROL[8] while two threads have their own disable set
+    write_control(4'hF, 0, 4'b0110);
+    reg_expect(ADDRESS_CONTROL, control.read());
+    run_cycles(400);
+    check_hits("CONTROL[8] at 0, threads 1 and 2 cache disabled");
+    run_cycles(300);
+    check_hits("CONTROL[8] at 0");
+
+    // enable two caches while their threads run, with the bits that read 0 written as ones
+    write_control(4'hF, 1, 4'b0101, 32'hFFFF_0EF0);
+    reg_expect(ADDRESS_CONTROL, control.read());
+    run_cycles(500);
+    require_hits(4'b1010, "threads 0 and 2 cache disabled");
+    check_hits("threads 0 and 2 cache disabled");
+
+    // Reset the fabric alone in traffic. A write at E1 gets ERROR and changes nothing, and
+    // CONTROL reads the same at E16, the first edge at which the bus must be served.
+    accepted_before = exec.accepted_total;
+    @(negedge hclk);
+    hresetn = 0;
+    control.reset(0);
+    repeat (6) @(posedge hclk);
+    #0.7;
+    hresetn = 1;
+    release_edges = hclk_edges;
+    access_after_release(release_edges, 1, 1, ADDRESS_CONTROL, "write of CONTROL after the fabric reset");
+    read_at_edge(release_edges, 16, ADDRESS_CONTROL, control.read(), "read of CONTROL after the fabric reset");
+    if (exec.accepted_total - accepted_before < 10) begin
+      fail("traffic stopped during the fabric reset");
+    end
+    run_cycles(600);
+    require_hits(4'b1010, "after the fabric reset");
+    check_hits("after the fabric reset, threads 0 and 2 cache disabled");
+
+    // swap the disabled caches
+    write_control(4'hF, 1, 4'b1010);
+    reg_expect(ADDRESS_CONTROL, control.read());
+    run_cycles(500);
+    require_hits(4'b0101, "threads 1 and 3 cache disabled");
+    check_hits("threads 1 and 3 cache disabled");
+
+    // Reset the core alone in traffic. It clears the bits, and nothing is fetched or issued
+    // until the threads are enabled again.
+    run_cycles(200);
+    #(0.37 * clk_period_ns);
+    rst_n = 0;
+    repeat (6) @(posedge clk);
+    @(posedge hclk);
+    #0.9;
+    rst_n = 1;
+    release_edges = hclk_edges;
+    access_after_release(release_edges, 1, 1, ADDRESS_CONTROL, "write of CONTROL after the core reset");
+    read_at_edge(release_edges, 16, ADDRESS_CONTROL, control.read(), "read of CONTROL after the core reset");
+    reg_expect(ADDRESS_HITS, 0);
+    reg_expect(ADDRESS_ISSUED, 0);
+    if (icache.fetches_since_reset != 0) begin
+      fail("fetch requests after the core reset without an enable");
+    end
+
+    // every cache follows CONTROL[8] alone again
+    configure(4'hF, 1);
+    run_with_progress(1500, "after the core reset");
+    require_hits(4'hF, "after the core reset");
+    check_hits("after the core reset");
+    check_counters();
+    require_cover("redirect to a kept entry of a disabled cache");
+    require_progress(300);
+  endtask
+
+  // summary of one test, and the verdict of the run
+  int earlier_errors = 0;
+  int worst_hit_cycles = 0;
+  longint hit_redirects_total = 0;
+  longint run_cycles_total = 0;
+  realtime test_start_ns = 0;
+
+  function void report_test();
     foreach (exec.reached[name]) begin
       $display("COVER %s: %0d", name, exec.reached[name]);
     end
     $display("redirects %0d, to cached packets measured %0d (worst %0d cycles), others %0d (worst %0d cycles)",
              exec.redirects, exec.hit_redirects, exec.worst_hit_latency, exec.miss_redirects,
              exec.worst_miss_latency);
-    if (exec.hit_redirects != 0) begin
-      $display("FIGURE redirect_hit_cycles %0d", exec.worst_hit_latency);
+    if (exec.worst_hit_latency > worst_hit_cycles) begin
+      worst_hit_cycles = exec.worst_hit_latency;
+    end
+    hit_redirects_total += exec.hit_redirects;
+    run_cycles_total += cycle - release_cycle;
+  endfunction
+
+  function void finish_run();
+    int total;
+    report_test();
+    total = errors + earlier_errors + exec.errors + icache.errors;
+    // a run without a measured hit redirect has no such figure
+    if (hit_redirects_total != 0) begin
+      $display("FIGURE redirect_hit_cycles %0d", worst_hit_cycles);
     end
-    $display("FIGURE cycles %0d", cycle - release_cycle);
+    $display("FIGURE cycles %0d", run_cycles_total);
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2206,18 +2796,79 @@
     $finish;
   endfunction
 
-  // watchdog
-  initial begin
-    #150us;
-    fail("watchdog: run did not finish");
-    finish_run();
+  // Start the next test of the run from the state of time 0, with fresh models and the same
+  // seed, so that it runs as it does alone
+  task automatic next_test(string name);
+    realtime first_edge;
+    longint clk_ps;
+    longint common_ps;
+    longint now_ps;
+    report_test();
+    $display("test %s seed %0d", name, seed);
+    judge = 0;
+
+    // Wait for the phase of clk against hclk that time 0 had, so that every access crosses
+    // at the same edges. The phases repeat at the least common multiple of the periods, and
+    // hclk has 2500 ps.
+    @(posedge clk);
+    first_edge = $realtime;
+    @(posedge clk);
+    clk_ps = longint'(($realtime - first_edge) * 1000.0);
+    common_ps = clk_ps;
+    while (common_ps % 2500 != 0) begin
+      common_ps += clk_ps;
+    end
+    now_ps = longint'($realtime * 1000.0);
+    #((real'((now_ps / common_ps + 1) * common_ps - now_ps)) / 1000.0);
+
+    core_checks = 0;
+    fabric_checks = 0;
+    core_was_reset = 1;
+    earlier_errors += exec.errors + icache.errors;
+    random = new(seed);
+    icache = new(random);
+    exec = new(random);
+    control = new();
+    enabled = 0;
+    fetch_closed = 4'hF;
+    for (int t = 0; t < 4; t++) begin
+      thread_fetches[t] = 0;
+      thread_progress_cycle[t] = 0;
+      last_fetch_line[t] = 0;
+      fetch_restarts[t] = 0;
+      last_redirect_cycle[t] = -10000;
+    end
+    test_start_ns = $realtime;
+  endtask
+
+  // watchdog, started again for each test of the run
+  initial forever begin
+    #1us;
+    if ($realtime - test_start_ns >= 150us) begin
+      fail("watchdog: run did not finish");
+      finish_run();
+    end
   end
 
+  // split a comma-separated list of tests
+  function automatic void split_tests(string list, ref string names[$]);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
   initial begin
     int model_errors;
+    string tests[$];
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    $display("test %s seed %0d", test_name, seed);
+    split_tests(test_name, tests);
+    $display("test %s seed %0d", tests[0], seed);
 
     // model self-test
     model_errors = self_test();
@@ -2231,22 +2882,30 @@
     random = new(seed);
     icache = new(random);
     exec = new(random);
+    control = new();
 
-    case (test_name)
-      "workload": run_workload();
-      "loops": run_loops();
-      "loop_redirects": run_loop_redirects();
-      "redirects": run_redirects();
-      "illegal": run_illegal();
-      "backpressure": run_backpressure();
-      "registers": run_registers();
-      "core_reset": run_core_reset();
-      "fabric_reset": run_fabric_reset();
-      "drop_bound": run_drop_bound();
-      "invalidate": run_invalidate();
-      "four_word": run_four_word();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may name several tests, such as +test=core_reset,fabric_reset, which run in turn
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        next_test(tests[i]);
+      end
+      case (tests[i])
+        "workload": run_workload();
+        "loops": run_loops();
+        "loop_redirects": run_loop_redirects();
+        "redirects": run_redirects();
+        "illegal": run_illegal();
+        "backpressure": run_backpressure();
+        "registers": run_registers();
+        "core_reset": run_core_reset();
+        "fabric_reset": run_fabric_reset();
+        "drop_bound": run_drop_bound();
+        "invalidate": run_invalidate();
+        "four_word": run_four_word();
+        "cache_disable": run_cache_disable();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
     finish_run();
   end
 
diff -ruN a/tb/ifu_tb_env.sv b/tb/ifu_tb_env.sv
--- a/tb/ifu_tb_env.sv	2026-12-21 22:22:48.493933342 +0000
+++ b/tb/ifu_tb_env.sv	2026-12-21 22:22:48.562842788 +0000
@@ -7,6 +7,12 @@
 
   localparam int MAX_REPORTS = 20;
 
+  // Cycles from the edge that disables a thread's cache to the acceptance of its last hit,
+  // with issue_ready high and no redirect: that packet enters the output buffer at the edge
+  // behind one of its thread, the round robin takes them by E+3 and E+7, and execution
+  // accepts it at E+8.
+  localparam int HIT_DRAIN = 8;
+
   typedef struct packed {
     bit [31:0] pc;
     longint ready;
@@ -248,6 +254,7 @@
     ifu_thread_model models[4];
     ifu_program programs[4];
     ifu_hit_model hit_models[4];
+    ifu_hit_model lower_hit_models[4];
     ifu_random random;
     bit started[4];
     bit stopped[4];
@@ -265,8 +272,18 @@
     bit stall;
 
     // what the bench knows of each partition's packet cache
-    bit cache_enabled;
-    longint trust_cycle;
+    bit cache_enabled[4];
+    longint trust_cycle[4];
+
+    // A change of a thread's cache enable lands at an edge between landing_from and
+    // landing_to. Packets accepted in the cycles after it, up to HIT_DRAIN cycles with
+    // issue_ready high, may meet either state, and so may a redirect whose lookup is made
+    // before the edge and tested after it. hit_models take them as enabled and
+    // lower_hit_models as disabled.
+    longint landing_from[4];
+    longint landing_to[4];
+    bit cache_before[4];
+    int ready_low_edges[4];
     bit shadow_valid[4][CACHE_ENTRIES];
     bit [29:0] shadow_pc[4][CACHE_ENTRIES];
 
@@ -345,8 +362,6 @@
       storm_gap = 1;
       storm_next = 0;
       stale_cause_percent = 0;
-      cache_enabled = 0;
-      trust_cycle = 0;
       worst_hit_latency = 0;
       hit_redirects = 0;
       worst_miss_latency = 0;
@@ -361,6 +376,8 @@
       for (int t = 0; t < 4; t++) begin
         thread_redirects[t] = 0;
         hit_models[t] = new();
+        lower_hit_models[t] = new();
+        trust_cycle[t] = 0;
         accepted[t] = 0;
         redirects_on[t] = 1;
       end
@@ -408,10 +425,17 @@
         measuring[t] = 0;
         recent[t].delete();
         forget_cache(t);
+        if (hit_models[t] != null) begin
+          hit_models[t].clear();
+          lower_hit_models[t].clear();
+        end
+        cache_enabled[t] = 0;
+        landing_from[t] = -100;
+        landing_to[t] = -100;
+        ready_low_edges[t] = 0;
       end
       storm_on = 0;
       issued_count = 0;
-      cache_enabled = 0;
       issue_ready = 0;
       redirect_valid = 0;
     endfunction
@@ -419,7 +443,8 @@
     // thread enable: the stream restarts at the start PC with cleared loops
     function void start_thread(int tid, longint cycle);
       models[tid].restart(programs[tid].start);
-      hit_models[tid].clear();
+      hit_models[tid].streaming = 0;
+      lower_hit_models[tid].streaming = 0;
       started[tid] = 1;
       stopped[tid] = 0;
       pending[tid] = '0;
@@ -449,11 +474,50 @@
 
     // cache enable change or invalidate: nothing cached can be trusted for a while
     function void cache_change(bit enabled, longint cycle, longint settle);
-      cache_enabled = enabled;
-      trust_cycle = cycle + settle;
       for (int t = 0; t < 4; t++) begin
-        forget_cache(t);
+        thread_cache_change(t, enabled, cycle, settle);
+      end
+    endfunction
+
+    function void thread_cache_change(int tid, bit enabled, longint cycle, longint settle);
+      cache_enabled[tid] = enabled;
+      trust_cycle[tid] = cycle + settle;
+      forget_cache(tid);
+    endfunction
+
+    // open the landing window once the bus has taken the write data
+    function void open_landing(int tid, longint earliest);
+      cache_before[tid] = cache_enabled[tid];
+      landing_from[tid] = earliest;
+      landing_to[tid] = 64'h3FFF_FFFF_FFFF_FFFF;
+      ready_low_edges[tid] = 0;
+    endfunction
+
+    function void close_landing(int tid, longint latest);
+      if (landing_to[tid] > latest) begin
+        landing_to[tid] = latest;
+      end
+    endfunction
+
+    // cache enable that a packet accepted at this cycle met, the upper or lower choice where
+    // either is possible
+    function bit accepted_enabled(int tid, longint cycle, bit upper);
+      if (cycle <= landing_from[tid]) begin
+        return cache_before[tid];
+      end else if (cycle <= landing_to[tid] + HIT_DRAIN + ready_low_edges[tid]) begin
+        return upper;
       end
+      return cache_enabled[tid];
+    endfunction
+
+    // cache enable that a redirect sampled at this cycle meets with its lookup
+    function bit lookup_enabled(int tid, longint cycle, bit upper);
+      if (cycle < landing_from[tid] - 1) begin
+        return cache_before[tid];
+      end else if (cycle <= landing_to[tid] - 2) begin
+        return upper;
+      end
+      return cache_enabled[tid];
     endfunction
 
     function bit shadow_hit(int tid, bit [29:0] pc);
@@ -512,6 +576,9 @@
       if (!port_issue_ready) begin
         for (int t = 0; t < 4; t++) begin
           measure_ready[t] = 0;
+          if (cycle > landing_from[t] && cycle <= landing_to[t] + HIT_DRAIN + ready_low_edges[t]) begin
+            ready_low_edges[t]++;
+          end
         end
       end
     endfunction
@@ -591,7 +658,8 @@
       compare(cycle, tid, "issued", expected, seen);
       last_tag[tid] = models[tid].tag;
       void'(models[tid].advance());
-      hit_models[tid].packet(packet, models[tid].last_looped);
+      hit_models[tid].packet(packet, models[tid].last_looped, accepted_enabled(tid, cycle, 1));
+      lower_hit_models[tid].packet(packet, models[tid].last_looped, accepted_enabled(tid, cycle, 0));
       last_accept_cycle[tid] = cycle;
       eligible[tid] = !pending[tid].active;
       if (packet.illegal) begin
@@ -608,7 +676,7 @@
       end
 
       // record the fill of every legal packet that the partition passed
-      if (cache_enabled && cycle >= trust_cycle && !packet.illegal) begin
+      if (cache_enabled[tid] && cycle >= trust_cycle[tid] && !packet.illegal) begin
         shadow_valid[tid][packet.pc[5:0]] = 1;
         shadow_pc[tid][packet.pc[5:0]] = packet.pc;
       end
@@ -683,12 +751,14 @@
       measuring[tid] = 1;
       measure_start[tid] = cycle;
       measure_ready[tid] = edge_issue_ready;
-      measure_hit[tid] = cache_enabled && cycle >= trust_cycle && shadow_hit(tid, pc[31:2]);
+      measure_hit[tid] = cache_enabled[tid] && cycle >= trust_cycle[tid] && shadow_hit(tid, pc[31:2]);
       if (measure_hit[tid]) begin
         count("redirect to a cached packet");
       end
 
       models[tid].redirect(pc[31:2], pc[1:0]);
+      hit_models[tid].redirect(lookup_enabled(tid, cycle, 1));
+      lower_hit_models[tid].redirect(lookup_enabled(tid, cycle, 0));
       pending[tid] = '0;
       eligible[tid] = 0;
       wrap_due[tid] = 0;
@@ -751,7 +821,7 @@
           candidates.push_back(recent[tid][i]);
         end
       end
-      if (candidates.size() == 0 || !cache_enabled) begin
+      if (candidates.size() == 0 || !cache_enabled[tid]) begin
         return 0;
       end
       target = candidates[random.range(0, candidates.size() - 1)].pc;
