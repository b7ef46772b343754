// Downlink input buffer with one queue per uplink in two shared SRAM banks, forwarded cut-through.
module downlink_buffer
  import voq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic dl_valid,
  output logic dl_ready,
  input  logic [FLIT_BITS-1:0] dl_data,
  input  logic dl_head,
  output logic framing_drop,                    // one pulse per flit dropped out of frame
  output logic [NUM_UPLINKS-1:0] frame_waiting, // queue holds a header not yet read
  output logic last_ready,                      // the served queue's next flit ends its frame
  output logic last_issue,                      // a frame's last flit is read this cycle
  output logic bound_reached,                   // the match has read 255 flits or more
  input  logic grant_valid,
  input  logic [1:0] grant_uplink,
  input  logic grant_fresh,                     // a new match, not a continuation
  input  logic grant_offered,                   // the crossbar holds a grant for this buffer
  output logic flit_valid,
  output logic flit_head,
  output logic [1:0] flit_uplink,
  output logic [FLIT_BITS-1:0] flit_data,
  input  logic bist_start,                      // one-cycle pulse, ignored while busy
  output logic bist_busy,
  output logic bist_done,                       // held until the next run starts
  output logic bist_failed,
  output logic [3:0] bist_fail_map              // macro m: bank m / 2, flit half m % 2
);

  localparam int ROWS = 64;
  localparam int ROW_BITS = 6;
  localparam int MACRO_BITS = 256;
  localparam int FLIT_BYTE_BITS = 6;
  localparam int FLITS_BITS = 8;                // 0 to 128 flits
  localparam int FREE_BITS = 7;                 // 0 to 64 rows

  // STATE CLEAR
  // A core reset and a granted BIST both return the buffer to empty. The state takes the core reset
  // one edge after the ready register does, so a flit taken in the last cycle that ready is high
  // reaches the port register before the clear, and no flit is taken while the state is cleared.
  logic state_rst_n;                            // core reset, one edge later
  logic bist_request;                           // from the start until the test is over
  logic bist_granted;                           // the macros belong to the test
  logic bist_release;                           // the test is over at the coming edge
  logic clear;

  always_ff @(posedge clk) begin
    state_rst_n <= rst_n;
  end

  assign clear = !state_rst_n || bist_granted;

  // PORT REGISTER
  // The port is registered before anything is decoded, because the downlink's 305 ps input budget
  // leaves no room for a decode in the same cycle. The data register loads every cycle, since a clock
  // gate's enable from the port would meet a clock pin early in the tree.
  logic port_take;
  logic port_head;
  logic [FLIT_BITS-1:0] port_data;
  logic port_legal;
  logic [LENGTH_BITS-1:0] port_length;

  always_ff @(posedge clk) begin
    if (clear) begin
      port_take <= 1'b0;
    end else begin
      port_take <= dl_valid && dl_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_head <= dl_head;
    port_data <= dl_data;
  end

  assign port_length = port_data[HEADER_LENGTH_LSB +: LENGTH_BITS];
  assign port_legal = port_length >= LENGTH_BITS'(MIN_FRAME_BYTES) && port_length <= LENGTH_BITS'(MAX_FRAME_BYTES);

  // ARRIVAL REGISTER
  // The uplink of the arriving flit and the range check of its length field are decoded on the
  // way in, because the bank decision and the store hang on them. The uplink comes from the header
  // field where a header is expected and from the open frame otherwise.
  logic arrival_valid;
  logic arrival_head;
  logic arrival_take;
  logic arrival_clock;
  logic [FLIT_BITS-1:0] arrival_data;
  logic [1:0] arrival_uplink;
  logic arrival_legal;
  logic next_expect_header;
  logic [1:0] next_frame_uplink;

  assign arrival_take = port_take;

  always_ff @(posedge clk) begin
    if (clear) begin
      arrival_valid <= 1'b0;
      arrival_head <= 1'b0;
      arrival_uplink <= 2'd0;
      arrival_legal <= 1'b0;
    end else begin
      arrival_valid <= arrival_take;
      arrival_head <= port_head;
      if (arrival_take) begin
        arrival_uplink <= next_expect_header ? port_data[HEADER_UPLINK_LSB +: 2] : next_frame_uplink;
        arrival_legal <= port_legal;
      end
    end
  end

  clock_gate u_arrival_gate (
    .clk(clk),
    .enable(arrival_take),
    .test_enable(scan_en),
    .gated_clk(arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival_data <= port_data;
  end

  // FRAMING
  // The head marker is read only where a header is expected. A malformed header and every flit
  // up to the next marked one are dropped, and so is every flit after a reset until a header.
  logic expect_header;
  logic [1:0] frame_uplink;
  logic [7:0] frame_remaining;                  // data flits still to come
  logic [LENGTH_BITS-1:0] header_length;
  logic [7:0] header_data_flits;
  logic frame_start;
  logic frame_continue;
  logic store;
  logic drop;
  logic [1:0] store_uplink;
  logic store_last;
  logic [7:0] next_frame_remaining;

  assign header_length = arrival_data[HEADER_LENGTH_LSB +: LENGTH_BITS];
  assign header_data_flits = header_length[LENGTH_BITS-1:FLIT_BYTE_BITS] + 8'(header_length[FLIT_BYTE_BITS-1:0] != '0);
  assign frame_start = arrival_valid && expect_header && arrival_head && arrival_legal;
  assign frame_continue = arrival_valid && !expect_header;
  assign store = frame_start || frame_continue;
  assign drop = arrival_valid && expect_header && !(arrival_head && arrival_legal);
  assign store_uplink = arrival_uplink;
  assign next_frame_uplink = frame_start ? arrival_uplink : frame_uplink;
  assign store_last = frame_continue && frame_remaining == 8'd1;

  always_comb begin
    next_expect_header = expect_header;
    next_frame_remaining = frame_remaining;
    if (frame_start) begin
      next_expect_header = 1'b0;
      next_frame_remaining = header_data_flits;
    end else if (frame_continue) begin
      next_expect_header = store_last;
      next_frame_remaining = frame_remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      expect_header <= 1'b1;
      frame_uplink <= 2'd0;
      frame_remaining <= 8'd0;
      framing_drop <= 1'b0;
    end else begin
      expect_header <= next_expect_header;
      frame_remaining <= next_frame_remaining;
      framing_drop <= drop;
      frame_uplink <= next_frame_uplink;
    end
  end

  // QUEUE STATE
  // Consecutive flits of a queue alternate between the banks, so a queue's parity names the bank
  // of its next flit, and a read never takes one bank twice in a row inside a match.
  logic [NUM_UPLINKS-1:0] queue_empty;
  logic [NUM_UPLINKS-1:0] write_parity;
  logic [NUM_UPLINKS-1:0] read_parity;
  logic [NUM_UPLINKS-1:0][ROW_BITS-1:0] head_row;
  logic [NUM_UPLINKS-1:0][ROW_BITS-1:0] tail_row;
  logic [NUM_UPLINKS-1:0] head_last;            // the head entry ends its frame
  logic [NUM_UPLINKS-1:0] read_at_header;       // the next read of the queue is a header
  logic [NUM_UPLINKS-1:0][FLITS_BITS-1:0] allocated;
  logic [NUM_UPLINKS-1:0][FLITS_BITS-1:0] visible;
  logic [NUM_UPLINKS-1:0][FLITS_BITS-1:0] headers;
  logic [NUM_UPLINKS-1:0] visible_nonempty;
  logic [NUM_UPLINKS-1:0] visible_several;      // more than one flit visible
  logic input_stopped;                          // BIST waits with the input between frames

  // LINKED LIST
  // The entry after one in bank b lies in the other bank, so a link holds that entry's row and
  // whether it ends its frame.
  logic [1:0][ROWS-1:0][ROW_BITS-1:0] link_row;
  logic [1:0][ROWS-1:0] link_last;

  // ROW ALLOCATION
  // Each bank keeps one free row taken in advance, so a store needs no search.
  logic [1:0][ROWS-1:0] free_rows;              // free and not taken in advance
  logic [1:0][FREE_BITS-1:0] free_count;        // free rows, the one taken in advance included
  logic [1:0] spare_valid;
  logic [1:0][ROW_BITS-1:0] spare_row;
  logic [1:0][ROWS-1:0] lowest_free;            // one-hot
  logic [1:0][ROW_BITS-1:0] lowest_row;
  logic [1:0] spare_refill;
  logic [1:0][ROWS-1:0] taken_rows;
  logic [1:0][ROWS-1:0] returned_rows;
  logic store_bank;
  logic [ROW_BITS-1:0] store_row;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      lowest_free[bank] = free_rows[bank] & (~free_rows[bank] + ROWS'(1));
      lowest_row[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (lowest_free[bank][row]) begin
          lowest_row[bank] = lowest_row[bank] | ROW_BITS'(row);
        end
      end
      spare_refill[bank] = !spare_valid[bank] || (store && store_bank == 1'(bank));
      taken_rows[bank] = spare_refill[bank] ? lowest_free[bank] : '0;
    end
  end

  assign store_row = spare_row[store_bank];

  // WRITE REGISTER
  logic write_valid;
  logic write_bank;
  logic [ROW_BITS-1:0] write_row;
  logic [1:0] write_uplink;
  logic write_header;
  logic write_clock;
  logic [FLIT_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_bank <= store_bank;
      write_row <= store_row;
      write_uplink <= store_uplink;
      write_header <= frame_start;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= arrival_data;
  end

  // HOLDING REGISTER AND READ REQUEST
  // One read a cycle means at most one write can be waiting, so one holding register serves both
  // banks.
  logic hold_valid;
  logic hold_bank;
  logic [ROW_BITS-1:0] hold_row;
  logic hold_clock;
  logic [FLIT_BITS-1:0] hold_data;
  logic read_valid;
  logic read_bank;
  logic [ROW_BITS-1:0] read_row;
  logic [1:0] read_uplink;
  logic read_header;

  // BANK CONFLICT
  // A read wins its bank and a write that meets it waits in the holding register, which empties
  // into its bank at the first edge that bank is not read. Where the next edge would find the
  // register still waiting with a further write for the same bank, the read is not issued and the
  // held write takes the bank, so a write never stalls. The access decisions of each edge are
  // made a cycle ahead and registered, so the macro pins and the conflict check start at flops.
  logic [1:0] read_hit;                         // bank read at the coming edge
  logic hold_drain;                             // held write goes to its bank at the coming edge
  logic direct_write;                           // write register goes to its bank at the coming edge
  logic write_to_hold;
  logic hold_next_valid;
  logic hold_next_bank;
  logic [ROW_BITS-1:0] hold_next_row;
  logic conflict_any;
  logic [1:0] conflict;
  logic last_write_bank;
  logic free_choice;
  logic chosen_bank;

  assign write_to_hold = write_valid && !direct_write;
  assign hold_next_valid = write_to_hold || (hold_valid && !hold_drain);
  assign hold_next_bank = write_to_hold ? write_bank : hold_bank;
  assign hold_next_row = write_to_hold ? write_row : hold_row;

  // A header entering an empty queue may take either bank. It avoids the bank of a waiting write,
  // and otherwise takes the one the last write did not, so that writes alternate.
  assign free_choice = expect_header && queue_empty[store_uplink];
  assign chosen_bank = hold_next_valid ? !hold_next_bank : !last_write_bank;
  assign store_bank = free_choice ? chosen_bank : write_parity[store_uplink];

  // A header that chooses its bank never meets the waiting write, so the conflict needs only the
  // queue's parity and not the chosen bank
  assign conflict_any = hold_next_valid && arrival_valid && !free_choice && write_parity[store_uplink] == hold_next_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      conflict[bank] = conflict_any && hold_next_bank == 1'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      last_write_bank <= 1'b1;
    end else if (store) begin
      last_write_bank <= store_bank;
    end
  end

  // READ ISSUE
  // A grant is used in the cycle it arrives and then kept as the served queue until the frame's
  // last flit is read. A grant that arrives while that flit still waits, because its read was
  // refused for a bank conflict, is kept until the flit is read. The grant comes from the crossbar
  // across the band, so the queue to read is chosen by serve_valid alone and grant_valid only
  // decides at the end whether the read goes.
  logic serve_valid;
  logic [1:0] serve_uplink;
  logic pending_valid;
  logic [1:0] pending_uplink;
  logic pending_fresh;
  logic take_grant;
  logic [1:0] active_uplink;
  logic [NUM_UPLINKS-1:0] readable;
  logic serve_go;
  logic grant_go;
  logic read_go;
  logic head_bank;
  logic [ROW_BITS-1:0] head;

  always_comb begin
    for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
      readable[uplink] = visible_nonempty[uplink] && !conflict[read_parity[uplink]];
    end
  end

  assign take_grant = grant_valid && !serve_valid;
  assign active_uplink = serve_valid ? serve_uplink : grant_uplink;
  assign serve_go = readable[serve_uplink];
  assign grant_go = readable[grant_uplink];
  assign read_go = serve_valid ? serve_go : grant_valid && grant_go;
  assign last_issue = last_ready && serve_go;
  assign head_bank = read_parity[active_uplink];
  assign head = head_row[active_uplink];

  // The entry after the head, looked up for the served and for the granted queue in parallel and
  // chosen by serve_valid, so that grant_valid stays out of the lookup
  logic serve_bank;
  logic [ROW_BITS-1:0] serve_head;
  logic grant_bank;
  logic [ROW_BITS-1:0] grant_head;
  logic [ROW_BITS-1:0] following_row;
  logic following_last;

  assign serve_bank = read_parity[serve_uplink];
  assign serve_head = head_row[serve_uplink];
  assign grant_bank = read_parity[grant_uplink];
  assign grant_head = head_row[grant_uplink];
  assign following_row = serve_valid ? link_row[serve_bank][serve_head] : link_row[grant_bank][grant_head];
  assign following_last = serve_valid ? link_last[serve_bank][serve_head] : link_last[grant_bank][grant_head];

  // Next served queue at the end of a frame
  logic switch_valid;
  logic [1:0] switch_uplink;
  logic switch_fresh;

  assign switch_valid = pending_valid || grant_valid;
  assign switch_uplink = pending_valid ? pending_uplink : grant_uplink;
  assign switch_fresh = pending_valid ? pending_fresh : grant_fresh;

  logic next_serve_valid;
  logic [1:0] next_serve_uplink;

  always_comb begin
    next_serve_valid = serve_valid;
    next_serve_uplink = serve_uplink;
    if (!serve_valid) begin
      next_serve_valid = grant_valid;
      next_serve_uplink = grant_uplink;
    end else if (last_issue) begin
      next_serve_valid = switch_valid;
      next_serve_uplink = switch_uplink;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      serve_valid <= 1'b0;
      serve_uplink <= 2'd0;
      pending_valid <= 1'b0;
      pending_uplink <= 2'd0;
      pending_fresh <= 1'b0;
    end else begin
      serve_valid <= next_serve_valid;
      serve_uplink <= next_serve_uplink;
      if (serve_valid && last_issue) begin
        pending_valid <= 1'b0;
      end else if (serve_valid && grant_valid) begin
        pending_valid <= 1'b1;
        pending_uplink <= grant_uplink;
        pending_fresh <= grant_fresh;
      end
    end
  end

  // Flits of the match, for the bound on exhaustive service. Like last_ready it leaves the buffer
  // from a register, so that the crossbar arbitrates on registers alone.
  logic [8:0] match_flits;
  logic [8:0] next_match_flits;

  always_comb begin
    next_match_flits = match_flits;
    if (take_grant && grant_fresh) begin
      next_match_flits = {8'd0, read_go};
    end else if (last_issue && switch_valid && switch_fresh) begin
      next_match_flits = 9'd0;
    end else if (read_go && !match_flits[8]) begin
      next_match_flits = match_flits + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      match_flits <= 9'd0;
      bound_reached <= 1'b0;
    end else begin
      match_flits <= next_match_flits;
      bound_reached <= next_match_flits[8] || next_match_flits[7:0] == 8'hFF;
    end
  end

  // QUEUE UPDATE
  // A flit counts as visible two edges after its planned write. A held write reaches its bank
  // within three edges, since no bank is read at three edges running, so a read never meets a
  // write still pending for its row.
  logic commit_valid;
  logic [1:0] commit_uplink;
  logic commit_header;
  logic visible_valid;
  logic [1:0] visible_uplink;
  logic visible_header;

  always_ff @(posedge clk) begin
    if (clear) begin
      commit_valid <= 1'b0;
      visible_valid <= 1'b0;
    end else begin
      commit_valid <= write_valid;
      visible_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit_uplink <= write_uplink;
    commit_header <= write_header;
    visible_uplink <= commit_uplink;
    visible_header <= commit_header;
  end

  logic [NUM_UPLINKS-1:0] stored;
  logic [NUM_UPLINKS-1:0] taken;
  logic [NUM_UPLINKS-1:0] shown;
  logic [NUM_UPLINKS-1:0] list_empty;
  logic [NUM_UPLINKS-1:0][FLITS_BITS-1:0] next_allocated;
  logic [NUM_UPLINKS-1:0] next_queue_empty;
  logic [NUM_UPLINKS-1:0][FLITS_BITS-1:0] visible_shown;
  logic [NUM_UPLINKS-1:0][FLITS_BITS-1:0] next_visible;
  logic [NUM_UPLINKS-1:0] next_several;
  logic [NUM_UPLINKS-1:0][FLITS_BITS-1:0] headers_shown;
  logic [NUM_UPLINKS-1:0] header_taken;
  logic [NUM_UPLINKS-1:0][FLITS_BITS-1:0] next_headers;
  logic [NUM_UPLINKS-1:0] next_waiting;
  logic [NUM_UPLINKS-1:0][ROW_BITS-1:0] next_head_row;
  logic [NUM_UPLINKS-1:0] next_head_last;
  logic [NUM_UPLINKS-1:0] next_nonempty;

  // The read decides last, so each count is prepared for both outcomes and the read picks one
  always_comb begin
    for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
      stored[uplink] = store && store_uplink == 2'(uplink);
      taken[uplink] = read_go && active_uplink == 2'(uplink);
      shown[uplink] = visible_valid && visible_uplink == 2'(uplink);
      header_taken[uplink] = taken[uplink] && read_at_header[uplink];
      list_empty[uplink] = queue_empty[uplink] || (allocated[uplink] == FLITS_BITS'(1) && taken[uplink]);

      case ({stored[uplink], taken[uplink]})
        2'b10: next_allocated[uplink] = allocated[uplink] + FLITS_BITS'(1);
        2'b01: next_allocated[uplink] = allocated[uplink] - FLITS_BITS'(1);
        default: next_allocated[uplink] = allocated[uplink];
      endcase
      if (stored[uplink] == taken[uplink]) begin
        next_queue_empty[uplink] = allocated[uplink] == '0;
      end else begin
        next_queue_empty[uplink] = taken[uplink] && allocated[uplink] == FLITS_BITS'(1);
      end

      visible_shown[uplink] = visible[uplink] + FLITS_BITS'(shown[uplink]);
      if (taken[uplink]) begin
        next_visible[uplink] = visible_shown[uplink] - FLITS_BITS'(1);
        next_several[uplink] = visible_shown[uplink] > FLITS_BITS'(2);
      end else begin
        next_visible[uplink] = visible_shown[uplink];
        next_several[uplink] = visible_shown[uplink] > FLITS_BITS'(1);
      end
      next_nonempty[uplink] = shown[uplink] || visible_several[uplink] || (visible_nonempty[uplink] && !taken[uplink]);

      headers_shown[uplink] = headers[uplink] + FLITS_BITS'(shown[uplink] && visible_header);
      if (header_taken[uplink]) begin
        next_headers[uplink] = headers_shown[uplink] - FLITS_BITS'(1);
        next_waiting[uplink] = headers_shown[uplink] > FLITS_BITS'(1);
      end else begin
        next_headers[uplink] = headers_shown[uplink];
        next_waiting[uplink] = headers_shown[uplink] != '0;
      end

      // Head pointer, also when the last entry leaves as a new one arrives
      next_head_row[uplink] = head_row[uplink];
      next_head_last[uplink] = head_last[uplink];
      if (stored[uplink] && list_empty[uplink]) begin
        next_head_row[uplink] = store_row;
        next_head_last[uplink] = store_last;
      end else if (taken[uplink] && allocated[uplink] != FLITS_BITS'(1)) begin
        next_head_row[uplink] = following_row;
        next_head_last[uplink] = following_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_empty <= '1;
      write_parity <= '0;
      read_parity <= '0;
      head_row <= '0;
      tail_row <= '0;
      head_last <= '0;
      read_at_header <= '1;
      allocated <= '0;
      visible <= '0;
      headers <= '0;
      visible_nonempty <= '0;
      visible_several <= '0;
      frame_waiting <= '0;
      last_ready <= 1'b0;
    end else begin
      for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
        allocated[uplink] <= next_allocated[uplink];
        queue_empty[uplink] <= next_queue_empty[uplink];
        visible[uplink] <= next_visible[uplink];
        headers[uplink] <= next_headers[uplink];
        visible_nonempty[uplink] <= next_nonempty[uplink];
        visible_several[uplink] <= next_several[uplink];

        // Once the input has stopped for a BIST no new frame goes to the crossbar. Before that the
        // buffer keeps draining, so that a full buffer can take the rest of its input frame.
        frame_waiting[uplink] <= next_waiting[uplink] && !input_stopped;

        if (stored[uplink]) begin
          write_parity[uplink] <= !store_bank;
          tail_row[uplink] <= store_row;
        end

        // An empty queue reads next from the bank its new entry took
        if (stored[uplink] && queue_empty[uplink]) begin
          read_parity[uplink] <= store_bank;
        end else if (taken[uplink]) begin
          read_parity[uplink] <= !read_parity[uplink];
        end

        if (taken[uplink]) begin
          read_at_header[uplink] <= head_last[uplink];
        end

        head_row[uplink] <= next_head_row[uplink];
        head_last[uplink] <= next_head_last[uplink];
      end
      last_ready <= next_serve_valid && next_nonempty[next_serve_uplink] && next_head_last[next_serve_uplink];
    end
  end

  // Link the new entry behind the queue's tail, which lies in the other bank
  always_ff @(posedge clk) begin
    if (store && !queue_empty[store_uplink]) begin
      link_row[!store_bank][tail_row[store_uplink]] <= store_row;
      link_last[!store_bank][tail_row[store_uplink]] <= store_last;
    end
  end

  // Rows are taken at the store and returned when their read is issued
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      returned_rows[bank] = read_go && head_bank == 1'(bank) ? ROWS'(1) << head : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      free_rows <= '1;
      free_count <= {2{FREE_BITS'(ROWS)}};
      spare_valid <= '0;
      spare_row <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        case ({store && store_bank == 1'(bank), read_go && head_bank == 1'(bank)})
          2'b10: free_count[bank] <= free_count[bank] - FREE_BITS'(1);
          2'b01: free_count[bank] <= free_count[bank] + FREE_BITS'(1);
          default: free_count[bank] <= free_count[bank];
        endcase
        if (spare_refill[bank]) begin
          spare_valid[bank] <= free_rows[bank] != '0;
          spare_row[bank] <= lowest_row[bank];
        end
      end
      free_rows <= (free_rows & ~taken_rows) | returned_rows;
    end
  end

  // READ REQUEST REGISTER
  // The tags travel to the crossbar, so they are known from reset on
  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      read_uplink <= 2'd0;
      read_header <= 1'b0;
    end else begin
      read_valid <= read_go;
      if (read_go) begin
        read_bank <= head_bank;
        read_uplink <= active_uplink;
        read_header <= read_at_header[active_uplink];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_row <= head;
    end
  end

  // BIST ENGINE SIGNALS
  logic engine_start;
  logic engine_busy;
  logic engine_ce;
  logic engine_we;
  logic [ROW_BITS-1:0] engine_addr;
  logic engine_data;

  // MACRO ACCESS
  // Per bank: the read, else the held write, else the write register. The decisions for the next
  // edge come from the next values of the read request, holding and write registers.
  logic [1:0] next_read_hit;
  logic next_hold_drain;
  logic next_direct_write;
  logic [1:0] access_ce;
  logic [1:0] access_we;
  logic [1:0][ROW_BITS-1:0] access_addr;
  logic [1:0] access_from_hold;                 // write data from the holding register
  logic [1:0] next_access_ce;
  logic [1:0] next_access_we;
  logic [1:0][ROW_BITS-1:0] next_access_addr;
  logic [1:0] next_access_from_hold;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][ROW_BITS-1:0] bank_addr;
  logic [1:0][FLIT_BITS-1:0] bank_wdata;
  logic [1:0][FLIT_BITS-1:0] bank_rdata;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      next_read_hit[bank] = read_go && head_bank == 1'(bank);
    end
    next_hold_drain = hold_next_valid && !next_read_hit[hold_next_bank];
    next_direct_write = store && !next_read_hit[store_bank] && !(next_hold_drain && hold_next_bank == store_bank);
    for (int bank = 0; bank < 2; bank++) begin
      next_access_ce[bank] = next_read_hit[bank] || (next_hold_drain && hold_next_bank == 1'(bank)) || (next_direct_write && store_bank == 1'(bank));
      next_access_we[bank] = (next_hold_drain && hold_next_bank == 1'(bank)) || (next_direct_write && store_bank == 1'(bank));
      if (next_read_hit[bank]) begin
        next_access_addr[bank] = head;
      end else if (next_hold_drain && hold_next_bank == 1'(bank)) begin
        next_access_addr[bank] = hold_next_row;
      end else begin
        next_access_addr[bank] = store_row;
      end

      // A full holding register for a bank either empties into it or waits for a read
      next_access_from_hold[bank] = hold_next_valid && hold_next_bank == 1'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_hit <= '0;
      hold_drain <= 1'b0;
      direct_write <= 1'b0;
      access_ce <= '0;
      access_we <= '0;
      access_addr <= '0;
      access_from_hold <= '0;
    end else begin
      read_hit <= next_read_hit;
      hold_drain <= next_hold_drain;
      direct_write <= next_direct_write;
      access_ce <= next_access_ce;
      access_we <= next_access_we;
      access_addr <= next_access_addr;
      access_from_hold <= next_access_from_hold;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bist_granted) begin
        bank_ce[bank] = engine_ce;
        bank_we[bank] = engine_we;
        bank_addr[bank] = engine_addr;
        bank_wdata[bank] = {FLIT_BITS{engine_data}};
      end else begin
        bank_ce[bank] = access_ce[bank];
        bank_we[bank] = access_we[bank];
        bank_addr[bank] = access_addr[bank];
        bank_wdata[bank] = access_from_hold[bank] ? hold_data : write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_to_hold) begin
      hold_bank <= write_bank;
      hold_row <= write_row;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(write_to_hold),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= write_data;
  end

  // Bank b is macros 2b (low half of the flit) and 2b+1 (high half)
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_64x256 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .ce(bank_ce[bank]),
        .we(bank_we[bank]),
        .addr(bank_addr[bank]),
        .wdata(bank_wdata[bank][half*MACRO_BITS +: MACRO_BITS]),
        .rdata(bank_rdata[bank][half*MACRO_BITS +: MACRO_BITS])
      );
    end
  end

  // READ DATA
  // The read registers stand beside the macros and also return BIST data.
  logic macro_valid;
  logic macro_bank;
  logic [1:0] macro_uplink;
  logic macro_header;
  logic flit_bank;
  logic [1:0] read_capture;
  logic [1:0] read_clock;
  logic [1:0][FLIT_BITS-1:0] read_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      macro_valid <= 1'b0;
      macro_bank <= 1'b0;
      macro_uplink <= 2'd0;
      macro_header <= 1'b0;
      flit_valid <= 1'b0;
      flit_bank <= 1'b0;
      flit_uplink <= 2'd0;
      flit_head <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      macro_bank <= read_bank;
      macro_uplink <= read_uplink;
      macro_header <= read_header;
      flit_valid <= macro_valid;
      flit_bank <= macro_bank;
      flit_uplink <= macro_uplink;
      flit_head <= macro_header;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    assign read_capture[bank] = bist_granted || (macro_valid && macro_bank == 1'(bank));

    clock_gate u_read_gate (
      .clk(clk),
      .enable(read_capture[bank]),
      .test_enable(scan_en),
      .gated_clk(read_clock[bank])
    );

    logic [FLIT_BITS-1:0] captured;

    always_ff @(posedge read_clock[bank]) begin
      captured <= bank_rdata[bank];
    end

    assign read_data[bank] = captured;
  end

  assign flit_data = flit_bank ? read_data[1] : read_data[0];

  // INPUT READY
  // dl_valid and dl_head are used only in the last gates before the ready register. The bank of a
  // flit is known only after its header is decoded, so the flit in the port register, the arrival
  // flit that is stored at this edge and one taken at this edge are each counted against both banks.
  // A row freed at this edge counts from the next, so the room comes from registers alone. Each queue
  // alternates banks, so the banks differ by at most four rows, and ready falls for room only with at
  // least 120 of the 128 places taken or promised.
  logic taken_now;
  logic [1:0][FREE_BITS-1:0] free_after;
  logic room_idle;
  logic room_busy;
  logic boundary_idle;
  logic stop_idle;
  logic stop_busy;
  logic ready_blocked;

  assign taken_now = dl_valid && dl_ready;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      free_after[bank] = free_count[bank] - FREE_BITS'(store) - FREE_BITS'(port_take);
    end
  end

  assign room_idle = free_after[0] >= FREE_BITS'(1) && free_after[1] >= FREE_BITS'(1);
  assign room_busy = free_after[0] >= FREE_BITS'(2) && free_after[1] >= FREE_BITS'(2);

  // FRAME BOUNDARY AT THE PORT
  // Framing after the arrival flit, then after the port flit, from registers: whether a header is
  // expected next, and whether one or two data flits of the open frame are still to come.
  logic arrival_after_one;
  logic arrival_after_two;
  logic port_after_header;
  logic port_after_one;

  always_comb begin
    if (frame_start) begin
      arrival_after_one = header_length <= LENGTH_BITS'(FLIT_BYTES);
      arrival_after_two = header_length > LENGTH_BITS'(FLIT_BYTES) && header_length <= LENGTH_BITS'(2 * FLIT_BYTES);
    end else if (frame_continue) begin
      arrival_after_one = frame_remaining == 8'd2;
      arrival_after_two = frame_remaining == 8'd3;
    end else begin
      arrival_after_one = frame_remaining == 8'd1;
      arrival_after_two = frame_remaining == 8'd2;
    end
  end

  always_comb begin
    if (!port_take) begin
      port_after_header = next_expect_header;
      port_after_one = arrival_after_one;
    end else if (next_expect_header) begin
      port_after_header = !(port_head && port_legal);
      port_after_one = port_length <= LENGTH_BITS'(FLIT_BYTES);
    end else begin
      port_after_header = arrival_after_one;
      port_after_one = arrival_after_two;
    end
  end

  // The flit taken at this edge ends its frame, or arrives where a header is expected and is no header.
  // Both outcomes of its head marker come from registers, so that dl_head and dl_valid are only the
  // last selects before the ready register.
  logic boundary_with_head;
  logic boundary_without_head;
  logic stop_with_head;
  logic stop_without_head;

  assign boundary_idle = port_after_header;
  assign boundary_with_head = !port_after_header && port_after_one;
  assign boundary_without_head = port_after_header || port_after_one;

  assign stop_idle = input_stopped || (bist_request && !bist_granted && boundary_idle);
  assign stop_with_head = input_stopped || (bist_request && !bist_granted && boundary_with_head);
  assign stop_without_head = input_stopped || (bist_request && !bist_granted && boundary_without_head);
  assign stop_busy = dl_head ? stop_with_head : stop_without_head;

  // The buffer is already empty when the release arrives, so ready may rise at that edge
  assign ready_blocked = !rst_n || (bist_granted && !bist_release);

  always_ff @(posedge clk) begin
    if (ready_blocked) begin
      dl_ready <= 1'b0;
      input_stopped <= 1'b0;
    end else if (taken_now) begin
      dl_ready <= dl_head ? room_busy && !stop_with_head : room_busy && !stop_without_head;
      input_stopped <= stop_busy;
    end else begin
      dl_ready <= room_idle && !stop_idle;
      input_stopped <= stop_idle;
    end
  end

  // BIST HANDOVER
  // The macros go to the test once the input is stopped, no frame is being read, the last read has
  // left the macros and no grant can still arrive: three cycles after frame_waiting falls, with no
  // grant held by the crossbar, which lets the last flit taken pass the port register as well. The
  // engine starts on the edge after the handover and the buffer takes its macros back, empty, on the
  // edge after the engine finishes.
  logic stop_seen;
  logic stop_passed;
  logic stop_settled;
  logic quiet;
  logic handover;

  always_ff @(posedge clk) begin
    if (clear) begin
      stop_seen <= 1'b0;
      stop_passed <= 1'b0;
      stop_settled <= 1'b0;
    end else begin
      stop_seen <= input_stopped;
      stop_passed <= stop_seen && input_stopped;
      stop_settled <= stop_passed && input_stopped;
    end
  end

  assign quiet = stop_settled && !grant_offered && !serve_valid && !read_valid && !macro_valid;
  assign handover = bist_request && !bist_granted && quiet;
  assign bist_release = bist_granted && !engine_start && !engine_busy;

  always_ff @(posedge clk) begin
    if (!state_rst_n) begin
      bist_request <= 1'b0;
      bist_granted <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= handover;
      if (bist_release) begin
        bist_request <= 1'b0;
        bist_granted <= 1'b0;
      end else begin
        if (bist_start) begin
          bist_request <= 1'b1;
        end
        if (handover) begin
          bist_granted <= 1'b1;
        end
      end
    end
  end

  assign bist_busy = bist_request;

  // March test of the four macros, compared beside them. Read data reach the engine through the
  // read registers, two edges after its request register.
  mbist_engine #(
    .ADDR_BITS(ROW_BITS),
    .WORD_BITS(MACRO_BITS),
    .MACROS(4),
    .READ_LATENCY(2)
  ) u_mbist (
    .clk(clk),
    .rst_n(state_rst_n),
    .start(engine_start),
    .busy(engine_busy),
    .done(bist_done),
    .failed(bist_failed),
    .fail_map(bist_fail_map),
    .mem_ce(engine_ce),
    .mem_we(engine_we),
    .mem_addr(engine_addr),
    .mem_data(engine_data),
    .mem_rdata(read_data)
  );

  // CHECKS
  decisions_agree: assert property (@(posedge clk) disable iff (clear !== 1'b0) read_hit == {read_valid && read_bank, read_valid && !read_bank} && hold_drain == (hold_valid && !read_hit[hold_bank]) && direct_write == (write_valid && !read_hit[write_bank] && !(hold_drain && hold_bank == write_bank)));
  flags_agree: assert property (@(posedge clk) disable iff (clear !== 1'b0) visible_nonempty == {visible[3] != '0, visible[2] != '0, visible[1] != '0, visible[0] != '0} && visible_several == {visible[3] > 8'd1, visible[2] > 8'd1, visible[1] > 8'd1, visible[0] > 8'd1});
  write_never_stalls: assert property (@(posedge clk) disable iff (clear !== 1'b0) !(write_to_hold && hold_valid && !hold_drain));
  read_after_hold: assert property (@(posedge clk) disable iff (clear !== 1'b0) !(hold_valid && read_hit[hold_bank] && hold_row == read_row));
  read_after_write: assert property (@(posedge clk) disable iff (clear !== 1'b0) !(write_valid && read_hit[write_bank] && write_row == read_row));
  row_available: assert property (@(posedge clk) disable iff (clear !== 1'b0) !store || spare_valid[store_bank]);
  room_rule: assert property (@(posedge clk) disable iff (clear !== 1'b0) bist_request || (taken_now ? room_busy : room_idle) || 8'(2 * ROWS) - 8'(free_count[0]) - 8'(free_count[1]) + 8'(store) - 8'(read_go) + 8'(port_take) + 8'(taken_now) >= 8'd120);
  one_grant_kept: assert property (@(posedge clk) disable iff (clear !== 1'b0) !(grant_valid && pending_valid));
  no_take_while_cleared: assert property (@(posedge clk) !(clear === 1'b1 && dl_valid === 1'b1 && dl_ready === 1'b1));

endmodule
