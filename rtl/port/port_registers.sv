// Configuration bus target and the partition's own registers.
module port_registers
  import voq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CONFIGURATION BUS
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [11:2] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // CONTROL
  output logic [7:0] drain_rate,
  output logic bist_start,

  // STATUS
  input  logic [8:0] free_pages,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_failed,
  input  logic [31:0] bist_fail_map,
  input  logic [15:0] malformed_count,

  // QUEUE REGISTERS
  output logic [QUEUE_BITS-1:0] queue_select,
  output logic [2:0] queue_register,
  input  logic [31:0] counter_data,
  input  logic [11:0] flits_count,
  output logic clear_valid,
  output logic clear_malformed
);

  localparam logic [7:0] DRAIN_RATE_RESET = 8'h1F;
  localparam logic [7:0] DRAIN_RATE_MINIMUM = 8'h10;

  // Global register word offsets
  localparam logic [5:0] PORT_INFO = 6'd0;
  localparam logic [5:0] DRAIN_RATE = 6'd1;
  localparam logic [5:0] FREE_PAGES = 6'd2;
  localparam logic [5:0] MALFORMED = 6'd3;
  localparam logic [5:0] BIST_CONTROL = 6'd4;
  localparam logic [5:0] BIST_STATUS = 6'd5;
  localparam logic [5:0] BIST_FAIL_MAP = 6'd6;

  // Queue block word offsets
  localparam logic [2:0] LAST_COUNTER = 3'd4;
  localparam logic [2:0] FLITS = 3'd5;

  // REQUEST REGISTERS
  logic request_valid;
  logic request_write;
  logic [9:0] request_index;
  logic [7:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_index <= cfg_addr;
    request_data <= cfg_wdata[7:0];
  end

  // DECODE
  logic request_global;
  logic [5:0] request_offset;
  logic [6:0] request_block;
  logic request_queue_valid;
  logic request_global_write;

  assign request_global = request_index[9:6] == '0;
  assign request_offset = request_index[5:0];
  assign request_block = request_index[9:3] - 7'd8;
  assign request_queue_valid = !request_global && request_block < 7'(NUM_QUEUES);
  assign request_global_write = request_valid && request_write && request_global;

  logic decode_valid;
  logic decode_write;
  logic decode_global;
  logic decode_queue_valid;
  logic [5:0] decode_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_write <= request_write;
    decode_global <= request_global;
    decode_queue_valid <= request_queue_valid;
    decode_offset <= request_offset;
    queue_select <= QUEUE_BITS'(request_block);
    queue_register <= request_index[2:0];
  end

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_rate <= DRAIN_RATE_RESET;
    end else if (request_global_write && request_offset == DRAIN_RATE) begin
      if (request_data[7:0] < DRAIN_RATE_MINIMUM) begin
        drain_rate <= DRAIN_RATE_MINIMUM;
      end else begin
        drain_rate <= request_data[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      clear_malformed <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      bist_start <= request_global_write && request_offset == BIST_CONTROL && request_data[0];
      clear_malformed <= request_global_write && request_offset == MALFORMED;
      clear_valid <= request_valid && request_write && request_queue_valid && request_index[2:0] <= LAST_COUNTER;
    end
  end

  // READ SELECTION
  logic [31:0] global_value;

  always_comb begin
    case (decode_offset)
      PORT_INFO: global_value = {7'd0, 9'(PAGES), 8'd0, 8'(NUM_QUEUES)};
      DRAIN_RATE: global_value = {24'd0, drain_rate};
      FREE_PAGES: global_value = {23'd0, free_pages};
      MALFORMED: global_value = {16'd0, malformed_count};
      BIST_STATUS: global_value = {29'd0, bist_failed, bist_done, bist_busy};
      BIST_FAIL_MAP: global_value = bist_fail_map;
      default: global_value = '0;
    endcase
  end

  logic answer_valid;
  logic answer_write;
  logic answer_global;
  logic answer_counter;
  logic answer_flits;
  logic [31:0] answer_global_value;
  logic [11:0] answer_flits_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_write <= decode_write;
    answer_global <= decode_global;
    answer_counter <= decode_queue_valid && queue_register <= LAST_COUNTER;
    answer_flits <= decode_queue_valid && queue_register == FLITS;
    answer_global_value <= global_value;
    answer_flits_value <= flits_count;
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= answer_valid;
      if (!answer_valid || answer_write) begin
        cfg_rdata <= '0;
      end else if (answer_global) begin
        cfg_rdata <= answer_global_value;
      end else if (answer_counter) begin
        cfg_rdata <= counter_data;
      end else if (answer_flits) begin
        cfg_rdata <= {20'd0, answer_flits_value};
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
