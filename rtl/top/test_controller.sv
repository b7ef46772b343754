// Memory BIST control of the downlink buffers and the calendar memory.
module test_controller (
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] bist_start,
  output logic [4:0] bist_busy,
  output logic [4:0] bist_done,
  output logic [4:0] bist_failed,
  output logic [16:0] bist_fail_map,
  output logic [3:0] dl_bist_request,
  input  logic [3:0] dl_bist_granted,
  output logic dl_bist_ce,
  output logic dl_bist_we,
  output logic [5:0] dl_bist_addr,
  output logic dl_bist_data,
  input  logic [3:0][1023:0] dl_bist_rdata,
  output logic [3:0] dl_bist_release,
  output logic cal_bist_active,
  output logic cal_bist_ce,
  output logic cal_bist_we,
  output logic [7:0] cal_bist_addr,
  output logic cal_bist_data,
  input  logic [31:0] cal_bist_rdata,
  input  logic cal_bist_idle
);

  // DOWNLINK ENGINE
  // One engine tests every granted buffer together on the shared macro bus. A buffer granted while a
  // test runs waits for the next one.
  logic downlink_start;
  logic downlink_engine_busy;
  logic downlink_engine_done;
  logic downlink_engine_failed;
  logic [15:0] downlink_engine_fail_map;

  mbist_engine #(
    .ADDR_BITS(6),
    .WORD_BITS(256),
    .MACROS(16),
    .READ_LATENCY(2)
  ) u_downlink_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(downlink_start),
    .busy(downlink_engine_busy),
    .done(downlink_engine_done),
    .failed(downlink_engine_failed),
    .fail_map(downlink_engine_fail_map),
    .mem_ce(dl_bist_ce),
    .mem_we(dl_bist_we),
    .mem_addr(dl_bist_addr),
    .mem_data(dl_bist_data),
    .mem_rdata(dl_bist_rdata)
  );

  // A start while the unit is busy is ignored
  logic [4:0] accepted_start;

  assign accepted_start = bist_start & ~bist_busy;

  // DOWNLINK SEQUENCE
  logic [3:0] downlink_batch;
  logic downlink_testing;
  logic [3:0] downlink_ready;
  logic downlink_launch;
  logic downlink_finish;

  assign downlink_ready = dl_bist_request & dl_bist_granted;
  assign downlink_launch = !downlink_testing && downlink_ready != 4'd0;

  // The engine raises busy one edge after the start pulse
  assign downlink_finish = downlink_testing && !downlink_start && !downlink_engine_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_bist_request <= 4'd0;
      dl_bist_release <= 4'd0;
      downlink_batch <= 4'd0;
      downlink_testing <= 1'b0;
      downlink_start <= 1'b0;
    end else begin
      downlink_start <= downlink_launch;
      dl_bist_release <= downlink_finish ? downlink_batch : 4'd0;
      if (downlink_launch) begin
        downlink_batch <= downlink_ready;
        downlink_testing <= 1'b1;
      end else if (downlink_finish) begin
        downlink_testing <= 1'b0;
      end
      for (int buffer = 0; buffer < 4; buffer++) begin
        if (accepted_start[buffer]) begin
          dl_bist_request[buffer] <= 1'b1;
        end else if (downlink_finish && downlink_batch[buffer]) begin
          dl_bist_request[buffer] <= 1'b0;
        end
      end
    end
  end

  // CALENDAR ENGINE
  logic calendar_start;
  logic calendar_engine_busy;
  logic calendar_engine_done;
  logic calendar_engine_failed;
  logic [0:0] calendar_engine_fail_map;
  logic calendar_engine_ce;
  logic calendar_engine_we;
  logic [7:0] calendar_engine_addr;
  logic calendar_engine_data;

  // Request register, macro, and the calendar's read data register
  mbist_engine #(
    .ADDR_BITS(8),
    .WORD_BITS(32),
    .MACROS(1),
    .READ_LATENCY(3)
  ) u_calendar_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(calendar_start),
    .busy(calendar_engine_busy),
    .done(calendar_engine_done),
    .failed(calendar_engine_failed),
    .fail_map(calendar_engine_fail_map),
    .mem_ce(calendar_engine_ce),
    .mem_we(calendar_engine_we),
    .mem_addr(calendar_engine_addr),
    .mem_data(calendar_engine_data),
    .mem_rdata(cal_bist_rdata)
  );

  // CALENDAR SEQUENCE
  // The March test ends with every word at ones, so a sweep of writes clears the memory after it.
  typedef enum logic [2:0] {
    CALENDAR_IDLE,
    CALENDAR_WAIT,
    CALENDAR_START,
    CALENDAR_TEST,
    CALENDAR_CLEAR
  } calendar_state_t;

  calendar_state_t calendar_state;
  logic [7:0] clear_address;
  logic calendar_cleared;

  assign calendar_cleared = calendar_state == CALENDAR_CLEAR && clear_address == 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_state <= CALENDAR_IDLE;
      clear_address <= 8'd0;
    end else begin
      case (calendar_state)
        CALENDAR_IDLE: begin
          if (accepted_start[4]) begin
            calendar_state <= CALENDAR_WAIT;
          end
        end
        CALENDAR_WAIT: begin
          if (cal_bist_idle) begin
            calendar_state <= CALENDAR_START;
          end
        end
        CALENDAR_START: begin
          calendar_state <= CALENDAR_TEST;
        end
        CALENDAR_TEST: begin
          if (!calendar_engine_busy) begin
            calendar_state <= CALENDAR_CLEAR;
          end
        end
        default: begin
          if (calendar_cleared) begin
            calendar_state <= CALENDAR_IDLE;
          end
        end
      endcase
      if (calendar_state == CALENDAR_CLEAR) begin
        clear_address <= clear_address + 8'd1;
      end
    end
  end

  assign cal_bist_active = calendar_state != CALENDAR_IDLE;
  assign calendar_start = calendar_state == CALENDAR_START;

  // Engine requests, then the clearing sweep
  logic calendar_clearing;

  assign calendar_clearing = calendar_state == CALENDAR_CLEAR;
  assign cal_bist_ce = calendar_clearing || calendar_engine_ce;
  assign cal_bist_we = calendar_clearing || calendar_engine_we;
  assign cal_bist_addr = calendar_clearing ? clear_address : calendar_engine_addr;
  assign cal_bist_data = !calendar_clearing && calendar_engine_data;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 5'd0;
      bist_failed <= 5'd0;
      bist_fail_map <= 17'd0;
    end else begin
      for (int buffer = 0; buffer < 4; buffer++) begin
        if (accepted_start[buffer]) begin
          bist_done[buffer] <= 1'b0;
          bist_failed[buffer] <= 1'b0;
          bist_fail_map[4*buffer +: 4] <= 4'd0;
        end else if (downlink_finish && downlink_batch[buffer]) begin
          bist_done[buffer] <= 1'b1;
          bist_failed[buffer] <= downlink_engine_fail_map[4*buffer +: 4] != 4'd0;
          bist_fail_map[4*buffer +: 4] <= downlink_engine_fail_map[4*buffer +: 4];
        end
      end
      if (accepted_start[4]) begin
        bist_done[4] <= 1'b0;
        bist_failed[4] <= 1'b0;
        bist_fail_map[16] <= 1'b0;
      end else if (calendar_cleared) begin
        bist_done[4] <= 1'b1;
        bist_failed[4] <= calendar_engine_failed;
        bist_fail_map[16] <= calendar_engine_fail_map[0];
      end
    end
  end

  assign bist_busy = {cal_bist_active, dl_bist_request};

  // CHECKS
  // Off until the synchronized reset is known and released
  downlink_result_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !downlink_finish || (downlink_engine_done && downlink_engine_failed == (downlink_engine_fail_map != 16'd0)));
  calendar_result_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(calendar_state == CALENDAR_TEST && !calendar_engine_busy) || calendar_engine_done);

endmodule
