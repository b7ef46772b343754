module axi_lite_master (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [15:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [15:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_EDGES = 4000;

  bit          busy;
  longint      accepted_edge;
  logic [31:0] last_value;             // results of the last access, for callers in another process
  logic [1:0]  last_response;
  bit          last_done;
  bit          offer_through_reset;    // offer while rst_axi_n is low, as a master outside our reset
  longint edges;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 1;
    busy = 0;
    edges = 0;
    last_done = 0;
    offer_through_reset = 0;
  end

  always @(posedge clk_axi) begin
    edges++;
  end

  // Inputs change on the falling core edge, away from both clocks' rising edges.
  task automatic drive_point();
    @(negedge clk_core);
  endtask

  task automatic stop_driving();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    last_done = 0;
    busy = 0;
  endtask

  // Returns done 0 when an AXI reset cut the access short or it timed out.
  task automatic write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobes,
                       output logic [1:0] response, output bit done);
    bit address_taken;
    bit data_taken;
    int waited;
    busy = 1;
    done = 0;
    response = 2'bxx;
    while (!rst_axi_n && !offer_through_reset) begin
      drive_point();
    end
    drive_point();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = value;
    axi_wstrb = strobes;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge clk_axi);
      if ((!rst_axi_n && !offer_through_reset) || waited > TIMEOUT_EDGES) begin
        drive_point();
        stop_driving();
        return;
      end
      if (axi_awvalid && axi_awready) begin
        address_taken = 1;
      end
      if (axi_wvalid && axi_wready) begin
        data_taken = 1;
      end
      if (address_taken && data_taken) begin
        accepted_edge = edges;
      end
      drive_point();
      if (address_taken) begin
        axi_awvalid = 0;
      end
      if (data_taken) begin
        axi_wvalid = 0;
      end
      waited++;
    end
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if (!rst_axi_n || waited > TIMEOUT_EDGES) begin
        drive_point();
        stop_driving();
        return;
      end
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
      waited++;
    end
    done = 1;
    last_response = response;
    last_done = 1;
    busy = 0;
    drive_point();
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response,
                      output bit done);
    int waited;
    busy = 1;
    done = 0;
    value = 'x;
    response = 2'bxx;
    while (!rst_axi_n && !offer_through_reset) begin
      drive_point();
    end
    drive_point();
    axi_arvalid = 1;
    axi_araddr = address;
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if ((!rst_axi_n && !offer_through_reset) || waited > TIMEOUT_EDGES) begin
        drive_point();
        stop_driving();
        return;
      end
      if (axi_arvalid && axi_arready) begin
        accepted_edge = edges;
        break;
      end
      waited++;
    end
    drive_point();
    axi_arvalid = 0;
    waited = 0;
    forever begin
      @(posedge clk_axi);
      if (!rst_axi_n || waited > TIMEOUT_EDGES) begin
        drive_point();
        stop_driving();
        return;
      end
      if (axi_rvalid && axi_rready) begin
        value = axi_rdata;
        response = axi_rresp;
        break;
      end
      waited++;
    end
    done = 1;
    last_value = value;
    last_response = response;
    last_done = 1;
    busy = 0;
    drive_point();
  endtask

  // Write data offered first, the address a number of clk_axi cycles later.
  task automatic write_data_first(input logic [15:0] address, input logic [31:0] value, input int delay,
                                  output logic [1:0] response, output bit done);
    bit data_taken;
    int waited;
    busy = 1;
    done = 0;
    response = 2'bxx;
    drive_point();
    axi_wvalid = 1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    data_taken = 0;
    waited = 0;
    while (!data_taken || waited < delay) begin
      @(posedge clk_axi);
      if (axi_wvalid && axi_wready) begin
        data_taken = 1;
      end
      drive_point();
      if (data_taken) begin
        axi_wvalid = 0;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        stop_driving();
        return;
      end
    end
    axi_awvalid = 1;
    axi_awaddr = address;
    forever begin
      @(posedge clk_axi);
      if (axi_awvalid && axi_awready) begin
        accepted_edge = edges;
        break;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        drive_point();
        stop_driving();
        return;
      end
    end
    drive_point();
    axi_awvalid = 0;
    forever begin
      @(posedge clk_axi);
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
      waited++;
      if (waited > TIMEOUT_EDGES) begin
        drive_point();
        stop_driving();
        return;
      end
    end
    done = 1;
    busy = 0;
    drive_point();
  endtask

  // A write and a read offered in the same cycle; the target must take the write first.
  task automatic write_with_read(input logic [15:0] write_address, input logic [31:0] value,
                                 input logic [15:0] read_address, output logic [1:0] write_response,
                                 output logic [31:0] read_value, output logic [1:0] read_response,
                                 output bit write_first);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    int waited;
    busy = 1;
    write_first = 0;
    drive_point();
    axi_awvalid = 1;
    axi_awaddr = write_address;
    axi_wvalid = 1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_arvalid = 1;
    axi_araddr = read_address;
    address_taken = 0;
    data_taken = 0;
    read_taken = 0;
    write_done = 0;
    read_done = 0;
    waited = 0;
    while (!(write_done && read_done) && waited < TIMEOUT_EDGES) begin
      @(posedge clk_axi);
      if (axi_awvalid && axi_awready) begin
        address_taken = 1;
      end
      if (axi_wvalid && axi_wready) begin
        data_taken = 1;
      end
      if (axi_arvalid && axi_arready) begin
        read_taken = 1;
      end
      if (axi_bvalid && axi_bready) begin
        write_response = axi_bresp;
        write_done = 1;
        write_first = !read_done;
      end
      if (axi_rvalid && axi_rready) begin
        read_value = axi_rdata;
        read_response = axi_rresp;
        read_done = 1;
      end
      drive_point();
      if (address_taken) begin
        axi_awvalid = 0;
      end
      if (data_taken) begin
        axi_wvalid = 0;
      end
      if (read_taken) begin
        axi_arvalid = 0;
      end
      waited++;
    end
    busy = 0;
  endtask

endmodule
