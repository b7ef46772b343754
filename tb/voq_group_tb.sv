module voq_group_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER ADDRESSES
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONFIG = 16'h0004;
  localparam logic [15:0] A_PORT_READY = 16'h0008;
  localparam logic [15:0] A_CAL_CONTROL = 16'h0010;
  localparam logic [15:0] A_CAL_LENGTH = 16'h0014;
  localparam logic [15:0] A_SLOT_CYCLES = 16'h0018;
  localparam logic [15:0] A_GUARD_CYCLES = 16'h001C;
  localparam logic [15:0] A_CAL_STATUS = 16'h0020;
  localparam logic [15:0] A_DL_FRAMING = 16'h0030;
  localparam logic [15:0] A_BIST_CONTROL = 16'h0040;
  localparam logic [15:0] A_BIST_STATUS = 16'h0044;
  localparam logic [15:0] A_BIST_FAIL_MAP = 16'h0048;
  localparam logic [15:0] A_CAL_ENTRY = 16'h1000;

  // PARTITION OFFSETS
  localparam int P_PORT_INFO = 'h000;
  localparam int P_DRAIN_RATE = 'h004;
  localparam int P_FREE_PAGES = 'h008;
  localparam int P_MALFORMED = 'h00C;
  localparam int P_BIST_CONTROL = 'h010;
  localparam int P_BIST_STATUS = 'h014;
  localparam int P_BIST_FAIL_MAP = 'h018;

  // QUEUE REGISTERS
  localparam int Q_FRAMES = 0;
  localparam int Q_BYTES = 1;
  localparam int Q_DROPS = 2;
  localparam int Q_DEFERRALS = 3;
  localparam int Q_TRUNCATIONS = 4;
  localparam int Q_FLITS = 5;

  // UPLINK READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_LINE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_WINDOW = 4;

  // FORCED OUTCOMES
  localparam int EXPECT_DELIVER = 1;
  localparam int EXPECT_DROP = 2;

  localparam longint WATCHDOG_CYCLES = 60000;

  // The specification's crossing bound with every source at full rate
  localparam longint CROSSING_CYCLES = 3000;

  // CLOCKS AND RESETS
  real    period_ns;
  logic   clk_core = 1'b0;             // bench timing
  logic   clk_axi;
  logic   port_clk_core;               // clock ports
  logic   port_clk_axi;
  logic   rst_core_n;
  logic   rst_axi_n;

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
  string  test_name;
  int     seed;
  int     ready_mode [4];
  int     ready_low_from [4];
  int     ready_low_to [4];
  int     ready_percent [4];
  int     ready_phase [4];
  int     rotation_phase;              // first uplink of each downlink's rotation
  int     rotation_length [16];        // frame lengths of the rotation's steps where no length is given
  int     truncation_queue;            // queues A and B of the truncation test
  int     truncation_other;
  int     incast_queue;                // queue of uplink 0 in the incast test, the next three for uplinks 1 to 3
  bit     ring_toggle;
  bit     traffic_on;
  int     traffic_length;
  int     traffic_queues;
  bit     finished;
  int     core_release_cycles [2];     // rst_core_n release to dl0_ready, by test_mode
  int     axi_release_cycles [2];      // rst_axi_n release to an AXI ready, by test_mode

  // DESIGN
  voq_group dut (
    .clk_core       (port_clk_core),
    .clk_axi        (port_clk_axi),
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

  // SOURCES
  downlink_source #(.INDEX(0)) u_source0 (
    .clk_core (clk_core),
    .valid    (dl_valid[0]),
    .data     (dl_data[0]),
    .head     (dl_head[0]),
    .ready    (dl_ready[0])
  );

  downlink_source #(.INDEX(1)) u_source1 (
    .clk_core (clk_core),
    .valid    (dl_valid[1]),
    .data     (dl_data[1]),
    .head     (dl_head[1]),
    .ready    (dl_ready[1])
  );

  downlink_source #(.INDEX(2)) u_source2 (
    .clk_core (clk_core),
    .valid    (dl_valid[2]),
    .data     (dl_data[2]),
    .head     (dl_head[2]),
    .ready    (dl_ready[2])
  );

  downlink_source #(.INDEX(3)) u_source3 (
    .clk_core (clk_core),
    .valid    (dl_valid[3]),
    .data     (dl_data[3]),
    .head     (dl_head[3]),
    .ready    (dl_ready[3])
  );

  axi_lite_master u_axi (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_axi_n   (rst_axi_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // REFERENCE MODEL AND SCOREBOARD
  voq_reference u_reference (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .test_mode      (test_mode),
    .dl_valid       (dl_valid),
    .dl_ready       (dl_ready),
    .dl_head        (dl_head),
    .dl_data        (dl_data),
    .ul_valid       (ul_valid),
    .ul_ready       (ul_ready),
    .ul_sop         (ul_sop),
    .ul_eop         (ul_eop),
    .ul_stomp       (ul_stomp),
    .ul_empty       (ul_empty),
    .ul_data        (ul_data),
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
    .axi_rresp      (axi_rresp)
  );

  // CLOCKS
  // clk_axi toggles in the same step as each rising clk_core edge, so it rises with every other one. With
  // test_mode high the functional clock ports stop and every test clock runs in phase with clk_core, as in
  // capture. The AXI domain then runs on test_clk4, so the bench's clk_axi rises with every clk_core edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6779;
    end
    clk_axi = 0;
    port_clk_core = 0;
    port_clk_axi = 0;
    test_clk = '0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_axi = test_mode ? 1'b1 : ~clk_axi;
      port_clk_core = !test_mode;
      port_clk_axi = !test_mode && clk_axi;
      test_clk = {5{test_mode}};
      #(period_ns / 2.0);
      clk_core = 0;
      if (test_mode) begin
        clk_axi = 0;
      end
      port_clk_core = 0;
      port_clk_axi = !test_mode && clk_axi;
      test_clk = '0;
    end
  end

  // ASSERTIONS
  // The design's assertions are disabled while their reset is low, but in gate-level runs the partitions'
  // registered resets start from random or all-ones values, so the assertions would judge a state that no
  // reset has touched. They are held off for the first ten core cycles, while both resets are applied and
  // reach every register.
  initial begin
    $assertoff;
    repeat (10) @(posedge clk_core);
    $asserton;
  end

  // STATIC TEST INPUTS
  initial begin
    test_mode = 0;
    scan_en = '0;
    scan_in = '0;
    rst_core_n = 0;
    rst_axi_n = 0;
  end

  // UPLINK READY
  always @(negedge clk_core) begin
    int left;
    for (int u = 0; u < 4; u++) begin
      case (ready_mode[u])
        READY_HIGH: ul_ready[u] = 1;
        READY_LOW: ul_ready[u] = 0;
        READY_LINE: begin
          ready_phase[u] += 4000;
          if (ready_phase[u] >= 7552) begin
            ready_phase[u] -= 7552;
            ul_ready[u] = 1;
          end else begin
            ul_ready[u] = 0;
          end
        end
        READY_RANDOM: ul_ready[u] = ($urandom % 100) < ready_percent[u];
        default: begin
          left = u_reference.window_left_at(u_reference.now, u);
          ul_ready[u] = !(left >= ready_low_from[u] && left <= ready_low_to[u]);
        end
      endcase
    end
  end

  // RING
  always @(negedge clk_core) begin
    if (ring_toggle) begin
      ring_in_valid = ~ring_in_valid;
      ring_in_data = ~ring_in_data;
    end else begin
      ring_in_valid = $urandom % 2;
      for (int w = 0; w < 16; w++) begin
        ring_in_data[32 * w +: 32] = $urandom;
      end
    end
  end

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_toggle = 0;
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
      ready_low_from[u] = 0;
      ready_low_to[u] = -1;
      ready_percent[u] = 100;
      ready_phase[u] = 1888 * u;
      rotation_phase = 0;
      ul_ready[u] = 1;
    end
  end

  // SCAN OUTPUTS
  // Not judged in func mode. The RTL ties the chains' outputs low, but in the final netlist each is the last
  // flop of a stitched chain, so a check that they stay low fails there by design; the chains themselves
  // are checked by the scan shift simulation of the final netlists.

  // OUTPUTS BETWEEN EDGES
  // Every output is synchronous to a rising edge, so it holds from a quarter to three quarters of the period,
  // across the falling edge at which the bench drives its inputs.
  function automatic logic [2793:0] output_image();
    return {dl_ready, ul_valid, ul_sop, ul_eop, ul_stomp, ul_empty[0], ul_empty[1], ul_empty[2], ul_empty[3],
            ul_data[0], ul_data[1], ul_data[2], ul_data[3], ring_out_valid, ring_out_data, axi_awready,
            axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, scan_out};
  endfunction

  function automatic int highest_bit(logic [2793:0] bits);
    for (int i = 2793; i >= 0; i--) begin
      if (bits[i] !== 1'b0) begin
        return i;
      end
    end
    return -1;
  endfunction

  always begin
    logic [2793:0] early;
    @(posedge clk_core);
    #(period_ns / 4.0);
    early = output_image();
    #(period_ns / 2.0);
    if (u_reference.t0_known && output_image() !== early) begin
      fail($sformatf("%0d output bits changed between rising edges (test_mode %0d), the highest at image bit %0d",
                     $countones(output_image() ^ early), test_mode, highest_bit(output_image() ^ early)));
    end
  end

  // WATCHDOG
  initial begin
    finished = 0;
    while (u_reference.now < WATCHDOG_CYCLES && !finished) begin
      @(posedge clk_core);
    end
    if (!finished) begin
      u_reference.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
      $display("BENCH FAIL watchdog");
      $fatal(1, "test %s stopped by the watchdog", test_name);
    end
  end

  // HELPERS
  function automatic void fail(string message);
    u_reference.fail(message);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic logic [15:0] port_address(int p, int offset);
    return 16'h4000 + 16'(p * 'h1000) + 16'(offset);
  endfunction

  function automatic logic [15:0] queue_address(int p, int q, int kind);
    return port_address(p, 'h100 + 32 * q + 4 * kind);
  endfunction

  function automatic logic [31:0] entry_of(int queue0, int queue1, int queue2, int queue3);
    logic [31:0] entry;
    int queues [4];
    queues[0] = queue0;
    queues[1] = queue1;
    queues[2] = queue2;
    queues[3] = queue3;
    entry = 32'h0;
    for (int u = 0; u < 4; u++) begin
      if (queues[u] >= 0) begin
        entry[8 * u +: 8] = 8'h80 | 8'(queues[u]);
      end
    end
    return entry;
  endfunction

  // AXI ACCESSES
  // One process makes every plain access, so that the simulator expands the master's tasks once and not at
  // every call.
  bit          job_request;
  bit          job_write;
  logic [15:0] job_address;
  logic [31:0] job_value;
  logic [3:0]  job_strobes;
  logic [31:0] job_read_value;
  logic [1:0]  job_response;
  bit          job_done;

  initial begin
    job_request = 0;
    forever begin
      wait (job_request);
      if (job_write) begin
        u_axi.write(job_address, job_value, job_strobes, job_response, job_done);
      end else begin
        u_axi.read(job_address, job_read_value, job_response, job_done);
      end
      job_request = 0;
    end
  end

  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            input logic [3:0] strobes, output logic [31:0] read_value, output logic [1:0] response,
                            output bit done);
    wait (!job_request);
    job_write = write;
    job_address = address;
    job_value = value;
    job_strobes = strobes;
    job_request = 1;
    wait (!job_request);
    read_value = job_read_value;
    response = job_response;
    done = job_done;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read_value;
    logic [1:0] response;
    bit done;
    axi_access(1, address, value, 4'hF, read_value, response, done);
    if (!done) begin
      fail($sformatf("bench: write to %h did not complete", address));
    end
  endtask

  task automatic axi_write_strobes(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobes,
                                   output logic [1:0] response);
    logic [31:0] read_value;
    bit done;
    axi_access(1, address, value, strobes, read_value, response, done);
    if (!done) begin
      fail($sformatf("bench: write to %h did not complete", address));
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit done;
    axi_access(0, address, 32'h0, 4'hF, value, response, done);
    if (!done) begin
      fail($sformatf("bench: read of %h did not complete", address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      fail($sformatf("read of %h returned %h, the test expects %h", address, value, expected));
    end
  endtask

  task automatic expect_response(input logic [15:0] address, input bit write, input logic [3:0] strobes,
                                 input logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] value;
    bit done;
    axi_access(write, address, 32'hA5A5_0001, strobes, value, response, done);
    if (!done || response !== expected) begin
      fail($sformatf("%s of %h answered %0d, the test expects %0d", write ? "write" : "read", address, response,
                     expected));
    end
  endtask

  function automatic int push(int k, int uplink, int queue, int length);
    case (k)
      0: return u_source0.push_frame(uplink, queue, length);
      1: return u_source1.push_frame(uplink, queue, length);
      2: return u_source2.push_frame(uplink, queue, length);
      default: return u_source3.push_frame(uplink, queue, length);
    endcase
  endfunction

  function automatic void push_raw(int k, logic [511:0] flit, bit flit_head);
    case (k)
      0: u_source0.push_raw(flit, flit_head);
      1: u_source1.push_raw(flit, flit_head);
      2: u_source2.push_raw(flit, flit_head);
      default: u_source3.push_raw(flit, flit_head);
    endcase
  endfunction

  function automatic int queued(int k);
    case (k)
      0: return u_source0.queued();
      1: return u_source1.queued();
      2: return u_source2.queued();
      default: return u_source3.queued();
    endcase
  endfunction

  function automatic void set_budget(int k, int budget);
    case (k)
      0: u_source0.budget = budget;
      1: u_source1.budget = budget;
      2: u_source2.budget = budget;
      default: u_source3.budget = budget;
    endcase
  endfunction

  function automatic void set_pace(int k, int pace);
    case (k)
      0: u_source0.pace = pace;
      1: u_source1.pace = pace;
      2: u_source2.pace = pace;
      default: u_source3.pace = pace;
    endcase
  endfunction

  function automatic void set_endless(int k, bit on, int uplink, int queue, int length);
    case (k)
      0: begin
        u_source0.endless_uplink = uplink;
        u_source0.endless_queue = queue;
        u_source0.endless_length = length;
        u_source0.endless = on;
      end
      1: begin
        u_source1.endless_uplink = uplink;
        u_source1.endless_queue = queue;
        u_source1.endless_length = length;
        u_source1.endless = on;
      end
      2: begin
        u_source2.endless_uplink = uplink;
        u_source2.endless_queue = queue;
        u_source2.endless_length = length;
        u_source2.endless = on;
      end
      default: begin
        u_source3.endless_uplink = uplink;
        u_source3.endless_queue = queue;
        u_source3.endless_length = length;
        u_source3.endless = on;
      end
    endcase
  endfunction

  function automatic void push_idle(int k, int idle_cycles);
    case (k)
      0: u_source0.push_idle(idle_cycles);
      1: u_source1.push_idle(idle_cycles);
      2: u_source2.push_idle(idle_cycles);
      default: u_source3.push_idle(idle_cycles);
    endcase
  endfunction

  function automatic void set_noise(bit head_noise, bit garbage_tail);
    u_source0.head_noise = head_noise;
    u_source1.head_noise = head_noise;
    u_source2.head_noise = head_noise;
    u_source3.head_noise = head_noise;
    u_source0.garbage_tail = garbage_tail;
    u_source1.garbage_tail = garbage_tail;
    u_source2.garbage_tail = garbage_tail;
    u_source3.garbage_tail = garbage_tail;
  endfunction

  function automatic int sources_queued();
    return queued(0) + queued(1) + queued(2) + queued(3);
  endfunction

  // Budgets change on a rising edge, so every source sees them at the same falling edge.
  task automatic hold_sources(bit hold);
    @(posedge clk_core);
    for (int k = 0; k < 4; k++) begin
      set_budget(k, hold ? 0 : -1);
    end
  endtask

  task automatic wait_sources_empty(int limit);
    int waited;
    waited = 0;
    while ((sources_queued() > 0 || dl_valid != 4'h0) && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic reset_core(int length);
    @(negedge clk_core);
    rst_core_n = 0;
    cycles(length);
    rst_core_n = 1;
  endtask

  // Releases the AXI reset at a falling edge and counts rising edges until the target is ready
  task automatic release_axi_reset();
    int edges;
    rst_axi_n = 1;
    edges = 0;
    do begin
      @(posedge clk_core);
      edges++;
    end while (!(axi_arready || axi_awready) && edges < 200);
    axi_release_cycles[test_mode] = edges;
  endtask

  // ACCESS AT THE FIRST EDGE OF A RESET
  // With the target idle, the reset port falls at a falling core edge and an access is first offered at the
  // first clk_axi edge at which that reset holds the logic behind the target: the fourth clk_axi edge after
  // the fall for the AXI reset and the first clk_axi edge from the fourth core edge for the core reset, or
  // the second edge in test mode. The access must wait until the reset ends and then complete. The master
  // offers through the AXI reset, as one outside our reset does.
  task automatic reset_with_first_edge_access(bit axi_reset, bit write, logic [15:0] address, logic [31:0] value,
                                              int length);
    logic [31:0] read_value;
    logic [1:0] response;
    bit done;
    bit access_ended;
    int waited;
    string kind;
    string reset_name;
    access_ended = 0;
    u_axi.offer_through_reset = axi_reset;
    cycles(1);
    if (axi_reset) begin
      rst_axi_n = 0;
    end else begin
      rst_core_n = 0;
    end
    if (!test_mode) begin
      if (axi_reset) begin
        repeat (3) @(posedge clk_axi);
      end else begin
        cycles(2);
      end
    end
    fork
      begin
        axi_access(write, address, value, 4'hF, read_value, response, done);
        access_ended = 1;
      end
    join_none
    cycles(length);
    if (axi_reset) begin
      rst_axi_n = 1;
    end else begin
      rst_core_n = 1;
      wait_t0();
    end
    waited = 0;
    while (!access_ended && waited < 400) begin
      cycles(1);
      waited++;
    end
    u_axi.offer_through_reset = 0;
    kind = write ? "write" : "read";
    reset_name = axi_reset ? "AXI" : "core";
    if (!access_ended || !done) begin
      fail($sformatf("%s of %h offered at the first edge of the %s reset (test_mode %0d) did not complete", kind,
                     address, reset_name, test_mode));
    end else if (response !== 2'd0) begin
      fail($sformatf("%s of %h offered at the first edge of the %s reset (test_mode %0d) answered %0d", kind,
                     address, reset_name, test_mode, response));
    end else if (!write && read_value !== value) begin
      fail($sformatf("read of %h offered at the first edge of the %s reset returned %h, expected %h", address,
                     reset_name, read_value, value));
    end
  endtask

  task automatic wait_t0();
    while (!u_reference.t0_known) begin
      cycles(1);
    end
  endtask

  task automatic wait_slot_start();
    longint count;
    count = u_reference.slot_count;
    while (u_reference.slot_count == count) begin
      cycles(1);
    end
  endtask

  task automatic begin_test();
    logic [31:0] value;
    cycles(10);
    rst_axi_n = 1;
    rst_core_n = 1;
    wait_t0();
    core_release_cycles[test_mode] = int'(u_reference.t0 - u_reference.core_rise);
    wait_slot_start();
    expect_read(A_ID, 32'h564F5147);
    axi_read(A_CONFIG, value);
    $display("NOTE NUM_QUEUES %0d", value[7:0]);
  endtask

  // Entries and drain rates are written before; run takes effect one slot after the other settings.
  task automatic configure_calendar(int slot, int guard, int length, bit run);
    if (u_reference.next_boundary - u_reference.now < 160 || !u_reference.slot_active) begin
      wait_slot_start();
    end
    axi_write(A_SLOT_CYCLES, (slot > 256) ? 96 : slot);
    axi_write(A_GUARD_CYCLES, guard);
    axi_write(A_CAL_LENGTH, length);
    wait_slot_start();
    if (slot > 256) begin
      axi_write(A_SLOT_CYCLES, slot);
    end
    axi_write(A_CAL_CONTROL, run);
  endtask

  // Runs the calendar for this many slots from the next, then stops it
  task automatic run_slots(int slots);
    int running;
    running = 0;
    while (running < slots) begin
      wait_slot_start();
      if (u_reference.slot_run) begin
        running++;
      end
    end
    axi_write(A_CAL_CONTROL, 32'h0);
    wait_slot_start();
  endtask

  task automatic set_rates(int rate0, int rate1, int rate2, int rate3);
    axi_write(port_address(0, P_DRAIN_RATE), rate0);
    axi_write(port_address(1, P_DRAIN_RATE), rate1);
    axi_write(port_address(2, P_DRAIN_RATE), rate2);
    axi_write(port_address(3, P_DRAIN_RATE), rate3);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (u_reference.pending_frames() > 0 && waited < limit) begin
      cycles(16);
      waited += 16;
    end
    if (u_reference.pending_frames() > 0) begin
      fail($sformatf("%0d frames still waiting after %0d cycles of drain", u_reference.pending_frames(), limit));
    end
  endtask

  task automatic read_queue_counters(int p, int q, bit with_flits);
    logic [31:0] value;
    axi_read(queue_address(p, q, Q_FRAMES), value);
    axi_read(queue_address(p, q, Q_BYTES), value);
    axi_read(queue_address(p, q, Q_DROPS), value);
    axi_read(queue_address(p, q, Q_DEFERRALS), value);
    axi_read(queue_address(p, q, Q_TRUNCATIONS), value);
    if (with_flits) begin
      axi_read(queue_address(p, q, Q_FLITS), value);
    end
  endtask

  // Drains, resolves every frame and reads the counters, which the model checks.
  task automatic finish_traffic(int drain_limit, int queue_list []);
    logic [31:0] value;
    traffic_on = 0;
    for (int k = 0; k < 4; k++) begin
      set_endless(k, 0, 0, 0, 64);
    end
    wait_sources_empty(20000);
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
    end
    $display("NOTE %0d frames to deliver before the drain", u_reference.pending_frames());
    wait_drained(drain_limit);
    cycles(200);
    u_reference.resolve_all();
    for (int p = 0; p < 4; p++) begin
      foreach (queue_list[i]) begin
        read_queue_counters(p, queue_list[i], 1);
      end
      axi_read(port_address(p, P_FREE_PAGES), value);
      axi_read(port_address(p, P_MALFORMED), value);
      axi_read(A_DL_FRAMING + 16'(4 * p), value);
    end
  endtask

  // The 400 Gb/s pattern of each uplink starts at a random point of its period
  function automatic void random_ready_phases();
    for (int u = 0; u < 4; u++) begin
      ready_phase[u] = $urandom % 7552;
    end
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom % 100;
    if (pick < 15) begin
      return 64 + ($urandom % 2);
    end
    if (pick < 65) begin
      return 66 + ($urandom % 300);
    end
    if (pick < 88) begin
      return 366 + ($urandom % 1200);
    end
    if (pick < 98) begin
      return 1566 + ($urandom % 2500);
    end
    return 9216;
  endfunction

  // FEEDERS
  task automatic feed_rotation(int k, int length, int queue_low, int queues);
    int i;
    i = 0;
    while (traffic_on) begin
      while (queued(k) < 64 && traffic_on) begin
        void'(push(k, (i + k + rotation_phase) % 4, queue_low + (i / 4) % queues,
                   (length > 0) ? length : rotation_length[i % 16]));
        i++;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic feed_random(int k, int queue_low, int queue_count, bit all_uplinks);
    while (traffic_on) begin
      while (queued(k) < 40 && traffic_on) begin
        void'(push(k, all_uplinks ? $urandom % 4 : (k + $urandom % 2) % 4, queue_low + $urandom % queue_count,
                   random_length()));
      end
      @(posedge clk_core);
    end
  endtask

  task automatic start_rotation(int length, int queue_low, int queues);
    traffic_on = 1;
    for (int k = 0; k < 4; k++) begin
      automatic int source = k;
      fork
        feed_rotation(source, length, queue_low, queues);
      join_none
    end
  endtask

  task automatic start_random(int queue_low, int queue_count, bit all_uplinks);
    traffic_on = 1;
    for (int k = 0; k < 4; k++) begin
      automatic int source = k;
      fork
        feed_random(source, queue_low, queue_count, all_uplinks);
      join_none
    end
  endtask

  function automatic real percent(longint part, longint whole);
    if (whole == 0) begin
      return 0.0;
    end
    return 100.0 * real'(part) / real'(whole);
  endfunction

  function automatic real lowest_line_rate();
    real lowest;
    lowest = 100.0;
    for (int u = 0; u < 4; u++) begin
      if (u_reference.rate_eligible[u] == 0) begin
        fail($sformatf("ul%0d had no eligible cycle", u));
        lowest = 0.0;
      end else if (percent(u_reference.rate_sent[u], u_reference.rate_eligible[u]) < lowest) begin
        lowest = percent(u_reference.rate_sent[u], u_reference.rate_eligible[u]);
      end
    end
    return lowest;
  endfunction

  function automatic void clear_rate_counts();
    for (int u = 0; u < 4; u++) begin
      u_reference.rate_eligible[u] = 0;
      u_reference.rate_sent[u] = 0;
      u_reference.rate_missed[u] = 0;
      u_reference.dl_offered[u] = 0;
      u_reference.dl_accepted[u] = 0;
    end
  endfunction

  function automatic real lowest_accept();
    real lowest;
    lowest = 100.0;
    for (int k = 0; k < 4; k++) begin
      if (u_reference.dl_offered[k] > 0 && percent(u_reference.dl_accepted[k], u_reference.dl_offered[k]) < lowest) begin
        lowest = percent(u_reference.dl_accepted[k], u_reference.dl_offered[k]);
      end
    end
    return lowest;
  endfunction

  // TEST: WORKLOAD
  // Every partition takes a flit each cycle from a rotating permutation of frames of 896 to 1,152 bytes, all
  // four of one length at each step, and every uplink drains at 400 Gb/s in its slots while the ring toggles
  // each cycle. The seed picks the lengths, the queues, the rotation's start and the phase of each ul_ready
  // pattern.
  task automatic test_workload();
    real line_rate;
    real accept;
    real start_ns;
    real end_ns;
    int queue_low;
    int queue_list [];
    ring_toggle = 1;
    begin_test();
    u_reference.strict_timing = 1;
    queue_low = $urandom % (u_reference.num_queues - 3);
    rotation_phase = $urandom % 4;
    for (int i = 0; i < 16; i++) begin
      rotation_length[i] = 1024 + 64 * ($urandom % 5) - 128;
    end
    random_ready_phases();
    queue_list = new[4];
    for (int e = 0; e < 4; e++) begin
      axi_write(A_CAL_ENTRY + 16'(4 * e), entry_of(queue_low + e, queue_low + e, queue_low + e, queue_low + e));
      queue_list[e] = queue_low + e;
    end
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_LINE;
    end
    hold_sources(1);
    start_rotation(0, queue_low, 4);
    cycles(2);
    hold_sources(0);
    clear_rate_counts();
    configure_calendar(256, 16, 4, 1);
    wait_slot_start();
    u_reference.enforce_line_rate = 4'hF;
    for (int u = 0; u < 4; u++) begin
      u_reference.rate_eligible[u] = 0;
      u_reference.rate_sent[u] = 0;
      u_reference.rate_missed[u] = 0;
    end
    start_ns = $realtime;
    repeat (6) begin
      wait_slot_start();
    end
    end_ns = $realtime;
    line_rate = lowest_line_rate();
    accept = lowest_accept();
    for (int u = 0; u < 4; u++) begin
      $display("NOTE ul%0d eligible %0d sent %0d", u, u_reference.rate_eligible[u], u_reference.rate_sent[u]);
    end
    for (int k = 0; k < 4; k++) begin
      $display("NOTE dl%0d offered %0d accepted %0d", k, u_reference.dl_offered[k], u_reference.dl_accepted[k]);
    end
    $display("FIGURE uplink_line_rate_pct %0.2f", line_rate);
    $display("FIGURE downlink_accept_pct %0.2f", accept);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    if (line_rate < 100.0) begin
      fail($sformatf("uplink line rate %0.2f%% below 100%%", line_rate));
    end
    if (accept < 100.0) begin
      fail($sformatf("downlink acceptance %0.2f%% below 100%%", accept));
    end
    u_reference.enforce_line_rate = 4'h0;
    ring_toggle = 0;
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    finish_traffic(12000, queue_list);
  endtask

  // TEST: LINE RATE OF SHORT FRAMES AND SLOT START
  // One queue of every partition holds 64-byte frames and the next queue 65-byte frames, loaded by a rotating
  // permutation at one flit a cycle per downlink. Uplinks 0 and 1 drain with ul_ready always high,
  // uplinks 2 and 3 at the 400 Gb/s pattern, and every window must start in its first cycle.
  task automatic test_line_rate();
    real accept;
    real line_rate;
    int queue_short;
    int queue_list [];
    begin_test();
    u_reference.strict_timing = 1;
    queue_short = $urandom % (u_reference.num_queues - 1);
    rotation_phase = $urandom % 4;
    random_ready_phases();
    axi_write(A_CAL_ENTRY, entry_of(queue_short, queue_short, queue_short, queue_short));
    axi_write(A_CAL_ENTRY + 4, entry_of(queue_short + 1, queue_short + 1, queue_short + 1, queue_short + 1));
    set_rates(16'h10, 16'h10, 16'h1F, 16'h1F);
    ready_mode[2] = READY_LINE;
    ready_mode[3] = READY_LINE;
    hold_sources(1);
    for (int i = 0; i < 128; i++) begin
      for (int k = 0; k < 4; k++) begin
        void'(push(k, (i + k + rotation_phase) % 4, queue_short, 64));
      end
    end
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 4; k++) begin
        void'(push(k, (i + k + rotation_phase) % 4, queue_short + 1, 65));
      end
    end
    clear_rate_counts();
    hold_sources(0);
    configure_calendar(136, 8, 2, 1);
    wait_sources_empty(2000);
    accept = lowest_accept();
    $display("FIGURE rotation_accept_pct %0.2f", accept);
    if (accept < 100.0) begin
      fail($sformatf("rotation of 64- and 65-byte frames accepted at %0.2f%%", accept));
    end
    wait_slot_start();
    u_reference.enforce_line_rate = 4'hF;
    repeat (4) begin
      wait_slot_start();
      if (u_reference.slot_run) begin
        cycles(8);
        for (int u = 0; u < 4; u++) begin
          if (u_reference.window_first_gap[u] > 0 && ready_mode[u] == READY_HIGH) begin
            fail($sformatf("ul%0d: first flit of the window %0d cycles after the guard", u,
                           u_reference.window_first_gap[u]));
          end
        end
      end
    end
    cycles(136);
    line_rate = lowest_line_rate();
    $display("FIGURE short_frame_line_rate_pct %0.2f", line_rate);
    if (line_rate < 100.0) begin
      fail($sformatf("line rate of 64- and 65-byte frames %0.2f%%", line_rate));
    end

    // Back-to-back handover: every frame of an endless rotation of 64-byte frames changes the input of
    // every uplink, and one lost cycle a handover would fill the downlink buffers
    wait_drained(2000);
    clear_rate_counts();
    start_rotation(64, queue_short, 2);
    cycles(1600);
    accept = lowest_accept();
    line_rate = lowest_line_rate();
    traffic_on = 0;
    $display("FIGURE handover_accept_pct %0.2f", accept);
    $display("FIGURE handover_line_rate_pct %0.2f", line_rate);
    if (accept < 100.0) begin
      fail($sformatf("endless rotation of 64-byte frames accepted at %0.2f%%", accept));
    end
    if (line_rate < 100.0) begin
      fail($sformatf("line rate during the endless rotation %0.2f%%", line_rate));
    end
    u_reference.enforce_line_rate = 4'h0;
    queue_list = '{queue_short, queue_short + 1};
    finish_traffic(4000, queue_list);
  endtask

  // TEST: RANDOM UL_READY
  task automatic test_ready_random();
    int queue_list [];
    begin_test();
    for (int e = 0; e < 6; e++) begin
      axi_write(A_CAL_ENTRY + 16'(4 * e), entry_of(e % 6, (e + 1) % 6, (e + 2) % 6, (e + 3) % 6));
    end
    axi_write(A_CAL_ENTRY + 24, entry_of(0, -1, 0, -1));
    axi_write(A_CAL_ENTRY + 28, 32'h0);
    set_rates(16'h10 + $urandom % 32, 16'h10 + $urandom % 32, 16'h10 + $urandom % 32, 16'h10 + $urandom % 32);
    set_noise(1, 0);
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_RANDOM;
      ready_percent[u] = 40 + $urandom % 50;
    end
    for (int k = 0; k < 4; k++) begin
      set_pace(k, 1 + $urandom % 2);
    end
    configure_calendar(200, 12, 8, 1);
    start_random(0, 6, 1);
    cycles(1000);
    queue_list = '{0, 3, 5};
    finish_traffic(20000, queue_list);
  endtask

  // TEST: INCAST
  // One long send window on every uplink keeps each partition's drain at line rate, so a frame's start at
  // its uplink follows its crossing within the bench's drain margin.
  // Phase 1: downlink 0 sends to uplink 0 without end, downlink 1 shares uplink 0 with its frames for
  // uplink 1, and downlink 2 sends one frame F to the busy uplink 0 and then frames for uplink 2 without end.
  // Phase 2: downlink 1 sends back to back to uplink 0, and downlink 0 sends frame F to uplink 0 and then
  // back to back to uplink 1, with F's header swept over one frame period of downlink 1.
  // Phase 3: downlink 0 sends a 64-byte frame to uplink 0 every few cycles while downlink 1 alternates
  // between uplinks 0 and 1.
  // Phase 4: every downlink sends to one uplink, so that every downlink buffer fills.
  // The seed picks the queues and the length of the long frames.
  task automatic test_incast();
    int queue_list [];
    int sequence_f;
    int f;
    int frame_f;
    int other_flits;
    int worst_other;
    longint last_time;
    longint worst_gap;
    longint stop_time;
    longint bound;
    bit seen_dl1;
    int length;
    begin_test();
    incast_queue = $urandom % (u_reference.num_queues - 3);
    length = 1024 + $urandom % 1024;
    axi_write(A_CAL_ENTRY, entry_of(incast_queue, incast_queue + 1, incast_queue + 2, incast_queue + 3));
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    configure_calendar(60000, 8, 1, 1);
    wait_slot_start();
    cycles(16);
    bound = CROSSING_CYCLES + u_reference.ARRIVE_MAX + u_reference.HOLD_CYCLES;
    u_reference.cross_bound = bound;

    // PHASE 1
    set_endless(0, 1, 0, incast_queue, length);
    set_endless(3, 1, 3, incast_queue + 3, length);
    traffic_on = 1;
    fork
      begin
        int i;
        i = 0;
        while (traffic_on) begin
          while (queued(1) < 64 && traffic_on) begin
            void'(push(1, i % 2, incast_queue + i % 2, length));
            i++;
          end
          @(posedge clk_core);
        end
      end
    join_none
    cycles(400);
    sequence_f = push(2, 0, incast_queue, length);
    set_endless(2, 1, 2, incast_queue + 2, length);
    cycles(CROSSING_CYCLES + 200);
    traffic_on = 0;
    stop_time = u_reference.now;
    for (int k = 0; k < 4; k++) begin
      set_endless(k, 0, 0, 0, 64);
    end
    wait_sources_empty(4000);
    wait_drained(8000);

    // Service at uplink 0, whose single queue keeps the crossbar's order
    frame_f = -1;
    worst_other = 0;
    other_flits = 0;
    seen_dl1 = 0;
    for (int i = 0; i < u_reference.delivered[0].size(); i++) begin
      f = u_reference.delivered[0][i];
      if (u_reference.delivered_time[0][i] > stop_time) begin
        break;
      end
      if (u_reference.frame_downlink[f] == 2 && frame_f < 0) begin
        frame_f = f;
      end
      if (u_reference.frame_downlink[f] == 1) begin
        if (seen_dl1 && other_flits > worst_other) begin
          worst_other = other_flits;
        end
        seen_dl1 = 1;
        other_flits = 0;
      end else begin
        other_flits += u_reference.frame_flits[f] + 1;
      end
    end
    $display("NOTE uplink 0: at most %0d flits of other downlinks between frames of downlink 1", worst_other);
    for (int i = 0; i < u_reference.delivered[0].size(); i++) begin
      if (u_reference.frame_downlink[u_reference.delivered[0][i]] == 2 && frame_f < 0) begin
        frame_f = u_reference.delivered[0][i];
      end
    end
    if (frame_f < 0) begin
      fail("frame F of downlink 2 never reached uplink 0");
    end else begin
      $display("NOTE frame F waited %0d cycles", u_reference.frame_sop_time[frame_f] - u_reference.frame_head_time[frame_f]);
      if (u_reference.frame_sop_time[frame_f] - u_reference.frame_head_time[frame_f] > bound) begin
        fail($sformatf("frame F of downlink 2 waited %0d cycles for uplink 0",
                       u_reference.frame_sop_time[frame_f] - u_reference.frame_head_time[frame_f]));
      end
    end
    worst_gap = 0;
    last_time = -1;
    for (int i = 0; i < u_reference.delivered[1].size(); i++) begin
      f = u_reference.delivered[1][i];
      if (u_reference.frame_downlink[f] == 1 && u_reference.delivered_time[1][i] < stop_time) begin
        if (last_time >= 0 && u_reference.delivered_time[1][i] - last_time > worst_gap) begin
          worst_gap = u_reference.delivered_time[1][i] - last_time;
        end
        last_time = u_reference.delivered_time[1][i];
      end
    end
    $display("NOTE uplink 1: longest gap between frames of downlink 1 %0d cycles", worst_gap);
    if (worst_gap > bound) begin
      fail($sformatf("downlink 1's frames for uplink 1 stalled for %0d cycles", worst_gap));
    end

    // PHASE 2
    incast_sweep(bound);

    // PHASE 3
    light_load(5, bound);
    light_load(7, bound);
    u_reference.cross_bound = 0;

    // PHASE 4
    room_fill($urandom % 4, length);
    queue_list = '{incast_queue, incast_queue + 1, incast_queue + 2, incast_queue + 3};
    finish_traffic(8000, queue_list);
  endtask

  // Frames of 640 bytes take 11 flits with their header, so F's header meets each of the 11 phases of
  // downlink 1's frames once.
  task automatic incast_sweep(longint bound);
    int number;
    int f;
    int first_dl1;
    int phase;
    int waited;
    longint worst;
    bit covered [11];
    worst = 0;
    for (int p = 0; p < 11; p++) begin
      covered[p] = 0;
    end
    for (int offset = 0; offset < 11; offset++) begin
      first_dl1 = u_reference.frame_count;
      set_endless(1, 1, 0, incast_queue, 640);
      cycles(300 + offset);
      number = push(0, 0, incast_queue, 640);
      set_endless(0, 1, 1, incast_queue + 1, 640);
      f = -1;
      waited = 0;
      while (waited < bound + 100) begin
        cycles(1);
        waited++;
        if (f < 0) begin
          f = frame_of(0, number, first_dl1);
        end
        if (f >= 0 && u_reference.frame_state[f] != u_reference.F_PENDING) begin
          break;
        end
      end
      if (f < 0) begin
        fail("bench: frame F of the sweep never arrived");
      end else begin
        phase = int'((u_reference.frame_head_time[f] - u_reference.frame_head_time[first_dl_frame(1, first_dl1)]) % 11);
        covered[phase] = 1;
        if (u_reference.frame_state[f] == u_reference.F_PENDING) begin
          fail($sformatf("sweep phase %0d: frame F still waits after %0d cycles", phase, waited));
        end else begin
          $display("NOTE sweep phase %0d: F waited %0d cycles", phase,
                   u_reference.frame_sop_time[f] - u_reference.frame_head_time[f]);
          if (u_reference.frame_sop_time[f] - u_reference.frame_head_time[f] > worst) begin
            worst = u_reference.frame_sop_time[f] - u_reference.frame_head_time[f];
          end
        end
      end
      set_endless(0, 0, 0, 0, 64);
      set_endless(1, 0, 0, 0, 64);
      wait_sources_empty(4000);
      wait_drained(4000);
      cycles(40);
    end
    for (int p = 0; p < 11; p++) begin
      if (!covered[p]) begin
        fail($sformatf("bench: the sweep missed phase %0d", p));
      end
    end
    $display("FIGURE incast_sweep_worst_wait %0d", worst);
  endtask

  task automatic light_load(int gap, longint bound);
    longint stop_at;
    longint worst;
    int first;
    first = u_reference.frame_count;
    traffic_on = 1;
    stop_at = u_reference.now + bound + 160;
    fork
      begin
        while (u_reference.now < stop_at) begin
          void'(push(0, 0, incast_queue, 64));
          cycles(gap);
        end
      end
      begin
        int i;
        i = 0;
        while (u_reference.now < stop_at) begin
          while (queued(1) < 16) begin
            void'(push(1, i % 2, incast_queue + i % 2, 64));
            i++;
          end
          @(posedge clk_core);
        end
      end
    join
    traffic_on = 0;
    wait_sources_empty(4000);
    wait_drained(4000);
    worst = 0;
    for (int f = first; f < u_reference.frame_count; f++) begin
      if (u_reference.frame_downlink[f] == 1 && u_reference.frame_uplink[f] == 0 &&
          u_reference.frame_sop_time[f] - u_reference.frame_head_time[f] > worst) begin
        worst = u_reference.frame_sop_time[f] - u_reference.frame_head_time[f];
      end
    end
    $display("FIGURE light_load_gap%0d_worst_wait %0d", gap, worst);
    cycles(40);
  endtask

  // Every downlink sends to one uplink, whose window stays open with ul_ready high. The buffers that wait
  // fill from the moment their last match ends, and their earlier flits have all been seen at the uplink
  // by then, so the bench knows each one's occupancy when its dl_ready falls.
  task automatic room_fill(int uplink, int length);
    longint lowest [4];
    longint earlier [4];
    for (int k = 0; k < 4; k++) begin
      earlier[k] = u_reference.room_bound_low[k];
      u_reference.room_bound_low[k] = 1000000;
      set_endless(k, 1, uplink, incast_queue + uplink, length);
    end
    cycles(1200);
    for (int k = 0; k < 4; k++) begin
      set_endless(k, 0, 0, 0, 64);
      lowest[k] = u_reference.room_bound_low[k];
      if (earlier[k] < lowest[k]) begin
        u_reference.room_bound_low[k] = earlier[k];
      end
    end
    wait_sources_empty(6000);
    wait_drained(6000);
    $display("NOTE all downlinks to ul%0d: lowest bound on the flits held with dl_ready low %0d, %0d, %0d and %0d",
             uplink, lowest[0], lowest[1], lowest[2], lowest[3]);
    for (int k = 0; k < 4; k++) begin
      if (lowest[k] > 128) begin
        fail($sformatf("bench: dl%0d_ready never fell for room while all downlinks sent to ul%0d", k, uplink));
      end
    end
    cycles(40);
  endtask

  // Frame index of downlink k's frame with this sequence number, searched from index first
  function automatic int frame_of(int k, int number, int first);
    logic [31:0] word;
    for (int f = first; f < u_reference.frame_count; f++) begin
      if (u_reference.frame_downlink[f] != k || u_reference.frame_got[f] == 0) begin
        continue;
      end
      word = u_reference.flit_data[u_reference.frame_base[f]][31:0];
      if (word[23:8] == number[15:0]) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic int first_dl_frame(int k, int first);
    for (int f = first; f < u_reference.frame_count; f++) begin
      if (u_reference.frame_downlink[f] == k) begin
        return f;
      end
    end
    return first;
  endfunction

  // TEST: SLOT CLOSE, TRUNCATION, DEFERRAL, FRAME TOO LONG
  // Downlink k feeds uplink k, and each uplink takes one of four roles, turned over the uplinks by the seed,
  // which also picks the queue.
  // Role 0: remainder stored, then ul_ready low through the close (abort).
  // Role 1: source stopped mid-frame (filler), twice.
  // Role 2: source slower than the drain, remainder partly stored.
  // Role 3: frame too long for a window, a deferral and a withdrawn ul_sop.
  task automatic test_slot_close();
    int queue_list [];
    int window;
    int queue;
    int lane [4];
    int rates [4];
    begin_test();
    queue = $urandom % u_reference.num_queues;
    lane[0] = $urandom % 4;
    for (int role = 1; role < 4; role++) begin
      lane[role] = (lane[0] + role) % 4;
    end
    u_reference.strict_timing = 1;
    u_reference.enforce_line_rate = 4'(1 << lane[3]);
    set_noise(1, 1);
    axi_write(A_CAL_ENTRY, entry_of(queue, queue, queue, queue));
    axi_write(A_CAL_ENTRY + 4, 32'h0);
    for (int role = 0; role < 4; role++) begin
      rates[lane[role]] = (role == 3) ? 16'h1F : 16'h10;
    end
    set_rates(rates[0], rates[1], rates[2], rates[3]);
    hold_sources(1);
    configure_calendar(96, 16, 2, 1);
    void'(push(lane[0], lane[0], queue, 3840));
    void'(push(lane[0], lane[0], queue, 250));
    void'(push(lane[0], lane[0], queue, 3840));
    void'(push(lane[0], lane[0], queue, 100));
    void'(push(lane[1], lane[1], queue, 2560));
    void'(push(lane[3], lane[3], queue, 2624));
    void'(push(lane[3], lane[3], queue, 1920));
    void'(push(lane[3], lane[3], queue, 1900));
    void'(push(lane[2], lane[2], queue, 3200));
    void'(push(lane[2], lane[2], queue, 128));
    set_pace(lane[2], 3);
    @(posedge clk_core);
    set_budget(lane[0], -1);
    set_budget(lane[1], 11);
    set_budget(lane[3], -1);
    while (u_reference.next_boundary - u_reference.now > 48) begin
      cycles(1);
    end
    set_budget(lane[2], -1);
    window = 0;
    while (window < 4) begin
      wait_slot_start();
      if (!u_reference.slot_run) begin
        continue;
      end
      if (u_reference.slot_index != 0) begin
        case (window)
          1: begin
            set_budget(lane[1], 40);
            void'(push(lane[1], lane[1], queue, 180));
            void'(push(lane[1], lane[1], queue, 1280));
            void'(push(lane[1], lane[1], queue, 128));
          end
          2: begin
            set_budget(lane[1], -1);
            void'(push(lane[3], lane[3], queue, 300));
          end
          default: begin
          end
        endcase
        continue;
      end
      for (int u = 0; u < 4; u++) begin
        ready_mode[u] = READY_WINDOW;
        ready_low_from[u] = 0;
        ready_low_to[u] = -1;
      end
      case (window)
        0: begin
          ready_low_from[lane[0]] = 2;
          ready_low_to[lane[0]] = 60;
          ready_low_from[lane[2]] = 2;
          ready_low_to[lane[2]] = 16;
        end
        1: begin
          ready_low_from[lane[0]] = 1;
          ready_low_to[lane[0]] = 60;
          ready_low_from[lane[1]] = 1;
          ready_low_to[lane[1]] = 1;
        end
        2: begin
          ready_low_from[lane[3]] = 1;
          ready_low_to[lane[3]] = 80;
        end
        default: begin
        end
      endcase
      window++;
    end
    wait_slot_start();
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
    end

    // Outcomes the scenario was built for
    cycles(50);
    expect_read(queue_address(lane[0], queue, Q_TRUNCATIONS), 32'd2);
    expect_read(queue_address(lane[0], queue, Q_FRAMES), 32'd2);
    expect_read(queue_address(lane[1], queue, Q_TRUNCATIONS), 32'd2);
    expect_read(queue_address(lane[1], queue, Q_FRAMES), 32'd2);
    expect_read(queue_address(lane[2], queue, Q_TRUNCATIONS), 32'd1);
    expect_read(queue_address(lane[2], queue, Q_FRAMES), 32'd1);
    expect_read(queue_address(lane[3], queue, Q_TRUNCATIONS), 32'd0);
    expect_read(queue_address(lane[3], queue, Q_FRAMES), 32'd3);
    expect_read(queue_address(lane[3], queue, Q_DROPS), 32'd1);
    queue_list = '{queue};
    finish_traffic(3000, queue_list);
    queue = (queue + 1 + $urandom % (u_reference.num_queues - 1)) % u_reference.num_queues;
    truncation_then_same_queue(queue);
    first_flit_held_to_close(queue);
    arrival_at_slot_start();
  endtask

  // A frame of two data flits is first presented with ul_ready low, which stays low until the last window
  // cycle and rises there. Its ul_sop flit is withdrawn by the end of the window and the frame must leave
  // whole in a later slot.
  task automatic first_flit_held_to_close(int queue);
    logic [31:0] truncations [4];
    logic [31:0] frames [4];
    for (int k = 0; k < 4; k++) begin
      axi_read(queue_address(k, queue, Q_TRUNCATIONS), truncations[k]);
      axi_read(queue_address(k, queue, Q_FRAMES), frames[k]);
    end
    wait_slot_start();
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_WINDOW;
      ready_low_from[u] = 2;
      ready_low_to[u] = 60;
    end
    while (u_reference.window_left_at(u_reference.now, 0) != 50) begin
      cycles(1);
    end
    for (int k = 0; k < 4; k++) begin
      void'(push(k, k, queue, 128));
    end
    wait_slot_start();
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
    end
    wait_slot_start();
    wait_slot_start();
    for (int k = 0; k < 4; k++) begin
      expect_read(queue_address(k, queue, Q_TRUNCATIONS), truncations[k]);
      expect_read(queue_address(k, queue, Q_FRAMES), frames[k] + 32'd1);
    end
    u_reference.resolve_all();
  endtask

  // After a core reset every uplink alternates between its queue A and queue B in 40-cycle slots with an
  // 8-cycle guard. A frame of seven data flits fills one page with its header, so a queue whose frame has left
  // is empty at a page end and holds no page. In each round queue A sends one frame in its slot, and queue B's
  // next frame then enters the downlink one cycle later than in the round before, from 24 cycles before B's
  // slot starts to 8 cycles after. Its first write thus meets each cycle in which the partition takes up
  // queue B, and the frame must leave whole in the window of that slot.
  // A freed page waits behind the two prefetched pages and the one found for them, and only queue A's frame
  // takes a page between two frames of queue B. Queue B's next frame therefore never opens the page that its
  // last one freed, where a read that starts from the freed page would go unseen.
  // The four uplinks take different queues B, and the sweep is repeated, each time after a core reset, until
  // every queue has been queue B on some uplink.
  localparam int ARRIVAL_SLOT = 40;
  localparam int ARRIVAL_GUARD = 8;
  localparam int ARRIVAL_FIRST = -24;
  localparam int ARRIVAL_ROUNDS = 33;
  localparam int ARRIVAL_BYTES = 448;

  task automatic arrival_at_slot_start();
    int first;
    int queue_a [4];
    int queue_b [4];
    first = $urandom % u_reference.num_queues;
    for (int pass = 0; 4 * pass < u_reference.num_queues; pass++) begin
      for (int u = 0; u < 4; u++) begin
        queue_b[u] = (first + 4 * pass + u) % u_reference.num_queues;
        queue_a[u] = (queue_b[u] + 1 + $urandom % (u_reference.num_queues - 1)) % u_reference.num_queues;
      end
      arrival_pass(queue_a, queue_b);
    end
  endtask

  task automatic arrival_pass(int queue_a [4], int queue_b [4]);
    int number [4][ARRIVAL_ROUNDS];
    longint slot_b [ARRIVAL_ROUNDS];
    reset_core(8);
    wait_t0();
    wait_slot_start();
    u_reference.strict_timing = 1;
    u_reference.enforce_line_rate = 4'hF;
    axi_write(A_CAL_ENTRY, entry_of(queue_a[0], queue_a[1], queue_a[2], queue_a[3]));
    axi_write(A_CAL_ENTRY + 4, entry_of(queue_b[0], queue_b[1], queue_b[2], queue_b[3]));
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      set_pace(k, 1);
      void'(push(k, k, queue_a[k], ARRIVAL_BYTES));
      set_budget(k, 8);
    end
    configure_calendar(ARRIVAL_SLOT, ARRIVAL_GUARD, 2, 1);

    // Rounds, each from the start of queue A's slot
    for (int round = 0; round < ARRIVAL_ROUNDS; round++) begin
      do begin
        wait_slot_start();
      end while (!(u_reference.slot_run && u_reference.slot_index == 0));
      slot_b[round] = u_reference.slot_start + ARRIVAL_SLOT;
      for (int k = 0; k < 4; k++) begin
        number[k][round] = push(k, k, queue_b[k], ARRIVAL_BYTES);
        void'(push(k, k, queue_a[k], ARRIVAL_BYTES));
      end
      wait_cycle(slot_b[round] + ARRIVAL_FIRST + round);
      @(posedge clk_core);
      for (int k = 0; k < 4; k++) begin
        set_budget(k, 8);
      end

      // Queue A's frame for the next round, once queue B's has left the downlink
      wait_cycle(slot_b[round] + 16);
      @(posedge clk_core);
      for (int k = 0; k < 4; k++) begin
        set_budget(k, 8);
      end
    end
    wait_cycle(slot_b[ARRIVAL_ROUNDS - 1] + ARRIVAL_SLOT + 4);
    wait_slot_start();
    axi_write(A_CAL_CONTROL, 32'h0);
    wait_slot_start();
    u_reference.enforce_line_rate = 4'h0;
    for (int round = 0; round < ARRIVAL_ROUNDS; round++) begin
      for (int k = 0; k < 4; k++) begin
        expect_sent_in(k, number[k][round], slot_b[round] + ARRIVAL_GUARD, slot_b[round] + ARRIVAL_SLOT - 1,
                       $sformatf("ul%0d queue B (%0d) frame entering %0d cycles from its slot start", k, queue_b[k],
                                 ARRIVAL_FIRST + round));
      end
    end
    hold_sources(0);
    wait_sources_empty(1000);
    wait_slot_start();
    u_reference.strict_timing = 0;
    u_reference.resolve_all();
  endtask

  // Every slot names the same queue on every uplink. A frame of 60 data flits is truncated at a close with
  // ul_ready low, and the next slot, of the same queue, must send the frame behind it once the remainder is
  // discarded.
  task automatic truncation_then_same_queue(int queue);
    int first [4];
    int second [4];
    int f;
    int g;
    longint closed;
    axi_write(A_CAL_ENTRY, entry_of(queue, queue, queue, queue));
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    wait_slot_start();
    axi_write(A_CAL_LENGTH, 1);
    wait_slot_start();
    wait_slot_start();
    u_reference.strict_timing = 1;
    u_reference.enforce_line_rate = 4'hF;
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_WINDOW;
      ready_low_from[u] = 1;
      ready_low_to[u] = 30;
    end
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      set_pace(k, 1);
      first[k] = push(k, k, queue, 3840);
      second[k] = push(k, k, queue, 64);
    end
    hold_sources(0);
    repeat (4) begin
      wait_slot_start();
    end
    u_reference.enforce_line_rate = 4'h0;
    u_reference.strict_timing = 0;
    for (int k = 0; k < 4; k++) begin
      f = arrived_frame(k, first[k]);
      g = arrived_frame(k, second[k]);
      closed = -1;
      for (int i = 0; i < u_reference.delivered[k].size(); i++) begin
        if (u_reference.delivered[k][i] == f) begin
          closed = u_reference.delivered_time[k][i];
        end
      end
      if (f < 0 || g < 0 || u_reference.frame_state[f] != u_reference.F_TRUNCATED || closed < 0) begin
        fail($sformatf("ul%0d: the frame of 60 data flits was not truncated", k));
      end else begin
        // Next slot's window: guard 16, slot 96
        expect_sent_in(k, second[k], closed + 1 + 16, closed + 96,
                       $sformatf("ul%0d frame in the window after the truncation", k));
      end
      expect_read(queue_address(k, queue, Q_TRUNCATIONS), 32'd1);
      expect_read(queue_address(k, queue, Q_FRAMES), 32'd1);
    end
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
    end
    u_reference.resolve_all();
  endtask

  // TEST: TRUNCATION AT CLOSE, FRAME TOO LONG WHILE ARRIVING, DEFERRAL AFTER A SHORT FRAME, PAGE END
  // Downlink k feeds uplink k, queue A, and each uplink takes one of four roles. Entry 0 opens every uplink
  // on queue A (the stomp and abort roles with the unused bit 6 set), entry 1 closes the stomp and abort
  // roles while naming queue A and opens the other two on queue B. Each round uses the window of entry 0
  // (window A) and the next one (window B). The seed picks queues A and B and the order of the passes.
  // The stomp, filler and abort roles truncate a frame of 63 data flits, which fills eight pages with its
  // header, by a stored closing flit with stomp, by a filler, and by an abort. Round r leaves its remainder
  // stored, partly stored and still arriving, and the queue's next frame must leave whole in window B. In
  // round 0 the filler role's discard ends at a page end, and a frame of queue B arrives before the queue's
  // next frame.
  // The special role, at the drain rate 0x1F: a queue drained exactly to a page end, another queue taking a
  // page, then a new frame for the first queue (round 0); a frame too long for the window that reaches the
  // head while the frame ahead of it leaves, dropped while it still arrives, and the next frame sent in the
  // same window (round 1); a short frame followed by a deferred one (round 2).
  // Four passes, each after a core reset, move every role over every partition.
  localparam int TRUNCATE_STOMP = 0;
  localparam int TRUNCATE_FILLER = 1;
  localparam int TRUNCATE_ABORT = 2;
  localparam int TRUNCATE_SPECIAL = 3;
  localparam int SLOT_TRUNCATION = 136;
  localparam int GUARD_TRUNCATION = 16;

  task automatic test_truncation();
    int queue_list [];
    int first_shift;
    begin_test();
    u_reference.strict_timing = 1;
    u_reference.enforce_line_rate = 4'hF;
    set_noise(1, 1);
    truncation_queue = $urandom % u_reference.num_queues;
    truncation_other = (truncation_queue + 1 + $urandom % (u_reference.num_queues - 1)) % u_reference.num_queues;
    first_shift = $urandom % 4;
    for (int pass = 0; pass < 4; pass++) begin
      if (pass > 0) begin
        reset_core(8);
        wait_t0();
        wait_slot_start();
      end
      truncation_pass((first_shift + pass) % 4);
    end
    queue_list = '{truncation_queue, truncation_other};
    finish_traffic(3000, queue_list);
  endtask

  // Role r runs on uplink (r + shift) mod 4
  task automatic truncation_pass(int shift);
    logic [31:0] value;
    logic [31:0] entry_a;
    logic [31:0] entry_b;
    int lane [4];
    int rates [4];
    longint window_a;
    for (int role = 0; role < 4; role++) begin
      lane[role] = (role + shift) % 4;
    end
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
      entry_a[8 * u +: 8] = {2'b10, 6'(truncation_queue)};
      entry_b[8 * u +: 8] = {2'b10, 6'(truncation_other)};
      rates[u] = 16'h10;
    end
    for (int role = TRUNCATE_STOMP; role <= TRUNCATE_ABORT; role += 2) begin
      entry_a[8 * lane[role] +: 8] = {2'b11, 6'(truncation_queue)};
      entry_b[8 * lane[role] +: 8] = {2'b00, 6'(truncation_queue)};
    end
    rates[lane[TRUNCATE_SPECIAL]] = 16'h1F;
    axi_write(A_CAL_ENTRY, entry_a);
    axi_write(A_CAL_ENTRY + 4, entry_b);
    set_rates(rates[0], rates[1], rates[2], rates[3]);
    hold_sources(1);
    configure_calendar(SLOT_TRUNCATION, GUARD_TRUNCATION, 2, 1);
    for (int round = 0; round < 3; round++) begin
      do begin
        wait_slot_start();
      end while (!(u_reference.slot_run && u_reference.slot_index == 1));
      window_a = u_reference.next_boundary + GUARD_TRUNCATION;
      fork
        truncation_case(lane[TRUNCATE_STOMP], TRUNCATE_STOMP, round, window_a);
        truncation_case(lane[TRUNCATE_FILLER], TRUNCATE_FILLER, round, window_a);
        truncation_case(lane[TRUNCATE_ABORT], TRUNCATE_ABORT, round, window_a);
        special_case(lane[TRUNCATE_SPECIAL], round, window_a);
      join
      wait_cycle(window_a + 3 * SLOT_TRUNCATION + 48);
      for (int p = 0; p < 4; p++) begin
        axi_read(port_address(p, P_FREE_PAGES), value);
      end
    end
    for (int role = TRUNCATE_STOMP; role <= TRUNCATE_ABORT; role++) begin
      expect_read(queue_address(lane[role], truncation_queue, Q_TRUNCATIONS), 32'd3);
      expect_read(queue_address(lane[role], truncation_queue, Q_FRAMES), 32'd3);
      expect_read(queue_address(lane[role], truncation_queue, Q_DROPS), 32'd0);
    end
    expect_read(queue_address(lane[TRUNCATE_SPECIAL], truncation_queue, Q_FRAMES), 32'd7);
    expect_read(queue_address(lane[TRUNCATE_SPECIAL], truncation_queue, Q_DROPS), 32'd1);
    expect_read(queue_address(lane[TRUNCATE_SPECIAL], truncation_queue, Q_DEFERRALS), 32'd1);
    expect_read(queue_address(lane[TRUNCATE_SPECIAL], truncation_queue, Q_TRUNCATIONS), 32'd0);
    expect_read(queue_address(lane[TRUNCATE_SPECIAL], truncation_other, Q_FRAMES), 32'd1);
    expect_read(queue_address(lane[TRUNCATE_FILLER], truncation_other, Q_FRAMES), 32'd1);
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
    end
    hold_sources(0);
    wait_sources_empty(2000);
    wait_drained(3000);
  endtask

  task automatic wait_cycle(longint cycle);
    while (u_reference.now < cycle) begin
      cycles(1);
    end
  endtask

  // Budgets change on a rising edge, away from the sources' falling-edge step
  task automatic release_source(int k, int budget, int pace);
    @(posedge clk_core);
    set_pace(k, pace);
    set_budget(k, budget);
  endtask

  // Index of the frame with this sequence number on downlink k once it has arrived, else -1
  function automatic int arrived_frame(int k, int number);
    return frame_of(k, number, 0);
  endfunction

  task automatic expect_sent_in(int k, int number, longint from, longint to, string what);
    int f;
    f = arrived_frame(k, number);
    if (f < 0) begin
      fail($sformatf("%s: frame never arrived", what));
    end else if (u_reference.frame_state[f] != u_reference.F_WHOLE) begin
      fail($sformatf("%s: %s not sent whole (state %0d)", what, u_reference.frame_name(f), u_reference.frame_state[f]));
    end else if (u_reference.frame_sop_time[f] < from || u_reference.frame_sop_time[f] > to) begin
      fail($sformatf("%s: %s started in cycle %0d, outside %0d to %0d", what, u_reference.frame_name(f),
                     u_reference.frame_sop_time[f], from, to));
    end
  endtask

  task automatic truncation_case(int k, int kind, int round, longint window_a);
    int frame;
    int next;
    int got_at_slot;
    bit page_end;
    longint window_b;
    longint last;
    window_b = window_a + 2 * SLOT_TRUNCATION;
    last = window_a + SLOT_TRUNCATION - GUARD_TRUNCATION - 1;
    frame = push(k, k, truncation_queue, 4032);
    page_end = kind == TRUNCATE_FILLER && round == 0;
    if (!page_end) begin
      next = push(k, k, truncation_queue, 64);
    end
    ready_mode[k] = READY_WINDOW;
    ready_low_from[k] = (kind == TRUNCATE_ABORT) ? 1 : 2;
    ready_low_to[k] = (kind == TRUNCATE_FILLER) ? -1 : 116;

    // First part of the frame
    if (kind == TRUNCATE_FILLER) begin
      wait_cycle(window_a - 60);
      release_source(k, 1 + 4, 1);
    end else if (round == 0) begin
      wait_cycle(window_a - 100);
      release_source(k, -1, 1);
    end else if (round == 1) begin
      wait_cycle(window_a - 40);
      release_source(k, -1, 3);
    end else begin
      wait_cycle(window_a - 60);
      release_source(k, 1 + 5, 1);
    end

    // Remainder after the close
    wait_cycle(last + 2);
    ready_low_to[k] = -1;
    if (kind == TRUNCATE_FILLER) begin
      if (round == 0) begin
        wait_cycle(window_a + 125);
        release_source(k, -1, 1);

        // The discard ends exactly at a page end with the queue empty, another queue takes a page, and
        // then the queue's next frame arrives
        wait_cycle(window_a + 250);
        void'(push(k, k, truncation_other, 256));
        next = push(k, k, truncation_queue, 64);
      end else if (round == 1) begin
        wait_cycle(window_a + 125);
        release_source(k, -1, 3);
      end else begin
        wait_cycle(window_a + 240);
        release_source(k, -1, 1);
      end
    end else if (round == 2) begin
      wait_cycle(window_a + 220);
      release_source(k, -1, 1);
    end
    wait_cycle(window_b - GUARD_TRUNCATION);
    got_at_slot = u_reference.frame_got[arrived_frame(k, frame)];
    wait_cycle(window_b + SLOT_TRUNCATION - GUARD_TRUNCATION + 4);
    expect_sent_in(k, next, window_b, window_b + SLOT_TRUNCATION - GUARD_TRUNCATION - 1,
                   $sformatf("ul%0d round %0d next frame after the truncation", k, round));
    check_truncation(k, kind, round, arrived_frame(k, frame), got_at_slot);
    release_source(k, 0, 1);
  endtask

  // The scenario itself: the closing kind, and the remainder stored, partly stored or still arriving
  function automatic void check_truncation(int k, int kind, int round, int f, int got_at_slot);
    int got;
    int sent;
    int flits;
    bit remainder_ok;
    string remainder;
    if (f < 0 || u_reference.frame_state[f] != u_reference.F_TRUNCATED) begin
      fail($sformatf("ul%0d round %0d: the frame was not truncated", k, round));
      return;
    end
    got = u_reference.frame_got_at_close[f];
    sent = u_reference.frame_sent_at_close[f];
    flits = u_reference.frame_flits[f];
    $display("NOTE ul%0d round %0d: closing kind %0d after %0d flits, %0d of %0d arrived at the close, %0d at the next slot",
             k, round, u_reference.frame_close_kind[f], sent, got, flits, got_at_slot);
    if (kind == TRUNCATE_STOMP && u_reference.frame_close_kind[f] != u_reference.CLOSE_STORED ||
        kind == TRUNCATE_FILLER && u_reference.frame_close_kind[f] != u_reference.CLOSE_FILLER ||
        kind == TRUNCATE_ABORT && u_reference.frame_close_kind[f] != u_reference.CLOSE_ABORT) begin
      fail($sformatf("bench: ul%0d round %0d closed by kind %0d", k, round, u_reference.frame_close_kind[f]));
    end
    case (round)
      0: begin
        remainder_ok = (kind == TRUNCATE_FILLER) ? got_at_slot == flits : got == flits;
        remainder = "stored";
      end
      1: begin
        remainder_ok = (kind == TRUNCATE_FILLER) ? got_at_slot > sent + 1 && got_at_slot < flits :
                       got > sent + 1 && got < flits;
        remainder = "partly stored";
      end
      default: begin
        remainder_ok = got <= sent + 1 && got_at_slot < flits;
        remainder = "still arriving";
      end
    endcase
    if (!remainder_ok) begin
      fail($sformatf("bench: ul%0d round %0d remainder not %s", k, round, remainder));
    end
  endfunction

  task automatic special_case(int k, int round, longint window_a);
    int first;
    int second;
    int other;
    logic [31:0] value;
    longint window_b;
    window_b = window_a + 2 * SLOT_TRUNCATION;
    case (round)
      0: begin
        // Eight flits fill the queue's first page, and both frames leave in window A
        first = push(k, k, truncation_queue, 64);
        second = push(k, k, truncation_queue, 320);
        wait_cycle(window_a - 100);
        release_source(k, -1, 1);
        wait_cycle(window_a + 70);
        axi_read(port_address(k, P_FREE_PAGES), value);
        if (value != 32'd256) begin
          fail($sformatf("FREE_PAGES of partition %0d reads %0d after its only queue emptied at a page end", k, value));
        end
        wait_cycle(window_a + 100);
        release_source(k, 0, 1);
        other = push(k, k, truncation_other, 256);
        first = push(k, k, truncation_queue, 640);
        release_source(k, -1, 1);
        wait_cycle(window_b + SLOT_TRUNCATION - GUARD_TRUNCATION + 4);
        expect_sent_in(k, first, window_b, window_b + SLOT_TRUNCATION - GUARD_TRUNCATION - 1,
                       $sformatf("ul%0d frame after the queue emptied at a page end", k));
        expect_sent_in(k, other, window_a + SLOT_TRUNCATION, window_b,
                       $sformatf("ul%0d frame of the queue that took a page", k));
      end
      1: begin
        // 80 data flits need 156 cycles at the rate of 0x1F, and the window has 120. The frame reaches the
        // head while the frame before it leaves.
        other = push(k, k, truncation_queue, 640);
        first = push(k, k, truncation_queue, 5120);
        second = push(k, k, truncation_queue, 64);
        wait_cycle(window_a - 71);
        release_source(k, -1, 1);
        wait_cycle(window_a + SLOT_TRUNCATION - GUARD_TRUNCATION + 4);
        expect_sent_in(k, other, window_a, window_a, $sformatf("ul%0d frame ahead of the frame too long", k));
        expect_sent_in(k, second, window_a, window_a + SLOT_TRUNCATION - GUARD_TRUNCATION - 1,
                       $sformatf("ul%0d frame behind the frame too long for the window", k));
      end
      default: begin
        // After the 64-byte frame, 61 data flits need all 120 cycles of a window
        first = push(k, k, truncation_queue, 64);
        second = push(k, k, truncation_queue, 3904);
        wait_cycle(window_a - 100);
        release_source(k, -1, 1);
        wait_cycle(window_b + SLOT_TRUNCATION - GUARD_TRUNCATION + 4);
        expect_sent_in(k, first, window_a, window_a, $sformatf("ul%0d short frame", k));
        expect_sent_in(k, second, window_b, window_b, $sformatf("ul%0d deferred frame in the next window", k));
      end
    endcase
    release_source(k, 0, 1);
  endtask

  // TEST: HELD FIRST FLIT AGAINST THE DEFERRAL RULE
  // Every slot opens queue 0 for a 30-cycle window (SLOT_CYCLES 38, GUARD_CYCLES 8), and every frame is
  // stored long before the calendar starts. In the first window ul_ready is low while L falls past the point
  // where the deferral rule stops letting a held frame start. The frame's first flit must be withdrawn in
  // that cycle and the frame must leave whole in the next window.
  // Pass 1, uplink 0 alone at DRAIN_RATE 0x10: frame A of two data flits at L 30, then frame B of ten held
  // from L 28 with ul_ready low to L 6. B needs L >= 11, so it is withdrawn at L 10.
  // Pass 2, after a core reset: uplink 1 at 0x20 holds a frame of ten data flits the same way, which needs
  // L >= 21, and in the next window a second frame of ten is deferred behind it. Uplink 2 holds a frame of
  // one data flit to L 2 with ul_ready high at L 1, where it must not go. Uplink 3 holds the same frame to
  // L 3, and it must go at L 2. Uplink 0 at 0x1F sends frames of one data flit back to back with ul_ready
  // low at L 3 only, so the frame shown at L 3 needs L >= 3 and is withdrawn at L 2 while the frames
  // behind it are already read. No deferral may be counted for it.
  localparam int HELD_SLOT = 38;
  localparam int HELD_GUARD = 8;

  bit held_valid [4][64];              // ul_valid and ul_sop by L in the watched window
  bit held_sop [4][64];

  task automatic test_held_first();
    int number [4][3];
    int short_frames [30];
    longint window;
    begin_test();
    u_reference.strict_timing = 1;

    // Pass 1
    set_rates(16'h10, 16'h1F, 16'h1F, 16'h1F);
    number[0][0] = push(0, 0, 0, 128);
    number[0][1] = push(0, 0, 0, 640);
    wait_sources_empty(200);
    ready_mode[0] = READY_WINDOW;
    ready_low_from[0] = 6;
    ready_low_to[0] = 28;
    start_held_calendar(entry_of(0, -1, -1, -1), window);
    watch_window(window);
    ready_mode[0] = READY_HIGH;
    expect_withdrawn(0, 10, "ul0 frame of ten data flits at DRAIN_RATE 0x10");
    wait_cycle(window + 2 * HELD_SLOT);
    expect_sent_in(0, number[0][0], window, window, "ul0 frame A");
    expect_sent_in(0, number[0][1], window + HELD_SLOT, window + HELD_SLOT, "ul0 frame B in the next window");
    expect_read(queue_address(0, 0, Q_TRUNCATIONS), 32'd0);
    expect_read(queue_address(0, 0, Q_DEFERRALS), 32'd0);
    expect_read(queue_address(0, 0, Q_FRAMES), 32'd2);
    u_reference.enforce_line_rate = 4'h0;
    u_reference.resolve_all();

    // Pass 2
    reset_core(8);
    wait_t0();
    wait_slot_start();
    set_rates(16'h1F, 16'h20, 16'h10, 16'h10);
    for (int i = 0; i < 30; i++) begin
      short_frames[i] = push(0, 0, 0, 64);
    end
    number[1][0] = push(1, 1, 0, 128);
    number[1][1] = push(1, 1, 0, 640);
    number[1][2] = push(1, 1, 0, 640);
    number[2][0] = push(2, 2, 0, 64);
    number[3][0] = push(3, 3, 0, 64);
    wait_sources_empty(200);
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_WINDOW;
      ready_low_to[u] = 30;
    end
    ready_low_from[0] = 3;
    ready_low_to[0] = 3;
    ready_low_from[1] = 6;
    ready_low_to[1] = 28;
    ready_low_from[2] = 2;
    ready_low_from[3] = 3;
    start_held_calendar(entry_of(0, 0, 0, 0), window);
    watch_window(window);
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
    end
    expect_withdrawn(0, 2, "ul0 frames of one data flit at DRAIN_RATE 0x1F");
    expect_withdrawn(1, 20, "ul1 frame of ten data flits at DRAIN_RATE 0x20");
    expect_withdrawn(2, 1, "ul2 frame of one data flit");
    wait_cycle(window + 3 * HELD_SLOT);
    expect_sent_in(1, number[1][0], window, window, "ul1 first frame");
    expect_sent_in(1, number[1][1], window + HELD_SLOT, window + HELD_SLOT, "ul1 held frame in the next window");
    expect_sent_in(1, number[1][2], window + 2 * HELD_SLOT, window + 2 * HELD_SLOT,
                   "ul1 frame deferred behind it, in the window after");
    expect_sent_in(2, number[2][0], window + HELD_SLOT, window + HELD_SLOT, "ul2 held frame in the next window");
    expect_sent_in(3, number[3][0], window + 28, window + 28, "ul3 frame taken at L 2");
    expect_sent_in(0, short_frames[26], window + 26, window + 26, "ul0 last frame taken, at L 4");
    expect_sent_in(0, short_frames[27], window + HELD_SLOT, window + HELD_SLOT,
                   "ul0 frame withdrawn at L 2, in the next window");
    expect_read(queue_address(0, 0, Q_TRUNCATIONS), 32'd0);
    expect_read(queue_address(0, 0, Q_DEFERRALS), 32'd0);
    expect_read(queue_address(0, 0, Q_FRAMES), 32'd30);
    for (int u = 1; u < 4; u++) begin
      expect_read(queue_address(u, 0, Q_TRUNCATIONS), 32'd0);
      expect_read(queue_address(u, 0, Q_DEFERRALS), (u == 1) ? 32'd1 : 32'd0);
      expect_read(queue_address(u, 0, Q_FRAMES), (u == 1) ? 32'd3 : 32'd1);
    end
    u_reference.enforce_line_rate = 4'h0;
    u_reference.resolve_all();
  endtask

  // The slot length, guard and run take effect at one boundary, all written within one slot of the reset
  // length, because a configuration write must not complete near a boundary and a 38-cycle slot leaves no
  // room for one.
  task automatic start_held_calendar(input logic [31:0] entry, output longint window);
    axi_write(A_CAL_ENTRY, entry);
    wait_slot_start();
    axi_write(A_SLOT_CYCLES, HELD_SLOT);
    axi_write(A_GUARD_CYCLES, HELD_GUARD);
    axi_write(A_CAL_LENGTH, 1);
    axi_write(A_CAL_CONTROL, 1);
    wait_slot_start();
    if (!u_reference.slot_run || u_reference.slot_cycles != HELD_SLOT) begin
      fail("bench: the calendar did not start with 38-cycle slots");
    end
    window = u_reference.slot_start + HELD_GUARD;
    u_reference.enforce_line_rate = 4'hF;
  endtask

  task automatic watch_window(longint window);
    int left;
    for (int u = 0; u < 4; u++) begin
      for (int i = 0; i < 64; i++) begin
        held_valid[u][i] = 0;
        held_sop[u][i] = 0;
      end
    end
    wait_cycle(window);
    for (int i = 0; i < HELD_SLOT - HELD_GUARD; i++) begin
      for (int u = 0; u < 4; u++) begin
        left = u_reference.window_left_at(u_reference.now, u);
        if (left > 0 && left < 64) begin
          held_valid[u][left] = ul_valid[u];
          held_sop[u][left] = ul_sop[u];
        end
      end
      cycles(1);
    end
  endtask

  // The first flit shown at L = withdrawn + 1 must have been held there and must be withdrawn at L =
  // withdrawn, with nothing shown for the rest of the window.
  function automatic void expect_withdrawn(int u, int withdrawn, string what);
    int from;
    int to;
    from = withdrawn + 1;
    if (!(held_valid[u][from] && held_sop[u][from])) begin
      fail($sformatf("%s: no first flit shown at L %0d", what, from));
      return;
    end
    while (from < 63 && held_valid[u][from + 1] && held_sop[u][from + 1]) begin
      from++;
    end
    to = withdrawn + 1;
    while (to > 1 && held_valid[u][to - 1] && held_sop[u][to - 1]) begin
      to--;
    end
    $display("NOTE %s: first flit shown from L %0d to L %0d", what, from, to);
    if (to != withdrawn + 1) begin
      fail($sformatf("%s: first flit still shown at L %0d, the deferral rule withdraws it at L %0d", what, to,
                     withdrawn));
    end
    for (int left = to - 1; left >= 1; left--) begin
      if (held_valid[u][left]) begin
        fail($sformatf("%s: ul_valid high at L %0d, after the first flit should have been withdrawn at L %0d",
                       what, left, withdrawn));
        break;
      end
    end
  endfunction

  // TEST: LINE RATE WHILE THE DRAINED QUEUE IS WRITTEN
  // Downlink k sends only to uplink k, frames of 64 to 200 bytes for queues 1, 2, 4, 5 and 13, each back to
  // back or, for three frames in ten, after 1 to 20 idle cycles. Eight calendar entries name those queues in
  // turn, with SLOT_CYCLES 150 to 400 above the guard, and every ul_ready is high. So each partition drains
  // one queue at line rate while its other queues, and now and then the drained queue itself, are written,
  // and every eligible cycle must transfer a flit. The bench seed picks one of two fixed traffic seeds, in
  // each of which a writer links a new page from the read page as the read reaches bank 7 with a flit due.
  // +line_seed=N runs traffic seed N instead. The traffic is drawn from the bench's own generator, one for
  // the calendar and one for each downlink, so that every simulator sends the same frames.
  localparam int LINE_QUEUES [5] = '{1, 2, 4, 5, 13};
  localparam int LINE_SEEDS [2] = '{4, 9};
  localparam longint LINE_CYCLES = 30000;

  int unsigned line_state [5];

  // Xorshift, never zero from a nonzero start
  function automatic int line_random(int stream, int range);
    int unsigned x;
    x = line_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    line_state[stream] = x;
    return int'(x % range);
  endfunction

  task automatic feed_line_queues(int k);
    while (traffic_on) begin
      while (queued(k) < 16 && traffic_on) begin
        if (line_random(k, 10) < 3) begin
          push_idle(k, 1 + line_random(k, 20));
        end
        void'(push(k, k, LINE_QUEUES[line_random(k, 5)], 64 + line_random(k, 137)));
      end
      @(posedge clk_core);
    end
  endtask

  task automatic test_line_rate_queues();
    int traffic_seed;
    int guard;
    int slot;
    real line_rate;
    longint start;
    int queue_list [];
    begin_test();
    if (!$value$plusargs("line_seed=%d", traffic_seed)) begin
      traffic_seed = LINE_SEEDS[(seed + 1) % 2];
    end
    for (int stream = 0; stream < 5; stream++) begin
      line_state[stream] = 32'h9E37_79B9 * unsigned'(traffic_seed) + unsigned'(stream) * 32'h85EB_CA6B + 32'd1;
      if (line_state[stream] == 0) begin
        line_state[stream] = 1;
      end
    end
    if (u_reference.num_queues <= 13) begin
      fail($sformatf("bench: queue 13 needs more than %0d queues", u_reference.num_queues));
    end
    u_reference.strict_timing = 1;
    guard = 8 + line_random(4, 17);
    slot = guard + 150 + line_random(4, 251);
    $display("NOTE traffic seed %0d, SLOT_CYCLES %0d, GUARD_CYCLES %0d", traffic_seed, slot, guard);
    for (int e = 0; e < 8; e++) begin
      axi_write(A_CAL_ENTRY + 16'(4 * e), entry_of(LINE_QUEUES[e % 5], LINE_QUEUES[(e + 1) % 5],
                                                   LINE_QUEUES[(e + 2) % 5], LINE_QUEUES[(e + 3) % 5]));
    end
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    traffic_on = 1;
    for (int k = 0; k < 4; k++) begin
      automatic int source = k;
      fork
        feed_line_queues(source);
      join_none
    end
    configure_calendar(slot, guard, 8, 1);
    wait_slot_start();
    clear_rate_counts();
    u_reference.enforce_line_rate = 4'hF;
    start = u_reference.now;
    wait_cycle(start + LINE_CYCLES);
    line_rate = lowest_line_rate();
    for (int u = 0; u < 4; u++) begin
      $display("NOTE ul%0d eligible %0d sent %0d", u, u_reference.rate_eligible[u], u_reference.rate_sent[u]);
    end
    $display("FIGURE queue_line_rate_pct %0.2f", line_rate);
    u_reference.enforce_line_rate = 4'h0;
    queue_list = LINE_QUEUES;
    finish_traffic(8000, queue_list);
  endtask

  // TEST: SLOT AFTER A DROP IN ANOTHER QUEUE
  // Calendar entries 0 and 1 open uplink 0 for queue 6 and queue 13 in turn, in 19-cycle slots with an
  // 8-cycle guard (an 11-cycle window) at DRAIN_RATE 0x10, so a frame of F data flits needs L >= F + 1. Every
  // frame is stored hundreds of cycles before its slot, and ul0_ready is high throughout.
  // Window 1, queue 6: two frames of two data flits leave at L 11 to 8, and a frame of nine is deferred.
  // Window 2, queue 13: a frame of two data flits leaves at L 11 and 10, and a frame of fourteen, too long for
  // any window, reaches the head at L 9 and is dropped. Its discard may run into the guard of the next slot.
  // Window 3, queue 6: the frame of nine must leave at L 11 to 3, since the discard holds only queue 13.
  localparam int DROP_SLOT = 19;
  localparam int DROP_GUARD = 8;
  localparam int DROP_WINDOW = DROP_SLOT - DROP_GUARD;
  localparam int DROP_QUEUE_A = 6;
  localparam int DROP_QUEUE_B = 13;

  bit drop_sent [3][DROP_WINDOW + 1];  // transfers at ul0 by window and L

  task automatic test_slot_after_drop();
    int short_a [2];
    int deferred;
    int short_b;
    int dropped;
    int frame;
    int last_due [3];
    longint window;
    longint cycle;
    int left;
    begin_test();
    if (u_reference.num_queues <= DROP_QUEUE_B) begin
      fail($sformatf("bench: queue %0d needs more than %0d queues", DROP_QUEUE_B, u_reference.num_queues));
    end
    u_reference.strict_timing = 1;
    set_rates(16'h10, 16'h1F, 16'h1F, 16'h1F);
    axi_write(A_CAL_ENTRY, entry_of(DROP_QUEUE_A, -1, -1, -1));
    axi_write(A_CAL_ENTRY + 16'h4, entry_of(DROP_QUEUE_B, -1, -1, -1));

    // Page layout
    // Queue 6 first sends a frame of eight data flits in slots of the reset length. Its later frames then
    // start one bank further on, and the frame of nine has its header in bank 7, so its first data flit is
    // read from a new page, which leaves the read-ahead no spare cycle in an 8-cycle guard.
    void'(push(0, 0, DROP_QUEUE_A, 512));
    wait_sources_empty(200);
    wait_slot_start();
    axi_write(A_CAL_LENGTH, 2);
    axi_write(A_CAL_CONTROL, 1);
    run_slots(2);

    // Slot registers before the frames, so that the frame of fourteen is known to be too long as it arrives
    axi_write(A_SLOT_CYCLES, DROP_SLOT);
    axi_write(A_GUARD_CYCLES, DROP_GUARD);
    short_a[0] = push(0, 0, DROP_QUEUE_A, 128);
    short_a[1] = push(0, 0, DROP_QUEUE_A, 128);
    deferred = push(0, 0, DROP_QUEUE_A, 576);
    short_b = push(0, 0, DROP_QUEUE_B, 128);
    dropped = push(0, 0, DROP_QUEUE_B, 896);
    wait_sources_empty(200);
    axi_write(A_CAL_CONTROL, 1);
    wait_slot_start();
    if (!u_reference.slot_run || u_reference.slot_cycles != DROP_SLOT || u_reference.slot_index != 0) begin
      fail("bench: the calendar did not start at entry 0 with 19-cycle slots");
    end
    window = u_reference.slot_start + DROP_GUARD;
    u_reference.enforce_line_rate = 4'h1;

    // Three windows at ul0
    for (int w = 0; w < 3; w++) begin
      for (int l = 0; l <= DROP_WINDOW; l++) begin
        drop_sent[w][l] = 0;
      end
      wait_cycle(window + w * DROP_SLOT);
      for (int i = 0; i < DROP_WINDOW; i++) begin
        left = u_reference.window_left_at(u_reference.now, 0);
        if (left > 0 && left <= DROP_WINDOW) begin
          drop_sent[w][left] = ul_valid[0] && ul_ready[0];
        end
        cycles(1);
      end
    end
    u_reference.enforce_line_rate = 4'h0;

    // Every eligible cycle transfers a flit, and no other does
    last_due[0] = 8;
    last_due[1] = 10;
    last_due[2] = 3;
    for (int w = 0; w < 3; w++) begin
      for (int l = DROP_WINDOW; l >= 1; l--) begin
        cycle = window + w * DROP_SLOT + DROP_WINDOW - l;
        if (l >= last_due[w] && !drop_sent[w][l]) begin
          fail($sformatf("window %0d of ul0 (queue %0d): no flit transferred in cycle %0d (L %0d), where one is due",
                         w + 1, (w == 1) ? DROP_QUEUE_B : DROP_QUEUE_A, cycle, l));
        end else if (l < last_due[w] && drop_sent[w][l]) begin
          fail($sformatf("window %0d of ul0 (queue %0d): flit transferred in cycle %0d (L %0d), after the last due at L %0d",
                         w + 1, (w == 1) ? DROP_QUEUE_B : DROP_QUEUE_A, cycle, l, last_due[w]));
        end
      end
    end
    expect_sent_in(0, short_a[0], window, window, "queue 6 first frame at L 11");
    expect_sent_in(0, short_a[1], window + 2, window + 2, "queue 6 second frame at L 9");
    expect_sent_in(0, short_b, window + DROP_SLOT, window + DROP_SLOT, "queue 13 frame at L 11");
    expect_sent_in(0, deferred, window + 2 * DROP_SLOT, window + 2 * DROP_SLOT,
                   "queue 6 deferred frame at L 11 of its next window");
    frame = arrived_frame(0, dropped);
    if (frame < 0) begin
      fail("queue 13 frame of fourteen data flits: frame never arrived");
    end else if (u_reference.frame_state[frame] != u_reference.F_PENDING || u_reference.frame_sent[frame] != 0) begin
      fail($sformatf("%s was sent, although it is too long for the window", u_reference.frame_name(frame)));
    end

    // Counters, the frame of eight data flits included
    cycles(40);
    expect_read(queue_address(0, DROP_QUEUE_A, Q_DEFERRALS), 32'd1);
    expect_read(queue_address(0, DROP_QUEUE_A, Q_DROPS), 32'd0);
    expect_read(queue_address(0, DROP_QUEUE_A, Q_TRUNCATIONS), 32'd0);
    expect_read(queue_address(0, DROP_QUEUE_A, Q_FRAMES), 32'd4);
    expect_read(queue_address(0, DROP_QUEUE_B, Q_DEFERRALS), 32'd0);
    expect_read(queue_address(0, DROP_QUEUE_B, Q_DROPS), 32'd1);
    expect_read(queue_address(0, DROP_QUEUE_B, Q_TRUNCATIONS), 32'd0);
    expect_read(queue_address(0, DROP_QUEUE_B, Q_FRAMES), 32'd1);
    u_reference.resolve_all();
  endtask

  // TEST: ADMISSION, MALFORMED HEADERS, LONGEST FRAME
  task automatic test_admission();
    logic [511:0] flit;
    logic [31:0] value;
    int number;
    begin_test();
    u_reference.strict_timing = 1;
    axi_write(A_CAL_ENTRY, entry_of(3, 3, 3, 3));
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    configure_calendar(512, 16, 1, 0);
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin

      // Malformed at the downlink: length 63, length 9,217, and a stray data flit
      flit = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      flit[21:0] = {14'd63, 6'd3, k[1:0]};
      push_raw(k, flit, 1);
      push_raw(k, ~flit, 0);
      flit[21:0] = {14'd9217, 6'd3, k[1:0]};
      push_raw(k, flit, 1);
      push_raw(k, ~flit, 0);
      push_raw(k, flit, 0);
      void'(push(k, k, 3, 64));
      push_raw(k, ~flit, 0);

      // Malformed at the partition: queue out of range
      void'(push(k, k, 40 + 5 * k, 100));
      void'(push(k, k, 63, 64));

      // Fill queue 3 with the longest frames
      for (int i = 0; i < 15; i++) begin
        number = push(k, k, 3, 9216);
        u_reference.expect_outcome(k, number, i < 14 ? EXPECT_DELIVER : EXPECT_DROP);
      end
      number = push(k, k, 3, 64);
      u_reference.expect_outcome(k, number, EXPECT_DELIVER);
      number = push(k, k, 3, 1024);
      u_reference.expect_outcome(k, number, EXPECT_DROP);
      number = push(k, k, 3, 64);
      u_reference.expect_outcome(k, number, EXPECT_DELIVER);
    end
    hold_sources(0);
    wait_sources_empty(4000);
    cycles(200);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd1);
      expect_read(queue_address(p, 3, Q_FLITS), 32'd2036);
      expect_read(queue_address(p, 3, Q_DROPS), 32'd2);
      expect_read(port_address(p, P_MALFORMED), 32'd2);
      expect_read(A_DL_FRAMING + 16'(4 * p), 32'd6);
    end

    // One window of 496 cycles at one cycle per flit sends the 64-byte frame and three of 9,216 bytes
    wait_slot_start();
    axi_write(A_CAL_CONTROL, 1);
    wait_slot_start();
    axi_write(A_CAL_CONTROL, 0);
    wait_slot_start();
    cycles(100);
    for (int p = 0; p < 4; p++) begin
      expect_read(queue_address(p, 3, Q_FRAMES), 32'd4);
      expect_read(queue_address(p, 3, Q_BYTES), 32'd27712);
      expect_read(queue_address(p, 3, Q_DEFERRALS), 32'd1);
      expect_read(queue_address(p, 3, Q_FLITS), 32'd1599);
      axi_read(port_address(p, P_FREE_PAGES), value);
    end

    // A core reset empties the full partitions
    reset_core(8);
    wait_t0();
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd256);
      expect_read(queue_address(p, 3, Q_FLITS), 32'd0);
      expect_read(queue_address(p, 3, Q_FRAMES), 32'd0);
      expect_read(port_address(p, P_MALFORMED), 32'd0);
    end
    u_reference.resolve_all();
    store_fill();
    store_full();
    successive_pages();
    store_ends();
  endtask

  // The store filled until frames drop at their header. Downlink k feeds partition k alone at one flit a
  // cycle while the calendar is stopped, so every admission follows from the frames before it: a frame of
  // F data flits needs ceil((F + 1) / 8) free pages, and a queue's pages cover its flits from the first row
  // of its first page. Only whole frames drop, no downlink waits, and when every queue has drained each
  // queue that held a frame keeps one page.
  localparam int FILL_FLITS = 3000;
  localparam int FILL_SLOT = 300;

  task automatic store_fill();
    int stored [4][64];
    int drops [4][64];
    int free_pages [4];
    int used_queues [4];
    int number;
    int length;
    int flits;
    int offered;
    int queues;
    int q;
    real accept;
    queues = u_reference.num_queues;
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      for (int qq = 0; qq < 64; qq++) begin
        stored[k][qq] = 0;
        drops[k][qq] = 0;
      end
      free_pages[k] = 256;
      offered = 0;
      for (int i = 0; offered < FILL_FLITS; i++) begin
        q = (i * 7 + k) % queues;
        length = (i % 37 == 36) ? 9216 : 64 + $urandom % 1937;
        flits = (length + 63) / 64;
        number = push(k, k, q, length);
        offered += flits + 1;
        if (free_pages[k] >= (flits + 1 + 7) / 8) begin
          free_pages[k] += (stored[k][q] + 7) / 8;
          stored[k][q] += flits + 1;
          free_pages[k] -= (stored[k][q] + 7) / 8;
          u_reference.expect_outcome(k, number, EXPECT_DELIVER);
        end else begin
          drops[k][q]++;
          u_reference.expect_outcome(k, number, EXPECT_DROP);
        end
      end
      used_queues[k] = 0;
      for (int qq = 0; qq < queues; qq++) begin
        // A drained queue keeps its last page unless its last flit lay in bank 7
        if (stored[k][qq] % 8 != 0) begin
          used_queues[k]++;
        end
      end
      $display("NOTE partition %0d: %0d free pages expected after the fill", k, free_pages[k]);
    end
    clear_rate_counts();
    hold_sources(0);
    wait_sources_empty(FILL_FLITS + 1000);
    accept = lowest_accept();
    $display("FIGURE store_fill_accept_pct %0.2f", accept);
    if (accept < 100.0) begin
      fail($sformatf("downlinks accepted %0.2f%% of their flits while the partitions dropped frames", accept));
    end
    cycles(150);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), free_pages[p]);
    end
    for (int qq = 0; qq < queues; qq++) begin
      expect_read(queue_address(0, qq, Q_FLITS), stored[0][qq]);
      expect_read(queue_address(0, qq, Q_DROPS), drops[0][qq]);
    end
    for (int p = 1; p < 4; p++) begin
      expect_read(queue_address(p, p, Q_FLITS), stored[p][p]);
      expect_read(queue_address(p, p + 1, Q_DROPS), drops[p][p + 1]);
    end

    // Drain every queue, one slot each
    for (int e = 0; e < queues; e++) begin
      axi_write(A_CAL_ENTRY + 16'(4 * e), entry_of(e, e, e, e));
    end
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    configure_calendar(FILL_SLOT, 16, queues, 1);
    wait_drained(3 * queues * FILL_SLOT);
    cycles(150);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 256 - used_queues[p]);
    end
    u_reference.resolve_all();
  endtask

  // The store filled to its last page. Downlink k sends partition k 256 frames of seven data flits, one page
  // each with the header: 16 to queue 0, 224 to queue 2 and the last 16, in the highest pages, to queue 1. A
  // further frame finds no free page and drops. Queue 0 is drained, which frees its pages (its last flit
  // lay in bank 7), and takes 16 new frames while the store is full again. Queues 1 and 0 are then drained
  // and checked, and a core reset discards queue 2.
  localparam int FULL_BYTES = 448;
  localparam int FULL_SLOT = 160;
  localparam int CYCLED_FRAMES = 80;
  localparam int CYCLED_SLOT = 2000;

  function automatic void push_full(int k, int queue, int frames);
    int number;
    for (int i = 0; i < frames; i++) begin
      number = push(k, k, queue, FULL_BYTES);
      u_reference.expect_outcome(k, number, EXPECT_DELIVER);
    end
  endfunction

  task automatic store_full();
    int number;
    int waited;
    int stored;
    logic [31:0] value;
    reset_core(8);
    wait_t0();
    wait_slot_start();
    u_reference.strict_timing = 1;
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      push_full(k, 0, 16);
      push_full(k, 2, 224);
      push_full(k, 1, 16);
      number = push(k, k, 3, FULL_BYTES);
      u_reference.expect_outcome(k, number, EXPECT_DROP);
    end
    hold_sources(0);
    wait_sources_empty(3000);
    cycles(100);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd0);
      expect_read(queue_address(p, 3, Q_DROPS), 32'd1);
      expect_read(queue_address(p, 2, Q_FLITS), 32'd224 * 8);
    end

    // Queue 0 drains and refills while queues 1 and 2 hold the rest of the store
    axi_write(A_CAL_ENTRY, entry_of(0, 0, 0, 0));
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    configure_calendar(FULL_SLOT, 16, 1, 1);
    run_slots(1);
    cycles(50);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd16);
      expect_read(queue_address(p, 0, Q_FRAMES), 32'd16);
    end
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      push_full(k, 0, 16);
    end
    hold_sources(0);
    wait_sources_empty(400);
    cycles(100);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd0);
    end

    // Queues 1 and 0 drain whole, then a core reset empties queue 2
    axi_write(A_CAL_ENTRY, entry_of(1, 1, 1, 1));
    axi_write(A_CAL_ENTRY + 4, entry_of(0, 0, 0, 0));
    configure_calendar(FULL_SLOT, 16, 2, 1);
    run_slots(2);
    cycles(50);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd32);
      expect_read(queue_address(p, 1, Q_FRAMES), 32'd16);
      expect_read(queue_address(p, 0, Q_FRAMES), 32'd32);
    end
    u_reference.strict_timing = 0;

    // Queue 0 drains at about a third of line rate while ingress keeps the 32 free pages full, so that frames
    // of random length lay ends and middles of frames in every bank of those pages, page 255 among them, and
    // are read back from the store
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_RANDOM;
      ready_percent[u] = 30;
    end
    hold_sources(1);
    for (int i = 0; i < CYCLED_FRAMES; i++) begin
      for (int k = 0; k < 4; k++) begin
        void'(push(k, k, 0, 64 + $urandom % 1400));
      end
    end
    axi_write(A_CAL_ENTRY, entry_of(0, 0, 0, 0));
    configure_calendar(CYCLED_SLOT, 16, 1, 1);
    hold_sources(0);
    wait_sources_empty(20000);
    waited = 0;
    stored = 1;
    while (stored != 0 && waited < 100) begin
      cycles(100);
      stored = 0;
      for (int p = 0; p < 4; p++) begin
        axi_read(queue_address(p, 0, Q_FLITS), value);
        stored += int'(value);
      end
      waited++;
    end
    if (stored != 0) begin
      fail($sformatf("queue 0 still holds %0d flits after the drain at a third of line rate", stored));
    end
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
    end
    run_slots(1);
    reset_core(8);
    wait_t0();
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd256);
    end
  endtask

  // Page openings in successive cycles, on a store emptied by a core reset. Downlink k sends partition k
  // frames of queue 0 that end with a flit in bank 0, which opens a page, each followed at once by a frame of
  // queue 1, whose queue ends every frame in bank 7, so that its header opens the next page: 512 bytes
  // first, then 960 bytes (a header in bank 1 and 15 data flits) for queue 0, and 448 bytes for queue 1.
  // Forty pairs take 120 pages, and both queues are then drained and checked. Queue 0 keeps the page of its
  // last flit.
  localparam int PAIRS = 40;
  localparam int PAIRS_SLOT = 620;

  task automatic successive_pages();
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < PAIRS; i++) begin
        void'(push(k, k, 0, (i == 0) ? 512 : 960));
        void'(push(k, k, 1, 448));
      end
    end
    hold_sources(0);
    wait_sources_empty(2000);
    cycles(100);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd256 - 32'd120);
    end
    axi_write(A_CAL_ENTRY, entry_of(0, 0, 0, 0));
    axi_write(A_CAL_ENTRY + 4, entry_of(1, 1, 1, 1));
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    configure_calendar(PAIRS_SLOT, 16, 2, 1);
    run_slots(2);
    cycles(50);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd255);
      expect_read(queue_address(p, 0, Q_FRAMES), PAIRS);
      expect_read(queue_address(p, 1, Q_FRAMES), PAIRS);
    end
    u_reference.resolve_all();
  endtask

  // Frame ends at every place of a full store, read back from the store. After a core reset downlink k
  // sends partition k frames of two data flits for one queue while the calendar is stopped, led by one of
  // 2 + k mod 3 data flits, so that headers, middles and ends of frames take every third place of the
  // queue from a different start in each partition. The fill goes on until no page is free and the last
  // frames drop at their header. The queue covers every page, so between partitions every bank of every page
  // but the queue's last holds a frame end that is stored before its read. Each queue is then drained in one
  // window.
  localparam int ENDS_FLITS = 2080;
  localparam int ENDS_SLOT = 1600;

  task automatic store_ends();
    int queue [4];
    int stored [4];
    int drops [4];
    int number;
    int flits;
    int offered;
    reset_core(8);
    wait_t0();
    wait_slot_start();
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      queue[k] = $urandom % u_reference.num_queues;
      stored[k] = 0;
      drops[k] = 0;
      offered = 0;
      for (int i = 0; offered < ENDS_FLITS; i++) begin
        flits = (i == 0) ? 2 + k % 3 : 2;
        number = push(k, k, queue[k], 64 * (flits - 1) + 1 + $urandom % 64);
        offered += flits + 1;
        if (256 - (stored[k] + 7) / 8 >= (flits + 1 + 7) / 8) begin
          stored[k] += flits + 1;
          u_reference.expect_outcome(k, number, EXPECT_DELIVER);
        end else begin
          drops[k]++;
          u_reference.expect_outcome(k, number, EXPECT_DROP);
        end
      end
    end
    hold_sources(0);
    wait_sources_empty(ENDS_FLITS + 1000);
    cycles(100);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd0);
      expect_read(queue_address(p, queue[p], Q_FLITS), stored[p]);
      expect_read(queue_address(p, queue[p], Q_DROPS), drops[p]);
    end

    axi_write(A_CAL_ENTRY, entry_of(queue[0], queue[1], queue[2], queue[3]));
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    configure_calendar(ENDS_SLOT, 16, 1, 1);
    wait_drained(3 * ENDS_SLOT);
    cycles(150);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), (stored[p] % 8 == 0) ? 32'd256 : 32'd255);
      expect_read(queue_address(p, queue[p], Q_FLITS), 32'd0);
    end
    u_reference.resolve_all();
  endtask

  // COUNTERS OF EVERY QUEUE
  // Downlink k feeds partition k, and each queue of a round holds three frames: 4, 20 and 24 data flits.
  // Slots name the queues in turn, each three times, with windows of 24 cycles at one cycle per flit and
  // ul_ready low in the last ten. In its first window a queue sends the first frame and defers the second,
  // which needs 21 cycles with 20 left. In its second it starts the second frame, which the close truncates.
  // In its third it drops the third, too long for any window. So every queue counts one frame of 256 bytes,
  // one drop, one deferral and one truncation. The guard is long enough for a register write to complete
  // well before the next boundary.
  localparam int COUNTER_SLOT = 56;
  localparam int COUNTER_GUARD = 32;

  function automatic logic [31:0] counter_value(int kind);
    return (kind == Q_BYTES) ? 32'd256 : 32'd1;
  endfunction

  task automatic counter_round(int first_queue, int queues);
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      for (int q = first_queue; q < first_queue + queues; q++) begin
        void'(push(k, k, q, 256));
        void'(push(k, k, q, 1280));
        void'(push(k, k, q, 1536));
      end
    end
    for (int e = 0; e < queues; e++) begin
      axi_write(A_CAL_ENTRY + 16'(4 * e), entry_of(first_queue + e, first_queue + e, first_queue + e, first_queue + e));
    end
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    hold_sources(0);
    wait_sources_empty(2000);
    cycles(50);
    u_reference.strict_timing = 1;
    u_reference.enforce_line_rate = 4'hF;
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_WINDOW;
      ready_low_from[u] = 1;
      ready_low_to[u] = 10;
    end
    configure_calendar(COUNTER_SLOT, COUNTER_GUARD, queues, 1);
    run_slots(3 * queues);
    axi_write(A_SLOT_CYCLES, 512);
    wait_slot_start();
    cycles(40);
    u_reference.enforce_line_rate = 4'h0;
    u_reference.strict_timing = 0;
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_HIGH;
    end
  endtask

  // TEST: CORE RESET
  // Every counter of every queue, the malformed and the framing counters are nonzero before the first core
  // reset, and zero after it.
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] entry_value;
    logic [1:0] response;
    bit done;
    longint accepted;
    int queue;
    int queue_list [];
    begin_test();
    queue = $urandom % u_reference.num_queues;
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      push_raw(k, {16{$urandom}}, 0);
      void'(push(k, k, 40, 100));
    end
    counter_round(0, u_reference.num_queues);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_MALFORMED), 32'd1);
      expect_read(A_DL_FRAMING + 16'(4 * p), 32'd1);
      for (int kind = Q_FRAMES; kind <= Q_TRUNCATIONS; kind++) begin
        expect_read(queue_address(p, (4 * p + kind) % u_reference.num_queues, kind), counter_value(kind));
      end
    end
    axi_write(A_CAL_ENTRY, entry_of(queue, queue, queue, queue));
    axi_write(A_CAL_ENTRY + 4 * 200, 32'h0000_0000);
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    for (int k = 0; k < 4; k++) begin
      set_endless(k, 1, k, queue, 1500 + $urandom % 1000);
    end
    configure_calendar(200, 16, 1, 1);
    wait_slot_start();
    cycles(40 + $urandom % 40);

    // Downlink 1 waits between frames with a header offered through the reset
    set_endless(1, 0, 0, 0, 64);
    while (queued(1) > 0 || dl_valid[1]) begin
      cycles(1);
    end

    // Downlink 0 is inside a frame, with flits to spare, when the reset falls
    while (u_reference.dl_frame[0] < 0 ||
           u_reference.frame_flits[u_reference.dl_frame[0]] - u_reference.frame_got[u_reference.dl_frame[0]] < 24) begin
      cycles(1);
    end

    // A partition read in flight when the core reset starts completes with SLVERR
    accepted = u_axi.accepted_edge;
    fork
      begin
        logic [31:0] cut_value;
        logic [1:0] cut_response;
        bit cut_done;
        axi_access(0, queue_address(1, queue, Q_FRAMES), 32'h0, 4'hF, cut_value, cut_response, cut_done);
        if (!cut_done) begin
          fail("read in flight at the core reset never completed");
        end
      end
    join_none
    while (u_axi.accepted_edge == accepted) begin
      cycles(1);
    end
    cycles(1);
    rst_core_n = 0;
    void'(push(1, 1, queue, 64 + $urandom % 1000));
    set_endless(0, 0, 0, 0, 64);
    set_endless(2, 0, 0, 0, 64);
    set_endless(3, 0, 0, 0, 64);
    while (u_axi.busy) begin
      cycles(1);
    end

    // An access offered during the reset is taken in the first cycle it can be
    fork
      begin
        axi_access(0, port_address(2, P_PORT_INFO), 32'h0, 4'hF, value, response, done);
      end
    join_none
    cycles(10);
    rst_core_n = 1;
    wait_t0();
    while (u_axi.busy) begin
      cycles(1);
    end
    if (!u_axi.last_done) begin
      fail("read offered during the core reset did not complete");
    end
    axi_read(A_DL_FRAMING, value);
    $display("NOTE downlink 0 dropped %0d flits after the reset", value);
    if (value == 0) begin
      fail("downlink 0 resumed mid-frame after the reset without a framing drop");
    end
    expect_read(port_address(0, P_FREE_PAGES), 32'd256);
    expect_read(A_CAL_CONTROL, 32'd0);
    expect_read(A_SLOT_CYCLES, 32'd512);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_MALFORMED), 32'd0);
      for (int q = 0; q < u_reference.num_queues; q++) begin
        for (int kind = Q_FRAMES; kind <= Q_TRUNCATIONS; kind++) begin
          expect_read(queue_address(p, q, kind), 32'd0);
        end
      end
    end

    // A core reset aborts a partition BIST
    axi_write(port_address(3, P_BIST_CONTROL), 32'h1);
    cycles(100 + $urandom % 200);
    reset_core(4 + $urandom % 8);
    wait_t0();
    expect_read(port_address(3, P_BIST_STATUS), 32'h0);
    expect_read(port_address(3, P_FREE_PAGES), 32'd256);

    // A write first offered at the first clk_axi edge of a core reset
    entry_value = $urandom;
    reset_with_first_edge_access(0, 1, A_CAL_ENTRY + 4 * 201, entry_value, 6 + $urandom % 6);
    expect_read(A_CAL_ENTRY + 4 * 201, entry_value);

    // A write in flight when the core reset starts
    accepted = u_axi.accepted_edge;
    fork
      begin
        axi_access(1, A_CAL_ENTRY + 4 * 200, 32'h1234_5678, 4'hF, value, response, done);
      end
    join_none
    while (u_axi.accepted_edge == accepted) begin
      cycles(1);
    end
    cycles(1);
    reset_core(8);
    wait_t0();
    while (u_axi.busy) begin
      cycles(1);
    end
    axi_read(A_CAL_ENTRY + 4 * 200, value);
    $display("NOTE calendar entry 200 after the cut write: %h", value);

    // Traffic resumes
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    for (int k = 0; k < 4; k++) begin
      set_endless(k, 1, k, queue, 400 + $urandom % 600);
    end
    configure_calendar(200, 16, 1, 1);
    wait_slot_start();
    cycles(400);
    queue_list = '{queue};
    finish_traffic(4000, queue_list);
    traffic_through_reset(4 + $urandom % 12);
  endtask

  // TRAFFIC THROUGH A CORE RESET
  // The partitions leave reset after the top, so the crossbar meets each of them at its own release. Frames
  // and partition register writes are offered through the reset. No flit may be taken while the reset
  // holds, and every frame taken from the first cycle of dl_ready on must leave whole.
  task automatic traffic_through_reset(int reset_cycles);
    logic [31:0] value;
    int rates [4];
    int queue_low;
    int queue_list [];
    longint taken [4];
    longint first_taken [4];
    bit writes_done;
    queue_low = 1 + $urandom % (u_reference.num_queues - 4);
    for (int p = 0; p < 4; p++) begin
      rates[p] = 16'h10 + $urandom % 32;
    end
    hold_sources(1);
    @(negedge clk_core);
    rst_core_n = 0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 24; i++) begin
        void'(push(k, $urandom % 4, queue_low + $urandom % 4, 64 + $urandom % 200));
      end
    end

    // Offered only once the reset has acted, since flits taken before it are lost with the buffers
    cycles(8);
    hold_sources(0);
    writes_done = 0;
    fork
      begin
        for (int p = 0; p < 4; p++) begin
          axi_write(port_address(p, P_DRAIN_RATE), rates[p]);
        end
        writes_done = 1;
      end
    join_none
    cycles(reset_cycles);
    for (int k = 0; k < 4; k++) begin
      taken[k] = u_reference.dl_accepted[k];
      first_taken[k] = -1;
    end
    rst_core_n = 1;
    wait_t0();
    while (first_taken[0] < 0 || first_taken[1] < 0 || first_taken[2] < 0 || first_taken[3] < 0) begin
      for (int k = 0; k < 4; k++) begin
        if (first_taken[k] < 0 && u_reference.dl_accepted[k] != taken[k]) begin
          first_taken[k] = u_reference.last_dl_transfer_of[k] - u_reference.t0;
        end
      end
      if (u_reference.now > u_reference.t0 + 200) begin
        fail("a downlink took no flit in the 200 cycles after the core reset");
        break;
      end
      cycles(1);
    end
    $display("NOTE first flit taken after the core reset (test_mode %0d): cycle %0d, %0d, %0d and %0d from t0",
             test_mode, first_taken[0], first_taken[1], first_taken[2], first_taken[3]);
    if (first_taken[0] != 0) begin
      fail($sformatf("dl0 offered a flit at t0 but took its first %0d cycles later", first_taken[0]));
    end
    while (!writes_done && u_reference.now < u_reference.t0 + 2000) begin
      cycles(1);
    end
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_DRAIN_RATE), rates[p]);
    end
    expect_read(A_PORT_READY, 32'hF);

    // Every frame taken leaves whole
    queue_list = new[4];
    for (int e = 0; e < 4; e++) begin
      axi_write(A_CAL_ENTRY + 16'(4 * e), entry_of(queue_low + e, queue_low + e, queue_low + e, queue_low + e));
      queue_list[e] = queue_low + e;
    end
    configure_calendar(200, 16, 4, 1);
    finish_traffic(6000, queue_list);
  endtask

  // TEST: AXI RESET
  task automatic test_reset_axi();
    logic [31:0] value;
    logic [31:0] cut_value;
    logic [1:0] response;
    logic [1:0] cut_response;
    bit done;
    bit cut_done;
    longint accepted;
    int queue_list [];
    begin_test();
    axi_write(A_CAL_ENTRY, entry_of(1, 1, 1, 1));
    axi_write(A_CAL_ENTRY + 4, entry_of(2, 2, 2, 2));
    axi_write(A_CAL_ENTRY + 4 * 250, 32'h0);
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_RANDOM;
      ready_percent[u] = 80;
    end
    for (int k = 0; k < 4; k++) begin
      set_pace(k, 2);
    end
    start_random(1, 2, 1);
    configure_calendar(160, 16, 2, 1);
    wait_slot_start();
    cycles(300);

    // A partition counter read cut by the AXI reset, and a read waiting through it
    accepted = u_axi.accepted_edge;
    fork
      begin
        axi_access(0, queue_address(3, 1, Q_FRAMES), 32'h0, 4'hF, cut_value, cut_response, cut_done);
      end
    join_none
    while (u_axi.accepted_edge == accepted) begin
      cycles(1);
    end
    cycles(1);
    rst_axi_n = 0;
    while (u_axi.busy) begin
      cycles(1);
    end
    fork
      begin
        axi_access(0, A_ID, 32'h0, 4'hF, value, response, done);
      end
    join_none
    cycles(10);
    release_axi_reset();
    cycles(2);
    while (u_axi.busy) begin
      cycles(1);
    end
    if (!u_axi.last_done || u_axi.last_value !== 32'h564F5147 || u_axi.last_response !== 2'd0) begin
      fail($sformatf("first read after the AXI reset returned %h response %0d", u_axi.last_value,
                     u_axi.last_response));
    end

    // A calendar entry write cut by the AXI reset may or may not take effect
    accepted = u_axi.accepted_edge;
    fork
      begin
        axi_access(1, A_CAL_ENTRY + 4 * 250, 32'h1234_5678, 4'hF, value, response, done);
      end
    join_none
    while (u_axi.accepted_edge == accepted) begin
      cycles(1);
    end
    cycles(1);
    rst_axi_n = 0;
    cycles(10);
    rst_axi_n = 1;
    while (u_axi.busy) begin
      cycles(1);
    end
    axi_read(A_CAL_ENTRY + 4 * 250, value);
    $display("NOTE calendar entry 250 after the cut write: %h", value);

    // A read first offered at the first clk_axi edge in which an AXI reset holds the target
    reset_with_first_edge_access(1, 0, A_ID, 32'h564F5147, 10 + $urandom % 6);
    cycles(600);
    queue_list = '{1, 2};
    finish_traffic(8000, queue_list);
    test_mode_phase();
  endtask

  // TEST MODE
  // Capture mode with the test clocks at the core period: test_mode high, scan enables low, every scan group
  // and the AXI domain on their test clocks in phase, the functional clocks stopped. Each reset port then
  // reaches its domain without the synchronizer, so a release acts sooner than in func, and traffic,
  // registers and both resets otherwise behave as in func.
  task automatic test_mode_phase();
    logic [31:0] value;
    logic [31:0] entry_value;
    longint frames_before;
    int queue_list [];
    cycles(1);
    rst_core_n = 0;
    rst_axi_n = 0;
    cycles(8);
    test_mode = 1;
    cycles(8);
    begin_test();
    check_release_cycles();

    // Registers and traffic on the test clocks
    axi_write(A_CAL_ENTRY, entry_of(1, 2, 1, 2));
    axi_write(A_CAL_ENTRY + 4, entry_of(2, 1, 2, 1));
    set_rates(16'h10, 16'h14, 16'h18, 16'h1F);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_PORT_INFO), {7'h0, 9'd256, 8'h0, 8'(u_reference.num_queues)});
    end
    for (int u = 0; u < 4; u++) begin
      ready_mode[u] = READY_RANDOM;
      ready_percent[u] = 85;
    end
    start_random(1, 2, 1);
    configure_calendar(160, 16, 2, 1);
    wait_slot_start();
    cycles(400);

    // AXI reset alone in mid-traffic, then a read in the first cycle the target takes one
    wait_slot_start();
    cycles(20);
    rst_axi_n = 0;
    while (u_axi.busy) begin
      cycles(1);
    end
    cycles(6);
    release_axi_reset();
    axi_read(A_CAL_STATUS, value);
    axi_read(queue_address(2, 1, Q_FRAMES), value);
    check_release_cycles();
    cycles(300);

    // A write first offered at the first edge of an AXI reset
    entry_value = $urandom;
    reset_with_first_edge_access(1, 1, A_CAL_ENTRY + 4 * 201, entry_value, 6 + $urandom % 6);
    expect_read(A_CAL_ENTRY + 4 * 201, entry_value);
    cycles(100);

    // Core reset alone in mid-traffic with a read first offered at its first edge. The sources run at full rate
    // across its first three edges and then pause in mid-frame.
    for (int k = 0; k < 4; k++) begin
      set_pace(k, 1);
    end
    cycles(8);
    fork
      begin
        cycles(3);
        hold_sources(1);
      end
    join_none
    frames_before = u_reference.frame_count;
    reset_with_first_edge_access(0, 0, A_ID, 32'h564F5147, 6);
    core_release_cycles[1] = int'(u_reference.t0 - u_reference.core_rise);
    check_release_cycles();
    expect_read(A_CAL_CONTROL, 32'h0);

    // A header held by a paused source through the reset is taken at the release and its frame takes pages
    if (u_reference.frame_count == frames_before) begin
      for (int p = 0; p < 4; p++) begin
        expect_read(port_address(p, P_FREE_PAGES), 32'd256);
      end
    end else begin
      $display("NOTE free pages after the test-mode core reset not checked: %0d headers taken at the release",
               u_reference.frame_count - frames_before);
    end
    hold_sources(0);
    for (int k = 0; k < 4; k++) begin
      set_pace(k, 2);
    end
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    configure_calendar(160, 16, 2, 1);
    wait_slot_start();
    cycles(400);
    queue_list = '{1, 2};
    finish_traffic(8000, queue_list);
    traffic_through_reset(4 + $urandom % 12);
  endtask

  // The reset ports bypass the synchronizers in test mode
  function automatic void check_release_cycles();
    $display("NOTE reset release to ready: core %0d cycles in func, %0d in test mode; AXI %0d and %0d",
             core_release_cycles[0], core_release_cycles[1], axi_release_cycles[0], axi_release_cycles[1]);
    if (core_release_cycles[1] >= core_release_cycles[0]) begin
      fail($sformatf("core reset release took %0d cycles in test mode, %0d in func", core_release_cycles[1],
                     core_release_cycles[0]));
    end
    if (axi_release_cycles[1] > 0 && axi_release_cycles[1] >= axi_release_cycles[0]) begin
      fail($sformatf("AXI reset release took %0d cycles in test mode, %0d in func", axi_release_cycles[1],
                     axi_release_cycles[0]));
    end
  endfunction

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] write_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [1:0] response;
    bit write_first;
    int queue_list [];
    int entries [4];
    begin_test();

    // Reset values
    expect_read(A_PORT_READY, 32'hF);
    expect_read(A_CAL_CONTROL, 32'h0);
    expect_read(A_CAL_LENGTH, 32'd1);
    expect_read(A_SLOT_CYCLES, 32'd512);
    expect_read(A_GUARD_CYCLES, 32'd16);
    axi_read(A_CAL_STATUS, value);
    expect_read(A_BIST_STATUS, 32'h0);
    expect_read(A_BIST_FAIL_MAP, 32'h0);
    for (int k = 0; k < 4; k++) begin
      expect_read(A_DL_FRAMING + 16'(4 * k), 32'h0);
    end
    for (int p = 0; p < 4; p++) begin
      axi_read(port_address(p, P_PORT_INFO), value);
      expect_read(port_address(p, P_DRAIN_RATE), 32'h1F);
      expect_read(port_address(p, P_FREE_PAGES), 32'd256);
      expect_read(port_address(p, P_MALFORMED), 32'h0);
      expect_read(port_address(p, P_BIST_STATUS), 32'h0);
      expect_read(port_address(p, P_BIST_FAIL_MAP), 32'h0);
      expect_read(port_address(p, 'h01C), 32'h0);
      expect_read(port_address(p, 'h0FC), 32'h0);
      expect_read(port_address(p, 'hFFC), 32'h0);
      expect_read(queue_address(p, 31, Q_FLITS), 32'h0);
      expect_read(queue_address(p, 0, 6), 32'h0);
      expect_read(queue_address(p, 40, Q_FRAMES), 32'h0);
    end

    // Counters of every queue. Clearing a counter of queue 0 leaves the same counter of every other queue
    // and the next counter of queue 0, and clearing one of queue 1 leaves queue 0's, counted again. Then
    // every counter is cleared.
    counter_round(0, u_reference.num_queues);
    for (int kind = Q_FRAMES; kind <= Q_TRUNCATIONS; kind++) begin
      for (int p = 0; p < 4; p++) begin
        axi_write(queue_address(p, 0, kind), 32'h0);
        for (int q = 0; q < u_reference.num_queues; q++) begin
          expect_read(queue_address(p, q, kind), (q == 0) ? 32'h0 : counter_value(kind));
        end
        if (kind < Q_TRUNCATIONS) begin
          expect_read(queue_address(p, 0, kind + 1), counter_value(kind + 1));
        end
      end
    end
    counter_round(0, 1);
    for (int kind = Q_FRAMES; kind <= Q_TRUNCATIONS; kind++) begin
      for (int p = 0; p < 4; p++) begin
        axi_write(queue_address(p, 1, kind), 32'h0);
        expect_read(queue_address(p, 1, kind), 32'h0);
        expect_read(queue_address(p, 0, kind), counter_value(kind));
      end
    end

    // Every counter clears
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < u_reference.num_queues; q++) begin
        for (int kind = Q_FRAMES; kind <= Q_TRUNCATIONS; kind++) begin
          axi_write(queue_address(p, q, kind), 32'h0);
          expect_read(queue_address(p, q, kind), 32'h0);
        end
      end
    end

    // Stored values and limits, written just after a slot boundary
    wait_slot_start();
    axi_write(A_GUARD_CYCLES, 3);
    expect_read(A_GUARD_CYCLES, 32'd8);
    axi_write(A_GUARD_CYCLES, 32'h1FF);
    expect_read(A_GUARD_CYCLES, 32'hFF);
    axi_write(A_GUARD_CYCLES, 16);
    axi_write(A_CAL_LENGTH, 0);
    expect_read(A_CAL_LENGTH, 32'd256);
    axi_write(A_CAL_LENGTH, 300);
    expect_read(A_CAL_LENGTH, 32'd256);
    axi_write(A_CAL_LENGTH + 3, 32'hFFFF_FE05);
    expect_read(A_CAL_LENGTH + 1, 32'd5);
    axi_write(A_SLOT_CYCLES, 32'h0001_0064);
    expect_read(A_SLOT_CYCLES, 32'h64);
    axi_write(A_ID, 32'h0);
    expect_read(A_ID, 32'h564F5147);
    axi_write(A_BIST_STATUS, 32'hFFFF_FFFF);
    expect_read(A_BIST_STATUS, 32'h0);
    for (int p = 0; p < 4; p++) begin
      axi_write(port_address(p, P_DRAIN_RATE), 32'h05);
      expect_read(port_address(p, P_DRAIN_RATE), 32'h10);
      axi_write(port_address(p, P_DRAIN_RATE), 32'h1AB);
      expect_read(port_address(p, P_DRAIN_RATE), 32'hAB);
      axi_write_strobes(port_address(p, P_DRAIN_RATE), 32'h22, 4'b0111, response);
      expect_read(port_address(p, P_DRAIN_RATE), 32'hAB);
      axi_write(port_address(p, P_FREE_PAGES), 32'h0);
      axi_write(port_address(p, P_PORT_INFO), 32'h0);
    end
    for (int e = 0; e < 256; e += 51) begin
      write_value = $urandom;
      axi_write(A_CAL_ENTRY + 16'(4 * e), write_value);
      expect_read(A_CAL_ENTRY + 16'(4 * e), write_value);
    end
    axi_write_strobes(A_CAL_ENTRY + 16'd4, 32'h1111_1111, 4'b0000, response);
    axi_read(A_CAL_ENTRY + 16'd4, value);

    // Write data ahead of its address
    u_axi.write_data_first(A_CAL_ENTRY + 16'd12, 32'h0BAD_F00D, 5, response, write_first);
    if (!write_first || response !== 2'd0) begin
      fail($sformatf("write with its data ahead of the address: done %0d response %0d", write_first, response));
    end
    expect_read(A_CAL_ENTRY + 16'd12, 32'h0BAD_F00D);

    // DECERR and SLVERR
    expect_response(16'h000C, 0, 4'hF, 2'd3);
    expect_response(16'h0024, 0, 4'hF, 2'd3);
    expect_response(16'h002C, 1, 4'hF, 2'd3);
    expect_response(16'h004C, 0, 4'hF, 2'd3);
    expect_response(16'h0FFC, 1, 4'hF, 2'd3);
    expect_response(16'h1400, 0, 4'hF, 2'd3);
    expect_response(16'h3FFC, 1, 4'hF, 2'd3);
    expect_response(16'h8000, 0, 4'hF, 2'd3);
    expect_response(16'hFFFC, 1, 4'hF, 2'd3);
    expect_response(port_address(2, P_MALFORMED), 1, 4'b1110, 2'd2);
    expect_response(A_CAL_ENTRY + 16'd8, 1, 4'b0001, 2'd2);
    expect_response(16'h000C, 1, 4'b0011, 2'd3);
    expect_response(16'h2000, 1, 4'b1110, 2'd3);
    expect_response(16'h8000, 1, 4'b0000, 2'd3);

    // A write and a read offered together: the write goes first
    u_axi.write_with_read(A_CAL_ENTRY + 16'd36, 32'hCAFE_0009, A_CAL_ENTRY + 16'd36, write_response, value,
                          read_response, write_first);
    if (!write_first || value !== 32'hCAFE_0009) begin
      fail($sformatf("write and read offered together: write first %0d, read %h", write_first, value));
    end

    // AXI writes meeting the sequencer's reads of entry 1, observed through uplinks 0 and 1
    axi_write(A_CAL_ENTRY, entry_of(2, 4, 1, -1));
    entries[0] = entry_of(2, 4, 1, -1);
    entries[1] = entry_of(3, 3, 1, -1);
    axi_write(A_CAL_ENTRY + 4, entries[0]);
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    configure_calendar(100, 16, 2, 1);
    set_endless(0, 1, 0, 2, 1024);
    set_endless(1, 1, 0, 3, 1024);
    set_endless(2, 1, 1, 3, 1024);
    set_endless(3, 1, 1, 4, 1024);
    for (int i = 0; i < 24; i++) begin
      cycles(20 + $urandom % 40);
      axi_write(A_CAL_ENTRY + 4, entries[i % 2]);
      axi_read(A_CAL_STATUS, value);
    end
    axi_write(A_CAL_ENTRY + 4, entries[1]);
    for (int k = 0; k < 4; k++) begin
      set_endless(k, 0, 0, 0, 64);
    end

    // Counter clears against frames counted on uplink 2
    set_endless(2, 1, 2, 1, 64);
    for (int i = 0; i < 12; i++) begin
      cycles($urandom % 30);
      axi_write(queue_address(2, 1, Q_FRAMES), 32'h0);
      cycles($urandom % 30);
      axi_read(queue_address(2, 1, Q_FRAMES), value);
      axi_write(queue_address(2, 1, Q_BYTES), 32'h0);
      axi_read(queue_address(2, 1, Q_BYTES), value);
    end
    set_endless(2, 0, 0, 0, 64);
    wait_sources_empty(2000);

    // Framing and malformed counters, and their clears
    for (int k = 0; k < 4; k++) begin
      push_raw(k, {16{$urandom}}, 0);
      push_raw(k, {16{$urandom}}, 0);
      void'(push(k, 2, 50, 200));
    end
    wait_sources_empty(400);
    cycles(100);
    for (int k = 0; k < 4; k++) begin
      expect_read(A_DL_FRAMING + 16'(4 * k), 32'd2);
    end
    cycles(300);
    expect_read(port_address(2, P_MALFORMED), 32'd4);
    axi_write(A_DL_FRAMING + 16'd4, 32'h0);
    expect_read(A_DL_FRAMING + 16'd4, 32'd0);
    axi_write(port_address(2, P_MALFORMED), 32'h0);
    expect_read(port_address(2, P_MALFORMED), 32'd0);
    wait_drained(4000);

    // Calendar length and an entry rewritten while the calendar runs
    length_in_run();

    // Counter clears of queue 5 against truncations and drops of queue 4, on all four uplinks
    counter_clear_sweep();

    // Slots shorter than the guard plus two: a window of two cycles carries one 64-byte frame
    axi_write(A_CAL_ENTRY + 16'd8, entry_of(-1, -1, -1, 6));
    hold_sources(1);
    for (int i = 0; i < 30; i++) begin
      void'(push(3, 3, 6, 64));
    end
    hold_sources(0);
    wait_sources_empty(400);
    cycles(100);
    wait_slot_start();
    axi_write(A_CAL_ENTRY, entry_of(-1, -1, -1, 6));
    wait_slot_start();
    axi_write(A_CAL_LENGTH, 1);
    axi_write(A_GUARD_CYCLES, 8);
    axi_write(A_SLOT_CYCLES, 5);
    expect_read(A_SLOT_CYCLES, 32'd5);
    u_reference.strict_timing = 1;
    wait_slot_start();
    wait_slot_start();
    u_reference.enforce_line_rate = 4'h8;
    wait_drained(1000);
    u_reference.enforce_line_rate = 4'h0;
    u_reference.strict_timing = 0;
    queue_list = '{1, 3, 4, 6};
    finish_traffic(4000, queue_list);
  endtask

  // Entries 0 to 3 each open one uplink, entry 4 uplinks 0 and 2 and entry 5 uplinks 1 and 3, so the uplinks
  // that send show each slot's entry. Each CAL_LENGTH is written in a slot whose next step wraps under one of
  // the two lengths and not the other, so a length used a boundary early moves a slot to another uplink. The
  // shrink from 6 to 2 also needs entry 4 to be followed by entry 0. Entry 1 is rewritten late in the slot
  // before the one that reads it. Late writes start RUN_LATE cycles before a boundary, the nearest that the
  // model's margin for calendar writes allows.
  localparam int RUN_QUEUE = 9;
  localparam int RUN_LATE = 48;
  localparam int RUN_SLOTS = 24;

  task automatic late_in_slot();
    wait_cycle(u_reference.next_boundary - RUN_LATE);
  endtask

  task automatic length_in_run();
    int frames [4];
    longint first_slot;
    logic [31:0] value;
    frames = '{150, 50, 90, 90};

    // Frames wait while the entries in use name other queues
    hold_sources(1);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < frames[k]; i++) begin
        void'(push(k, k, RUN_QUEUE + k, 512));
      end
    end
    hold_sources(0);
    wait_sources_empty(3000);

    // Entry 0 alone from the second boundary on
    wait_slot_start();
    axi_write(A_CAL_LENGTH, 1);
    axi_write(A_CAL_ENTRY, entry_of(RUN_QUEUE, -1, -1, -1));
    axi_write(A_CAL_ENTRY + 16'd4, entry_of(-1, RUN_QUEUE + 1, -1, -1));
    axi_write(A_CAL_ENTRY + 16'd8, entry_of(-1, -1, RUN_QUEUE + 2, -1));
    axi_write(A_CAL_ENTRY + 16'd12, entry_of(-1, -1, -1, RUN_QUEUE + 3));
    axi_write(A_CAL_ENTRY + 16'd16, entry_of(RUN_QUEUE, -1, RUN_QUEUE + 2, -1));
    axi_write(A_CAL_ENTRY + 16'd20, entry_of(-1, RUN_QUEUE + 1, -1, RUN_QUEUE + 3));
    wait_slot_start();
    wait_slot_start();
    wait_slot_start();
    u_reference.strict_timing = 1;
    u_reference.enforce_line_rate = 4'hF;

    // Entries 0 0 1 2 0 1 2 0 1 2 0 1 2 3 4 5 0 1 2 3 4 0 1 0, entry 1 opening uplink 3 from slot 8
    first_slot = u_reference.slot_count;
    for (int s = 0; s < RUN_SLOTS; s++) begin
      case (s)
        0: begin
          axi_write(A_CAL_LENGTH, 3);
          $display("NOTE CAL_LENGTH 3 written %0d cycles after the boundary", u_reference.config_write_done -
                   u_reference.slot_start);
        end
        6: begin
          late_in_slot();
          axi_write(A_CAL_ENTRY + 16'd4, entry_of(-1, -1, -1, RUN_QUEUE + 3));
          $display("NOTE entry 1 written %0d cycles before the boundary", u_reference.next_boundary -
                   u_reference.entry_write_done[1]);
        end
        9, 19: begin
          late_in_slot();
          axi_write(A_CAL_LENGTH, (s == 9) ? 6 : 2);
          $display("NOTE CAL_LENGTH %0d written %0d cycles before the boundary", (s == 9) ? 6 : 2,
                   u_reference.next_boundary - u_reference.config_write_done);
        end
        default: begin
          late_in_slot();
          axi_read(A_CAL_STATUS, value);
        end
      endcase
      while (u_reference.slot_count < first_slot + s + 1) begin
        cycles(1);
      end
    end
    u_reference.enforce_line_rate = 4'h0;

    // Every uplink drains
    axi_write(A_CAL_ENTRY, entry_of(RUN_QUEUE, RUN_QUEUE + 1, RUN_QUEUE + 2, RUN_QUEUE + 3));
    wait_drained(4000);
    u_reference.strict_timing = 0;
  endtask

  // Slots of 61 cycles with a guard of 24 give windows of 37. An uplink that truncates takes one 512-byte frame
  // a slot and has ready low in all but the first two window cycles, and one that drops gets 3840-byte frames,
  // too long for the window. A clear of queue 5 must leave queue 4's count alone in every cycle. The clears of
  // step j fall 2j cycles later in the slot pair than those of step 0, so over 61 steps they meet every cycle
  // of the slot on both phases of the AXI clock, wherever the counted event lies. The second pass swaps the
  // roles, so that every partition counts both.
  localparam int SWEEP_SLOT = 61;
  localparam int SWEEP_GUARD = 24;
  localparam int SWEEP_FRAMES = 130;

  task automatic counter_clear_sweep();
    logic [31:0] value;
    logic [31:0] flits;
    longint start;
    int waited;
    bit truncating;
    for (int p = 0; p < 4; p++) begin
      axi_write(queue_address(p, 4, Q_DROPS), 32'h0);
      axi_write(queue_address(p, 4, Q_TRUNCATIONS), 32'h0);
    end
    wait_slot_start();
    axi_write(A_CAL_ENTRY, entry_of(4, 4, 4, 4));
    wait_slot_start();
    axi_write(A_CAL_LENGTH, 1);
    axi_write(A_GUARD_CYCLES, SWEEP_GUARD);
    axi_write(A_SLOT_CYCLES, SWEEP_SLOT);
    wait_slot_start();
    wait_slot_start();
    wait_slot_start();

    for (int pass = 0; pass < 2; pass++) begin
      for (int u = 0; u < 4; u++) begin
        truncating = (u + pass) % 2 == 0;
        ready_mode[u] = truncating ? READY_WINDOW : READY_HIGH;
        ready_low_from[u] = 1;
        ready_low_to[u] = SWEEP_SLOT - SWEEP_GUARD - 2;
      end
      hold_sources(1);
      for (int i = 0; i < SWEEP_FRAMES; i++) begin
        for (int k = 0; k < 4; k++) begin
          void'(push(k, k, 4, ((k + pass) % 2 == 0) ? 512 : 3840));
        end
      end
      hold_sources(0);

      // Clears
      start = u_reference.now + 20;
      for (int j = 0; j < SWEEP_SLOT; j++) begin
        wait_cycle(start + longint'(j) * (2 * SWEEP_SLOT + 2));
        for (int p = 0; p < 4; p++) begin
          axi_write(queue_address(p, 5, ((p + pass) % 2 == 0) ? Q_TRUNCATIONS : Q_DROPS), 32'h0);
        end
      end

      // Every frame truncated or dropped
      wait_sources_empty(20000);
      wait_drained(20000);
      waited = 0;
      value = 32'h1;
      while (value != 32'h0 && waited < 200) begin
        cycles(50);
        value = 32'h0;
        for (int p = 0; p < 4; p++) begin
          axi_read(queue_address(p, 4, Q_FLITS), flits);
          value |= flits;
        end
        waited++;
      end
      for (int u = 0; u < 4; u++) begin
        ready_mode[u] = READY_HIGH;
      end
      u_reference.resolve_all();
      for (int p = 0; p < 4; p++) begin
        wait_cycle(u_reference.pressure_until[p]);
      end
    end

    // Each counted once
    for (int p = 0; p < 4; p++) begin
      axi_read(queue_address(p, 4, Q_TRUNCATIONS), value);
      if (value !== 32'(SWEEP_FRAMES)) begin
        fail($sformatf("TRUNCATIONS of partition %0d queue 4 reads %0d after %0d truncations, with that of queue 5 cleared in every cycle of the slot",
                       p, value, SWEEP_FRAMES));
      end
      axi_read(queue_address(p, 4, Q_DROPS), value);
      if (value !== 32'(SWEEP_FRAMES)) begin
        fail($sformatf("DROPS of partition %0d queue 4 reads %0d after %0d frames too long for the window, with that of queue 5 cleared in every cycle of the slot",
                       p, value, SWEEP_FRAMES));
      end
    end
    wait_slot_start();
    axi_write(A_SLOT_CYCLES, 100);
    wait_slot_start();
    wait_slot_start();
  endtask

  // TEST: MEMORY BIST IN MID-TRAFFIC
  // Every unit runs its BIST. Partitions 0, 1 and 3 and downlink buffers 0, 2 and 3 start while all four
  // downlinks send to all four uplinks, so that the downlink buffers hold frames, and downlink buffer 1
  // runs under that traffic with its status read while it runs. Partition 2 starts after the calendar's
  // slot below. Queue 7 of partition 0, which no slot serves, holds frames stored long before, which must
  // be discarded without a count. A run makes 20 accesses to every row, so no unit may report done sooner
  // than that many cycles after its start was written.
  localparam int BIST_UNITS = 9;
  localparam int BIST_CALENDAR = 8;

  longint bist_start [BIST_UNITS];
  longint bist_seen [BIST_UNITS];

  function automatic string bist_unit_name(int unit);
    if (unit < 4) begin
      return $sformatf("partition %0d", unit);
    end
    if (unit < 8) begin
      return $sformatf("downlink buffer %0d", unit - 4);
    end
    return "the calendar memory";
  endfunction

  function automatic longint bist_cycles(int unit);
    if (unit < 4) begin
      return 20 * 256;
    end
    if (unit < 8) begin
      return 20 * 64;
    end
    return 20 * 256 + 256;
  endfunction

  task automatic start_bist(int unit);
    bist_start[unit] = u_reference.now;
    bist_seen[unit] = -1;
    if (unit < 4) begin
      axi_write(port_address(unit, P_BIST_CONTROL), 32'h1);
    end else if (unit < 8) begin
      axi_write(A_BIST_CONTROL, 32'(1 << (unit - 4)));
    end else begin
      axi_write(A_BIST_CONTROL, 32'h10);
    end
  endtask

  // Reads every status and returns 1 while any unit runs. A unit is noted when it first reads done and not
  // busy. Done before a run's accesses could have been made fails, busy or not, because it reports the run
  // started last.
  task automatic poll_bist(output bit running);
    logic [31:0] global_value;
    logic [31:0] port_value;
    longint global_time;
    longint read_time;
    bit busy;
    bit done;
    running = 0;
    axi_read(A_BIST_STATUS, global_value);
    global_time = u_reference.now;
    for (int unit = 0; unit < BIST_UNITS; unit++) begin
      if (unit < 4) begin
        axi_read(port_address(unit, P_BIST_STATUS), port_value);
        read_time = u_reference.now;
        busy = port_value[0];
        done = port_value[1];
      end else begin
        read_time = global_time;
        busy = global_value[unit - 4];
        done = global_value[8 + unit - 4];
      end
      running |= busy;
      if (bist_start[unit] < 0 || bist_seen[unit] >= 0 || !done) begin
        continue;
      end
      if (read_time - bist_start[unit] < bist_cycles(unit)) begin
        fail($sformatf("BIST of %s reads done (busy %0d) %0d cycles after its start, the run needs %0d",
                       bist_unit_name(unit), busy, read_time - bist_start[unit], bist_cycles(unit)));
        bist_seen[unit] = read_time;
      end else if (!busy) begin
        bist_seen[unit] = read_time;
        $display("NOTE BIST of %s read done %0d cycles after its start", bist_unit_name(unit),
                 bist_seen[unit] - bist_start[unit]);
        if (bist_seen[unit] - bist_start[unit] > 2 * bist_cycles(unit) + 2000) begin
          fail($sformatf("BIST of %s took %0d cycles", bist_unit_name(unit), bist_seen[unit] - bist_start[unit]));
        end
      end
    end
  endtask

  // Downlink buffer 1 again. Downlinks 0 and 3 keep uplink 2 busy, so a frame of downlink 1 for uplink 2
  // waits in the buffer, and the start is written while a long frame for uplink 3 still arrives, so the run
  // waits for that frame's end. The status must not show the earlier run's done, and neither frame may
  // leave the buffer afterwards.
  task automatic held_frame_bist();
    int waited;
    bit running;
    set_endless(0, 1, 2, 1, 1024);
    set_endless(3, 1, 2, 1, 1024);
    cycles(100);
    void'(push(1, 2, 1, 640));
    void'(push(1, 3, 1, 9216));
    waited = 0;
    while (!(u_reference.dl_frame[1] >= 0 && u_reference.frame_flits[u_reference.dl_frame[1]] == 144 &&
             u_reference.frame_got[u_reference.dl_frame[1]] >= 8) && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (waited >= 400) begin
      fail("bench: the long frame of downlink 1 never arrived");
    end
    start_bist(5);
    poll_bist(running);
    waited = 0;
    while (bist_seen[5] < 0 && waited < 4000) begin
      cycles(100);
      waited += 100;
      poll_bist(running);
    end
    if (bist_seen[5] < 0) begin
      fail("BIST of downlink buffer 1 never read done after its restart");
    end
    set_endless(0, 0, 0, 0, 64);
    set_endless(3, 0, 0, 0, 64);
    wait_sources_empty(2000);
    wait_drained(4000);
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int number;
    longint slot_begin;
    int waited;
    int queue_list [];
    bit running;
    begin_test();
    for (int unit = 0; unit < BIST_UNITS; unit++) begin
      bist_start[unit] = -1;
      bist_seen[unit] = -1;
    end
    axi_write(A_CAL_ENTRY, entry_of(1, 1, 1, 1));
    axi_write(A_CAL_ENTRY + 4, 32'h0);
    set_rates(16'h10, 16'h10, 16'h10, 16'h10);
    for (int i = 0; i < 8; i++) begin
      void'(push(3, 0, 7, 200 + 50 * i));
    end
    configure_calendar(128, 16, 2, 1);
    wait_sources_empty(400);
    start_random(1, 1, 1);
    wait_slot_start();
    cycles(300);

    // Partitions 0 and 1 start while a frame is open at uplink 1, partition 3 next, downlink buffer 2 while
    // its input is in the middle of a frame, then downlink buffers 0 and 3; a second start is ignored
    waited = 0;
    while (u_reference.open_frame[1] < 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    start_bist(1);
    start_bist(0);
    start_bist(3);
    waited = 0;
    while (!(u_reference.dl_frame[2] >= 0 && u_reference.frame_got[u_reference.dl_frame[2]] >= 5 &&
             u_reference.frame_flits[u_reference.dl_frame[2]] -
             u_reference.frame_got[u_reference.dl_frame[2]] >= 20) && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 4000) begin
      fail("bench: downlink 2 never in the middle of a long frame");
    end
    $display("NOTE downlink buffer 2 BIST requested %0d flits into a frame of %0d",
             u_reference.frame_got[u_reference.dl_frame[2]], u_reference.frame_flits[u_reference.dl_frame[2]]);
    start_bist(6);
    cycles(100);
    axi_write(port_address(1, P_BIST_CONTROL), 32'h1);
    start_bist(4);
    start_bist(7);
    cycles(100);

    // Downlink buffer 1 under traffic, its status read while it runs
    start_bist(5);
    for (int i = 0; i < 12; i++) begin
      cycles(100);
      poll_bist(running);
    end
    traffic_on = 0;
    wait_sources_empty(2000);

    // The calendar BIST starts at the beginning of a slot that sends a frame waiting in queue 1 of partition
    // 2. The slot finishes from its stored entry, the sequencer then stops, and while the test runs the
    // entries read zero and ignore writes.
    wait_drained(4000);
    wait_slot_start();
    while (u_reference.slot_index != 1) begin
      wait_slot_start();
    end
    number = push(3, 2, 1, 640);
    wait_slot_start();
    start_bist(BIST_CALENDAR);
    slot_begin = u_reference.slot_start;
    wait_cycle(slot_begin + 128 + 40);
    expect_sent_in(3, number, slot_begin + 16, slot_begin + 127, "frame in the slot that started the calendar BIST");
    start_bist(2);
    axi_read(A_CAL_ENTRY + 16'd4, value);
    axi_write(A_CAL_ENTRY + 16'd8, 32'h8181_8181);
    axi_read(A_CAL_ENTRY + 16'd8, value);
    waited = 0;
    do begin
      cycles(64);
      waited += 64;
      poll_bist(running);
    end while (running && waited < 8000);
    for (int unit = 0; unit < BIST_UNITS; unit++) begin
      if (bist_seen[unit] < 0) begin
        fail($sformatf("BIST of %s never read done", bist_unit_name(unit)));
      end
    end
    expect_read(A_BIST_STATUS, 32'h0000_1F00);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_BIST_STATUS), 32'h2);
      expect_read(port_address(p, P_BIST_FAIL_MAP), 32'h0);
    end
    expect_read(A_BIST_FAIL_MAP, 32'h0);
    expect_read(A_CAL_CONTROL, 32'h0);
    expect_read(A_CAL_ENTRY, 32'h0);
    expect_read(A_CAL_ENTRY + 16'd8, 32'h0);
    expect_read(A_CAL_ENTRY + 4 * 255, 32'h0);
    expect_read(A_CAL_STATUS, 32'h0);
    cycles(200);
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREE_PAGES), 32'd256);
    end
    expect_read(queue_address(0, 7, Q_FLITS), 32'd0);
    expect_read(queue_address(0, 7, Q_DROPS), 32'd0);

    // Traffic resumes through the tested units
    axi_write(A_CAL_ENTRY, entry_of(1, 1, 1, 1));
    axi_write(A_CAL_ENTRY + 4, entry_of(1, 1, 1, 1));
    for (int k = 0; k < 4; k++) begin
      set_pace(k, 1);
    end
    configure_calendar(128, 16, 2, 1);
    wait_slot_start();
    held_frame_bist();
    start_random(1, 1, 1);
    cycles(400);
    queue_list = '{1, 7};
    finish_traffic(6000, queue_list);
  endtask

  function automatic string room_text(int k);
    return (u_reference.room_bound_low[k] >= 1000000) ? "never low" : $sformatf("%0d", u_reference.room_bound_low[k]);
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    traffic_on = 0;
    $display("NOTE test %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "line_rate": test_line_rate();
      "ready_random": test_ready_random();
      "incast": test_incast();
      "slot_close": test_slot_close();
      "truncation": test_truncation();
      "admission": test_admission();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "registers": test_registers();
      "bist": test_bist();
      "held_first": test_held_first();
      "line_rate_queues": test_line_rate_queues();
      "slot_after_drop": test_slot_after_drop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finished = 1;
    $display("FIGURE cycles %0d", u_reference.now);
    $display("NOTE %0d frames, %0d AXI reads, %0d AXI writes, %0d reads unchecked while busy",
             u_reference.frame_count, u_reference.axi_reads, u_reference.axi_writes, u_reference.unchecked_reads);
    $display("NOTE lowest bound on the flits held with dl_ready low for room: %s, %s, %s and %s",
             room_text(0), room_text(1), room_text(2), room_text(3));
    $display("NOTE frame hash %h payload hash %h", u_reference.frame_hash, u_reference.payload_hash);
    $display("NOTE edges in reset with valid high: %s", u_reference.reset_offer_text());
    for (int u = 0; u < 4; u++) begin
      $display("NOTE ul%0d delivered %0d frames", u, u_reference.delivered[u].size());
    end
    // A failed run ends with a non-zero exit status in every simulator, not only with its verdict line
    if (u_reference.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", u_reference.errors);
      $fatal(1, "test %s seed %0d failed with %0d errors", test_name, seed, u_reference.errors);
    end
  end

endmodule
