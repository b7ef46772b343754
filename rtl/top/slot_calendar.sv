// Slot timer and calendar sequencer of the four uplinks.
module slot_calendar (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cal_run,
  input  logic [8:0] cal_length,
  input  logic [15:0] slot_cycles,
  input  logic [7:0] guard_cycles,
  output logic cal_running,
  output logic [7:0] cal_entry_index,
  input  logic access_valid,                  // one cycle, fields held until access_ack
  input  logic access_write,
  input  logic [7:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_ack,
  output logic [31:0] access_rdata,
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [31:0] bist_rdata,             // three cycles after bist_ce is sampled
  output logic bist_idle,
  output logic [3:0] slot_open,
  output logic [3:0] slot_guard,
  output logic [3:0][5:0] slot_queue,
  output logic [3:0][15:0] slot_cycles_left
);

  // The slot that follows reset is this long, so that the outputs show boundary 0 from the twentieth
  // edge after the first edge out of reset, as the slot timing at the uplink ports requires.
  localparam logic [15:0] FIRST_SLOT_CYCLES = 16'd21;

  // SLOT TIMER
  logic [15:0] remaining;                     // cycles left in the slot, the shown one included
  logic [7:0] guard_left;                     // guard cycles left, the shown one included
  logic [15:0] window_cycles;
  logic boundary;
  logic [15:0] shortest_slot;
  logic [15:0] next_slot_cycles;
  logic [15:0] next_remaining;
  logic [7:0] next_guard_left;
  logic [15:0] next_window_cycles;

  assign boundary = remaining == 16'd1;
  assign shortest_slot = {8'd0, guard_cycles} + 16'd2;
  assign next_slot_cycles = slot_cycles < shortest_slot ? shortest_slot : slot_cycles;

  always_comb begin
    if (boundary) begin
      next_remaining = next_slot_cycles;
      next_guard_left = guard_cycles;
      next_window_cycles = next_slot_cycles - {8'd0, guard_cycles};
    end else begin
      next_remaining = remaining - 16'd1;
      next_guard_left = guard_left == 8'd0 ? 8'd0 : guard_left - 8'd1;
      next_window_cycles = window_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= FIRST_SLOT_CYCLES;
      guard_left <= 8'd0;
      window_cycles <= 16'd0;
    end else begin
      remaining <= next_remaining;
      guard_left <= next_guard_left;
      window_cycles <= next_window_cycles;
    end
  end

  // SEQUENCER
  // A calendar BIST stops the sequencer at the next boundary and keeps it stopped for one boundary
  // after the test, so that the first entry used afterwards is read from the cleared memory.
  logic running;
  logic [31:0] entry;
  logic [7:0] entry_index;
  logic bist_stop;
  logic [31:0] fetched_entry;
  logic [7:0] fetched_index;
  logic next_running;
  logic [31:0] next_entry;
  logic [7:0] next_entry_index;

  always_comb begin
    if (boundary) begin
      next_running = cal_run && !bist_active && !bist_stop;
      next_entry = fetched_entry;
      next_entry_index = next_running ? fetched_index : 8'd0;
    end else begin
      next_running = running;
      next_entry = entry;
      next_entry_index = entry_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      entry_index <= 8'd0;
      bist_stop <= 1'b0;
    end else begin
      running <= next_running;
      entry_index <= next_entry_index;
      if (bist_active) begin
        bist_stop <= 1'b1;
      end else if (boundary) begin
        bist_stop <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= next_entry;
  end

  assign cal_running = running;
  assign cal_entry_index = entry_index;

  // SLOT OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= '0;
      slot_guard <= '0;
      slot_queue <= '0;
      slot_cycles_left <= '0;
    end else begin
      for (int uplink = 0; uplink < 4; uplink++) begin
        if (next_running && next_entry[8*uplink+7]) begin
          slot_open[uplink] <= 1'b1;
          slot_guard[uplink] <= next_guard_left != 8'd0;
          slot_queue[uplink] <= next_entry[8*uplink +: 6];
          slot_cycles_left[uplink] <= next_guard_left != 8'd0 ? next_window_cycles : next_remaining;
        end else begin
          slot_open[uplink] <= 1'b0;
          slot_guard[uplink] <= 1'b0;
          slot_queue[uplink] <= 6'd0;
          slot_cycles_left[uplink] <= 16'd0;
        end
      end
    end
  end

  // ENTRY FETCH
  // One read a slot, issued in its first cycle, fetches the entry of the following slot.
  logic fetch_pending;
  logic [8:0] following_index;
  logic [7:0] fetch_index;

  assign following_index = {1'b0, entry_index} + 9'd1;
  assign fetch_index = running && following_index < cal_length ? following_index[7:0] : 8'd0;

  // MEMORY ARBITRATION
  // The fetch goes first, an AXI access waits. BIST takes the memory once no other access is in flight.
  logic access_waiting;
  logic bist_granted;
  logic access_request;
  logic issue_fetch;
  logic issue_access;
  logic memory_busy;
  logic memory_ce;
  logic memory_we;
  logic [7:0] memory_addr;
  logic [31:0] memory_wdata;
  logic [31:0] memory_rdata;
  logic request_fetch;
  logic request_access;
  logic flight_fetch;
  logic flight_access;
  logic flight_read;

  assign access_request = access_valid || access_waiting;
  assign issue_fetch = fetch_pending && !bist_active;
  assign issue_access = access_request && !issue_fetch && !bist_granted;
  assign memory_busy = request_fetch || request_access || flight_fetch || flight_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b1;
      access_waiting <= 1'b0;
      bist_granted <= 1'b0;
    end else begin
      fetch_pending <= boundary || (fetch_pending && !issue_fetch);
      access_waiting <= access_request && !issue_access;
      bist_granted <= bist_active && (bist_granted || (!access_request && !memory_busy));
    end
  end

  assign bist_idle = bist_granted;

  // Request register in front of the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
      memory_addr <= 8'd0;
      memory_wdata <= 32'd0;
      request_fetch <= 1'b0;
      request_access <= 1'b0;
    end else begin
      request_fetch <= issue_fetch;
      request_access <= issue_access;
      if (bist_granted) begin
        memory_ce <= bist_ce;
        memory_we <= bist_we;
        memory_addr <= bist_addr;
        memory_wdata <= {32{bist_data}};
      end else if (issue_fetch) begin
        memory_ce <= 1'b1;
        memory_we <= 1'b0;
        memory_addr <= fetch_index;
      end else if (issue_access) begin
        memory_ce <= 1'b1;
        memory_we <= access_write;
        memory_addr <= access_addr;
        memory_wdata <= access_wdata;
      end else begin
        memory_ce <= 1'b0;
        memory_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fetch) begin
      fetched_index <= fetch_index;
    end
  end

  sram_256x32 u_calendar_memory (
    .clk(clk),
    .scan_en(scan_en),
    .ce(memory_ce),
    .we(memory_we),
    .addr(memory_addr),
    .wdata(memory_wdata),
    .rdata(memory_rdata)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_fetch <= 1'b0;
      flight_access <= 1'b0;
      flight_read <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      flight_fetch <= request_fetch;
      flight_access <= request_access;
      flight_read <= memory_ce && !memory_we;
      access_ack <= flight_access;
    end
  end

  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (flight_read) begin
      read_data <= memory_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_fetch) begin
      fetched_entry <= memory_rdata;
    end
  end

  assign access_rdata = read_data;
  assign bist_rdata = read_data;

  // CHECKS
  // Off until the synchronized reset is known and released
  one_access_at_a_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !access_valid || !(access_waiting || request_access || flight_access));
  bist_only_when_granted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !bist_ce || bist_granted);
  fetch_before_boundary: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(boundary && !bist_stop) || !(fetch_pending || request_fetch || flight_fetch));

endmodule
