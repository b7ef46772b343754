// Per-queue traffic counters that share one adder per counter kind.
module queue_counters
  import voq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // EVENTS
  input  logic frame_valid,
  input  logic [QUEUE_BITS-1:0] frame_queue,
  input  logic [LENGTH_BITS-1:0] frame_bytes,
  input  logic ingress_drop_valid,
  input  logic [QUEUE_BITS-1:0] ingress_drop_queue,
  input  logic drain_drop_valid,
  input  logic [QUEUE_BITS-1:0] drain_drop_queue,
  input  logic deferral_valid,
  input  logic [QUEUE_BITS-1:0] deferral_queue,
  input  logic truncation_valid,
  input  logic [QUEUE_BITS-1:0] truncation_queue,
  input  logic malformed_valid,

  // CLEAR ON WRITE
  input  logic clear_valid,
  input  logic [QUEUE_BITS-1:0] clear_queue,
  input  logic [2:0] clear_kind,
  input  logic clear_malformed,

  // READ PORT
  input  logic [QUEUE_BITS-1:0] read_queue,
  input  logic [2:0] read_kind,
  output logic [31:0] read_data,
  output logic [15:0] malformed_count
);

  // Kinds follow the register order in a queue's block: frames, bytes, drops, deferrals, truncations
  localparam int KINDS = 5;
  localparam int KIND_BYTES = 1;
  localparam int KIND_DROPS = 2;
  localparam int KIND_DEFERRALS = 3;
  localparam int KIND_TRUNCATIONS = 4;

  // EVENT REGISTERS
  logic [KINDS-1:0] event_valid;
  logic [KINDS-1:0][QUEUE_BITS-1:0] event_queue;
  logic [LENGTH_BITS-1:0] event_bytes;
  logic event_malformed;

  // A drain drop waits a cycle when ingress drops in the same cycle
  logic held_drop_valid;
  logic [QUEUE_BITS-1:0] held_drop_queue;
  logic waiting_drop_valid;
  logic [QUEUE_BITS-1:0] waiting_drop_queue;

  assign waiting_drop_valid = held_drop_valid || drain_drop_valid;
  assign waiting_drop_queue = held_drop_valid ? held_drop_queue : drain_drop_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
      event_malformed <= 1'b0;
      held_drop_valid <= 1'b0;
    end else begin
      event_valid[0] <= frame_valid;
      event_valid[KIND_BYTES] <= frame_valid;
      event_valid[KIND_DROPS] <= ingress_drop_valid || waiting_drop_valid;
      event_valid[KIND_DEFERRALS] <= deferral_valid;
      event_valid[KIND_TRUNCATIONS] <= truncation_valid;
      event_malformed <= malformed_valid;
      held_drop_valid <= ingress_drop_valid && waiting_drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_queue[0] <= frame_queue;
    event_queue[KIND_BYTES] <= frame_queue;
    event_queue[KIND_DROPS] <= ingress_drop_valid ? ingress_drop_queue : waiting_drop_queue;
    event_queue[KIND_DEFERRALS] <= deferral_queue;
    event_queue[KIND_TRUNCATIONS] <= truncation_queue;
    event_bytes <= frame_bytes;
    held_drop_queue <= waiting_drop_queue;
  end

  // CLEAR REGISTERS
  logic clear_pending;
  logic [QUEUE_BITS-1:0] clear_target;
  logic [2:0] clear_target_kind;
  logic clear_malformed_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_malformed_pending <= 1'b0;
    end else begin
      clear_pending <= clear_valid;
      clear_malformed_pending <= clear_malformed;
    end
  end

  always_ff @(posedge clk) begin
    clear_target <= clear_queue;
    clear_target_kind <= clear_kind;
  end

  // COUNTER ARRAYS
  // Each kind reads its counter in one stage and adds and writes back in the next. A clear of the
  // same counter acts before the event, and back-to-back events on one queue take the sum forward.
  logic [KINDS-1:0][31:0] kind_value;

  for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
    localparam int WIDTH = (kind <= KIND_BYTES) ? 32 : 16;

    logic [WIDTH-1:0] count [NUM_QUEUES];
    logic [WIDTH-1:0] amount;
    logic stage_valid;
    logic [QUEUE_BITS-1:0] stage_queue;
    logic [WIDTH-1:0] stage_amount;
    logic [WIDTH-1:0] stage_base;
    logic kind_cleared;
    logic stage_cleared;
    logic incoming_cleared;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] result;
    logic [WIDTH-1:0] event_count;
    logic [WIDTH-1:0] read_count;

    if (kind == KIND_BYTES) begin : g_bytes
      assign amount = WIDTH'(event_bytes);
    end else begin : g_single
      assign amount = WIDTH'(1);
    end

    assign kind_cleared = clear_pending && clear_target_kind == 3'(kind);
    assign stage_cleared = kind_cleared && clear_target == stage_queue;
    assign incoming_cleared = kind_cleared && clear_target == event_queue[kind];
    assign sum = stage_base + stage_amount;
    assign result = stage_cleared ? stage_amount : sum;

    // Queue lookups as AND-OR trees
    always_comb begin
      event_count = '0;
      read_count = '0;
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        event_count = event_count | ({WIDTH{event_queue[kind] == QUEUE_BITS'(queue)}} & count[queue]);
        read_count = read_count | ({WIDTH{read_queue == QUEUE_BITS'(queue)}} & count[queue]);
      end
    end

    // Read stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= event_valid[kind];
      end
    end

    always_ff @(posedge clk) begin
      stage_queue <= event_queue[kind];
      stage_amount <= amount;
      if (stage_valid && stage_queue == event_queue[kind]) begin
        stage_base <= result;
      end else if (incoming_cleared) begin
        stage_base <= '0;
      end else begin
        stage_base <= event_count;
      end
    end

    // Write stage
    for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[queue] <= '0;
        end else if (stage_valid && stage_queue == QUEUE_BITS'(queue)) begin
          count[queue] <= result;
        end else if (kind_cleared && clear_target == QUEUE_BITS'(queue)) begin
          count[queue] <= '0;
        end
      end
    end

    assign kind_value[kind] = 32'(read_count);
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (read_kind < 3'(KINDS)) begin
      read_data <= kind_value[read_kind];
    end else begin
      read_data <= '0;
    end
  end

  // MALFORMED HEADERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_count <= '0;
    end else if (clear_malformed_pending) begin
      malformed_count <= 16'(event_malformed);
    end else if (event_malformed) begin
      malformed_count <= malformed_count + 1'b1;
    end
  end

  // ASSERTIONS
  no_lost_drop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(held_drop_valid && drain_drop_valid));

endmodule
