// Memory BIST of the calendar memory and status of every BIST of the top.
module test_controller (
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] bist_start,
  output logic [4:0] bist_busy,
  output logic [4:0] bist_done,
  output logic [4:0] bist_failed,
  output logic [16:0] bist_fail_map,
  output logic [3:0] dl_bist_start,             // one-cycle pulse to buffer k
  input  logic [3:0] dl_bist_busy,
  input  logic [3:0] dl_bist_done,
  input  logic [3:0] dl_bist_failed,
  input  logic [3:0][3:0] dl_bist_fail_map,
  output logic cal_bist_active,
  output logic cal_bist_ce,
  output logic cal_bist_we,
  output logic [7:0] cal_bist_addr,
  output logic cal_bist_data,
  input  logic [31:0] cal_bist_rdata,
  input  logic cal_bist_idle
);

  // A start while the unit is busy is ignored
  logic [4:0] accepted_start;

  assign accepted_start = bist_start & ~bist_busy;

  // DOWNLINK STATUS
  // Each buffer runs its own engine beside its macros. Its status crosses the south band into
  // registers here, and a run is over once its busy has been seen high and then low again.
  logic [3:0] buffer_busy;
  logic [3:0] buffer_done;
  logic [3:0] buffer_failed;
  logic [3:0][3:0] buffer_fail_map;
  logic [3:0] downlink_running;
  logic [3:0] downlink_seen;
  logic [3:0] downlink_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 4'd0;
      buffer_done <= 4'd0;
      buffer_failed <= 4'd0;
      buffer_fail_map <= '0;
    end else begin
      buffer_busy <= dl_bist_busy;
      buffer_done <= dl_bist_done;
      buffer_failed <= dl_bist_failed;
      buffer_fail_map <= dl_bist_fail_map;
    end
  end

  assign downlink_finish = downlink_running & downlink_seen & ~buffer_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_bist_start <= 4'd0;
      downlink_running <= 4'd0;
      downlink_seen <= 4'd0;
    end else begin
      dl_bist_start <= accepted_start[3:0];
      for (int buffer = 0; buffer < 4; buffer++) begin
        if (accepted_start[buffer]) begin
          downlink_running[buffer] <= 1'b1;
          downlink_seen[buffer] <= 1'b0;
        end else if (downlink_finish[buffer]) begin
          downlink_running[buffer] <= 1'b0;
          downlink_seen[buffer] <= 1'b0;
        end else if (downlink_running[buffer] && buffer_busy[buffer]) begin
          downlink_seen[buffer] <= 1'b1;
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
        end else if (downlink_finish[buffer]) begin
          bist_done[buffer] <= buffer_done[buffer];
          bist_failed[buffer] <= buffer_failed[buffer];
          bist_fail_map[4*buffer +: 4] <= buffer_fail_map[buffer];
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

  assign bist_busy = {cal_bist_active, downlink_running};

  // CHECKS
  // Off until the synchronized reset is known and released
  downlink_result_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (downlink_finish & ~buffer_done) == 4'd0);
  calendar_result_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(calendar_state == CALENDAR_TEST && !calendar_engine_busy) || calendar_engine_done);

endmodule
