// March C- memory test of a group of macros that share address and control.
module mbist_engine #(
  parameter int ADDR_BITS = 8,
  parameter int WORD_BITS = 128,
  parameter int MACROS = 32,
  parameter int READ_LATENCY = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic failed,
  output logic [MACROS-1:0] fail_map,
  output logic mem_ce,
  output logic mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic mem_data,
  input  logic [MACROS*WORD_BITS-1:0] mem_rdata
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = {ADDR_BITS{1'b1}};
  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = READ_LATENCY + 4;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  // SEQUENCE STATE
  logic issuing;
  logic draining;
  logic background;
  logic [2:0] element;
  logic second_operation;
  logic [ADDR_BITS-1:0] address;
  logic [DRAIN_BITS-1:0] drain_count;

  // ELEMENT DECODE
  // Element 0 writes, 1 to 4 read then write, 5 only reads; 3 and 4 walk down.
  logic element_reads;
  logic element_writes;
  logic descending;
  logic inverted_read;
  logic inverted_write;
  logic operation_is_read;
  logic operation_data;
  logic last_operation;
  logic end_address;
  logic next_descending;

  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'(LAST_ELEMENT);
  assign descending = element == 3'd3 || element == 3'd4;
  assign inverted_read = element == 3'd2 || element == 3'd4;
  assign inverted_write = element == 3'd1 || element == 3'd3;
  assign operation_is_read = element_reads && !second_operation;
  assign operation_data = operation_is_read ? background ^ inverted_read : background ^ inverted_write;
  assign last_operation = !(element_reads && element_writes) || second_operation;
  assign end_address = descending ? address == '0 : address == LAST_ADDRESS;
  assign next_descending = element == 3'd2 || element == 3'd3;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      draining <= 1'b0;
      background <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      address <= '0;
      drain_count <= '0;
    end else if (start && !busy) begin
      issuing <= 1'b1;
      background <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      address <= '0;
    end else if (issuing) begin
      second_operation <= !last_operation;
      if (last_operation && end_address) begin
        if (element == 3'(LAST_ELEMENT)) begin
          element <= '0;
          address <= '0;
          background <= 1'b1;
          if (background) begin
            issuing <= 1'b0;
            draining <= 1'b1;
            drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
          end
        end else begin
          element <= element + 3'd1;
          address <= next_descending ? LAST_ADDRESS : '0;
        end
      end else if (last_operation) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end else if (draining) begin
      drain_count <= drain_count - 1'b1;
      if (drain_count == DRAIN_BITS'(1)) begin
        draining <= 1'b0;
      end
    end
  end

  assign busy = issuing || draining;

  // MEMORY REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_data <= 1'b0;
    end else begin
      mem_ce <= issuing;
      mem_we <= issuing && !operation_is_read;
      mem_addr <= address;
      mem_data <= operation_data;
    end
  end

  // READ CHECK PIPELINE
  // Stage 0 travels with the request register, stage READ_LATENCY meets the read data. Each macro
  // gets its own copy of the expected bit, and its 128-bit comparison is reduced in two steps.
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = WORD_BITS / GROUP_BITS;

  logic [READ_LATENCY+1:0] check_valid;
  logic [READ_LATENCY-1:0] check_expected;
  logic [MACROS-1:0] expected_copy;
  logic [MACROS-1:0][GROUPS-1:0] group_mismatch;
  logic [MACROS-1:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[READ_LATENCY:0], issuing && operation_is_read};
    end
  end

  always_ff @(posedge clk) begin
    check_expected <= READ_LATENCY'({check_expected, operation_data});
    expected_copy <= {MACROS{check_expected[READ_LATENCY-1]}};
  end

  // Compare per group of bits, then per macro
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_mismatch[macro][group] <= mem_rdata[macro*WORD_BITS + group*GROUP_BITS +: GROUP_BITS] != {GROUP_BITS{expected_copy[macro]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        mismatch[macro] <= check_valid[READ_LATENCY+1] && group_mismatch[macro] != '0;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_map <= '0;
      done <= 1'b0;
      failed <= 1'b0;
    end else if (start && !busy) begin
      fail_map <= '0;
      done <= 1'b0;
      failed <= 1'b0;
    end else begin
      fail_map <= fail_map | mismatch;
      if (draining && drain_count == DRAIN_BITS'(1)) begin
        done <= 1'b1;
        failed <= |fail_map;
      end
    end
  end

endmodule
