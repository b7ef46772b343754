// Paged flit store with its allocator, queue pointers, bank scheduling and memory test.
module buffer_manager
  import voq_pkg::*;
#(
  localparam int MACROS_PER_BANK = FLIT_BITS / 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // STORE REQUEST
  input  logic flit_present,
  input  logic store_valid,
  input  logic store_data_valid,
  input  logic store_head,
  input  logic store_last,
  input  logic [QUEUE_BITS-1:0] store_queue,
  input  logic [FLIT_BITS-1:0] store_data,
  output logic [8:0] free_pages,
  output logic [8:0] usable_pages,
  output logic cut_frame,

  // WRITTEN FLIT
  output logic written_valid,
  output logic [QUEUE_BITS-1:0] written_queue,
  output logic [PAGE_BITS-1:0] written_page,
  output logic [2:0] written_bank,
  output logic written_head,
  output logic written_last,
  output logic written_linked,
  output logic [PAGE_BITS-1:0] written_link_from,

  // BANK READS
  input  logic read_data_valid,
  input  logic [2:0] read_data_bank,
  input  logic [PAGE_BITS-1:0] read_data_row,
  input  logic read_header_valid,
  input  logic [2:0] read_header_bank,
  input  logic [PAGE_BITS-1:0] read_header_row,
  output logic [BANKS-1:0][FLIT_BITS-1:0] bank_data,
  input  logic [BANKS-1:0] merge_select,
  output logic [FLIT_BITS-1:0] merged_data,

  // LOOKUPS
  input  logic [PAGE_BITS-1:0] end_lookup_page,
  output logic [BANKS-1:0] end_lookup_row,
  input  logic [PAGE_BITS-1:0] link_lookup_page,
  output logic [PAGE_BITS-1:0] link_lookup_next,
  input  logic [QUEUE_BITS-1:0] queue_lookup,
  output logic [PAGE_BITS-1:0] queue_head_page,
  output logic [2:0] queue_head_bank,
  output logic queue_head_valid,
  output logic [11:0] queue_flits,
  input  logic [QUEUE_BITS-1:0] flits_lookup,
  output logic [11:0] flits_lookup_count,

  // HEAD ADVANCE
  input  logic advance_valid,
  input  logic [QUEUE_BITS-1:0] advance_queue,
  input  logic [11:0] advance_count,
  input  logic advance_cut,
  output logic advance_accept,
  output logic engine_busy,
  output logic [QUEUE_BITS-1:0] engine_queue,

  // MEMORY TEST
  input  logic bist_request,
  input  logic ingress_bist,
  output logic bist_pending,
  output logic bist_finished,
  output logic bist_busy,
  output logic bist_done,
  output logic bist_failed,
  output logic [BANKS*MACROS_PER_BANK-1:0] bist_fail_map
);

  localparam int BIST_READ_LATENCY = 3;
  localparam int QUIET_CYCLES = 4;

  // MEMORY TEST CONTROL SIGNALS
  logic bist_running;
  logic bist_reinit;
  logic bist_write;
  logic bist_read;
  logic bist_mem_ce;
  logic bist_mem_we;
  logic [PAGE_BITS-1:0] bist_mem_addr;
  logic bist_mem_data;
  logic bist_engine_busy;
  logic bist_engine_done;
  logic bist_engine_failed;
  logic [BANKS*MACROS_PER_BANK-1:0] bist_engine_fail_map;

  assign bist_write = bist_running && bist_mem_ce && bist_mem_we;
  assign bist_read = bist_running && bist_mem_ce && !bist_mem_we;

  // Store state returns to empty after reset and after every memory test
  logic store_reset;

  assign store_reset = !rst_n || bist_reinit;

  // FRAME WRITE CURSOR
  logic [PAGE_BITS-1:0] cursor_page;
  logic [2:0] cursor_bank;
  logic [QUEUE_BITS-1:0] cursor_queue;

  // QUEUE STATE
  // Tails belong to ingress. Heads and counts of the queue that the head advance engine holds live
  // in the engine's own registers and return to the per-queue registers when it lets go.
  logic [PAGE_BITS-1:0] tail_page [NUM_QUEUES];
  logic [2:0] tail_bank [NUM_QUEUES];
  logic [PAGE_BITS-1:0] head_page [NUM_QUEUES];
  logic [2:0] head_bank [NUM_QUEUES];
  logic head_valid [NUM_QUEUES];
  logic [11:0] queue_count [NUM_QUEUES];

  logic engine_active;
  logic [PAGE_BITS-1:0] engine_page;
  logic [2:0] engine_bank;
  logic engine_head_valid;
  logic [11:0] engine_count;
  logic [11:0] engine_pending;

  // FREE PAGES
  logic [PAGES-1:0] free_map;
  logic [1:0] prefetch_valid;
  logic [1:0][PAGE_BITS-1:0] prefetch_page;
  logic found_valid;
  logic [PAGE_BITS-1:0] found_page;
  logic [1:0] recent_free;
  logic free_valid;
  logic [PAGE_BITS-1:0] free_page;

  // WRITE REGISTER
  logic write_valid;
  logic [BANKS-1:0] write_select;
  logic [PAGE_BITS-1:0] write_page;
  logic [2:0] write_bank;
  logic [FLIT_BITS-1:0] write_data;
  logic [QUEUE_BITS-1:0] write_queue;
  logic write_head;
  logic write_last;
  logic write_new_page;
  logic write_linked;
  logic [PAGE_BITS-1:0] write_link_from;

  // QUEUE LOOKUPS
  // AND-OR trees. The queue the engine holds answers from the engine's registers.
  logic [PAGE_BITS-1:0] header_tail_page;
  logic [2:0] header_tail_bank;
  logic header_head_valid;
  logic cursor_head_valid;
  logic [PAGE_BITS-1:0] target_head_page;
  logic [2:0] target_head_bank;
  logic target_head_valid;
  logic [11:0] target_count;
  logic [PAGE_BITS-1:0] load_head_page;
  logic [2:0] load_head_bank;
  logic load_head_valid;
  logic [11:0] load_count;
  logic [11:0] register_count;

  always_comb begin
    header_tail_page = '0;
    header_tail_bank = '0;
    header_head_valid = 1'b0;
    cursor_head_valid = 1'b0;
    target_head_page = '0;
    target_head_bank = '0;
    target_head_valid = 1'b0;
    target_count = '0;
    load_head_page = '0;
    load_head_bank = '0;
    load_head_valid = 1'b0;
    load_count = '0;
    register_count = '0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (store_queue == QUEUE_BITS'(queue)) begin
        header_tail_page = header_tail_page | tail_page[queue];
        header_tail_bank = header_tail_bank | tail_bank[queue];
        header_head_valid = header_head_valid | head_valid[queue];
      end
      if (cursor_queue == QUEUE_BITS'(queue)) begin
        cursor_head_valid = cursor_head_valid | head_valid[queue];
      end
      if (queue_lookup == QUEUE_BITS'(queue)) begin
        target_head_page = target_head_page | head_page[queue];
        target_head_bank = target_head_bank | head_bank[queue];
        target_head_valid = target_head_valid | head_valid[queue];
        target_count = target_count | queue_count[queue];
      end
      if (advance_queue == QUEUE_BITS'(queue)) begin
        load_head_page = load_head_page | head_page[queue];
        load_head_bank = load_head_bank | head_bank[queue];
        load_head_valid = load_head_valid | head_valid[queue];
        load_count = load_count | queue_count[queue];
      end
      if (flits_lookup == QUEUE_BITS'(queue)) begin
        register_count = register_count | queue_count[queue];
      end
    end
  end

  logic header_owned;
  logic cursor_owned;
  logic target_owned;
  logic register_owned;

  assign header_owned = engine_active && store_queue == engine_queue;
  assign cursor_owned = engine_active && cursor_queue == engine_queue;
  assign target_owned = engine_active && queue_lookup == engine_queue;
  assign register_owned = engine_active && flits_lookup == engine_queue;

  assign queue_head_page = target_owned ? engine_page : target_head_page;
  assign queue_head_bank = target_owned ? engine_bank : target_head_bank;
  assign queue_head_valid = target_owned ? engine_head_valid : target_head_valid;
  assign queue_flits = target_owned ? engine_count : target_count;
  assign flits_lookup_count = register_owned ? engine_count : register_count;

  // ALLOCATION
  // A header continues its queue's tail, a data flit its frame's cursor. A flit in bank 0 opens a
  // page from the prefetch, whose first entry may already belong to the flit in the write register.
  // The new page is linked from the previous one only while the queue's head still holds a page,
  // because a page freed under an empty queue may already belong to another queue.
  logic [PAGE_BITS-1:0] source_page;
  logic [2:0] source_bank;
  logic source_linkable;
  logic need_page;
  logic peek_index;
  logic [PAGE_BITS-1:0] position_page;
  logic [2:0] position_bank;
  logic [2:0] following_bank;

  assign source_page = store_head ? header_tail_page : cursor_page;
  assign source_bank = store_head ? header_tail_bank : cursor_bank;
  assign source_linkable = store_head ? (header_owned ? engine_head_valid : header_head_valid) : (cursor_owned ? engine_head_valid : cursor_head_valid);
  assign need_page = source_bank == '0;
  assign peek_index = write_valid && write_new_page;
  assign position_page = need_page ? prefetch_page[peek_index] : source_page;
  assign position_bank = source_bank;
  assign following_bank = position_bank + 3'd1;

  always_ff @(posedge clk) begin
    if (store_valid) begin
      cursor_page <= position_page;
      cursor_bank <= following_bank;
      cursor_queue <= store_queue;
    end
  end

  // Tail write-back at the end of a frame, or in the cycle after a cut, in which ingress stores nothing
  logic tail_write;
  logic [PAGE_BITS-1:0] tail_write_page;
  logic [2:0] tail_write_bank;

  assign tail_write = (store_data_valid && store_last) || cut_frame;
  assign tail_write_page = store_data_valid ? position_page : cursor_page;
  assign tail_write_bank = store_data_valid ? following_bank : cursor_bank;

  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_tail
    always_ff @(posedge clk) begin
      if (store_reset) begin
        tail_bank[queue] <= '0;
      end else if (tail_write && cursor_queue == QUEUE_BITS'(queue)) begin
        tail_bank[queue] <= tail_write_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (tail_write && cursor_queue == QUEUE_BITS'(queue)) begin
        tail_page[queue] <= tail_write_page;
      end
    end
  end

  // WRITE REGISTER LOAD
  logic write_clock;
  logic write_enable;

  assign write_enable = flit_present || bist_write;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (bist_running) begin
      write_data <= {FLIT_BITS{bist_mem_data}};
    end else begin
      write_data <= store_data;
    end
  end

  always_ff @(posedge clk) begin
    if (store_reset) begin
      write_valid <= 1'b0;
      write_select <= '0;
      write_new_page <= 1'b0;
      write_linked <= 1'b0;
    end else if (bist_running) begin
      write_valid <= 1'b0;
      write_select <= {BANKS{bist_write}};
      write_new_page <= 1'b0;
      write_linked <= 1'b0;
    end else begin
      write_valid <= store_valid;
      write_select <= store_valid ? BANKS'(1) << position_bank : '0;
      write_new_page <= store_valid && need_page;
      write_linked <= store_valid && need_page && source_linkable;
    end
  end

  always_ff @(posedge clk) begin
    write_page <= bist_running ? bist_mem_addr : position_page;
    write_bank <= position_bank;
    write_queue <= store_queue;
    write_head <= store_head;
    write_last <= store_last;
    write_link_from <= source_page;
  end

  assign written_valid = write_valid;
  assign written_queue = write_queue;
  assign written_page = write_page;
  assign written_bank = write_bank;
  assign written_head = write_head;
  assign written_last = write_last;
  assign written_linked = write_linked;
  assign written_link_from = write_link_from;

  // FRAME ENDS AND PAGE LINKS
  // Both tables are written from the write register, in the cycle in which the flit becomes visible to
  // the drain, which forwards that cycle's write itself. Header positions in the frame-end table
  // are never read.
  logic [BANKS-1:0] end_table [PAGES];
  logic [PAGE_BITS-1:0] next_page [PAGES];

  for (genvar page = 0; page < PAGES; page++) begin : g_table
    always_ff @(posedge clk) begin
      if (write_valid && !write_head && write_page == PAGE_BITS'(page)) begin
        end_table[page][write_bank] <= write_last;
      end
    end

    always_ff @(posedge clk) begin
      if (write_linked && write_link_from == PAGE_BITS'(page)) begin
        next_page[page] <= write_page;
      end
    end
  end

  // TABLE LOOKUPS
  // Each lookup takes two stages: sixteen candidates by the high half of the page, registered, then
  // one by the low half. A lookup thus answers in the cycle after its page was presented, with the
  // table as it stands after that cycle's edge, because the write of that edge is forwarded.
  logic last_valid;
  logic last_head;
  logic last_last;
  logic last_linked;
  logic [PAGE_BITS-1:0] last_page;
  logic [2:0] last_bank;
  logic [PAGE_BITS-1:0] last_link_from;

  always_ff @(posedge clk) begin
    if (store_reset) begin
      last_valid <= 1'b0;
      last_linked <= 1'b0;
    end else begin
      last_valid <= write_valid;
      last_linked <= write_linked;
    end
  end

  always_ff @(posedge clk) begin
    last_head <= write_head;
    last_last <= write_last;
    last_page <= write_page;
    last_bank <= write_bank;
    last_link_from <= write_link_from;
  end

  localparam int HALF_BITS = PAGE_BITS / 2;
  localparam int CANDIDATES = 1 << HALF_BITS;

  logic [CANDIDATES-1:0][BANKS-1:0] end_candidates;
  logic [CANDIDATES-1:0][PAGE_BITS-1:0] link_candidates;
  logic [CANDIDATES-1:0][PAGE_BITS-1:0] engine_candidates;
  logic [PAGE_BITS-1:0] end_selected;
  logic [PAGE_BITS-1:0] link_selected;
  logic [PAGE_BITS-1:0] engine_selected;

  always_ff @(posedge clk) begin
    for (int low = 0; low < CANDIDATES; low++) begin
      end_candidates[low] <= end_table[{end_lookup_page[PAGE_BITS-1:HALF_BITS], HALF_BITS'(low)}];
      link_candidates[low] <= next_page[{link_lookup_page[PAGE_BITS-1:HALF_BITS], HALF_BITS'(low)}];
      engine_candidates[low] <= next_page[{engine_page[PAGE_BITS-1:HALF_BITS], HALF_BITS'(low)}];
    end
    end_selected <= end_lookup_page;
    link_selected <= link_lookup_page;
    engine_selected <= engine_page;
  end

  logic [PAGE_BITS-1:0] engine_lookup_next;

  always_comb begin
    end_lookup_row = end_candidates[end_selected[HALF_BITS-1:0]];
    if (last_valid && !last_head && last_page == end_selected) begin
      end_lookup_row[last_bank] = last_last;
    end
    link_lookup_next = link_candidates[link_selected[HALF_BITS-1:0]];
    if (last_linked && last_link_from == link_selected) begin
      link_lookup_next = last_page;
    end
    engine_lookup_next = engine_candidates[engine_selected[HALF_BITS-1:0]];
    if (last_linked && last_link_from == engine_selected) begin
      engine_lookup_next = last_page;
    end
  end

  // HEAD ADVANCE ENGINE
  // One queue at a time: the head moves over flits that have left or are discarded, at most to the
  // end of its page each cycle, and frees every page it leaves. The next page is looked up from the
  // current one in two stages, so the head leaves a page no sooner than two cycles after entering it.
  logic [PAGE_BITS-1:0] engine_link;
  logic [1:0] engine_settle;
  logic [3:0] engine_room;
  logic [3:0] pending_cap;
  logic [3:0] count_cap;
  logic [3:0] engine_step;
  logic [3:0] bank_sum;
  logic engine_crossing;
  logic [11:0] engine_left;
  logic engine_written;
  logic [11:0] engine_count_next;
  logic [PAGE_BITS-1:0] engine_page_next;
  logic [2:0] engine_bank_next;
  logic engine_head_valid_next;

  assign engine_room = engine_settle != '0 ? 4'd7 - {1'b0, engine_bank} : 4'd8 - {1'b0, engine_bank};
  assign pending_cap = engine_pending > 12'd8 ? 4'd8 : engine_pending[3:0];
  assign count_cap = engine_count > 12'd8 ? 4'd8 : engine_count[3:0];

  always_comb begin
    engine_step = engine_room;
    if (pending_cap < engine_step) begin
      engine_step = pending_cap;
    end
    if (count_cap < engine_step) begin
      engine_step = count_cap;
    end
    if (!engine_active || !engine_head_valid) begin
      engine_step = '0;
    end
  end

  assign bank_sum = {1'b0, engine_bank} + engine_step;
  assign engine_crossing = engine_active && engine_head_valid && bank_sum[3];
  assign engine_left = engine_count - 12'(engine_step);
  assign engine_written = write_valid && write_queue == engine_queue;
  assign engine_count_next = engine_left + 12'(engine_written);

  always_comb begin
    engine_page_next = engine_page;
    engine_bank_next = bank_sum[2:0];
    engine_head_valid_next = engine_head_valid;
    if (engine_crossing && engine_left != '0) begin
      engine_page_next = engine_link;
    end else if ((engine_crossing || !engine_head_valid) && engine_written) begin
      engine_page_next = write_page;
      engine_bank_next = write_bank;
      engine_head_valid_next = 1'b1;
    end else if (engine_crossing) begin
      engine_head_valid_next = 1'b0;
    end
  end

  // Requests, and the cut of a frame still arriving
  // A discard request is taken like any other. In the next cycle the engine compares what it must
  // skip with what is stored; if the frame is still arriving, it skips what is stored and ingress
  // drops the rest of the frame from the cycle after.
  // A request taken waits a cycle in an inbox, so no queue comparison lies before the adder.
  logic inbox_valid;
  logic [11:0] inbox_count;
  logic inbox_cut;
  logic cut_check;
  logic [11:0] stored_total;
  logic cut_request;
  logic engine_load;
  logic load_written;

  assign advance_accept = advance_valid && engine_active && advance_queue == engine_queue;
  assign stored_total = engine_count + 12'(engine_written) + 12'(store_data_valid && cursor_queue == engine_queue);
  assign cut_request = cut_check && stored_total < engine_pending;
  assign engine_load = advance_valid && (!engine_active || (engine_pending == '0 && !inbox_valid && advance_queue != engine_queue));
  assign engine_busy = engine_active && (engine_pending != '0 || inbox_valid);

  always_ff @(posedge clk) begin
    if (store_reset) begin
      inbox_valid <= 1'b0;
      inbox_cut <= 1'b0;
    end else begin
      inbox_valid <= advance_accept;
      inbox_cut <= advance_accept && advance_cut;
    end
  end

  always_ff @(posedge clk) begin
    inbox_count <= advance_count;
  end
  assign load_written = write_valid && write_queue == advance_queue;

  always_ff @(posedge clk) begin
    if (store_reset) begin
      engine_active <= 1'b0;
      engine_queue <= '0;
      engine_pending <= '0;
      engine_count <= '0;
      engine_bank <= '0;
      engine_head_valid <= 1'b0;
      engine_settle <= 2'd2;
    end else if (engine_load) begin
      engine_active <= 1'b1;
      engine_queue <= advance_queue;
      engine_pending <= '0;
      engine_count <= load_count + 12'(load_written);
      engine_settle <= 2'd2;
      if (load_head_valid) begin
        engine_page <= load_head_page;
        engine_bank <= load_head_bank;
        engine_head_valid <= 1'b1;
      end else begin
        engine_page <= write_page;
        engine_bank <= write_bank;
        engine_head_valid <= load_written;
      end
    end else begin
      engine_count <= engine_count_next;
      engine_page <= engine_page_next;
      engine_bank <= engine_bank_next;
      engine_head_valid <= engine_head_valid_next;
      if (engine_page_next != engine_page || engine_head_valid_next != engine_head_valid) begin
        engine_settle <= 2'd2;
      end else if (engine_settle != '0) begin
        engine_settle <= engine_settle - 2'd1;
      end
      if (cut_request) begin
        engine_pending <= stored_total - 12'(engine_step);
      end else begin
        engine_pending <= engine_pending + (inbox_valid ? inbox_count : '0) - 12'(engine_step);
      end
    end
  end

  // A link written in this cycle is forwarded, because the flit behind it already counts
  always_ff @(posedge clk) begin
    if (write_linked && write_link_from == engine_page) begin
      engine_link <= write_page;
    end else begin
      engine_link <= engine_lookup_next;
    end
  end

  // Ingress stops storing the cut frame from the next cycle on
  always_ff @(posedge clk) begin
    if (store_reset) begin
      cut_check <= 1'b0;
      cut_frame <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      cut_check <= inbox_cut;
      cut_frame <= cut_request;
      free_valid <= engine_crossing;
    end
  end

  always_ff @(posedge clk) begin
    free_page <= engine_page;
  end

  // PER-QUEUE HEADS AND COUNTS
  // A queue the engine lets go takes the engine's values, in a cycle in which the engine stands still.
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
    logic owned;
    logic released;
    logic written_here;

    assign owned = engine_active && engine_queue == QUEUE_BITS'(queue);
    assign released = owned && engine_load;
    assign written_here = write_valid && write_queue == QUEUE_BITS'(queue);

    always_ff @(posedge clk) begin
      if (store_reset) begin
        queue_count[queue] <= '0;
        head_valid[queue] <= 1'b0;
      end else if (released) begin
        queue_count[queue] <= engine_count_next;
        head_valid[queue] <= engine_head_valid_next;
      end else if (!owned) begin
        queue_count[queue] <= queue_count[queue] + 12'(written_here);
        if (written_here) begin
          head_valid[queue] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (released) begin
        head_page[queue] <= engine_page_next;
        head_bank[queue] <= engine_bank_next;
      end else if (!owned && written_here && !head_valid[queue]) begin
        head_page[queue] <= write_page;
        head_bank[queue] <= write_bank;
      end
    end
  end

  // FREE PAGE FINDER
  // The lowest free page is found in one cycle and moves to the two-entry prefetch in the next. The
  // page waiting in between is kept out of the search by a one-hot copy, so no decoder lies in the loop.
  logic [PAGES-1:0] found_onehot;
  logic [PAGES-1:0] candidates;
  logic [PAGES-1:0] finder_onehot;
  logic finder_valid;
  logic [PAGE_BITS-1:0] finder_page;

  assign candidates = free_map & ~found_onehot;

  for (genvar level = 0; level <= PAGE_BITS; level++) begin : g_finder
    localparam int NODES = PAGES >> level;
    logic [NODES-1:0] node_valid;
    logic [NODES-1:0][PAGE_BITS-1:0] node_page;

    if (level == 0) begin : g_leaf
      assign node_valid = candidates;
      assign node_page = '0;
    end else begin : g_pair
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign node_valid[node] = g_finder[level-1].node_valid[2*node] || g_finder[level-1].node_valid[2*node+1];
        assign node_page[node] = g_finder[level-1].node_valid[2*node] ? g_finder[level-1].node_page[2*node] : g_finder[level-1].node_page[2*node+1] | PAGE_BITS'(1 << (level - 1));
      end
    end
  end

  assign finder_valid = g_finder[PAGE_BITS].node_valid[0];
  assign finder_page = g_finder[PAGE_BITS].node_page[0];

  assign finder_onehot = finder_valid ? PAGES'(1) << finder_page : '0;

  // PREFETCH
  logic prefetch_pop;
  logic [1:0] kept_valid;
  logic [1:0][PAGE_BITS-1:0] kept_page;
  logic found_moves;

  assign prefetch_pop = write_valid && write_new_page;

  always_comb begin
    kept_valid = prefetch_valid;
    kept_page = prefetch_page;
    if (prefetch_pop) begin
      kept_valid = {1'b0, prefetch_valid[1]};
      kept_page[0] = prefetch_page[1];
    end
  end

  assign found_moves = found_valid && !kept_valid[1];

  always_ff @(posedge clk) begin
    if (store_reset) begin
      prefetch_valid <= '0;
      found_valid <= 1'b0;
      found_onehot <= '0;
    end else begin
      prefetch_valid <= kept_valid;
      if (found_moves) begin
        if (kept_valid[0]) begin
          prefetch_valid[1] <= 1'b1;
        end else begin
          prefetch_valid[0] <= 1'b1;
        end
      end
      if (!found_valid || found_moves) begin
        found_valid <= finder_valid;
        found_onehot <= finder_onehot;
      end
    end
  end

  always_ff @(posedge clk) begin
    prefetch_page <= kept_page;
    if (found_moves) begin
      if (kept_valid[0]) begin
        prefetch_page[1] <= found_page;
      end else begin
        prefetch_page[0] <= found_page;
      end
    end
    if (!found_valid || found_moves) begin
      found_page <= finder_page;
    end
  end

  // FREE MAP AND COUNT
  for (genvar page = 0; page < PAGES; page++) begin : g_free
    always_ff @(posedge clk) begin
      if (store_reset) begin
        free_map[page] <= 1'b1;
      end else if (free_valid && free_page == PAGE_BITS'(page)) begin
        free_map[page] <= 1'b1;
      end else if (found_moves && found_onehot[page]) begin
        free_map[page] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_reset) begin
      free_pages <= 9'(PAGES);
      recent_free <= '0;
    end else begin
      free_pages <= free_pages - 9'(prefetch_pop) + 9'(free_valid);
      recent_free <= {recent_free[0], free_valid};
    end
  end

  // A page freed in the last two cycles cannot reach the prefetch in time for the next allocation
  logic [8:0] unusable_pages;

  assign unusable_pages = 9'(prefetch_pop) + 9'(recent_free[0]) + 9'(recent_free[1]);
  assign usable_pages = (free_pages > unusable_pages && prefetch_valid[peek_index]) ? free_pages - unusable_pages : '0;

  // BANKS
  // A read always takes its bank. A write that meets a read, or a waiting write, waits in the bank's
  // holding register and is written in the next cycle, in which the bank is never read.
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0][PAGE_BITS-1:0] read_row;
  logic [BANKS-1:0] read_done;
  logic [BANKS-1:0] hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_done <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_enable[bank] <= bist_read || (read_data_valid && read_data_bank == 3'(bank)) || (read_header_valid && read_header_bank == 3'(bank));
      end
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bist_running) begin
        read_row[bank] <= bist_mem_addr;
      end else if (read_header_valid && read_header_bank == 3'(bank)) begin
        read_row[bank] <= read_header_row;
      end else begin
        read_row[bank] <= read_data_row;
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic hold_load;
    logic hold_present;
    logic [PAGE_BITS-1:0] hold_address;
    logic [FLIT_BITS-1:0] hold_word;
    logic hold_clock;
    logic read_clock;
    logic macro_ce;
    logic macro_we;
    logic [PAGE_BITS-1:0] macro_addr;
    logic [FLIT_BITS-1:0] macro_wdata;
    logic [FLIT_BITS-1:0] macro_rdata;
    logic [FLIT_BITS-1:0] read_word;
    logic hold_next;
    logic [MACROS_PER_BANK-1:0] hold_select;

    assign hold_load = write_select[bank] && (read_enable[bank] || hold_present);

    // Holding register
    // One copy of its valid bit per macro selects that macro's write data, to keep the fan-out low.
    assign hold_next = hold_load || (hold_present && read_enable[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_present <= 1'b0;
        hold_select <= '0;
      end else begin
        hold_present <= hold_next;
        hold_select <= {MACROS_PER_BANK{hold_next}};
      end
    end

    clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_load),
      .test_enable(scan_en),
      .gated_clk(hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_address <= write_page;
      hold_word <= write_data;
    end

    assign hold_valid[bank] = hold_present;

    // Macro port
    assign macro_ce = read_enable[bank] || hold_present || write_select[bank];
    assign macro_we = !read_enable[bank] && (hold_present || write_select[bank]);
    assign macro_addr = read_enable[bank] ? read_row[bank] : (hold_present ? hold_address : write_page);

    for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_data
      assign macro_wdata[128*macro +: 128] = hold_select[macro] ? hold_word[128*macro +: 128] : write_data[128*macro +: 128];
    end

    for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_macro
      sram_256x128 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .ce(macro_ce),
        .we(macro_we),
        .addr(macro_addr),
        .wdata(macro_wdata[128*macro +: 128]),
        .rdata(macro_rdata[128*macro +: 128])
      );
    end

    // Read data register beside the bank
    clock_gate u_read_gate (
      .clk(clk),
      .enable(read_done[bank]),
      .test_enable(scan_en),
      .gated_clk(read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_word <= macro_rdata;
    end

    assign bank_data[bank] = read_word;

    // Assertions
    no_write_stall: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(read_enable[bank] && hold_present && write_select[bank]));
    no_successive_reads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(read_enable[bank] && read_done[bank] && !bist_running));
    no_read_of_held_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(read_enable[bank] && hold_present && read_row[bank] == hold_address && !bist_running));
  end

  // ROW MERGE
  // Macro row r holds banks 2r and 2r + 1. The selected bank's read data joins the data from the rows south
  // of it, so that one flit's width runs north through the rows to the drain, not eight. Synthesis keeps
  // row_merge whole, and placement puts each beside its row.
  localparam int BANK_ROWS = BANKS / 2;
  logic [BANK_ROWS:0][FLIT_BITS-1:0] row_data;

  assign row_data[0] = '0;

  for (genvar row = 0; row < BANK_ROWS; row++) begin : g_row
    row_merge u_merge (
      .south(row_data[row]),
      .first(bank_data[2*row]),
      .second(bank_data[2*row+1]),
      .select(merge_select[2*row +: 2]),
      .north(row_data[row+1])
    );
  end

  assign merged_data = row_data[BANK_ROWS];

  no_double_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(free_valid && free_map[free_page]));
  no_missing_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(store_valid && need_page && !prefetch_valid[peek_index]));

  // MEMORY TEST
  // Ingress resumes only once the prefetch holds pages again after the store is set up afresh.
  logic bist_settling;
  logic [2:0] quiet_count;
  logic pipeline_quiet;
  logic bist_start;

  assign pipeline_quiet = !write_valid && write_select == '0 && hold_valid == '0 && read_enable == '0 && read_done == '0;
  assign bist_start = bist_pending && quiet_count == 3'(QUIET_CYCLES);
  assign bist_reinit = bist_running && !bist_engine_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_running <= 1'b0;
      bist_settling <= 1'b0;
      bist_finished <= 1'b0;
      quiet_count <= '0;
    end else begin
      bist_finished <= bist_settling && prefetch_valid == 2'b11;
      if (bist_reinit) begin
        bist_settling <= 1'b1;
      end else if (prefetch_valid == 2'b11) begin
        bist_settling <= 1'b0;
      end
      if (bist_request && !bist_busy) begin
        bist_pending <= 1'b1;
      end else if (bist_start) begin
        bist_pending <= 1'b0;
      end
      if (bist_start) begin
        bist_running <= 1'b1;
      end else if (bist_reinit) begin
        bist_running <= 1'b0;
      end
      if (!bist_pending || !ingress_bist || !pipeline_quiet || bist_start) begin
        quiet_count <= '0;
      end else begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  // The engine's first busy cycle follows its start, so bist_running covers the gap
  mbist_engine #(
    .ADDR_BITS(PAGE_BITS),
    .WORD_BITS(128),
    .MACROS(BANKS * MACROS_PER_BANK),
    .READ_LATENCY(BIST_READ_LATENCY)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_engine_busy),
    .done(bist_engine_done),
    .failed(bist_engine_failed),
    .fail_map(bist_engine_fail_map),
    .mem_ce(bist_mem_ce),
    .mem_we(bist_mem_we),
    .mem_addr(bist_mem_addr),
    .mem_data(bist_mem_data),
    .mem_rdata(bank_data)
  );

  assign bist_busy = bist_pending || bist_running || bist_settling || bist_finished;
  assign bist_done = bist_engine_done && !bist_busy;
  assign bist_failed = bist_engine_failed && !bist_busy;
  assign bist_fail_map = bist_engine_fail_map;

endmodule
