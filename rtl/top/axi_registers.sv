// AXI4-Lite registers: front end on the AXI clock, register file on the core clock.
module axi_registers (
  input  logic clk_axi,
  input  logic rst_axi_n,
  input  logic clk_core,
  input  logic rst_core_n,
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
  output logic [3:0] cfg_valid,
  output logic [3:0] cfg_write,
  output logic [3:0][9:0] cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0] cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0] cfg_reset_done,
  output logic cal_run,
  output logic [8:0] cal_length,
  output logic [15:0] slot_cycles,
  output logic [7:0] guard_cycles,
  input  logic cal_running,
  input  logic [7:0] cal_entry_index,
  output logic cal_access_valid,
  output logic cal_access_write,
  output logic [7:0] cal_access_addr,
  output logic [31:0] cal_access_wdata,
  input  logic cal_access_ack,
  input  logic [31:0] cal_access_rdata,
  input  logic [3:0] dl_framing_drop,
  output logic [4:0] bist_start,
  input  logic [4:0] bist_busy,
  input  logic [4:0] bist_done,
  input  logic [4:0] bist_failed,
  input  logic [16:0] bist_fail_map
);

  // HANDSHAKE BETWEEN THE CLOCKS
  // Each side flips a toggle and holds its payload until the other side answers. The clocks are
  // related, so these paths are timed over one core period and carry no synchronizer.
  logic request_toggle;
  logic request_write;
  logic request_cut;
  logic [15:2] request_write_address;
  logic [15:2] request_read_address;
  logic [31:0] request_wdata;
  logic request_strobe_full;
  logic reply_toggle;
  logic [1:0] reply_resp;
  logic [31:0] reply_rdata;

  axi_frontend u_axi_frontend (
    .clk(clk_axi),
    .rst_n(rst_axi_n),
    .core_rst_n(rst_core_n),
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
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_cut(request_cut),
    .request_write_address(request_write_address),
    .request_read_address(request_read_address),
    .request_wdata(request_wdata),
    .request_strobe_full(request_strobe_full),
    .reply_toggle(reply_toggle),
    .reply_resp(reply_resp),
    .reply_rdata(reply_rdata)
  );

  register_file u_register_file (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .axi_rst_n(rst_axi_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_cut(request_cut),
    .request_write_address(request_write_address),
    .request_read_address(request_read_address),
    .request_wdata(request_wdata),
    .request_strobe_full(request_strobe_full),
    .reply_toggle(reply_toggle),
    .reply_resp(reply_resp),
    .reply_rdata(reply_rdata),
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
    .dl_framing_drop(dl_framing_drop),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_fail_map(bist_fail_map)
  );

endmodule
