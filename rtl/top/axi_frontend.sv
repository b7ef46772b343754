// AXI4-Lite target that passes one access at a time to the register file.
module axi_frontend (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,                    // core domain, read on this clock's edges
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
  output logic request_toggle,
  output logic request_write,
  output logic request_cut,
  output logic [15:2] request_write_address,
  output logic [15:2] request_read_address,
  output logic [31:0] request_wdata,
  output logic request_strobe_full,
  input  logic reply_toggle,
  input  logic [1:0] reply_resp,
  input  logic [31:0] reply_rdata
);

  // STATE RESET
  // The channel state takes the reset one edge after the ready and response registers, so a channel
  // taken in the last cycle that ready is high is held before the clear, and none is taken while the
  // state is cleared.
  logic state_rst_n;                            // AXI reset, one edge later

  always_ff @(posedge clk) begin
    state_rst_n <= rst_n;
  end

  // CHANNEL HANDSHAKES
  logic write_address_held;
  logic write_data_held;
  logic read_address_held;
  logic write_address_taken;
  logic write_data_taken;
  logic read_address_taken;
  logic write_address_present;
  logic write_data_present;
  logic write_present;
  logic read_address_present;

  assign write_address_taken = axi_awvalid && axi_awready;
  assign write_data_taken = axi_wvalid && axi_wready;
  assign read_address_taken = axi_arvalid && axi_arready;
  assign write_address_present = write_address_held || write_address_taken;
  assign write_data_present = write_data_held || write_data_taken;
  assign write_present = write_address_present || write_data_present;
  assign read_address_present = read_address_held || read_address_taken;

  // REQUEST
  // A write goes as soon as address and data are both held. A read goes once no part of a write is
  // held and the previous response has been taken.
  logic outstanding;
  logic reply_seen;
  logic reply_arrived;
  logic issue_write;
  logic issue_read;
  logic next_outstanding;
  logic next_write_address_held;
  logic next_write_data_held;
  logic next_read_waiting;

  assign reply_arrived = reply_toggle != reply_seen;
  assign issue_write = write_address_present && write_data_present;
  assign issue_read = read_address_present && !write_present && !outstanding && !axi_bvalid && !axi_rvalid;
  assign next_outstanding = issue_write || issue_read || (outstanding && !reply_arrived);
  assign next_write_address_held = write_address_present && !issue_write;
  assign next_write_data_held = write_data_present && !issue_write;
  assign next_read_waiting = read_address_present && !issue_read;

  // A core reset that meets a part of an access already taken cuts that access short
  logic write_cut;
  logic read_cut;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_cut <= 1'b0;
      read_cut <= 1'b0;
      outstanding <= 1'b0;
      reply_seen <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_cut <= 1'b0;
    end else begin
      write_address_held <= next_write_address_held;
      write_data_held <= next_write_data_held;
      read_address_held <= next_read_waiting;
      if (issue_write) begin
        write_cut <= 1'b0;
      end else if (write_present && !core_rst_n) begin
        write_cut <= 1'b1;
      end
      if (issue_read) begin
        read_cut <= 1'b0;
      end else if (read_address_present && !core_rst_n) begin
        read_cut <= 1'b1;
      end
      reply_seen <= reply_toggle;
      outstanding <= next_outstanding;
      if (issue_write || issue_read) begin
        request_toggle <= !request_toggle;
        request_write <= issue_write;
        request_cut <= issue_write ? write_cut : read_cut;
      end
    end
  end

  // Request payload, held from the toggle until the reply
  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      request_write_address <= '0;
      request_read_address <= '0;
      request_wdata <= 32'd0;
      request_strobe_full <= 1'b0;
    end else begin
      if (write_address_taken) begin
        request_write_address <= axi_awaddr[15:2];
      end
      if (write_data_taken) begin
        request_wdata <= axi_wdata;
        request_strobe_full <= axi_wstrb == 4'b1111;
      end
      if (read_address_taken) begin
        request_read_address <= axi_araddr[15:2];
      end
    end
  end

  // RESPONSE
  logic next_bvalid;
  logic next_rvalid;

  assign next_bvalid = (reply_arrived && request_write) || (axi_bvalid && !axi_bready);
  assign next_rvalid = (reply_arrived && !request_write) || (axi_rvalid && !axi_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'd0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= 2'd0;
    end else begin
      axi_bvalid <= next_bvalid;
      axi_rvalid <= next_rvalid;
      if (reply_arrived && request_write) begin
        axi_bresp <= reply_resp;
      end
      if (reply_arrived && !request_write) begin
        axi_rdata <= reply_rdata;
        axi_rresp <= reply_resp;
      end
    end
  end

  // READY
  // Ready is registered. It stays low while an access is in the target and while the core domain is
  // in reset. A read taken beside a write waits for it, and the write's missing channel stays ready.
  logic next_busy;
  logic next_write_part;

  assign next_busy = next_outstanding || next_bvalid || next_rvalid || !core_rst_n;
  assign next_write_part = next_write_address_held || next_write_data_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= !next_busy && !next_write_address_held && (next_write_part || !next_read_waiting);
      axi_wready <= !next_busy && !next_write_data_held && (next_write_part || !next_read_waiting);
      axi_arready <= !next_busy && !next_write_part && !next_read_waiting;
    end
  end

  // CHECKS
  // Off until the synchronized reset is known and released
  reply_only_when_outstanding: assert property (@(posedge clk) disable iff (state_rst_n !== 1'b1) !reply_arrived || outstanding);
  one_request_at_a_time: assert property (@(posedge clk) disable iff (state_rst_n !== 1'b1) !(issue_write || issue_read) || !outstanding);
  no_take_while_cleared: assert property (@(posedge clk) !(state_rst_n === 1'b0 && (write_address_taken === 1'b1 || write_data_taken === 1'b1 || read_address_taken === 1'b1)));

endmodule
