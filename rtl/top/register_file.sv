// Global registers and configuration bus master in the core clock domain.
module register_file (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,                     // AXI domain reset, registered here once
  input  logic request_toggle,
  input  logic request_write,
  input  logic request_cut,
  input  logic [15:2] request_write_address,
  input  logic [15:2] request_read_address,
  input  logic [31:0] request_wdata,
  input  logic request_strobe_full,
  output logic reply_toggle,
  output logic [1:0] reply_resp,
  output logic [31:0] reply_rdata,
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

  import voq_pkg::NUM_QUEUES;
  import voq_pkg::NUM_UPLINKS;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [31:0] IDENTITY = 32'h564F5147;

  // REGISTER ADDRESSES (word addresses)
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CONFIG = 14'h0001;
  localparam logic [13:0] PORT_READY = 14'h0002;
  localparam logic [13:0] CAL_CONTROL = 14'h0004;
  localparam logic [13:0] CAL_LENGTH = 14'h0005;
  localparam logic [13:0] SLOT_CYCLES = 14'h0006;
  localparam logic [13:0] GUARD_CYCLES = 14'h0007;
  localparam logic [13:0] CAL_STATUS = 14'h0008;
  localparam logic [13:0] DL_FRAMING_DROPS0 = 14'h000C;
  localparam logic [13:0] DL_FRAMING_DROPS1 = 14'h000D;
  localparam logic [13:0] DL_FRAMING_DROPS2 = 14'h000E;
  localparam logic [13:0] DL_FRAMING_DROPS3 = 14'h000F;
  localparam logic [13:0] BIST_CONTROL = 14'h0010;
  localparam logic [13:0] BIST_STATUS = 14'h0011;
  localparam logic [13:0] BIST_FAIL_MAP = 14'h0012;

  // PARTITION INPUTS
  // Registered on entry, so that the crossing from each partition gets a whole cycle
  logic [3:0] port_ack;
  logic [3:0][31:0] port_rdata;
  logic [3:0] port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ack <= 4'd0;
      port_ready <= 4'd0;
    end else begin
      port_ack <= cfg_ack;
      port_ready <= cfg_reset_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_UPLINKS; port++) begin
      if (cfg_ack[port]) begin
        port_rdata[port] <= cfg_rdata[port];
      end
    end
  end

  // REQUEST DECODE
  logic [15:2] address;
  logic global_space;
  logic global_mapped;
  logic calendar_space;
  logic partition_space;
  logic [1:0] partition;
  logic strobe_error;

  assign address = request_write ? request_write_address : request_read_address;
  assign global_space = address[15:12] == 4'h0;
  assign calendar_space = address[15:10] == 6'b000100;
  assign partition_space = address[15:14] == 2'b01;
  assign partition = address[13:12];
  assign strobe_error = request_write && !request_strobe_full;

  always_comb begin
    case (address)
      ID, CONFIG, PORT_READY, CAL_CONTROL, CAL_LENGTH, SLOT_CYCLES, GUARD_CYCLES, CAL_STATUS,
      DL_FRAMING_DROPS0, DL_FRAMING_DROPS1, DL_FRAMING_DROPS2, DL_FRAMING_DROPS3,
      BIST_CONTROL, BIST_STATUS, BIST_FAIL_MAP: global_mapped = 1'b1;
      default: global_mapped = 1'b0;
    endcase
  end

  // ACCESS CONTROL
  // The AXI reset reaches this side one register later. It cancels the access in flight, and the
  // reply of a cancelled partition or calendar access is absorbed by the outstanding flags below.
  logic link_rst_n;

  always_ff @(posedge clk) begin
    link_rst_n <= axi_rst_n;
  end

  logic request_seen;
  logic active;
  logic issued;
  logic new_request;
  logic decode_error;
  logic immediate;
  logic calendar_blocked;
  logic waiting;
  logic cal_outstanding;
  logic [3:0] cfg_outstanding;
  logic issue_calendar;
  logic [3:0] issue_port;
  logic current_ack;
  logic global_write;
  logic [31:0] global_rdata;

  // A calendar access during the calendar's BIST is answered at once: read zero, write ignored
  assign calendar_blocked = bist_busy[4];
  assign new_request = link_rst_n && rst_n && request_toggle != request_seen;
  assign decode_error = !(global_space && global_mapped) && !calendar_space && !partition_space;
  assign immediate = request_cut || decode_error || strobe_error || global_space || (calendar_space && calendar_blocked);
  assign waiting = active || (new_request && !immediate);
  assign issue_calendar = waiting && !issued && calendar_space && !cal_outstanding;
  assign current_ack = active && issued && (calendar_space ? cal_access_ack : port_ack[partition]);
  assign global_write = new_request && !request_cut && !strobe_error && global_space && global_mapped && request_write;

  always_comb begin
    for (int port = 0; port < NUM_UPLINKS; port++) begin
      issue_port[port] = waiting && !issued && partition_space && partition == 2'(port) && port_ready[port] && !cfg_outstanding[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      request_seen <= 1'b0;
      active <= 1'b0;
      issued <= 1'b0;
      reply_toggle <= 1'b0;
      reply_resp <= OKAY;
      reply_rdata <= 32'd0;
    end else if (!rst_n) begin
      // Core reset: an access taken or arriving now ends with SLVERR
      request_seen <= request_toggle;
      active <= 1'b0;
      issued <= 1'b0;
      if (active || request_toggle != request_seen) begin
        reply_toggle <= !reply_toggle;
        reply_resp <= SLVERR;
        reply_rdata <= 32'd0;
      end
    end else begin
      if (new_request) begin
        request_seen <= request_toggle;
      end
      if (new_request && immediate) begin
        reply_toggle <= !reply_toggle;
        if (request_cut) begin
          reply_resp <= SLVERR;
        end else if (decode_error) begin
          reply_resp <= DECERR;
        end else if (strobe_error) begin
          reply_resp <= SLVERR;
        end else begin
          reply_resp <= OKAY;
        end
        if (!request_cut && !decode_error && !request_write && global_space) begin
          reply_rdata <= global_rdata;
        end else begin
          reply_rdata <= 32'd0;
        end
        active <= 1'b0;
        issued <= 1'b0;
      end else if (current_ack) begin
        reply_toggle <= !reply_toggle;
        reply_resp <= OKAY;
        if (request_write) begin
          reply_rdata <= 32'd0;
        end else if (calendar_space) begin
          reply_rdata <= cal_access_rdata;
        end else begin
          reply_rdata <= port_rdata[partition];
        end
        active <= 1'b0;
        issued <= 1'b0;
      end else begin
        active <= waiting;
        issued <= issued || issue_calendar || issue_port != 4'd0;
      end
    end
  end

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
      cfg_write <= 4'd0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_outstanding <= 4'd0;
    end else begin
      cfg_valid <= issue_port;
      for (int port = 0; port < NUM_UPLINKS; port++) begin
        if (issue_port[port]) begin
          cfg_write[port] <= request_write;
          cfg_addr[port] <= address[11:2];
          cfg_wdata[port] <= request_write ? request_wdata : 32'd0;
          cfg_outstanding[port] <= 1'b1;
        end else if (port_ack[port]) begin
          cfg_outstanding[port] <= 1'b0;
        end
      end
    end
  end

  // CALENDAR MEMORY ACCESS
  // Fields stay unchanged from cal_access_valid until cal_access_ack
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_access_valid <= 1'b0;
      cal_access_write <= 1'b0;
      cal_access_addr <= 8'd0;
      cal_access_wdata <= 32'd0;
      cal_outstanding <= 1'b0;
    end else begin
      cal_access_valid <= issue_calendar;
      if (issue_calendar) begin
        cal_access_write <= request_write;
        cal_access_addr <= address[9:2];
        cal_access_wdata <= request_wdata;
        cal_outstanding <= 1'b1;
      end else if (cal_access_ack) begin
        cal_outstanding <= 1'b0;
      end
    end
  end

  // GLOBAL REGISTERS
  logic [8:0] written_length;
  logic [3:0][15:0] framing_drops;

  assign written_length = request_wdata[8:0] == 9'd0 || request_wdata[8:0] > 9'd256 ? 9'd256 : request_wdata[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_run <= 1'b0;
      cal_length <= 9'd1;
      slot_cycles <= 16'd512;
      guard_cycles <= 8'd16;
      bist_start <= 5'd0;
    end else begin
      bist_start <= 5'd0;
      if (global_write && address == CAL_CONTROL) begin
        cal_run <= request_wdata[0];
      end
      if (global_write && address == CAL_LENGTH) begin
        cal_length <= written_length;
      end
      if (global_write && address == SLOT_CYCLES) begin
        slot_cycles <= request_wdata[15:0];
      end
      if (global_write && address == GUARD_CYCLES) begin
        guard_cycles <= request_wdata[7:0] < 8'd8 ? 8'd8 : request_wdata[7:0];
      end
      // A calendar BIST that starts clears run
      if (global_write && address == BIST_CONTROL) begin
        bist_start <= request_wdata[4:0];
        if (request_wdata[4] && !bist_busy[4]) begin
          cal_run <= 1'b0;
        end
      end
    end
  end

  // Framing drop counters: a clearing write acts first, then the event counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_drops <= '0;
    end else begin
      for (int downlink = 0; downlink < 4; downlink++) begin
        if (global_write && address == DL_FRAMING_DROPS0 + 14'(downlink)) begin
          framing_drops[downlink] <= {15'd0, dl_framing_drop[downlink]};
        end else if (dl_framing_drop[downlink]) begin
          framing_drops[downlink] <= framing_drops[downlink] + 16'd1;
        end
      end
    end
  end

  // Read data
  always_comb begin
    case (address)
      ID: global_rdata = IDENTITY;
      CONFIG: global_rdata = {16'd0, 8'(NUM_UPLINKS), 8'(NUM_QUEUES)};
      PORT_READY: global_rdata = {28'd0, port_ready};
      CAL_CONTROL: global_rdata = {31'd0, cal_run};
      CAL_LENGTH: global_rdata = {23'd0, cal_length};
      SLOT_CYCLES: global_rdata = {16'd0, slot_cycles};
      GUARD_CYCLES: global_rdata = {24'd0, guard_cycles};
      CAL_STATUS: global_rdata = {16'd0, cal_entry_index, 7'd0, cal_running};
      DL_FRAMING_DROPS0: global_rdata = {16'd0, framing_drops[0]};
      DL_FRAMING_DROPS1: global_rdata = {16'd0, framing_drops[1]};
      DL_FRAMING_DROPS2: global_rdata = {16'd0, framing_drops[2]};
      DL_FRAMING_DROPS3: global_rdata = {16'd0, framing_drops[3]};
      BIST_STATUS: global_rdata = {11'd0, bist_failed, 3'd0, bist_done, 3'd0, bist_busy};
      BIST_FAIL_MAP: global_rdata = {15'd0, bist_fail_map};
      default: global_rdata = 32'd0;
    endcase
  end

  // CHECKS
  // Off until the synchronized reset is known and released
  ack_only_when_outstanding: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !cal_access_ack || cal_outstanding);
  one_issue_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !issue_calendar || issue_port == 4'd0);

endmodule
