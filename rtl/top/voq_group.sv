// Four-uplink VOQ port group: downlink buffers, crossbar, calendar, registers and four partitions.
module voq_group
  import voq_pkg::*;
(
  input  logic clk_core,
  input  logic clk_axi,
  input  logic rst_core_n,
  input  logic rst_axi_n,
  input  logic dl0_valid,
  output logic dl0_ready,
  input  logic [FLIT_BITS-1:0] dl0_data,
  input  logic dl0_head,
  input  logic dl1_valid,
  output logic dl1_ready,
  input  logic [FLIT_BITS-1:0] dl1_data,
  input  logic dl1_head,
  input  logic dl2_valid,
  output logic dl2_ready,
  input  logic [FLIT_BITS-1:0] dl2_data,
  input  logic dl2_head,
  input  logic dl3_valid,
  output logic dl3_ready,
  input  logic [FLIT_BITS-1:0] dl3_data,
  input  logic dl3_head,
  output logic ul0_valid,
  input  logic ul0_ready,
  output logic [FLIT_BITS-1:0] ul0_data,
  output logic ul0_sop,
  output logic ul0_eop,
  output logic [5:0] ul0_empty,
  output logic ul0_stomp,
  output logic ul1_valid,
  input  logic ul1_ready,
  output logic [FLIT_BITS-1:0] ul1_data,
  output logic ul1_sop,
  output logic ul1_eop,
  output logic [5:0] ul1_empty,
  output logic ul1_stomp,
  output logic ul2_valid,
  input  logic ul2_ready,
  output logic [FLIT_BITS-1:0] ul2_data,
  output logic ul2_sop,
  output logic ul2_eop,
  output logic [5:0] ul2_empty,
  output logic ul2_stomp,
  output logic ul3_valid,
  input  logic ul3_ready,
  output logic [FLIT_BITS-1:0] ul3_data,
  output logic ul3_sop,
  output logic ul3_eop,
  output logic [5:0] ul3_empty,
  output logic ul3_stomp,
  input  logic ring_in_valid,
  input  logic [FLIT_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [FLIT_BITS-1:0] ring_out_data,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  input  logic test_mode,
  input  logic test_clk0,
  input  logic test_clk1,
  input  logic test_clk2,
  input  logic test_clk3,
  input  logic test_clk4,
  input  logic scan_en0,
  input  logic scan_en1,
  input  logic scan_en2,
  input  logic scan_en3,
  input  logic scan_en4,
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  output logic [ALL_SCAN_CHAINS-1:0] scan_out
);

  // CLOCK ROOT
  // Scan group k (0 to 3) is partition k, group 4 is the top's core logic.
  logic [NUM_UPLINKS-1:0] test_clk_port;
  logic [NUM_UPLINKS-1:0] port_clock;
  logic top_clock;
  logic axi_clock;

  assign test_clk_port = {test_clk3, test_clk2, test_clk1, test_clk0};

  for (genvar port = 0; port < NUM_UPLINKS; port++) begin : g_port_clock
    clock_mux u_clock_mux (
      .clk0(clk_core),
      .clk1(test_clk_port[port]),
      .select(test_mode),
      .clk_out(port_clock[port])
    );
  end

  clock_mux u_clock_mux_top (
    .clk0(clk_core),
    .clk1(test_clk4),
    .select(test_mode),
    .clk_out(top_clock)
  );

  clock_mux u_clock_mux_axi (
    .clk0(clk_axi),
    .clk1(test_clk4),
    .select(test_mode),
    .clk_out(axi_clock)
  );

  // RESETS
  // Every unit of the top core domain takes core_reset_n itself, so all of them leave reset on
  // the same edge. A partition gets its own register, one edge later.
  logic core_reset_n;
  logic axi_reset_n;
  logic [NUM_UPLINKS-1:0] port_reset_n;

  reset_sync u_reset_sync_core (
    .clk(top_clock),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_reset_sync_axi (
    .clk(axi_clock),
    .rst_in_n(rst_axi_n),
    .test_mode(test_mode),
    .rst_out_n(axi_reset_n)
  );

  always_ff @(posedge top_clock) begin
    port_reset_n <= {NUM_UPLINKS{core_reset_n}};
  end

  // DOWNLINK PORTS
  logic [NUM_DOWNLINKS-1:0] dl_valid;
  logic [NUM_DOWNLINKS-1:0] dl_ready;
  logic [NUM_DOWNLINKS-1:0][FLIT_BITS-1:0] dl_data;
  logic [NUM_DOWNLINKS-1:0] dl_head;

  assign dl_valid = {dl3_valid, dl2_valid, dl1_valid, dl0_valid};
  assign dl_data = {dl3_data, dl2_data, dl1_data, dl0_data};
  assign dl_head = {dl3_head, dl2_head, dl1_head, dl0_head};
  assign dl0_ready = dl_ready[0];
  assign dl1_ready = dl_ready[1];
  assign dl2_ready = dl_ready[2];
  assign dl3_ready = dl_ready[3];

  // DOWNLINK BUFFERS
  logic [NUM_DOWNLINKS-1:0] framing_drop;
  logic [NUM_DOWNLINKS-1:0][NUM_UPLINKS-1:0] frame_waiting;
  logic [NUM_DOWNLINKS-1:0] last_ready;
  logic [NUM_DOWNLINKS-1:0] last_issue;
  logic [NUM_DOWNLINKS-1:0] bound_reached;
  logic [NUM_DOWNLINKS-1:0] grant_valid;
  logic [NUM_DOWNLINKS-1:0][1:0] grant_uplink;
  logic [NUM_DOWNLINKS-1:0] grant_fresh;
  logic [NUM_DOWNLINKS-1:0] grant_offered;
  logic [NUM_DOWNLINKS-1:0] flit_valid;
  logic [NUM_DOWNLINKS-1:0] flit_head;
  logic [NUM_DOWNLINKS-1:0][1:0] flit_uplink;
  logic [NUM_DOWNLINKS-1:0][FLIT_BITS-1:0] flit_data;
  logic [NUM_DOWNLINKS-1:0] dl_bist_start;
  logic [NUM_DOWNLINKS-1:0] dl_bist_busy;
  logic [NUM_DOWNLINKS-1:0] dl_bist_done;
  logic [NUM_DOWNLINKS-1:0] dl_bist_failed;
  logic [NUM_DOWNLINKS-1:0][3:0] dl_bist_fail_map;

  for (genvar downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin : g_downlink
    downlink_buffer u_downlink_buffer (
      .clk(top_clock),
      .rst_n(core_reset_n),
      .scan_en(scan_en4),
      .dl_valid(dl_valid[downlink]),
      .dl_ready(dl_ready[downlink]),
      .dl_data(dl_data[downlink]),
      .dl_head(dl_head[downlink]),
      .framing_drop(framing_drop[downlink]),
      .frame_waiting(frame_waiting[downlink]),
      .last_ready(last_ready[downlink]),
      .last_issue(last_issue[downlink]),
      .bound_reached(bound_reached[downlink]),
      .grant_valid(grant_valid[downlink]),
      .grant_uplink(grant_uplink[downlink]),
      .grant_fresh(grant_fresh[downlink]),
      .grant_offered(grant_offered[downlink]),
      .flit_valid(flit_valid[downlink]),
      .flit_head(flit_head[downlink]),
      .flit_uplink(flit_uplink[downlink]),
      .flit_data(flit_data[downlink]),
      .bist_start(dl_bist_start[downlink]),
      .bist_busy(dl_bist_busy[downlink]),
      .bist_done(dl_bist_done[downlink]),
      .bist_failed(dl_bist_failed[downlink]),
      .bist_fail_map(dl_bist_fail_map[downlink])
    );
  end

  // CROSSBAR
  // Its output registers are the top registers in front of the partitions' in_* pins.
  logic [NUM_UPLINKS-1:0] in_valid;
  logic [NUM_UPLINKS-1:0] in_ready;
  logic [NUM_UPLINKS-1:0] in_head;
  logic [NUM_UPLINKS-1:0][FLIT_BITS-1:0] in_data;

  crossbar u_crossbar (
    .clk(top_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en4),
    .frame_waiting(frame_waiting),
    .last_ready(last_ready),
    .last_issue(last_issue),
    .bound_reached(bound_reached),
    .grant_valid(grant_valid),
    .grant_uplink(grant_uplink),
    .grant_fresh(grant_fresh),
    .grant_offered(grant_offered),
    .flit_valid(flit_valid),
    .flit_head(flit_head),
    .flit_uplink(flit_uplink),
    .flit_data(flit_data),
    .out_valid(in_valid),
    .out_ready(in_ready),
    .out_head(in_head),
    .out_data(in_data)
  );

  // REGISTERS
  logic [NUM_UPLINKS-1:0] cfg_valid;
  logic [NUM_UPLINKS-1:0] cfg_write;
  logic [NUM_UPLINKS-1:0][9:0] cfg_addr;
  logic [NUM_UPLINKS-1:0][31:0] cfg_wdata;
  logic [NUM_UPLINKS-1:0] cfg_ack;
  logic [NUM_UPLINKS-1:0][31:0] cfg_rdata;
  logic [NUM_UPLINKS-1:0] cfg_reset_done;
  logic cal_run;
  logic [8:0] cal_length;
  logic [15:0] slot_cycles;
  logic [7:0] guard_cycles;
  logic cal_running;
  logic [7:0] cal_entry_index;
  logic cal_access_valid;
  logic cal_access_write;
  logic [7:0] cal_access_addr;
  logic [31:0] cal_access_wdata;
  logic cal_access_ack;
  logic [31:0] cal_access_rdata;
  logic [4:0] bist_start;
  logic [4:0] bist_busy;
  logic [4:0] bist_done;
  logic [4:0] bist_failed;
  logic [16:0] bist_fail_map;

  axi_registers u_axi_registers (
    .clk_axi(axi_clock),
    .rst_axi_n(axi_reset_n),
    .clk_core(top_clock),
    .rst_core_n(core_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_reset_done(cfg_reset_done),
    .cal_run(cal_run),
    .cal_length(cal_length),
    .slot_cycles(slot_cycles),
    .guard_cycles(guard_cycles),
    .cal_running(cal_running),
    .cal_entry_index(cal_entry_index),
    .cal_access_valid(cal_access_valid),
    .cal_access_write(cal_access_write),
    .cal_access_addr(cal_access_addr),
    .cal_access_wdata(cal_access_wdata),
    .cal_access_ack(cal_access_ack),
    .cal_access_rdata(cal_access_rdata),
    .dl_framing_drop(framing_drop),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_fail_map(bist_fail_map)
  );

  // SLOT CALENDAR
  logic cal_bist_active;
  logic cal_bist_ce;
  logic cal_bist_we;
  logic [7:0] cal_bist_addr;
  logic cal_bist_data;
  logic [31:0] cal_bist_rdata;
  logic cal_bist_idle;
  logic [NUM_UPLINKS-1:0] slot_open;
  logic [NUM_UPLINKS-1:0] slot_guard;
  logic [NUM_UPLINKS-1:0][QUEUE_BITS-1:0] slot_queue;
  logic [NUM_UPLINKS-1:0][15:0] slot_cycles_left;

  slot_calendar u_slot_calendar (
    .clk(top_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en4),
    .cal_run(cal_run),
    .cal_length(cal_length),
    .slot_cycles(slot_cycles),
    .guard_cycles(guard_cycles),
    .cal_running(cal_running),
    .cal_entry_index(cal_entry_index),
    .access_valid(cal_access_valid),
    .access_write(cal_access_write),
    .access_addr(cal_access_addr),
    .access_wdata(cal_access_wdata),
    .access_ack(cal_access_ack),
    .access_rdata(cal_access_rdata),
    .bist_active(cal_bist_active),
    .bist_ce(cal_bist_ce),
    .bist_we(cal_bist_we),
    .bist_addr(cal_bist_addr),
    .bist_data(cal_bist_data),
    .bist_rdata(cal_bist_rdata),
    .bist_idle(cal_bist_idle),
    .slot_open(slot_open),
    .slot_guard(slot_guard),
    .slot_queue(slot_queue),
    .slot_cycles_left(slot_cycles_left)
  );

  // Slot distribution registers, the one register the slot timing allows
  logic [NUM_UPLINKS-1:0] port_slot_open;
  logic [NUM_UPLINKS-1:0] port_slot_guard;
  logic [NUM_UPLINKS-1:0][QUEUE_BITS-1:0] port_slot_queue;
  logic [NUM_UPLINKS-1:0][15:0] port_slot_cycles_left;

  always_ff @(posedge top_clock) begin
    if (!core_reset_n) begin
      port_slot_open <= '0;
      port_slot_guard <= '0;
      port_slot_queue <= '0;
      port_slot_cycles_left <= '0;
    end else begin
      port_slot_open <= slot_open;
      port_slot_guard <= slot_guard;
      port_slot_queue <= slot_queue;
      port_slot_cycles_left <= slot_cycles_left;
    end
  end

  // TEST CONTROLLER
  test_controller u_test_controller (
    .clk(top_clock),
    .rst_n(core_reset_n),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_fail_map(bist_fail_map),
    .dl_bist_start(dl_bist_start),
    .dl_bist_busy(dl_bist_busy),
    .dl_bist_done(dl_bist_done),
    .dl_bist_failed(dl_bist_failed),
    .dl_bist_fail_map(dl_bist_fail_map),
    .cal_bist_active(cal_bist_active),
    .cal_bist_ce(cal_bist_ce),
    .cal_bist_we(cal_bist_we),
    .cal_bist_addr(cal_bist_addr),
    .cal_bist_data(cal_bist_data),
    .cal_bist_rdata(cal_bist_rdata),
    .cal_bist_idle(cal_bist_idle)
  );

  // RING
  // Two stages without reset, in the channels between partitions 0 and 1 and between 2 and 3
  logic ring_middle_valid;
  logic [FLIT_BITS-1:0] ring_middle_data;

  ring_stage u_ring_stage1 (
    .clk(top_clock),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_middle_valid),
    .out_data(ring_middle_data)
  );

  ring_stage u_ring_stage2 (
    .clk(top_clock),
    .in_valid(ring_middle_valid),
    .in_data(ring_middle_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  // PARTITIONS
  // ul_ready, scan and test_mode reach the partition with no top register, the rest leaves one.
  logic [NUM_UPLINKS-1:0] ul_valid;
  logic [NUM_UPLINKS-1:0] ul_ready;
  logic [NUM_UPLINKS-1:0][FLIT_BITS-1:0] ul_data;
  logic [NUM_UPLINKS-1:0] ul_sop;
  logic [NUM_UPLINKS-1:0] ul_eop;
  logic [NUM_UPLINKS-1:0][5:0] ul_empty;
  logic [NUM_UPLINKS-1:0] ul_stomp;
  logic [NUM_UPLINKS-1:0] port_scan_en;

  assign ul_ready = {ul3_ready, ul2_ready, ul1_ready, ul0_ready};
  assign port_scan_en = {scan_en3, scan_en2, scan_en1, scan_en0};

  uplink_port u_port0 (
    .clk(port_clock[0]),
    .rst_n(port_reset_n[0]),
    .in_valid(in_valid[0]),
    .in_ready(in_ready[0]),
    .in_data(in_data[0]),
    .in_head(in_head[0]),
    .ul_valid(ul_valid[0]),
    .ul_ready(ul_ready[0]),
    .ul_data(ul_data[0]),
    .ul_sop(ul_sop[0]),
    .ul_eop(ul_eop[0]),
    .ul_empty(ul_empty[0]),
    .ul_stomp(ul_stomp[0]),
    .slot_open(port_slot_open[0]),
    .slot_guard(port_slot_guard[0]),
    .slot_queue(port_slot_queue[0]),
    .slot_cycles_left(port_slot_cycles_left[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .cfg_reset_done(cfg_reset_done[0]),
    .scan_en(port_scan_en[0]),
    .scan_in(scan_in[31:0]),
    .scan_out(scan_out[31:0])
  );

  uplink_port u_port1 (
    .clk(port_clock[1]),
    .rst_n(port_reset_n[1]),
    .in_valid(in_valid[1]),
    .in_ready(in_ready[1]),
    .in_data(in_data[1]),
    .in_head(in_head[1]),
    .ul_valid(ul_valid[1]),
    .ul_ready(ul_ready[1]),
    .ul_data(ul_data[1]),
    .ul_sop(ul_sop[1]),
    .ul_eop(ul_eop[1]),
    .ul_empty(ul_empty[1]),
    .ul_stomp(ul_stomp[1]),
    .slot_open(port_slot_open[1]),
    .slot_guard(port_slot_guard[1]),
    .slot_queue(port_slot_queue[1]),
    .slot_cycles_left(port_slot_cycles_left[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .cfg_reset_done(cfg_reset_done[1]),
    .scan_en(port_scan_en[1]),
    .scan_in(scan_in[63:32]),
    .scan_out(scan_out[63:32])
  );

  uplink_port u_port2 (
    .clk(port_clock[2]),
    .rst_n(port_reset_n[2]),
    .in_valid(in_valid[2]),
    .in_ready(in_ready[2]),
    .in_data(in_data[2]),
    .in_head(in_head[2]),
    .ul_valid(ul_valid[2]),
    .ul_ready(ul_ready[2]),
    .ul_data(ul_data[2]),
    .ul_sop(ul_sop[2]),
    .ul_eop(ul_eop[2]),
    .ul_empty(ul_empty[2]),
    .ul_stomp(ul_stomp[2]),
    .slot_open(port_slot_open[2]),
    .slot_guard(port_slot_guard[2]),
    .slot_queue(port_slot_queue[2]),
    .slot_cycles_left(port_slot_cycles_left[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .cfg_reset_done(cfg_reset_done[2]),
    .scan_en(port_scan_en[2]),
    .scan_in(scan_in[95:64]),
    .scan_out(scan_out[95:64])
  );

  uplink_port u_port3 (
    .clk(port_clock[3]),
    .rst_n(port_reset_n[3]),
    .in_valid(in_valid[3]),
    .in_ready(in_ready[3]),
    .in_data(in_data[3]),
    .in_head(in_head[3]),
    .ul_valid(ul_valid[3]),
    .ul_ready(ul_ready[3]),
    .ul_data(ul_data[3]),
    .ul_sop(ul_sop[3]),
    .ul_eop(ul_eop[3]),
    .ul_empty(ul_empty[3]),
    .ul_stomp(ul_stomp[3]),
    .slot_open(port_slot_open[3]),
    .slot_guard(port_slot_guard[3]),
    .slot_queue(port_slot_queue[3]),
    .slot_cycles_left(port_slot_cycles_left[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .cfg_reset_done(cfg_reset_done[3]),
    .scan_en(port_scan_en[3]),
    .scan_in(scan_in[127:96]),
    .scan_out(scan_out[127:96])
  );

  assign ul0_valid = ul_valid[0];
  assign ul0_data = ul_data[0];
  assign ul0_sop = ul_sop[0];
  assign ul0_eop = ul_eop[0];
  assign ul0_empty = ul_empty[0];
  assign ul0_stomp = ul_stomp[0];
  assign ul1_valid = ul_valid[1];
  assign ul1_data = ul_data[1];
  assign ul1_sop = ul_sop[1];
  assign ul1_eop = ul_eop[1];
  assign ul1_empty = ul_empty[1];
  assign ul1_stomp = ul_stomp[1];
  assign ul2_valid = ul_valid[2];
  assign ul2_data = ul_data[2];
  assign ul2_sop = ul_sop[2];
  assign ul2_eop = ul_eop[2];
  assign ul2_empty = ul_empty[2];
  assign ul2_stomp = ul_stomp[2];
  assign ul3_valid = ul_valid[3];
  assign ul3_data = ul_data[3];
  assign ul3_sop = ul_sop[3];
  assign ul3_eop = ul_eop[3];
  assign ul3_empty = ul_empty[3];
  assign ul3_stomp = ul_stomp[3];

  // The top's own chains are stitched in the layout
  assign scan_out[ALL_SCAN_CHAINS-1:NUM_UPLINKS*PORT_SCAN_CHAINS] = '0;

endmodule
