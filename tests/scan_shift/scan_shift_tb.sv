module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int GROUPS = 5;
  localparam int CHAINS = 148;
  localparam int PORT_CHAINS = 32;                 // chain c of a partition is group c / 32
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam real GROUP_STEP_NS = 1.0;             // group k rises at k ns
  localparam real HIGH_NS = 2.5;
  localparam real STROBE_NS = 2.0;                 // tester drives and strobes 2 ns after its group's edge
  localparam int MAX_LENGTH = 1200;                // the specification's chain limit
  localparam int FLUSH_CYCLES = MAX_LENGTH;
  localparam int MARKER_WINDOW = 2 * MAX_LENGTH;   // measures chains up to twice the limit
  localparam int HISTORY = FLUSH_CYCLES + 4 * MARKER_WINDOW + 2;

  // PORTS
  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;
  logic dl0_valid;
  logic dl0_ready;
  logic [511:0] dl0_data;
  logic dl0_head;
  logic dl1_valid;
  logic dl1_ready;
  logic [511:0] dl1_data;
  logic dl1_head;
  logic dl2_valid;
  logic dl2_ready;
  logic [511:0] dl2_data;
  logic dl2_head;
  logic dl3_valid;
  logic dl3_ready;
  logic [511:0] dl3_data;
  logic dl3_head;
  logic ul0_valid;
  logic ul0_ready;
  logic [511:0] ul0_data;
  logic ul0_sop;
  logic ul0_eop;
  logic [5:0] ul0_empty;
  logic ul0_stomp;
  logic ul1_valid;
  logic ul1_ready;
  logic [511:0] ul1_data;
  logic ul1_sop;
  logic ul1_eop;
  logic [5:0] ul1_empty;
  logic ul1_stomp;
  logic ul2_valid;
  logic ul2_ready;
  logic [511:0] ul2_data;
  logic ul2_sop;
  logic ul2_eop;
  logic [5:0] ul2_empty;
  logic ul2_stomp;
  logic ul3_valid;
  logic ul3_ready;
  logic [511:0] ul3_data;
  logic ul3_sop;
  logic ul3_eop;
  logic [5:0] ul3_empty;
  logic ul3_stomp;
  logic ring_in_valid;
  logic [511:0] ring_in_data;
  logic ring_out_valid;
  logic [511:0] ring_out_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic test_mode;
  logic test_clk0;
  logic test_clk1;
  logic test_clk2;
  logic test_clk3;
  logic test_clk4;
  logic scan_en0;
  logic scan_en1;
  logic scan_en2;
  logic scan_en3;
  logic scan_en4;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  voq_group dut (.*);

  // BENCH STATE
  logic [GROUPS-1:0] test_clk;
  bit   driven [CHAINS][HISTORY];              // scan_in of every chain, by shift cycle
  logic flushed [CHAINS];                      // scan_out at the end of the flush
  logic steady [CHAINS];                       // last known scan_out before the marker
  int   length [CHAINS];                       // 0 until the marker is seen
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  bit [30:0] lfsr [CHAINS];
  int   marker_cycle;
  int   load_cycle;
  int   last_cycle;
  int   longest;
  int   cycle;

  assign {test_clk4, test_clk3, test_clk2, test_clk1, test_clk0} = test_clk;

  function automatic int group_of(input int chain);
    return chain < 4 * PORT_CHAINS ? chain / PORT_CHAINS : 4;
  endfunction

  // TEST CLOCKS
  for (genvar group = 0; group < GROUPS; group++) begin : g_clock
    initial begin
      test_clk[group] = 0;
      #(group * GROUP_STEP_NS);
      forever begin
        test_clk[group] = 1;
        #(HIGH_NS);
        test_clk[group] = 0;
        #(SHIFT_PERIOD_NS - HIGH_NS);
      end
    end
  end

  // SCAN DATA
  // Flush with zeros, one marker bit, then a 0011 pattern, a pseudo-random pattern and zeros to unload it.
  function automatic bit next_bit(input int chain, input int shift_cycle);
    bit feedback;
    if (shift_cycle == marker_cycle) begin
      return 1;
    end
    if (load_cycle == 0 || shift_cycle < load_cycle || shift_cycle >= load_cycle + 3 * longest) begin
      return 0;
    end
    if (shift_cycle < load_cycle + longest) begin
      return ((shift_cycle + chain) / 2) % 2;
    end
    if (shift_cycle < load_cycle + 2 * longest) begin
      feedback = lfsr[chain][30] ^ lfsr[chain][27];
      lfsr[chain] = {lfsr[chain][29:0], feedback};
      return feedback;
    end
    return 0;
  endfunction

  // Output of a chain at the strobe of a shift cycle, before that cycle's input is driven
  task automatic strobe(input int chain, input int shift_cycle);
    logic value;
    logic expected;
    value = scan_out[chain];
    // A chain longer than the flush is still unknown at its end, and is measured once it is known
    if (shift_cycle == marker_cycle) begin
      flushed[chain] = value;
      steady[chain] = value;
    end else if (shift_cycle > marker_cycle && length[chain] == 0 && !$isunknown(value)) begin
      if (!$isunknown(steady[chain]) && value != steady[chain]) begin
        length[chain] = shift_cycle - marker_cycle;
      end else begin
        steady[chain] = value;
      end
    end
    if (length[chain] > 0 && shift_cycle - length[chain] >= marker_cycle) begin
      expected = driven[chain][shift_cycle - length[chain]] ^ length[chain][0];
      compared[chain]++;
      if (value !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = shift_cycle;
        end
        mismatches[chain]++;
      end
    end
  endtask

  // STIMULUS
  initial begin
    int group;
    int found;
    real cycle_start;
    marker_cycle = FLUSH_CYCLES;
    load_cycle = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      lfsr[chain] = 31'h5A5A_0001 + 31'(chain * 7919);
    end

    // Functional inputs idle and clocks stopped, as in shift
    {clk_core, clk_axi} = '0;
    {rst_core_n, rst_axi_n} = '1;
    {dl0_valid, dl1_valid, dl2_valid, dl3_valid} = '0;
    {dl0_head, dl1_head, dl2_head, dl3_head} = '0;
    {dl0_data, dl1_data, dl2_data, dl3_data} = '0;
    {ul0_ready, ul1_ready, ul2_ready, ul3_ready} = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready} = '0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    test_mode = 1;
    {scan_en4, scan_en3, scan_en2, scan_en1, scan_en0} = '1;
    scan_in = '0;

    // Shift cycle n of group k: strobe, then drive, at 5n + k + 2 ns
    last_cycle = marker_cycle + MARKER_WINDOW;
    cycle = 0;
    while (cycle <= last_cycle) begin
      cycle_start = cycle * SHIFT_PERIOD_NS;
      for (group = 0; group < GROUPS; group++) begin
        #(cycle_start + group * GROUP_STEP_NS + STROBE_NS - $realtime);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (group_of(chain) == group) begin
            strobe(chain, cycle);
            driven[chain][cycle] = next_bit(chain, cycle);
            scan_in[chain] = driven[chain][cycle];
          end
        end
      end

      // Once every chain has shown its marker, or the window has ended, load and unload the patterns
      if (load_cycle == 0 && cycle > marker_cycle) begin
        found = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] > 0) begin
            found++;
            longest = length[chain] > longest ? length[chain] : longest;
          end
        end
        if (found == CHAINS || cycle == marker_cycle + MARKER_WINDOW) begin
          longest = found > 0 ? longest : MAX_LENGTH;
          load_cycle = cycle + 1;
          last_cycle = load_cycle + 3 * longest;
        end
      end
      cycle++;
    end
    report();
  end

  // RESULTS
  task automatic report();
    int failures;
    int total;
    int expected_flops;
    int shortest [GROUPS];
    int group_longest [GROUPS];
    string verdict;
    string detail;
    failures = 0;
    total = 0;
    for (int group = 0; group < GROUPS; group++) begin
      shortest[group] = 0;
      group_longest[group] = 0;
    end
    $display("shift cycles %0d, period %.1f ns, groups rising at 0 to %.1f ns, %0d ns of shift",
             cycle, SHIFT_PERIOD_NS, (GROUPS - 1) * GROUP_STEP_NS, $rtoi($realtime));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int group;
      group = group_of(chain);
      verdict = "PASS";
      if (length[chain] == 0) begin
        verdict = "FAIL";
        detail = $sformatf("no marker in %0d cycles, output %b at the end of the flush", MARKER_WINDOW,
                           flushed[chain]);
      end else begin
        detail = $sformatf("%0d bits compared, %0d wrong", compared[chain], mismatches[chain]);
        if (mismatches[chain] > 0) begin
          verdict = "FAIL";
          detail = {detail, $sformatf(", first at shift cycle %0d", first_mismatch[chain])};
        end
        if (steady[chain] !== length[chain][0]) begin
          verdict = "FAIL";
          detail = {detail, $sformatf(", flush output %b where the length's parity gives %b", steady[chain],
                                      length[chain][0])};
        end
        if ($isunknown(flushed[chain])) begin
          verdict = "FAIL";
          detail = {detail, ", unknown at the end of the flush"};
        end
        if (length[chain] > MAX_LENGTH) begin
          verdict = "FAIL";
          detail = {detail, ", over the limit"};
        end
        if (compared[chain] <= 3 * length[chain]) begin
          verdict = "FAIL";
          detail = {detail, ", patterns not wholly unloaded"};
        end
        total += length[chain];
        if (shortest[group] == 0 || length[chain] < shortest[group]) begin
          shortest[group] = length[chain];
        end
        if (length[chain] > group_longest[group]) begin
          group_longest[group] = length[chain];
        end
      end
      if (verdict == "FAIL") begin
        failures++;
      end
      $display("chain %3d group %0d  length %4d  <= %0d, data unchanged  %s  %s", chain, group, length[chain],
               MAX_LENGTH, verdict, detail);
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("group %0d  chains %0d to %0d flops", group, shortest[group], group_longest[group]);
    end

    // Every flop of the netlists lies on a chain
    if (!$value$plusargs("netlist_flops=%d", expected_flops)) begin
      failures++;
      $display("flops on chains  %0d  flops of the netlists not given  FAIL", total);
    end else begin
      verdict = total == expected_flops ? "PASS" : "FAIL";
      failures += total == expected_flops ? 0 : 1;
      $display("flops on chains  %0d  equal to the %0d flops of the netlists  %s", total, expected_flops, verdict);
    end

    if (failures > 0) begin
      $fatal(1, "scan shift failed: %0d of %0d items", failures, CHAINS + 1);
    end
    $display("scan shift passed: %0d chains, %0d flops", CHAINS, total);
    $finish;
  endtask

endmodule
