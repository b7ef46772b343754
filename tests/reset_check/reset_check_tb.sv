module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.6779;
  localparam int UNKNOWN_CYCLES = 4;           // everything unknown, clocks running
  localparam int RESET_CYCLES = 16;            // at least 4 cycles of each clock
  localparam int CHECK_CYCLES = 400;           // after both resets end
  localparam int AXI_WAIT_CYCLES = 100;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;

  // PORTS
  logic [3:0]   dl_valid;
  logic [3:0]   dl_ready;
  logic [3:0]   dl_head;
  logic [511:0] dl_data [4];
  logic [3:0]   ul_valid;
  logic [3:0]   ul_ready;
  logic [3:0]   ul_sop;
  logic [3:0]   ul_eop;
  logic [3:0]   ul_stomp;
  logic [5:0]   ul_empty [4];
  logic [511:0] ul_data [4];
  logic         ring_in_valid;
  logic [511:0] ring_in_data;
  logic         ring_out_valid;
  logic [511:0] ring_out_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         test_mode;
  logic [4:0]   test_clk;
  logic [4:0]   scan_en;
  logic [147:0] scan_in;
  logic [147:0] scan_out;

  // BENCH STATE
  bit     ring_known;
  int     ring_known_cycles;
  bit     reset_done;
  int     cycle;
  int     unknown_count;
  bit     reported [string];

  // DESIGN
  voq_group dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .dl0_valid      (dl_valid[0]),
    .dl0_ready      (dl_ready[0]),
    .dl0_data       (dl_data[0]),
    .dl0_head       (dl_head[0]),
    .dl1_valid      (dl_valid[1]),
    .dl1_ready      (dl_ready[1]),
    .dl1_data       (dl_data[1]),
    .dl1_head       (dl_head[1]),
    .dl2_valid      (dl_valid[2]),
    .dl2_ready      (dl_ready[2]),
    .dl2_data       (dl_data[2]),
    .dl2_head       (dl_head[2]),
    .dl3_valid      (dl_valid[3]),
    .dl3_ready      (dl_ready[3]),
    .dl3_data       (dl_data[3]),
    .dl3_head       (dl_head[3]),
    .ul0_valid      (ul_valid[0]),
    .ul0_ready      (ul_ready[0]),
    .ul0_data       (ul_data[0]),
    .ul0_sop        (ul_sop[0]),
    .ul0_eop        (ul_eop[0]),
    .ul0_empty      (ul_empty[0]),
    .ul0_stomp      (ul_stomp[0]),
    .ul1_valid      (ul_valid[1]),
    .ul1_ready      (ul_ready[1]),
    .ul1_data       (ul_data[1]),
    .ul1_sop        (ul_sop[1]),
    .ul1_eop        (ul_eop[1]),
    .ul1_empty      (ul_empty[1]),
    .ul1_stomp      (ul_stomp[1]),
    .ul2_valid      (ul_valid[2]),
    .ul2_ready      (ul_ready[2]),
    .ul2_data       (ul_data[2]),
    .ul2_sop        (ul_sop[2]),
    .ul2_eop        (ul_eop[2]),
    .ul2_empty      (ul_empty[2]),
    .ul2_stomp      (ul_stomp[2]),
    .ul3_valid      (ul_valid[3]),
    .ul3_ready      (ul_ready[3]),
    .ul3_data       (ul_data[3]),
    .ul3_sop        (ul_sop[3]),
    .ul3_eop        (ul_eop[3]),
    .ul3_empty      (ul_empty[3]),
    .ul3_stomp      (ul_stomp[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .test_mode      (test_mode),
    .test_clk0      (test_clk[0]),
    .test_clk1      (test_clk[1]),
    .test_clk2      (test_clk[2]),
    .test_clk3      (test_clk[3]),
    .test_clk4      (test_clk[4]),
    .scan_en0       (scan_en[0]),
    .scan_en1       (scan_en[1]),
    .scan_en2       (scan_en[2]),
    .scan_en3       (scan_en[3]),
    .scan_en4       (scan_en[4]),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // clk_axi toggles on every rising clk_core edge, so the two rise together on every other one.
  initial begin
    clk_core = 0;
    clk_axi = 0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 0;
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  task automatic check_known(input string name, input logic [5:0] value, input int width = 1);
    string bits;
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        bits = $sformatf("%b", value);
        $error("%s is %s in cycle %0d after reset", name, bits.substr(6 - width, 5), cycle);
      end
    end
  endtask

  // Inputs change and outputs are read at the falling edge, half a cycle from every clock edge
  always @(negedge clk_core) begin
    if (ring_known) begin
      ring_known_cycles++;
    end
    if (ring_known_cycles > 2) begin
      check_known("ring_out_valid", ring_out_valid);
    end
    if (reset_done) begin
      cycle++;
      for (int k = 0; k < 4; k++) begin
        check_known($sformatf("dl%0d_ready", k), dl_ready[k]);
        check_known($sformatf("ul%0d_valid", k), ul_valid[k]);
        check_known($sformatf("ul%0d_sop", k), ul_sop[k]);
        check_known($sformatf("ul%0d_eop", k), ul_eop[k]);
        check_known($sformatf("ul%0d_stomp", k), ul_stomp[k]);
        check_known($sformatf("ul%0d_empty", k), ul_empty[k], 6);
      end
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_arready", axi_arready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_rvalid", axi_rvalid);
      check_known("axi_bresp", axi_bresp, 2);
      check_known("axi_rresp", axi_rresp, 2);
    end
  end

  // RING AND UPLINK READY
  // Both are known from the end of the unknown phase and change every cycle.
  always @(negedge clk_core) begin
    if (ring_known) begin
      ring_in_valid = $urandom_range(1);
      for (int u = 0; u < 4; u++) begin
        ul_ready[u] = $urandom_range(1);
      end
    end
  end

  // AXI ACCESS
  // Inputs change half a core cycle after a clk_axi edge. A ready or valid seen there is what the next
  // clk_axi edge samples, because it changes only on that clock's edges.
  task automatic axi_step;
    @(posedge clk_axi);
    @(negedge clk_core);
  endtask

  task automatic axi_read(input logic [15:0] address);
    bit taken;
    int waited;
    axi_araddr = address;
    axi_arvalid = 1;
    taken = 0;
    waited = 0;
    while (!taken && waited < AXI_WAIT_CYCLES) begin
      taken = axi_arready === 1'b1;
      axi_step();
      waited++;
    end
    axi_arvalid = 0;
    axi_araddr = 'x;
    taken = 0;
    while (!taken && waited < AXI_WAIT_CYCLES) begin
      taken = axi_rvalid === 1'b1;
      if (taken) begin
        $display("read of 0x%04h: data %08h, response %0d", address, axi_rdata, axi_rresp);
      end
      axi_step();
      waited++;
    end
    if (!taken) begin
      $error("read of 0x%04h not answered in %0d clk_axi cycles", address, AXI_WAIT_CYCLES);
    end
  endtask

  // STIMULUS
  // Every input but the static test inputs starts unknown. Both resets assert while the control inputs
  // are still unknown, and these become idle before the resets end. Data inputs stay unknown throughout.
  initial begin
    $assertoff(0, dut);
    test_mode = 0;
    test_clk = '0;
    scan_en = '0;
    scan_in = 'x;
    rst_core_n = 'x;
    rst_axi_n = 'x;
    dl_valid = 'x;
    dl_head = 'x;
    for (int k = 0; k < 4; k++) begin
      dl_data[k] = 'x;
    end
    ul_ready = 'x;
    ring_in_valid = 'x;
    ring_in_data = 'x;
    axi_awvalid = 'x;
    axi_awaddr = 'x;
    axi_wvalid = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 'x;
    axi_arvalid = 'x;
    axi_araddr = 'x;
    axi_rready = 'x;

    repeat (UNKNOWN_CYCLES) @(negedge clk_core);
    rst_core_n = 0;
    rst_axi_n = 0;

    repeat (UNKNOWN_CYCLES) @(negedge clk_core);
    ring_known = 1;
    ring_in_valid = 0;
    ul_ready = '1;
    dl_valid = '0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 1;
    axi_rready = 1;

    // The design's own assertions mean nothing until its reset has reached every register
    repeat (RESET_CYCLES - UNKNOWN_CYCLES) @(negedge clk_core);
    $asserton(0, dut);
    rst_core_n = 1;
    rst_axi_n = 1;
    reset_done = 1;

    // One global and one partition register, so that the response path runs once after reset
    axi_step();
    axi_read(16'h0000);
    axi_read(16'h4000);

    while (cycle < CHECK_CYCLES) begin
      @(negedge clk_core);
    end
    if (unknown_count > 0) begin
      $error("%0d unknown control outputs in %0d cycles after reset", unknown_count, cycle);
    end else begin
      $display("reset check passed: control outputs known in all %0d cycles after reset", cycle);
    end
    $finish;
  end

endmodule
