module bist_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.6779;
  localparam int RESET_CYCLES = 16;
  localparam int READY_TRIES = 100;
  localparam int POLL_CYCLES = 100;                // core cycles between status reads
  localparam int BIST_LIMIT_CYCLES = 40000;        // the longest run, the calendar's, takes about 6,000
  localparam int PARTITIONS = 4;
  localparam int DOWNLINKS = 4;

  // REGISTERS
  localparam logic [15:0] PORT_READY = 16'h0008;
  localparam logic [15:0] BIST_CONTROL = 16'h0040;
  localparam logic [15:0] BIST_STATUS = 16'h0044;
  localparam logic [15:0] BIST_FAIL_MAP = 16'h0048;
  localparam logic [15:0] PARTITION_WINDOW = 16'h4000;
  localparam logic [15:0] PARTITION_STRIDE = 16'h1000;
  localparam logic [15:0] PORT_BIST_CONTROL = 16'h0010;
  localparam logic [15:0] PORT_BIST_STATUS = 16'h0014;
  localparam logic [15:0] PORT_BIST_FAIL_MAP = 16'h0018;
  localparam logic [31:0] ALL_TOP_UNITS = 32'h1F;  // four downlink buffers and the calendar memory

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
  logic [147:0] scan_in;
  logic [147:0] scan_out;

  voq_group dut (.*);

  axi_lite_master master (.*);

  // BENCH STATE
  int   cycle;
  int   failures;
  int   items;
  logic [31:0] top_status;
  logic [31:0] top_fail_map;
  logic [31:0] port_status [PARTITIONS];
  logic [31:0] port_fail_map [PARTITIONS];
  int   top_done_cycle [DOWNLINKS + 1];          // core cycles from the start, 0 until seen done
  int   port_done_cycle [PARTITIONS];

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

  always @(posedge clk_core) begin
    cycle++;
  end

  // REGISTER ACCESS
  // A response other than OKAY, or none, counts as a failure of the run.
  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [1:0] response;
    bit done;
    master.write(address, value, 4'hF, response, done);
    if (!done || response !== 2'b00) begin
      failures++;
      $display("write of %08h to 0x%04h: response %b, done %0d  FAIL", value, address, response, done);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit done;
    master.read(address, value, response, done);
    if (!done || response !== 2'b00) begin
      failures++;
      $display("read of 0x%04h: response %b, done %0d  FAIL", address, response, done);
    end
  endtask

  function automatic logic [15:0] port_register(input int partition, input logic [15:0] offset);
    return PARTITION_WINDOW + 16'(partition) * PARTITION_STRIDE + offset;
  endfunction

  // One line per unit: its status and its bits of the fail map register, what a pass needs, and the verdict
  task automatic judge(input string unit, input logic busy, input logic done, input logic failed,
                       input logic [31:0] fail_map, input int done_cycle);
    bit pass;
    pass = busy === 1'b0 && done === 1'b1 && failed === 1'b0 && fail_map === '0;
    items++;
    failures += pass ? 0 : 1;
    $display("%s busy %b done %b failed %b fail map %08h, seen done %0d cycles after the start  %s  %s",
             padded(unit), busy, done, failed, fail_map, done_cycle, "busy 0 done 1 failed 0 map 0",
             pass ? "PASS" : "FAIL");
  endtask

  function automatic string padded(input string text);
    string result;
    result = text;
    while (result.len() < 18) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // STIMULUS
  initial begin
    logic [31:0] value;
    int start_cycle;
    bit [DOWNLINKS:0] top_finished;
    bit [PARTITIONS-1:0] port_finished;
    failures = 0;
    items = 0;
    cycle = 0;
    for (int unit = 0; unit <= DOWNLINKS; unit++) begin
      top_done_cycle[unit] = 0;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      port_done_cycle[partition] = 0;
    end

    // Functional mode, traffic idle, every uplink ready
    test_mode = 0;
    {test_clk4, test_clk3, test_clk2, test_clk1, test_clk0} = '0;
    {scan_en4, scan_en3, scan_en2, scan_en1, scan_en0} = '0;
    scan_in = '0;
    {dl0_valid, dl1_valid, dl2_valid, dl3_valid} = '0;
    {dl0_head, dl1_head, dl2_head, dl3_head} = '0;
    {dl0_data, dl1_data, dl2_data, dl3_data} = '0;
    {ul0_ready, ul1_ready, ul2_ready, ul3_ready} = '1;
    ring_in_valid = 0;
    ring_in_data = '0;
    rst_core_n = 0;
    rst_axi_n = 0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1;
    rst_axi_n = 1;

    // Partitions out of reset
    value = '0;
    for (int tries = 0; tries < READY_TRIES && value[3:0] !== 4'hF; tries++) begin
      read_register(PORT_READY, value);
    end
    items++;
    if (value[3:0] !== 4'hF) begin
      failures++;
    end
    $display("%s %b after reset  1111  %s", padded("partitions ready"), value[3:0],
             value[3:0] === 4'hF ? "PASS" : "FAIL");

    // Every BIST at once
    start_cycle = cycle;
    write_register(BIST_CONTROL, ALL_TOP_UNITS);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      write_register(port_register(partition, PORT_BIST_CONTROL), 32'h1);
    end
    $display("BIST started through AXI4-Lite at core cycle %0d", start_cycle);

    // Status until every unit is done or the limit passes
    top_finished = '0;
    port_finished = '0;
    while (!(&top_finished && &port_finished) && cycle - start_cycle < BIST_LIMIT_CYCLES) begin
      repeat (POLL_CYCLES) @(negedge clk_core);
      if (!(&top_finished)) begin
        read_register(BIST_STATUS, top_status);
        for (int unit = 0; unit <= DOWNLINKS; unit++) begin
          if (!top_finished[unit] && top_status[unit] === 1'b0 && top_status[8 + unit] === 1'b1) begin
            top_finished[unit] = 1;
            top_done_cycle[unit] = cycle - start_cycle;
          end
        end
      end
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (!port_finished[partition]) begin
          read_register(port_register(partition, PORT_BIST_STATUS), port_status[partition]);
          if (port_status[partition][1:0] === 2'b10) begin
            port_finished[partition] = 1;
            port_done_cycle[partition] = cycle - start_cycle;
          end
        end
      end
    end

    // RESULTS
    read_register(BIST_FAIL_MAP, top_fail_map);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      read_register(port_register(partition, PORT_BIST_FAIL_MAP), port_fail_map[partition]);
    end
    for (int buffer = 0; buffer < DOWNLINKS; buffer++) begin
      judge($sformatf("downlink buffer %0d", buffer), top_status[buffer], top_status[8 + buffer],
            top_status[16 + buffer], top_fail_map & (32'hF << (4 * buffer)), top_done_cycle[buffer]);
    end
    judge("calendar memory", top_status[4], top_status[12], top_status[20], top_fail_map & 32'h1_0000,
          top_done_cycle[DOWNLINKS]);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      judge($sformatf("partition %0d", partition), port_status[partition][0], port_status[partition][1],
            port_status[partition][2], port_fail_map[partition], port_done_cycle[partition]);
    end

    if (failures > 0) begin
      $fatal(1, "memory BIST failed: %0d of %0d items", failures, items);
    end
    $display("memory BIST passed: %0d units, %0d macros", DOWNLINKS + 1 + PARTITIONS,
             DOWNLINKS * 4 + 1 + PARTITIONS * 32);
    $finish;
  end

endmodule
