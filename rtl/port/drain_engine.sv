// Slot handling, read-ahead, deferral and truncation for the uplink MAC interface.
module drain_engine
  import voq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // SLOT
  input  logic slot_open,
  input  logic slot_guard,
  input  logic [QUEUE_BITS-1:0] slot_queue,
  input  logic [15:0] slot_cycles_left,

  // UPLINK
  output logic ul_valid,
  input  logic ul_ready,
  output logic [FLIT_BITS-1:0] ul_data,
  output logic ul_sop,
  output logic ul_eop,
  output logic [5:0] ul_empty,
  output logic ul_stomp,

  // CONFIGURATION
  input  logic [7:0] drain_rate,

  // WRITTEN FLITS
  input  logic written_valid,
  input  logic [QUEUE_BITS-1:0] written_queue,
  input  logic [PAGE_BITS-1:0] written_page,
  input  logic [2:0] written_bank,
  input  logic written_head,
  input  logic written_last,
  input  logic written_linked,
  input  logic [PAGE_BITS-1:0] written_link_from,

  // BANK READS
  output logic read_data_valid,
  output logic [2:0] read_data_bank,
  output logic [PAGE_BITS-1:0] read_data_row,
  output logic read_header_valid,
  output logic [2:0] read_header_bank,
  output logic [PAGE_BITS-1:0] read_header_row,
  input  logic [BANKS-1:0][FLIT_BITS-1:0] bank_data,
  output logic [BANKS-1:0] merge_select,
  input  logic [FLIT_BITS-1:0] merged_data,

  // LOOKUPS
  output logic [PAGE_BITS-1:0] end_lookup_page,
  input  logic [BANKS-1:0] end_lookup_row,
  output logic [PAGE_BITS-1:0] link_lookup_page,
  input  logic [PAGE_BITS-1:0] link_lookup_next,
  output logic [QUEUE_BITS-1:0] queue_lookup,
  input  logic [PAGE_BITS-1:0] queue_head_page,
  input  logic [2:0] queue_head_bank,
  input  logic queue_head_valid,
  input  logic [11:0] queue_flits,

  // HEAD ADVANCE
  output logic advance_valid,
  output logic [QUEUE_BITS-1:0] advance_queue,
  output logic [11:0] advance_count,
  output logic advance_cut,
  input  logic advance_accept,
  input  logic engine_busy,
  input  logic [QUEUE_BITS-1:0] engine_queue,

  // MEMORY TEST
  input  logic bist_pending,
  input  logic ingress_bist,
  input  logic bist_finished,
  output logic drain_quiet,

  // EVENTS
  output logic frame_valid,
  output logic [QUEUE_BITS-1:0] frame_queue,
  output logic [LENGTH_BITS-1:0] frame_bytes,
  output logic drop_valid,
  output logic [QUEUE_BITS-1:0] drop_queue,
  output logic deferral_valid,
  output logic [QUEUE_BITS-1:0] deferral_queue,
  output logic truncation_valid,
  output logic [QUEUE_BITS-1:0] truncation_queue
);

  localparam int FIFO_DEPTH = 6;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [FIFO_DEPTH-1:0] FIRST_ENTRY = FIFO_DEPTH'(1);
  localparam int DATA_SLICES = 8;               // selects of the FIFO's data multiplexer
  localparam int SLICE_BITS = FLIT_BITS / DATA_SLICES;

  // SLOT INPUT REGISTERS
  // A value at the slot pins reaches the uplink pins three cycles later: input register, slot
  // stage, uplink output register.
  logic slot_open_in;
  logic slot_guard_in;
  logic [QUEUE_BITS-1:0] slot_queue_in;
  logic [15:0] slot_left_in;
  logic window_in;
  logic guard_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open_in <= 1'b0;
      slot_guard_in <= 1'b0;
    end else begin
      slot_open_in <= slot_open;
      slot_guard_in <= slot_guard;
    end
  end

  always_ff @(posedge clk) begin
    slot_queue_in <= slot_queue;
    slot_left_in <= slot_cycles_left;
  end

  assign window_in = slot_open_in && !slot_guard_in;
  assign guard_in = slot_open_in && slot_guard_in;

  // SLOT STAGE
  // These describe the uplink cycle that the output register shows after its next load.
  logic next_window;
  logic next_last;
  logic next_after;
  logic next_guard;
  logic guard_start;
  logic window_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_window <= 1'b0;
      next_last <= 1'b0;
      next_after <= 1'b0;
      next_guard <= 1'b0;
    end else begin
      next_window <= window_in;
      next_last <= window_in && slot_left_in == 16'd1;
      next_after <= next_window && !window_in;
      next_guard <= guard_in;
    end
  end

  assign guard_start = guard_in && !next_guard;
  assign window_start = window_in && !next_window;

  // FIT TRACKER
  // A frame of F data flits may start in a window cycle with L left when F x R <= 16 x (L - 1),
  // that is F <= floor(16 x (L - 1) / R). The quotient is divided out during the guard, one bit a
  // cycle, and stepped down as L falls: 16 x (L - 1) drops by 16 a cycle and R >= 16, so one
  // correction of the remainder suffices. Above L = 16 x R every frame fits.
  logic fit_ready;
  logic fit_saturated;
  logic [7:0] fit_quotient;
  logic [15:0] fit_remainder;
  logic [15:0] division_divisor;
  logic [3:0] division_steps;
  logic [7:0] slot_rate;
  logic first_saturated;
  logic [7:0] first_quotient;

  logic fit_ready_next;
  logic fit_saturated_next;
  logic [7:0] fit_quotient_next;
  logic [15:0] fit_remainder_next;
  logic [15:0] division_divisor_next;
  logic [3:0] division_steps_next;
  logic [7:0] slot_rate_next;
  logic [16:0] division_trial;
  logic [11:0] saturation_limit;
  logic [11:0] slot_rate_limit;

  assign division_trial = {1'b0, fit_remainder} - {1'b0, division_divisor};
  assign saturation_limit = {drain_rate, 4'd0};
  assign slot_rate_limit = {slot_rate, 4'd0};

  always_comb begin
    fit_ready_next = fit_ready;
    fit_saturated_next = fit_saturated;
    fit_quotient_next = fit_quotient;
    fit_remainder_next = fit_remainder;
    division_divisor_next = division_divisor;
    division_steps_next = division_steps;
    slot_rate_next = slot_rate;
    if (guard_start) begin
      fit_ready_next = 1'b1;
      slot_rate_next = drain_rate;
      fit_quotient_next = '0;
      fit_remainder_next = {slot_left_in[11:0] - 12'd1, 4'd0};
      division_divisor_next = {1'b0, drain_rate, 7'd0};
      if (slot_left_in > 16'(saturation_limit)) begin
        fit_saturated_next = 1'b1;
        division_steps_next = '0;
      end else begin
        fit_saturated_next = 1'b0;
        division_steps_next = 4'd8;
      end
    end else if (division_steps != '0) begin
      division_steps_next = division_steps - 4'd1;
      division_divisor_next = division_divisor >> 1;
      if (!division_trial[16]) begin
        fit_remainder_next = division_trial[15:0];
        fit_quotient_next = {fit_quotient[6:0], 1'b1};
      end else begin
        fit_quotient_next = {fit_quotient[6:0], 1'b0};
      end
    end else if (window_in && next_window) begin
      if (fit_saturated) begin
        if (slot_left_in == 16'(slot_rate_limit)) begin
          fit_saturated_next = 1'b0;
          fit_quotient_next = 8'd255;
          fit_remainder_next = 16'(slot_rate) - 16'd16;
        end
      end else if (fit_remainder < 16'd16) begin
        fit_remainder_next = fit_remainder + 16'(slot_rate) - 16'd16;
        fit_quotient_next = fit_quotient - 8'd1;
      end else begin
        fit_remainder_next = fit_remainder - 16'd16;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_ready <= 1'b0;
      division_steps <= '0;
    end else begin
      fit_ready <= fit_ready_next;
      division_steps <= division_steps_next;
    end
  end

  logic first_saturated_next;
  logic [7:0] first_quotient_next;

  assign first_saturated_next = window_start ? fit_saturated_next : first_saturated;
  assign first_quotient_next = window_start ? fit_quotient_next : first_quotient;

  always_ff @(posedge clk) begin
    fit_saturated <= fit_saturated_next;
    fit_quotient <= fit_quotient_next;
    fit_remainder <= fit_remainder_next;
    division_divisor <= division_divisor_next;
    slot_rate <= slot_rate_next;
    first_saturated <= first_saturated_next;
    first_quotient <= first_quotient_next;
  end

  // READ SIDE STATE
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_STOP,
    READ_WAIT,
    READ_LOOKUP,
    READ_ENDS,
    READ_RUN
  } read_state_t;

  read_state_t read_state;
  logic [QUEUE_BITS-1:0] read_queue;       // queue whose flits the read-ahead holds
  logic [QUEUE_BITS-1:0] target_queue;     // queue to take up after a stop
  logic local_restart;                     // stop for a discard in the same queue
  read_state_t stored_read_state;
  logic [QUEUE_BITS-1:0] stored_target_queue;
  logic stored_local_restart;
  logic [PAGE_BITS-1:0] read_page;
  logic [2:0] read_bank;
  logic read_resolved;                     // read_page holds the next flit
  logic read_at_header;
  logic read_first;                        // next data flit opens its frame
  logic [11:0] read_available;             // written flits from the read position on
  logic [1:0] available_correction;        // flits written around a load, counted later
  logic [BANKS-1:0] end_row;               // frame ends of read_page
  logic [PAGE_BITS-1:0] link;              // page after read_page
  logic [1:0] cross_settle;                // cycles until the lookups for a page crossing hold
  logic link_fresh;                        // link was forwarded at the last edge
  logic [BANKS-1:0] written_end_row;       // frame end of the last edge's write
  logic [BANKS-1:0] recent_reads;
  logic [BANKS-1:0] older_reads;

  // READ PIPELINE TAGS
  logic [2:0] tag_data_valid;
  logic [1:0][2:0] tag_data_bank;
  logic [2:0] tag_sop;
  logic [2:0] tag_end;
  logic [2:0] tag_header_valid;
  logic [2:0][2:0] tag_header_bank;

  // FIFO STATE
  // Pointers are one-hot, so that every entry select is an AND-OR over the six entries and no read
  // can pass the end.
  logic [FLIT_BITS-1:0] fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_sop;
  logic [FIFO_DEPTH-1:0] fifo_end;
  logic [5:0] fifo_empty [FIFO_DEPTH];
  logic [7:0] fifo_flits [FIFO_DEPTH];
  logic [LENGTH_BITS-1:0] fifo_length [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_fits;        // the entry's frame may start now
  logic [FIFO_DEPTH-1:0] fifo_too_long;    // the entry's frame never fits a window
  logic [FIFO_DEPTH-1:0] write_pointer;
  logic [FIFO_DEPTH-1:0] display_pointer;
  logic [DATA_SLICES-1:0][FIFO_DEPTH-1:0] display_slice;
  logic [FIFO_DEPTH-1:0] release_pointer;
  logic [COUNT_BITS-1:0] used_count;       // written and not yet sent
  logic [COUNT_BITS-1:0] shown_count;      // written and not yet loaded for the uplink
  logic [COUNT_BITS-1:0] used_kept;
  logic [COUNT_BITS-1:0] used_after_load;
  logic decision_loaded;                   // the output register loaded at the last edge, for the output decision
  logic issue_loaded;                      // the same, for the read credit
  logic flush;                             // the read-ahead and the FIFO start again

  // OUTPUT STATE
  logic out_valid;
  logic shown_now;                         // out_valid for the engine, so that the port's register drives the port alone
  logic out_sop;
  logic out_end;
  logic out_stomp;
  logic [5:0] out_empty;
  logic out_filler;
  logic [7:0] out_flits;
  logic [LENGTH_BITS-1:0] out_length;
  logic [FLIT_BITS-1:0] out_data;
  logic frame_open;
  logic deferred_slot;

  // HEAD ADVANCE REQUEST
  logic request_valid;
  logic [QUEUE_BITS-1:0] request_queue;
  logic [11:0] request_count;
  logic request_cut;

  // WRITTEN FLITS OF THE READ QUEUE
  logic written_hit;

  assign written_hit = written_valid && written_queue == read_queue && read_state != READ_IDLE && read_state != READ_STOP && read_state != READ_WAIT;

  // Page lookups answer a cycle after their page is presented, and the frame ends of the page after
  // read_page are looked up from link. So after read_page or link moves, a read that enters the next
  // page waits until link and its frame ends have been looked up. A read that empties the queue does
  // not need them, because the next flit's position comes with its write. A page that the writer has just
  // linked holds only the linking flit, so its frame ends are taken from that write instead.
  logic cross_ready;

  assign cross_ready = cross_settle == '0;

  // ISSUE
  // One data flit a cycle, with the next frame's header beside it when the flit ends its frame.
  // The header lies in the next bank, so reads advance one or two banks a cycle and no bank is
  // read twice within three cycles, which keeps every write from stalling.
  logic [2:0] in_flight;
  logic credit;
  logic issue_allowed;
  logic bank_busy;
  logic following_busy;
  logic [2:0] following_bank;
  logic header_issue;
  logic data_issue;
  logic data_end;
  logic header_follows;
  logic [1:0] step;
  logic [3:0] bank_total;
  logic crossing;
  logic restart;
  logic read_running;

  assign in_flight = 3'(tag_data_valid[0]) + 3'(tag_data_valid[1]) + 3'(tag_data_valid[2]);

  // The credit, used_count + in_flight < FIFO_DEPTH, is formed a cycle ahead for both outcomes of the
  // output register and picked by issue_loaded, so that the issue does not wait for the FIFO count
  logic credit_loaded;
  logic credit_held;
  logic [3:0] used_load_flight;
  logic [3:0] used_hold_flight;

  assign credit = issue_loaded ? credit_loaded : credit_held;
  assign used_load_flight = 4'(used_after_load) + 4'(tag_data_valid[0]) + 4'(tag_data_valid[1]);
  assign used_hold_flight = 4'(used_kept) + 4'(tag_data_valid[0]) + 4'(tag_data_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      credit_loaded <= 1'b1;
      credit_held <= 1'b1;
    end else begin
      credit_loaded <= data_issue ? used_load_flight < 4'(FIFO_DEPTH - 1) : used_load_flight < 4'(FIFO_DEPTH);
      credit_held <= data_issue ? used_hold_flight < 4'(FIFO_DEPTH - 1) : used_hold_flight < 4'(FIFO_DEPTH);
    end
  end

  // While the page's frame ends are looked up only a header can be read
  assign read_running = read_state == READ_RUN || ((read_state == READ_LOOKUP || read_state == READ_ENDS) && read_at_header && available_correction == '0);
  assign issue_allowed = read_running && read_resolved && read_available != '0 && credit && !ingress_bist;
  assign following_bank = read_bank + 3'd1;
  assign bank_busy = recent_reads[read_bank] || older_reads[read_bank] || (!cross_ready && read_bank == 3'd7 && read_available >= 12'd2);
  assign following_busy = recent_reads[following_bank] || older_reads[following_bank] || (!cross_ready && (read_bank == 3'd7 || (read_bank == 3'd6 && read_available >= 12'd3)));
  assign header_issue = issue_allowed && read_at_header && !bank_busy;
  assign data_issue = issue_allowed && !read_at_header && !bank_busy;
  assign data_end = end_row[read_bank];
  assign header_follows = data_issue && data_end && read_available >= 12'd2 && !following_busy;

  always_comb begin
    if (header_follows) begin
      step = 2'd2;
    end else if (header_issue || data_issue) begin
      step = 2'd1;
    end else begin
      step = 2'd0;
    end
  end

  assign bank_total = {1'b0, read_bank} + {2'b00, step};
  assign crossing = bank_total[3];

  // The count of written flits is formed for each step ahead of the issue decision
  logic [2:0] available_bump;
  logic [2:0][11:0] available_stepped;
  logic [2:0] available_empties;
  logic emptied;

  assign available_bump = 3'(written_hit) + 3'(available_correction);

  always_comb begin
    for (int candidate = 0; candidate < 3; candidate++) begin
      available_stepped[candidate] = read_available + 12'(available_bump) - 12'(candidate);
      available_empties[candidate] = read_available == 12'(candidate);
    end
  end

  assign emptied = available_empties[step];
  assign restart = written_hit && ((emptied && available_correction == '0) || !read_resolved);

  assign read_data_valid = data_issue;
  assign read_data_bank = read_bank;
  assign read_data_row = read_page;
  assign read_header_valid = header_issue || header_follows;
  assign read_header_bank = header_issue ? read_bank : following_bank;
  assign read_header_row = (header_follows && read_bank == 3'd7) ? link : read_page;

  // QUEUE SNAPSHOT
  // A queue is taken up from a registered copy of its head and count, looked up in the cycle before.
  // While the read-ahead runs it looks up the queue that the slot pins name, ready for a change.
  logic [QUEUE_BITS-1:0] snapshot_queue;
  logic [PAGE_BITS-1:0] snapshot_page;
  logic [2:0] snapshot_bank;
  logic snapshot_head_valid;
  logic [11:0] snapshot_count;
  logic snapshot_written;
  logic snapshot_settled;
  logic lookup_written;
  logic lookup_settled;

  // A stopped read side looks up a newly opened slot's queue at once, as the running one does, so that its
  // first read can meet the first window cycle
  assign queue_lookup = (read_state == READ_STOP || read_state == READ_WAIT) && !slot_open_in ? target_queue : slot_queue_in;
  assign lookup_written = written_valid && written_queue == queue_lookup;

  always_ff @(posedge clk) begin
    snapshot_queue <= queue_lookup;
    snapshot_count <= queue_flits;
    snapshot_written <= lookup_written;
    snapshot_head_valid <= queue_head_valid || lookup_written;
    snapshot_settled <= lookup_settled;
    if (queue_head_valid) begin
      snapshot_page <= queue_head_page;
      snapshot_bank <= queue_head_bank;
    end else begin
      snapshot_page <= written_page;
      snapshot_bank <= written_bank;
    end
  end

  // LOOKUPS
  // Before a queue is taken up, link is already looked up from the head in the snapshot
  assign end_lookup_page = read_state == READ_LOOKUP ? read_page : link;
  assign link_lookup_page = (read_state == READ_STOP || read_state == READ_WAIT) ? snapshot_page : read_page;

  // READ POSITION
  logic load_target;
  logic target_written;

  assign target_written = written_valid && written_queue == target_queue;

  always_ff @(posedge clk) begin
    if (load_target) begin
      read_page <= snapshot_page;
      read_bank <= snapshot_bank;
      read_at_header <= 1'b1;
      read_first <= 1'b0;
      if (!snapshot_head_valid && target_written) begin
        read_page <= written_page;
        read_bank <= written_bank;
        read_at_header <= written_head;
      end
    end else if (restart) begin
      read_page <= written_page;
      read_bank <= written_bank;
      read_at_header <= written_head;
      end_row <= BANKS'(written_last) << written_bank;
    end else begin
      // The frame-end table takes this cycle's written flit only at the edge, so it is forwarded
      if (crossing) begin
        read_page <= link;
        end_row <= link_fresh ? written_end_row : end_lookup_row;
        if (written_hit && written_page == link) begin
          end_row[written_bank] <= written_last;
        end
      end else begin
        if (read_state == READ_ENDS) begin
          end_row <= end_lookup_row;
        end
        if (written_hit && written_page == read_page) begin
          end_row[written_bank] <= written_last;
        end
      end
      read_bank <= bank_total[2:0];
      if (header_issue) begin
        read_at_header <= 1'b0;
      end else if (data_issue) begin
        read_at_header <= data_end && !header_follows;
      end
    end
    if (!load_target) begin
      if (header_issue || header_follows) begin
        read_first <= 1'b1;
      end else if (data_issue) begin
        read_first <= 1'b0;
      end
    end
    // Link otherwise changes only with read_page, which cross_settle covers
    link_fresh <= written_hit && written_linked && written_link_from == read_page;
    written_end_row <= BANKS'(written_last) << written_bank;
    if (written_hit && written_linked && written_link_from == read_page) begin
      link <= written_page;
    end else begin
      link <= link_lookup_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_resolved <= 1'b0;
      read_available <= '0;
      available_correction <= '0;
      cross_settle <= 2'd3;
      recent_reads <= '0;
      older_reads <= '0;
    end else begin
      if (load_target) begin
        read_resolved <= snapshot_head_valid || target_written;
        read_available <= snapshot_count;
        available_correction <= 2'(snapshot_written) + 2'(target_written);
      end else begin
        if (restart) begin
          read_resolved <= 1'b1;
        end else if (crossing && emptied) begin
          read_resolved <= 1'b0;
        end
        read_available <= available_stepped[step];
        available_correction <= '0;
      end
      if (load_target) begin
        cross_settle <= 2'd2;
      end else if (restart || crossing) begin
        cross_settle <= 2'd3;
      end else if (cross_settle != '0) begin
        cross_settle <= cross_settle - 2'd1;
      end
      recent_reads <= '0;
      if (header_issue || data_issue) begin
        recent_reads[read_bank] <= 1'b1;
      end
      if (header_follows) begin
        recent_reads[following_bank] <= 1'b1;
      end
      older_reads <= recent_reads;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tag_data_valid <= '0;
      tag_header_valid <= '0;
    end else begin
      tag_data_valid <= {tag_data_valid[1:0], data_issue};
      tag_header_valid <= {tag_header_valid[1:0], header_issue || header_follows};
    end
  end

  // The bank of the data in its last stage, one-hot, for the row merge in the buffer
  always_ff @(posedge clk) begin
    merge_select <= BANKS'(1) << tag_data_bank[1];
  end

  always_ff @(posedge clk) begin
    tag_data_bank <= {tag_data_bank[0], read_bank};
    tag_sop <= {tag_sop[1:0], read_first};
    tag_end <= {tag_end[1:0], data_end};
    tag_header_bank <= {tag_header_bank[1:0], read_header_bank};
  end

  // HEADER REGISTER
  logic [LENGTH_BITS-1:0] header_length;
  logic [LENGTH_BITS-1:0] frame_length;
  logic [7:0] frame_flits;
  logic [5:0] frame_empty;

  assign header_length = bank_data[tag_header_bank[2]][HEADER_LENGTH_LSB +: LENGTH_BITS];

  always_ff @(posedge clk) begin
    if (tag_header_valid[2]) begin
      frame_length <= header_length;
      frame_flits <= header_length[13:6] + 8'(header_length[5:0] != '0);
      frame_empty <= 6'd0 - header_length[5:0];
    end
  end

  // FIFO WRITE
  // The bank multiplexer output, merged row by row in the buffer, is registered in the FIFO entry.
  logic fifo_write;
  logic [FLIT_BITS-1:0] fifo_input;

  assign fifo_write = tag_data_valid[2];
  assign fifo_input = merged_data;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic entry_write;
    logic [FLIT_BITS-1:0] stored_data;
    logic stored_sop;
    logic stored_end;
    logic [5:0] stored_empty;
    logic [7:0] stored_flits;
    logic [LENGTH_BITS-1:0] stored_length;

    assign entry_write = fifo_write && write_pointer[entry];

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data <= fifo_input;
      stored_sop <= tag_sop[2];
      stored_end <= tag_end[2];
      stored_empty <= frame_empty;
      stored_flits <= frame_flits;
      stored_length <= frame_length;
    end

    assign fifo_data[entry] = stored_data;
    assign fifo_sop[entry] = stored_sop;
    assign fifo_end[entry] = stored_end;
    assign fifo_empty[entry] = stored_empty;
    assign fifo_flits[entry] = stored_flits;
    assign fifo_length[entry] = stored_length;

    // The entry's fit is compared a cycle ahead, against the quotients in force at the coming edge,
    // so that the output decision starts at these flags and not at a comparator behind the entry's
    // gated clock
    logic [7:0] flits_next;
    logic fits_stored;
    logic too_long_stored;

    assign flits_next = entry_write ? frame_flits : stored_flits;

    always_ff @(posedge clk) begin
      fits_stored <= fit_saturated_next || flits_next <= fit_quotient_next;
      too_long_stored <= !first_saturated_next && flits_next > first_quotient_next;
    end

    assign fifo_fits[entry] = fits_stored;
    assign fifo_too_long[entry] = too_long_stored;
  end

  // OUTPUT DECISION
  // Content for the next uplink cycle is prepared from registers both for the case that the
  // output register is free and for the case that it holds an unsent flit; ul_ready picks.
  logic [FLIT_BITS-1:0] entry_data;
  logic entry_sop;
  logic entry_end;
  logic [5:0] entry_empty;
  logic [7:0] entry_flits;
  logic [LENGTH_BITS-1:0] entry_length;
  logic entry_fits;
  logic entry_too_long;
  logic entry_ready;
  logic open_if_free;
  logic stop_new;
  logic fit_allows;
  logic too_long;
  logic sop_candidate;
  logic drop_now;
  logic defer_now;
  logic start_now;
  logic request_conflict;
  logic withdrawn_now;
  logic withdrawn_slot;

  always_comb begin
    entry_data = '0;
    for (int slice = 0; slice < DATA_SLICES; slice++) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        if (display_slice[slice][entry]) begin
          entry_data[slice*SLICE_BITS +: SLICE_BITS] = entry_data[slice*SLICE_BITS +: SLICE_BITS] | fifo_data[entry][slice*SLICE_BITS +: SLICE_BITS];
        end
      end
    end
  end

  always_comb begin
    entry_empty = '0;
    entry_flits = '0;
    entry_length = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (display_pointer[entry]) begin
        entry_empty = entry_empty | fifo_empty[entry];
        entry_flits = entry_flits | fifo_flits[entry];
        entry_length = entry_length | fifo_length[entry];
      end
    end
  end

  assign entry_sop = |(fifo_sop & display_pointer);
  assign entry_end = |(fifo_end & display_pointer);
  assign entry_fits = |(fifo_fits & display_pointer);
  assign entry_too_long = |(fifo_too_long & display_pointer);
  assign entry_ready = shown_count != '0;
  assign open_if_free = shown_now ? !out_end : frame_open;
  assign request_conflict = request_valid && request_queue != read_queue;
  assign stop_new = withdrawn_slot || withdrawn_now || deferred_slot || bist_pending || ingress_bist || request_conflict || read_state == READ_IDLE || read_state == READ_STOP || read_state == READ_WAIT;
  assign fit_allows = fit_ready && entry_fits;
  assign too_long = !fit_ready || entry_too_long;
  assign sop_candidate = entry_ready && entry_sop && !open_if_free && next_window && !stop_new;
  assign drop_now = sop_candidate && too_long && fit_ready;
  assign defer_now = sop_candidate && !too_long && !fit_allows;
  assign start_now = sop_candidate && !too_long && fit_allows;

  logic free_valid;
  logic free_sop;
  logic free_end;
  logic free_stomp;
  logic [5:0] free_empty;
  logic free_filler;
  logic free_from_fifo;

  always_comb begin
    free_valid = 1'b0;
    free_sop = 1'b0;
    free_end = 1'b0;
    free_stomp = 1'b0;
    free_empty = '0;
    free_filler = 1'b0;
    free_from_fifo = 1'b0;
    if (next_after) begin
      free_stomp = open_if_free;
    end else if (next_window && open_if_free) begin
      if (entry_ready) begin
        free_valid = 1'b1;
        free_from_fifo = 1'b1;
        free_end = entry_end || next_last;
        free_stomp = !entry_end && next_last;
        free_empty = entry_end ? entry_empty : '0;
      end else if (next_last) begin
        free_valid = 1'b1;
        free_filler = 1'b1;
        free_end = 1'b1;
        free_stomp = 1'b1;
        free_empty = 6'd63;
      end
    end else if (start_now) begin
      free_valid = 1'b1;
      free_from_fifo = 1'b1;
      free_sop = 1'b1;
      free_end = entry_end;
      free_empty = entry_end ? entry_empty : '0;
    end
  end

  logic held_fits;
  logic hold_valid;
  logic hold_sop;
  logic hold_end;
  logic hold_stomp;
  logic [5:0] hold_empty;

  // A held flit is the oldest unsent entry
  assign held_fits = fit_ready && |(fifo_fits & release_pointer);

  always_comb begin
    hold_valid = shown_now;
    hold_sop = out_sop;
    hold_end = out_end;
    hold_stomp = out_stomp;
    hold_empty = out_empty;
    if (next_after || !next_window) begin
      hold_valid = 1'b0;
      hold_sop = 1'b0;
      hold_end = 1'b0;
      hold_empty = '0;
      hold_stomp = next_after && frame_open;
    end else if (out_sop && !held_fits) begin
      // A first flit still held once the deferral rule no longer lets its frame start is withdrawn.
      // Taken later, it could open a frame that cannot end whole in the window.
      hold_valid = 1'b0;
      hold_sop = 1'b0;
      hold_end = 1'b0;
      hold_stomp = 1'b0;
      hold_empty = '0;
    end else if (next_last) begin
      hold_end = 1'b1;
      hold_stomp = !out_end;
      hold_empty = out_end ? out_empty : '0;
    end
  end

  // UPLINK OUTPUT REGISTER
  // ul_ready comes late from the top port, so it is only the last select between new and stalled
  // content here. The rest of the engine learns from ready_taken, one edge later, whether the
  // register loaded.
  logic output_free;
  logic ready_taken;                       // ul_ready at the last edge
  logic shown_valid;                       // a flit was shown in the last cycle
  logic output_loaded;                     // the output register loaded at the last edge
  logic uplink_rst_n;
  logic [FLIT_BITS-1:0] load_data;

  assign output_free = ul_ready || !shown_now;
  assign load_data = free_filler ? '0 : entry_data;

  // Content for a cycle with ul_ready low: the held flit as the window changes it, or the new
  // content when no flit is held
  logic stalled_valid;
  logic stalled_sop;
  logic stalled_end;
  logic stalled_stomp;
  logic [5:0] stalled_empty;
  logic stalled_filler;

  always_comb begin
    if (shown_now) begin
      stalled_valid = hold_valid;
      stalled_sop = hold_sop;
      stalled_end = hold_end;
      stalled_stomp = hold_stomp;
      stalled_empty = hold_empty;
      stalled_filler = out_filler;
    end else begin
      stalled_valid = free_valid;
      stalled_sop = free_sop;
      stalled_end = free_end;
      stalled_stomp = free_stomp;
      stalled_empty = free_empty;
      stalled_filler = free_filler;
    end
  end

  // The partition's reset register stands at the far edge, so the registers at the uplink pins
  // take a copy registered beside them, one edge after the engine.
  always_ff @(posedge clk) begin
    uplink_rst_n <= rst_n;
  end

  // Loaded whenever the register is free and read only with ul_valid. free_valid is too deep a cone to
  // reach a clock gate, whose pin lies early in the tree.
  always_ff @(posedge clk) begin
    if (output_free) begin
      out_data <= load_data;
    end
  end

  // Reset is taken into both candidates, so that the select by ul_ready stays the last gate before
  // the registers. Synthesis keeps ready_select whole.
  localparam int FLAG_BITS = 11;
  logic [FLAG_BITS-1:0] flags_reset;
  logic [FLAG_BITS-1:0] flags_free;
  logic [FLAG_BITS-1:0] flags_stalled;
  logic [FLAG_BITS-1:0] flags_next;

  assign flags_reset = {1'b0, 1'b0, 1'b0, 1'b1, 6'd0, 1'b0};
  assign flags_free = uplink_rst_n ?
    {free_valid, free_sop, free_end, free_stomp, free_empty, free_filler} : flags_reset;
  assign flags_stalled = uplink_rst_n ?
    {stalled_valid, stalled_sop, stalled_end, stalled_stomp, stalled_empty, stalled_filler} : flags_reset;

  ready_select #(
    .WIDTH(FLAG_BITS)
  ) u_ready_select (
    .select(ul_ready),
    .when_high(flags_free),
    .when_low(flags_stalled),
    .selected(flags_next)
  );

  always_ff @(posedge clk) begin
    out_valid <= flags_next[10];
    shown_now <= flags_next[10];
    out_sop <= flags_next[9];
    out_end <= flags_next[8];
    out_stomp <= flags_next[7];
    out_empty <= flags_next[6:1];
    out_filler <= flags_next[0];
  end

  // ul_ready is recorded in several registers of one value, each serving one group of selects, so
  // that no single register fans out to the data multiplexer, the output decision and the issue
  logic [DATA_SLICES-1:0] ready_for_data;
  logic ready_for_decision;
  logic ready_for_issue;

  always_ff @(posedge clk) begin
    ready_taken <= ul_ready;
    ready_for_data <= {DATA_SLICES{ul_ready}};
    ready_for_decision <= ul_ready;
    ready_for_issue <= ul_ready;
  end

  // Without a flit held, the register loads whatever ul_ready does
  assign output_loaded = ready_taken || !shown_valid;
  assign decision_loaded = ready_for_decision || !shown_valid;
  assign issue_loaded = ready_for_issue || !shown_valid;

  // After a withdrawal the window starts no other frame and counts no deferral, because the withdrawn frame
  // stays at the head. The FIFO entry after a withdrawn frame of one data flit is the next frame's first flit.
  logic withdraw_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdraw_pending <= 1'b0;
      withdrawn_slot <= 1'b0;
    end else begin
      withdraw_pending <= shown_now && out_sop && !held_fits && next_window && !next_after;
      withdrawn_slot <= next_window && !ingress_bist && (withdrawn_slot || withdrawn_now);
    end
  end

  assign withdrawn_now = withdraw_pending && !ready_taken;

  // Flags are cleared with ul_valid, so the ports are driven straight from registers
  assign ul_valid = out_valid;
  assign ul_data = out_data;
  assign ul_sop = out_sop;
  assign ul_eop = out_end;
  assign ul_empty = out_empty;
  assign ul_stomp = out_stomp;

  // FIFO POINTERS
  // Each pointer and count that a load of the output register moves is kept twice, as it stands
  // after a load and after a hold, and output_loaded picks the copy in force.
  logic [FIFO_DEPTH-1:0] display_loaded;
  logic [FIFO_DEPTH-1:0] display_held;
  logic [FIFO_DEPTH-1:0] release_loaded;
  logic [FIFO_DEPTH-1:0] release_held;
  logic [COUNT_BITS-1:0] used_loaded;
  logic [COUNT_BITS-1:0] used_held;
  logic [COUNT_BITS-1:0] shown_loaded;
  logic [COUNT_BITS-1:0] shown_held;

  assign display_pointer = decision_loaded ? display_loaded : display_held;
  assign release_pointer = output_loaded ? release_loaded : release_held;
  assign used_count = output_loaded ? used_loaded : used_held;
  assign shown_count = decision_loaded ? shown_loaded : shown_held;

  // The data multiplexer takes its select from one ready copy a slice and from display_stalled, the
  // pointer in force after a cycle with ul_ready low
  logic [FIFO_DEPTH-1:0] display_stalled;

  always_comb begin
    for (int slice = 0; slice < DATA_SLICES; slice++) begin
      display_slice[slice] = ready_for_data[slice] ? display_loaded : display_stalled;
    end
  end

  // A load sends the flit shown now, unless it is a filler
  logic release_candidate;
  logic [FIFO_DEPTH-1:0] release_following;
  logic [FIFO_DEPTH-1:0] release_after_load;
  logic [FIFO_DEPTH-1:0] display_following;
  logic [FIFO_DEPTH-1:0] display_after_load;
  logic [FIFO_DEPTH-1:0] display_after_hold;
  logic [COUNT_BITS-1:0] shown_kept;
  logic [COUNT_BITS-1:0] shown_after_load;
  logic [COUNT_BITS-1:0] shown_after_hold;

  assign release_candidate = shown_now && !out_filler;
  assign release_following = {release_pointer[FIFO_DEPTH-2:0], release_pointer[FIFO_DEPTH-1]};
  assign release_after_load = release_candidate ? release_following : release_pointer;
  assign used_kept = used_count + COUNT_BITS'(fifo_write);
  assign used_after_load = used_kept - COUNT_BITS'(release_candidate);
  assign shown_kept = shown_count + COUNT_BITS'(fifo_write);
  assign display_following = {display_pointer[FIFO_DEPTH-2:0], display_pointer[FIFO_DEPTH-1]};

  // After a window every flit not yet sent is shown again
  always_comb begin
    if (next_after) begin
      display_after_load = release_after_load;
      display_after_hold = release_pointer;
      shown_after_load = used_after_load;
      shown_after_hold = used_kept;
    end else if (free_from_fifo) begin
      display_after_load = display_following;
      display_after_hold = display_pointer;
      shown_after_load = shown_kept - COUNT_BITS'(1);
      shown_after_hold = shown_kept;
    end else begin
      display_after_load = display_pointer;
      display_after_hold = display_pointer;
      shown_after_load = shown_kept;
      shown_after_hold = shown_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= FIRST_ENTRY;
      display_loaded <= FIRST_ENTRY;
      display_held <= FIRST_ENTRY;
      display_stalled <= FIRST_ENTRY;
      release_loaded <= FIRST_ENTRY;
      release_held <= FIRST_ENTRY;
      used_loaded <= '0;
      used_held <= '0;
      shown_loaded <= '0;
      shown_held <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= {write_pointer[FIFO_DEPTH-2:0], write_pointer[FIFO_DEPTH-1]};
      end
      display_loaded <= display_after_load;
      display_held <= display_after_hold;
      display_stalled <= shown_now ? display_after_hold : display_after_load;
      release_loaded <= release_after_load;
      release_held <= release_pointer;
      used_loaded <= used_after_load;
      used_held <= used_kept;
      shown_loaded <= shown_after_load;
      shown_held <= shown_after_hold;
    end
  end

  // FRAME STATE AT THE UPLINK
  logic open_loaded;
  logic open_held;
  logic deferred_loaded;
  logic deferred_held;
  logic deferral_clear;
  logic [7:0] flits_loaded;
  logic [7:0] flits_held;
  logic [LENGTH_BITS-1:0] length_loaded;
  logic [LENGTH_BITS-1:0] length_held;

  assign frame_open = decision_loaded ? open_loaded : open_held;
  assign out_flits = output_loaded ? flits_loaded : flits_held;
  assign out_length = output_loaded ? length_loaded : length_held;
  assign deferred_slot = decision_loaded ? deferred_loaded : deferred_held;
  assign deferral_clear = !next_window || ingress_bist;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_loaded <= 1'b0;
      open_held <= 1'b0;
      deferred_loaded <= 1'b0;
      deferred_held <= 1'b0;
    end else begin
      open_loaded <= open_if_free && !next_after;
      open_held <= frame_open && !next_after;
      deferred_loaded <= !deferral_clear && (deferred_slot || defer_now);
      deferred_held <= !deferral_clear && deferred_slot;
    end
  end

  // Size of the frame of the flit shown, for the bookkeeping of its transfer
  always_ff @(posedge clk) begin
    flits_loaded <= entry_flits;
    flits_held <= out_flits;
    length_loaded <= entry_length;
    length_held <= out_length;
  end

  assign drain_quiet = !frame_open && !shown_now;

  // SENT FLITS
  // This cycle's outcomes are registered for both cases, and output_loaded confirms them
  logic abort_loaded;
  logic abort_held;
  logic drop_pending;
  logic deferral_pending;
  logic sent_valid;
  logic sent_sop;
  logic sent_end;
  logic sent_stomp;
  logic sent_filler;
  logic [7:0] sent_flits;
  logic [LENGTH_BITS-1:0] sent_length;
  logic aborted;
  logic dropped;
  logic [7:0] dropped_flits;
  logic deferred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
      abort_loaded <= 1'b0;
      abort_held <= 1'b0;
      drop_pending <= 1'b0;
      deferral_pending <= 1'b0;
    end else begin
      shown_valid <= shown_now;
      abort_loaded <= next_after && open_if_free;
      abort_held <= next_after && frame_open;
      drop_pending <= drop_now;
      deferral_pending <= defer_now && !deferred_slot;
    end
  end

  assign sent_valid = ready_taken && shown_valid;
  assign aborted = output_loaded ? abort_loaded : abort_held;
  assign dropped = output_loaded && drop_pending;
  assign deferred = output_loaded && deferral_pending;

  // The queue travels with the sent flits, because the read-ahead may already serve the next slot's queue
  logic [QUEUE_BITS-1:0] sent_queue;

  always_ff @(posedge clk) begin
    sent_queue <= read_queue;
    sent_sop <= out_sop;
    sent_end <= out_end;
    sent_stomp <= out_stomp;
    sent_filler <= out_filler;
    sent_flits <= out_flits;
    sent_length <= out_length;
    dropped_flits <= entry_flits;
  end

  // FRAME BOOKKEEPING
  // The header and first data flit leave together, so a frame's first transfer moves its head by two.
  logic [8:0] open_total;
  logic [8:0] open_moved;
  logic [1:0] moved;
  logic [8:0] total_now;
  logic [8:0] moved_now;
  logic whole;
  logic truncated;
  logic [8:0] remaining;

  assign moved = (sent_valid && !sent_filler) ? (sent_sop ? 2'd2 : 2'd1) : 2'd0;
  assign total_now = (sent_valid && sent_sop) ? 9'(sent_flits) + 9'd1 : open_total;
  assign moved_now = (sent_valid && sent_sop) ? 9'(moved) : open_moved + 9'(moved);
  assign whole = sent_valid && sent_end && !sent_stomp;
  assign truncated = (sent_valid && sent_end && sent_stomp) || aborted;
  assign remaining = total_now - moved_now;

  always_ff @(posedge clk) begin
    open_total <= total_now;
    open_moved <= moved_now;
  end

  // A discarded remainder joins the requests a cycle later
  logic discard_valid;
  logic [8:0] discard_count;

  always_ff @(posedge clk) begin
    if (!rst_n || ingress_bist) begin
      discard_valid <= 1'b0;
    end else begin
      discard_valid <= truncated || dropped;
    end
  end

  logic [QUEUE_BITS-1:0] discard_queue;

  always_ff @(posedge clk) begin
    discard_count <= truncated ? remaining : 9'(dropped_flits) + 9'd1;
    discard_queue <= sent_queue;
  end

  // Head advance requests gather until the buffer manager takes them
  logic [11:0] new_count;
  logic new_cut;
  logic [11:0] kept_count;
  logic kept_cut;
  logic kept_valid;

  assign new_count = 12'(moved) + (discard_valid ? 12'(discard_count) : '0);
  assign new_cut = discard_valid;
  assign kept_valid = request_valid && !advance_accept;
  assign kept_count = kept_valid ? request_count : '0;
  assign kept_cut = kept_valid && request_cut;

  always_ff @(posedge clk) begin
    if (!rst_n || ingress_bist) begin
      request_valid <= 1'b0;
      request_count <= '0;
      request_cut <= 1'b0;
    end else begin
      request_valid <= kept_valid || new_count != '0 || new_cut;
      request_count <= kept_count + new_count;
      request_cut <= kept_cut || new_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (!kept_valid) begin
      request_queue <= discard_valid ? discard_queue : sent_queue;
    end
  end

  assign advance_valid = request_valid;
  assign advance_queue = request_queue;
  assign advance_count = request_count;
  assign advance_cut = request_cut;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      drop_valid <= 1'b0;
      deferral_valid <= 1'b0;
      truncation_valid <= 1'b0;
    end else begin
      frame_valid <= whole;
      drop_valid <= dropped;
      deferral_valid <= deferred;
      truncation_valid <= truncated;
    end
  end

  always_ff @(posedge clk) begin
    frame_queue <= sent_queue;
    frame_bytes <= sent_length;
    drop_queue <= sent_queue;
    deferral_queue <= sent_queue;
    truncation_queue <= sent_queue;
  end

  // READ SIDE CONTROL
  // The read-ahead stops for a new queue, for a discard in its own queue and for a memory test. It
  // flushes once the uplink no longer reads the FIFO, which holds from the cycle after a window on,
  // and takes up its queue again once the head of that queue has stopped moving.
  logic flush_allowed;
  logic target_settled;
  logic discard;
  logic drop_stop_pending;
  logic drop_stop;

  // A drop stops the read-ahead as a discard does, but it is confirmed only by output_loaded, so
  // its stop is applied to the stored state on the way out.
  always_ff @(posedge clk) begin
    if (!rst_n || ingress_bist || bist_finished) begin
      drop_stop_pending <= 1'b0;
    end else begin
      drop_stop_pending <= drop_now && !(slot_open_in && slot_queue_in != read_queue);
    end
  end

  assign drop_stop = output_loaded && drop_stop_pending;
  assign read_state = drop_stop ? READ_STOP : stored_read_state;
  assign target_queue = drop_stop ? read_queue : stored_target_queue;
  assign local_restart = drop_stop || stored_local_restart;

  assign discard = truncated && sent_queue == read_queue;
  assign flush_allowed = next_after || (!shown_now && !frame_open && (local_restart || !next_window));
  // A queue is settled while its head does not move
  assign target_settled = !(engine_busy && engine_queue == target_queue) && !(request_valid && request_queue == target_queue) && !((truncated || dropped) && sent_queue == target_queue) && !(discard_valid && discard_queue == target_queue);
  assign lookup_settled = !(engine_busy && engine_queue == queue_lookup) && !(request_valid && request_queue == queue_lookup) && !((truncated || dropped) && sent_queue == queue_lookup) && !(discard_valid && discard_queue == queue_lookup);
  assign flush = (read_state == READ_STOP && flush_allowed) || ingress_bist;
  assign load_target = (read_state == READ_WAIT || (read_state == READ_STOP && flush_allowed)) && snapshot_queue == target_queue && snapshot_settled && target_settled && !ingress_bist;

  // A state that is not written keeps its value in force
  always_ff @(posedge clk) begin
    stored_read_state <= read_state;
    stored_target_queue <= target_queue;
    stored_local_restart <= local_restart;
    if (!rst_n || ingress_bist || bist_finished) begin
      stored_read_state <= READ_IDLE;
      stored_local_restart <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (slot_open_in) begin
            stored_read_state <= READ_STOP;
            stored_target_queue <= slot_queue_in;
            stored_local_restart <= 1'b0;
          end
        end
        READ_STOP, READ_WAIT: begin
          if (slot_open_in && slot_queue_in != target_queue) begin
            stored_target_queue <= slot_queue_in;
            stored_local_restart <= 1'b0;
          end
          if (load_target) begin
            stored_read_state <= READ_LOOKUP;
            read_queue <= target_queue;
          end else if (read_state == READ_STOP && flush_allowed) begin
            stored_read_state <= READ_WAIT;
          end
        end
        default: begin
          if (slot_open_in && slot_queue_in != read_queue) begin
            stored_read_state <= READ_STOP;
            stored_target_queue <= slot_queue_in;
            stored_local_restart <= 1'b0;
          end else if (discard) begin
            stored_read_state <= READ_STOP;
            stored_target_queue <= read_queue;
            stored_local_restart <= 1'b1;
          end else if (read_state == READ_LOOKUP) begin
            stored_read_state <= READ_ENDS;
          end else if (read_state == READ_ENDS) begin
            stored_read_state <= READ_RUN;
          end
        end
      endcase
    end
  end

  // CHECKS
  // The registered copies and precomputed flags equal what they stand for
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fit_check
    fits_agree: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fifo_fits[entry] === (fit_saturated || fifo_flits[entry] <= fit_quotient));
    too_long_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fifo_too_long[entry] === (!first_saturated && fifo_flits[entry] > first_quotient));
  end

  for (genvar slice = 0; slice < DATA_SLICES; slice++) begin : g_select_check
    select_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) display_slice[slice] == display_pointer && ready_for_data[slice] == ready_taken);
  end

  credit_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit == (4'(used_count) + 4'(in_flight) < 4'(FIFO_DEPTH)));
  copies_agree: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decision_loaded == output_loaded && issue_loaded == output_loaded && shown_now == out_valid);

endmodule
