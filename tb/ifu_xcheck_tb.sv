// Four-state check of the control outputs

module ifu_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [31:0] NOP_WORD = 32'h0000_C000;
  localparam int RUN_CYCLES = 3000;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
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

  always #0.5555 clk = !clk;
  always #1.25 hclk = !hclk;

  // run state
  longint cycle = 0;
  bit checking = 0;
  int unknowns = 0;
  int accepted = 0;
  int lines = 0;
  int redirects = 0;
  bit [31:0] pseudo_random = 32'h1357_9BDF;

  always @(posedge clk) begin
    cycle++;
  end

  // Check the control outputs in the middle of each half cycle of both clocks
  task automatic check_controls(string where);
    string bad;
    bad = "";
    if ($isunknown(fetch_valid)) bad = {bad, " fetch_valid"};
    if ($isunknown(line_ready)) bad = {bad, " line_ready"};
    if ($isunknown(issue_valid)) bad = {bad, " issue_valid"};
    if ($isunknown(hreadyout)) bad = {bad, " hreadyout"};
    if ($isunknown(hresp)) bad = {bad, " hresp"};
    if (fetch_valid === 1'b1 && $isunknown(fetch_tid)) bad = {bad, " fetch_tid"};
    if (issue_valid === 1'b1 && $isunknown(issue_tid)) bad = {bad, " issue_tid"};
    if (bad != "") begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("UNKNOWN at %0.3f ns, cycle %0d, %s:%s", $realtime, cycle, where, bad);
      end
    end
  endtask

  always @(clk) begin
    #0.25;
    if (checking) begin
      check_controls("clk");
    end
  end

  always @(hclk) begin
    #0.6;
    if (checking) begin
      check_controls("hclk");
    end
  end

  // Bus fabric: a default slave drives hready outside this slave's data phase
  logic data_phase = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 0;
    end else if (hready) begin
      data_phase <= hsel && htrans[1];
    end
  end

  assign hready = data_phase ? hreadyout : 1'b1;

  task automatic bus_write(bit [11:0] address, bit [31:0] data);
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1;
    do @(posedge hclk); while (hready !== 1'b1);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (hready !== 1'b1);
  endtask

  task automatic configure();
    for (int t = 0; t < 4; t++) begin
      bus_write(12'h010 + 12'(4 * t), 32'h0001_0000 * (t + 1) + 32'(4 * t));
    end
    bus_write(12'h004, 32'h0000_010F);
  endtask

  // Instruction cache: lines of one-word packets, six cycles after each request
  bit [31:0] requested_pc[$];
  bit [1:0] requested_tid[$];
  longint due[$];

  always @(posedge clk) begin
    if (rst_n && fetch_valid === 1'b1 && fetch_ready) begin
      requested_pc.push_back(fetch_pc);
      requested_tid.push_back(fetch_tid);
      due.push_back(cycle + 6);
    end
    if (line_valid && line_ready === 1'b1) begin
      lines++;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      requested_pc.delete();
      requested_tid.delete();
      due.delete();
      line_valid = 0;
      fetch_ready = 0;
    end else begin
      pseudo_random = {pseudo_random[30:0], pseudo_random[31] ^ pseudo_random[21] ^ pseudo_random[1] ^ pseudo_random[0]};
      fetch_ready = pseudo_random[3:0] != 0;
      if (line_valid && line_ready === 1'b1) begin
        line_valid = 0;
      end
      if (!line_valid && due.size() != 0 && due[0] <= cycle) begin
        line_valid = 1;
        line_tid = requested_tid.pop_front();
        line_data = {8{NOP_WORD}};
        line_data[31:0] = {4'b0110, requested_pc[0][27:16], 2'b11, requested_pc[0][15:2]};
        void'(requested_pc.pop_front());
        void'(due.pop_front());
      end
    end
  end

  // Execution: accept most cycles, and send a thread back to its start now and then
  bit just_accepted = 0;
  bit [1:0] accepted_tid;
  bit [1:0] accepted_tag;

  always @(posedge clk) begin
    just_accepted = rst_n && issue_valid === 1'b1 && issue_ready;
    if (just_accepted) begin
      accepted++;
      accepted_tid = issue_tid;
      accepted_tag = issue_packet[1:0];
    end
  end

  always @(negedge clk) begin
    redirect_valid = 0;
    if (!rst_n) begin
      issue_ready = 0;
    end else begin
      if (just_accepted && pseudo_random[20:16] == 0) begin
        redirect_valid = 1;
        redirect_tid = accepted_tid;
        redirect_pc = 32'h0001_0000 * (accepted_tid + 1) + 32'(4 * accepted_tid);
        redirect_pc[1:0] = accepted_tag;
        redirects++;
      end
      issue_ready = pseudo_random[7:5] != 0;
    end
  end

  task automatic report(string phase);
    $display("cycle %0d: %s, %0d lines, %0d packets, %0d redirects, %0d unknown samples", cycle, phase, lines,
             accepted, redirects, unknowns);
  endtask

  // watchdog
  initial begin
    #20us;
    $error("watchdog");
    $display("XCHECK FAIL watchdog");
    $finish;
  end

  initial begin
    $display("four-state check: every register starts unknown, reset asserted at time 0");
    repeat (4) @(posedge clk);
    checking = 1;
    report("checking from the fourth cycle in reset");

    // release both resets
    repeat (8) @(posedge clk);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (20) @(posedge hclk);
    report("out of reset");

    // run all threads with the decoded-packet caches on, and invalidate once
    configure();
    repeat (RUN_CYCLES / 2) @(posedge clk);
    report("traffic");
    bus_write(12'h008, 32'h1);
    repeat (RUN_CYCLES / 2) @(posedge clk);
    report("traffic after an invalidate");

    // reset the core alone during traffic, then start again
    @(negedge clk);
    rst_n = 0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (20) @(posedge hclk);
    configure();
    repeat (RUN_CYCLES / 2) @(posedge clk);
    report("traffic after a core reset");

    if (unknowns != 0) begin
      $error("unknown control outputs");
      $display("XCHECK FAIL %0d samples with an unknown control output", unknowns);
    end else if (accepted < 1000) begin
      $error("too little traffic");
      $display("XCHECK FAIL only %0d packets accepted", accepted);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
