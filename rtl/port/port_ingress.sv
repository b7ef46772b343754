// Input register, header decode and admission of whole frames.
module port_ingress
  import voq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CROSSBAR SIDE
  input  logic in_valid,
  input  logic in_ready,
  input  logic [FLIT_BITS-1:0] in_data,
  input  logic in_head,

  // ADMISSION
  input  logic [8:0] usable_pages,

  // MEMORY TEST
  input  logic bist_pending,
  input  logic drain_quiet,
  input  logic bist_finished,
  output logic bist_mode,

  // TRUNCATION
  input  logic cut_frame,

  // STORE REQUEST
  output logic flit_present,
  output logic store_valid,
  output logic store_data_valid,
  output logic store_head,
  output logic store_last,
  output logic [QUEUE_BITS-1:0] store_queue,
  output logic [FLIT_BITS-1:0] store_data,

  // EVENTS
  output logic drop_valid,
  output logic [QUEUE_BITS-1:0] drop_queue,
  output logic malformed_valid
);

  // INPUT REGISTER
  logic flit_valid;
  logic flit_head;
  logic [FLIT_BITS-1:0] flit_data;
  logic flit_enable;

  assign flit_enable = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= flit_enable;
    end
  end

  // Loaded every cycle and read only with flit_valid. A clock gate here would take its enable from the
  // port after the input budget, at a clock pin early in the tree, which the cycle cannot hold.
  always_ff @(posedge clk) begin
    flit_head <= in_head;
    flit_data <= in_data;
  end

  assign flit_present = flit_valid;

  // FRAME STATE
  logic frame_active;                    // data flits of a frame are expected
  logic frame_store;                     // and are written to the store
  logic frame_to_header;                 // length unusable, drop up to the next header
  logic [QUEUE_BITS-1:0] frame_queue;
  logic [7:0] flits_left;                // data flits still to arrive
  logic [5:0] frame_tail;                // bytes used in the last data flit, 0 for 64

  // HEADER DECODE
  logic [QUEUE_BITS-1:0] header_queue;
  logic [LENGTH_BITS-1:0] header_length;
  logic length_valid;
  logic queue_valid;
  logic [7:0] header_flits;
  logic [5:0] pages_needed;
  logic expect_header;
  logic is_header;
  logic is_data;

  assign header_queue = flit_data[HEADER_QUEUE_LSB +: QUEUE_BITS];
  assign header_length = flit_data[HEADER_LENGTH_LSB +: LENGTH_BITS];
  assign length_valid = header_length >= LENGTH_BITS'(MIN_FRAME_BYTES) && header_length <= LENGTH_BITS'(MAX_FRAME_BYTES);
  assign queue_valid = header_queue < QUEUE_BITS'(NUM_QUEUES);
  assign header_flits = header_length[13:6] + 8'(header_length[5:0] != '0);

  // Pages for the data flits and the header: floor((length + 63) / 512) + 1
  assign pages_needed = {1'b0, header_length[13:9]} + 6'd1 + 6'(header_length[8:0] > 9'd448);

  assign expect_header = !frame_active || frame_to_header;
  assign is_header = flit_valid && expect_header && flit_head;
  assign is_data = flit_valid && frame_active && !frame_to_header;

  // MEMORY TEST QUIESCE
  // Ingress changes mode only while no admitted frame is being written.
  logic entering_bist;
  logic bist_now;

  assign entering_bist = bist_pending && drain_quiet && !(frame_active && frame_store) && !bist_mode;
  assign bist_now = bist_mode || entering_bist;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else if (bist_finished) begin
      bist_mode <= 1'b0;
    end else if (entering_bist) begin
      bist_mode <= 1'b1;
    end
  end

  // ADMISSION
  logic header_admit;

  assign header_admit = is_header && length_valid && queue_valid && !bist_now && usable_pages >= 9'(pages_needed);

  // STORE REQUEST
  logic [FLIT_BYTES-1:0] byte_used;
  logic [FLIT_BITS-1:0] byte_mask;

  // Unused bytes of a last flit are cleared before they reach the store
  always_comb begin
    for (int byte_index = 0; byte_index < FLIT_BYTES; byte_index++) begin
      byte_used[byte_index] = frame_tail == '0 || 6'(byte_index) < frame_tail;
      byte_mask[8*byte_index +: 8] = {8{byte_used[byte_index]}};
    end
  end

  assign store_data_valid = is_data && frame_store && !cut_frame;
  assign store_valid = header_admit || store_data_valid;
  assign store_head = is_header;
  assign store_last = is_data && flits_left == 8'd1;
  assign store_queue = is_header ? header_queue : frame_queue;
  assign store_data = store_last ? flit_data & byte_mask : flit_data;

  // EVENTS
  assign drop_valid = is_header && length_valid && queue_valid && !header_admit;
  assign drop_queue = header_queue;
  assign malformed_valid = is_header && !(length_valid && queue_valid);

  // FRAME TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_store <= 1'b0;
      frame_to_header <= 1'b0;
    end else if (is_header) begin
      frame_active <= 1'b1;
      frame_store <= header_admit;
      frame_to_header <= !length_valid;
    end else begin
      if (is_data && flits_left == 8'd1) begin
        frame_active <= 1'b0;
      end
      if (cut_frame) begin
        frame_store <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_header) begin
      frame_queue <= header_queue;
      flits_left <= header_flits;
      frame_tail <= header_length[5:0];
    end else if (is_data) begin
      flits_left <= flits_left - 8'd1;
    end
  end

endmodule
