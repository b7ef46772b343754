module voq_reference (
  input logic         clk_core,
  input logic         clk_axi,
  input logic         rst_core_n,
  input logic         rst_axi_n,
  input logic         test_mode,
  input logic [3:0]   dl_valid,
  input logic [3:0]   dl_ready,
  input logic [3:0]   dl_head,
  input logic [511:0] dl_data [4],
  input logic [3:0]   ul_valid,
  input logic [3:0]   ul_ready,
  input logic [3:0]   ul_sop,
  input logic [3:0]   ul_eop,
  input logic [3:0]   ul_stomp,
  input logic [5:0]   ul_empty [4],
  input logic [511:0] ul_data [4],
  input logic         ring_in_valid,
  input logic [511:0] ring_in_data,
  input logic         ring_out_valid,
  input logic [511:0] ring_out_data,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [15:0]  axi_awaddr,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [31:0]  axi_wdata,
  input logic [3:0]   axi_wstrb,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [1:0]   axi_bresp,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [15:0]  axi_araddr,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [31:0]  axi_rdata,
  input logic [1:0]   axi_rresp
);
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS OF THE MODEL
  localparam int MAX_FRAMES = 32768;
  localparam int MAX_FLITS = 131072;
  localparam int LISTS = 4 * 64;
  localparam int COUNTERS = 4 * 64 * 5 + 8;
  localparam int MAX_MESSAGES = 40;

  // SPECIFIED TIMING
  localparam int SLOT_OFFSET = 24;
  localparam int HOLD_CYCLES = 8;
  localparam int RESET_EFFECT = 6;
  localparam int AXI_RESET_EFFECT = 8;
  localparam int AXI_RESPONSE_CYCLES = 80;

  // Bounds that the specification leaves open. ARRIVE_MAX bounds the trip from a downlink
  // port into a partition through an idle crossbar, and is used only while the bench declares
  // strict timing. COUNT_LATENCY bounds how long a counter takes to show a port event.
  localparam int ARRIVE_MAX = 32;
  localparam int COUNT_LATENCY = 24;
  localparam int INGRESS_LATENCY = 512;
  localparam int BOUNDARY_MARGIN = 32;
  localparam int STORED_MARGIN = 1000;

  // Room rule of a downlink buffer and the discard time of a partition
  localparam int DL_ROOM_LOW = 120;
  localparam int DISCARD_PER_PAGE = 3;
  localparam int DISCARD_EXTRA = 6;

  // COUNTER KINDS
  localparam int C_FRAMES = 0;
  localparam int C_BYTES = 1;
  localparam int C_DROPS = 2;
  localparam int C_DEFERRALS = 3;
  localparam int C_TRUNCATIONS = 4;

  // FRAME STATES
  localparam int F_PENDING = 0;
  localparam int F_OPEN = 1;
  localparam int F_WHOLE = 2;
  localparam int F_TRUNCATED = 3;
  localparam int F_DROPPED = 4;
  localparam int F_FLUSHED = 5;

  // CLOSING KINDS
  localparam int CLOSE_STORED = 0;
  localparam int CLOSE_FILLER = 1;
  localparam int CLOSE_ABORT = 2;
  localparam int CLOSE_OWN_LAST = 3;

  // FORCED OUTCOMES
  localparam int EXPECT_DELIVER = 1;
  localparam int EXPECT_DROP = 2;

  // RUN STATE
  longint now;
  int     errors;
  int     num_queues;
  bit     strict_timing;
  bit [3:0] enforce_line_rate;
  bit     stomp_note;
  bit     trace;

  // FRAMES
  int     frame_count;
  int     frame_downlink [MAX_FRAMES];
  int     frame_uplink [MAX_FRAMES];
  int     frame_queue [MAX_FRAMES];
  int     frame_length [MAX_FRAMES];
  int     frame_flits [MAX_FRAMES];
  int     frame_base [MAX_FRAMES];
  int     frame_got [MAX_FRAMES];
  int     frame_state [MAX_FRAMES];
  int     frame_sent [MAX_FRAMES];
  int     frame_gone [MAX_FRAMES];     // flits, header included, known to have left the downlink buffer
  longint frame_head_time [MAX_FRAMES];
  longint frame_sop_time [MAX_FRAMES];
  bit     frame_may [MAX_FRAMES];
  bit     frame_must [MAX_FRAMES];
  bit     frame_count_min [MAX_FRAMES];
  bit     frame_count_max [MAX_FRAMES];
  bit     frame_bad_queue [MAX_FRAMES];
  bit     frame_forced [MAX_FRAMES];
  bit     frame_too_long [MAX_FRAMES];
  longint frame_drop_start [MAX_FRAMES];
  int     frame_close_kind [MAX_FRAMES];   // how a truncation ended the frame, for the bench's scenarios
  int     frame_got_at_close [MAX_FRAMES];
  int     frame_sent_at_close [MAX_FRAMES];
  bit     frame_late [MAX_FRAMES];
  int     flit_count;
  logic [511:0] flit_data [MAX_FLITS];
  longint flit_time [MAX_FLITS];
  int     waiting [LISTS][$];          // frames waiting for an uplink queue, in arrival order
  int     route [16][$];
  int     forced_outcome [int];

  // DOWNLINKS
  int     dl_frame [4];
  longint dl_in [4];
  longint dl_out [4];
  longint last_dl_transfer;
  longint last_dl_transfer_port [4];
  longint last_dl_transfer_of [4];
  longint cross_bound;                 // crossing bound with its drain margin, 0 while not checked
  longint room_bound_low [4];          // lowest bound on the flits held while dl_ready was low for room
  longint dl_offered [4];
  longint dl_accepted [4];
  logic [63:0] frame_hash;             // headers accepted and their cycles, to compare seeds
  logic [63:0] payload_hash;           // every accepted flit
  bit     trace_ready [4];

  // PARTITION OCCUPANCY
  int     outstanding [4][64];
  bit     queue_touched [4][64];
  longint pressure_until [4];

  // COUNTER EVENTS
  int     event_counter [$];
  longint event_from [$];
  longint event_to [$];
  longint event_weight [$];
  bit     event_sure [$];
  longint clear_from [COUNTERS];
  longint clear_to [COUNTERS];
  longint clear_previous_from [COUNTERS];
  bit     clear_maybe [COUNTERS];

  // REGISTER FILE IMAGE
  bit          reg_run;
  int          reg_length;
  int          reg_slot;
  int          reg_guard;
  logic [31:0] reg_entry [256];
  logic [31:0] entry_before [256];
  bit          entry_known [256];
  longint      entry_write_done [256];
  int          reg_rate [4];
  int          rate_before [4];
  longint      rate_write_done [4];
  longint      config_write_done;
  bit          either_valid;
  logic [15:0] either_address;
  logic [31:0] either_value;

  // SLOT IN FORCE
  bit          t0_known;
  longint      t0;
  bit          slot_active;
  longint      slot_start;
  int          slot_cycles;
  int          slot_guard;
  bit          slot_run;
  int          slot_index;
  int          step_length;                  // CAL_LENGTH for the step at the next boundary
  logic [31:0] slot_entry [2];
  int          slot_version;
  int          slot_rate [4];
  int          slot_rate_other [4];          // the rate before a write close to the boundary
  longint      next_boundary;
  bit          in_window;
  int          window_left;
  longint      slot_count;
  longint      history_start [$];
  bit          history_run [$];
  int          history_index [$];

  // UPLINKS
  int          open_frame [4];
  int          open_next [4];
  bit          previous_valid [4];
  bit          previous_ready [4];
  bit          previous_sop [4];
  bit          previous_eop [4];
  bit          previous_stomp [4];
  logic [5:0]  previous_empty [4];
  logic [511:0] previous_data [4];
  int          previous_left [4];
  int          present_frame [4];
  bit          abort_due [4];
  bit          window_truncated [4];
  bit          window_untaken [4];     // the last first flit presented in the window was withdrawn
  longint      window_begin [4];
  int          window_end_left [4];
  int          discard_frame [4][64];
  longint      discard_start [4][64];
  longint      last_ul_activity [4];
  longint      rate_eligible [4];
  longint      rate_sent [4];
  longint      rate_missed [4];
  int          delivered [4][$];
  longint      delivered_time [4][$];
  int          window_first_gap [4];

  // BIST
  bit          bist_port_active [4];
  bit          bist_port_started [4];
  longint      bist_port_write [4];
  bit [3:0]    bist_dl_active;
  bit [3:0]    bist_dl_started;
  int          bist_dl_frames [4];      // frames begun when the start was answered
  bit          bist_cal_active;
  bit          bist_cal_started;
  longint      bist_cal_stop;

  // RESETS
  bit          core_in_reset;
  bit          core_reset_applied;
  longint      core_fall;
  longint      core_rise;
  bit          awaiting_t0;
  bit          axi_in_reset;
  bit          axi_reset_applied;
  bit          axi_reset_acted;     // an AXI reset has acted since time 0
  longint      axi_fall;
  longint      axi_rise;

  // TRANSFERS IN RESET
  // Ports dl0 to dl3, then the AXI write address, write data and read address channels
  localparam int ACCEPTING_PORTS = 7;
  bit          core_port_low;
  longint      core_low_edge;        // first core edge that saw rst_core_n low
  longint      core_high_edge;
  longint      axi_edges;            // clk_axi rising edges
  bit          axi_port_low;
  longint      axi_low_edge;         // first clk_axi edge that saw rst_axi_n low
  longint      axi_high_edge;
  longint      core_reset_axi_edges; // clk_axi edges in the present core reset
  int          reset_offers [ACCEPTING_PORTS];        // edges in reset with the port's valid high
  int          reset_first_offers [ACCEPTING_PORTS];  // of those, first edges of a reset
  int          reset_transfers [ACCEPTING_PORTS];

  // AXI ACCESS
  bit          aw_taken;
  bit          w_taken;
  logic [15:0] held_awaddr;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;
  bit          access_open;
  bit          access_write;
  longint      access_start;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  bit          access_core_cut;
  bit          access_late_reported;
  bit          read_waiting;
  logic [15:0] read_waiting_addr;
  int          axi_idle_edges;
  longint      axi_reads;
  longint      axi_writes;
  longint      unchecked_reads;

  // RING
  logic        ring_valid_history [2];
  logic [511:0] ring_data_history [2];
  int          ring_history;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("BENCH FAIL cycle %0d (%0t): %s", now, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", now, message);
  endfunction

  // INDEXING AND ARITHMETIC
  function automatic int list_index(int u, int q);
    return u * 64 + q;
  endfunction

  // The first waiting frame of each downlink for one uplink queue, -1 where none waits. A frame too long
  // for the window is dropped as it reaches the head, so the frame behind it can count as the head.
  function automatic void heads(int u, int q, bit skip_too_long, output int head [4]);
    int s;
    int f;
    s = list_index(u, q);
    for (int k = 0; k < 4; k++) begin
      head[k] = -1;
    end
    for (int i = 0; i < waiting[s].size(); i++) begin
      f = waiting[s][i];
      if (skip_too_long && frame_too_long[f] && frame_must[f] && !frame_forced[f]) begin
        continue;
      end
      if (head[frame_downlink[f]] < 0) begin
        head[frame_downlink[f]] = f;
      end
    end
  endfunction

  function automatic int counter_index(int u, int q, int kind);
    return (u * 64 + q) * 5 + kind;
  endfunction

  function automatic int malformed_index(int u);
    return 4 * 64 * 5 + u;
  endfunction

  function automatic int framing_index(int k);
    return 4 * 64 * 5 + 4 + k;
  endfunction

  function automatic int need_cycles(int flits, int rate);
    return (flits * rate + 15) / 16 + 1;
  endfunction

  // Pages that a frame of this many data flits and its header can span, from any row of its first page
  function automatic int span_pages(int flits);
    return (flits + 7) / 8 + 1;
  endfunction

  // Last cycle of a discard of frame f that starts at start, far ahead while flits are still to come
  function automatic longint discard_end_at(int f, longint start);
    longint from;
    if (frame_got[f] < frame_flits[f]) begin
      return now + 1000000;
    end
    from = flit_time[frame_base[f] + frame_flits[f] - 1] + ARRIVE_MAX;
    if (start > from) begin
      from = start;
    end
    return from + DISCARD_PER_PAGE * span_pages(frame_flits[f]) + DISCARD_EXTRA;
  endfunction

  function automatic longint queue_discard_end(int u, int q);
    if (discard_frame[u][q] < 0) begin
      return -1;
    end
    return discard_end_at(discard_frame[u][q], discard_start[u][q]);
  endfunction

  function automatic bit must_drop_too_long(int f);
    return frame_too_long[f] && frame_must[f] && !frame_forced[f];
  endfunction

  // A frame too long for the window is discarded once it is at the head in a window. Returns 1 while such
  // a discard may be running or may be ahead, so the queue's eligibility is unknown. The discard is taken
  // to start in the first window cycle in which the frame is surely at the head.
  function automatic bit too_long_pending(int u, int q, int left);
    int s;
    int f;
    int k;
    bit seen [4];
    bit several;
    longint last;
    s = list_index(u, q);
    several = 0;
    for (int j = 0; j < 4; j++) begin
      seen[j] = 0;
    end
    for (int i = 0; i < waiting[s].size(); i++) begin
      if (frame_downlink[waiting[s][i]] != frame_downlink[waiting[s][0]]) begin
        several = 1;
      end
    end
    for (int i = 0; i < waiting[s].size(); i++) begin
      f = waiting[s][i];
      k = frame_downlink[f];
      if (seen[k]) begin
        continue;
      end
      if (!must_drop_too_long(f)) begin
        seen[k] = 1;
        continue;
      end
      if (frame_drop_start[f] < 0) begin
        if (left > 0 && !several && open_frame[u] < 0 && queue_discard_end(u, q) < now &&
            frame_head_time[f] + ARRIVE_MAX <= now) begin
          frame_drop_start[f] = now;
        end else begin
          return 1;
        end
      end
      last = discard_end_at(f, frame_drop_start[f]);
      if (now <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int empty_of(int length);
    return (64 - length % 64) % 64;
  endfunction

  function automatic logic [511:0] byte_mask(int bytes);
    logic [511:0] mask;
    if (bytes >= 64) begin
      mask = '1;
    end else begin
      mask = (512'd1 << (8 * bytes)) - 512'd1;
    end
    return mask;
  endfunction

  function automatic int flit_bytes(int f, int i);
    if (i == frame_flits[f] - 1) begin
      return frame_length[f] - 64 * i;
    end
    return 64;
  endfunction

  function automatic bit flit_equal(int f, int i, logic [511:0] data);
    logic [511:0] mask;
    mask = byte_mask(flit_bytes(f, i));
    return ((data ^ flit_data[frame_base[f] + i]) & mask) == '0;
  endfunction

  function automatic string frame_name(int f);
    return $sformatf("frame %0d (downlink %0d, uplink %0d, queue %0d, %0d bytes)", f, frame_downlink[f],
                     frame_uplink[f], frame_queue[f], frame_length[f]);
  endfunction

  function automatic int window_slot_cycles();
    return (reg_slot < reg_guard + 2) ? reg_guard + 2 : reg_slot;
  endfunction

  // COUNTERS
  function automatic void count_event(int c, longint from, longint to, longint weight, bit sure);
    event_counter.push_back(c);
    event_from.push_back(from);
    event_to.push_back(to);
    event_weight.push_back(weight);
    event_sure.push_back(sure);
  endfunction

  function automatic void count_clear(int c, longint from, longint to, bit maybe);
    if (maybe) begin
      if (!clear_maybe[c]) begin
        clear_previous_from[c] = clear_from[c];
      end
      clear_maybe[c] = 1;
    end else begin
      clear_maybe[c] = 0;
    end
    clear_from[c] = from;
    clear_to[c] = to;
  endfunction

  function automatic void counter_range(int c, longint read_from, longint read_to, output longint low,
                                        output longint high);
    longint counted_from;
    counted_from = clear_maybe[c] ? clear_previous_from[c] : clear_from[c];
    low = 0;
    high = 0;
    for (int i = 0; i < event_counter.size(); i++) begin
      if (event_counter[i] != c) begin
        continue;
      end
      if (event_sure[i] && event_from[i] > clear_to[c] && event_to[i] < read_from) begin
        low += event_weight[i];
      end
      if (event_to[i] >= counted_from && event_from[i] <= read_to) begin
        high += event_weight[i];
      end
    end
  endfunction

  function automatic void reset_counters();
    event_counter.delete();
    event_from.delete();
    event_to.delete();
    event_weight.delete();
    event_sure.delete();
    for (int c = 0; c < COUNTERS; c++) begin
      clear_from[c] = now;
      clear_to[c] = now;
      clear_previous_from[c] = now;
      clear_maybe[c] = 0;
    end
  endfunction

  // DROP EXPECTATIONS
  function automatic void mark_may(int f, bit count_min, bit count_max);
    if (frame_forced[f]) begin
      return;
    end
    if (!frame_may[f]) begin
      frame_count_min[f] = count_min;
      frame_count_max[f] = count_max;
    end else begin
      frame_count_min[f] = frame_count_min[f] && count_min;
      frame_count_max[f] = frame_count_max[f] || count_max;
    end
    frame_may[f] = 1;
  endfunction

  function automatic void expect_outcome(int downlink, int number, int outcome);
    forced_outcome[downlink * 65536 + number] = outcome;
  endfunction

  function automatic void apply_forced(int f);
    int key;
    logic [31:0] word;
    word = flit_data[frame_base[f]][31:0];
    if (word[31:26] != 6'b101101) begin
      return;
    end
    key = int'(word[25:24]) * 65536 + int'(word[23:8]);
    if (!forced_outcome.exists(key)) begin
      return;
    end
    frame_forced[f] = 1;
    if (forced_outcome[key] == EXPECT_DROP) begin
      frame_may[f] = 1;
      frame_must[f] = 1;
      frame_count_min[f] = 1;
      frame_count_max[f] = 1;
    end else begin
      frame_may[f] = 0;
      frame_must[f] = 0;
    end
  endfunction

  // FRAME RESOLUTION
  function automatic void release_frame(int f);
    if (!frame_bad_queue[f]) begin
      outstanding[frame_uplink[f]][frame_queue[f]] -= frame_flits[f] + 1;
    end
  endfunction

  function automatic void route_pop(int f, bit inclusive);
    int r;
    int g;
    r = frame_downlink[f] * 4 + frame_uplink[f];
    while (route[r].size() > 0 && (route[r][0] < f || (inclusive && route[r][0] == f))) begin
      g = route[r].pop_front();
      count_gone(g, frame_flits[g] + 1);
    end
  endfunction

  // ROOM IN A DOWNLINK BUFFER
  // A flit has left its downlink buffer once it or a later flit of its route is seen at the uplink. Frames
  // cross whole and in order, so a frame taken at the uplink has left with its header and first flit.
  function automatic void count_gone(int f, int flits);
    if (flits > frame_gone[f]) begin
      dl_out[frame_downlink[f]] += flits - frame_gone[f];
      frame_gone[f] = flits;
    end
  endfunction

  function automatic void drop_frame(int f, longint when);
    if (!frame_may[f]) begin
      fail($sformatf("%s was never sent although it had to be delivered", frame_name(f)));
    end
    frame_state[f] = F_DROPPED;
    release_frame(f);
    if (frame_count_max[f]) begin
      count_event(counter_index(frame_uplink[f], frame_queue[f], C_DROPS), frame_head_time[f],
                  when + COUNT_LATENCY, 1, frame_count_min[f]);
    end
  endfunction

  function automatic void take_frame(int f);
    int s;
    int g;
    int i;
    s = list_index(frame_uplink[f], frame_queue[f]);
    i = 0;
    while (i < waiting[s].size()) begin
      g = waiting[s][i];
      if (g == f) begin
        waiting[s].delete(i);
        break;
      end
      if (frame_downlink[g] == frame_downlink[f]) begin
        waiting[s].delete(i);
        drop_frame(g, now);
      end else begin
        i++;
      end
    end
    frame_state[f] = F_OPEN;
    frame_sop_time[f] = now;
    route_pop(f, 0);
  endfunction

  function automatic void finish_whole(int u, int f);
    frame_state[f] = F_WHOLE;
    release_frame(f);
    route_pop(f, 1);
    count_event(counter_index(u, frame_queue[f], C_FRAMES), now, now + COUNT_LATENCY, 1, 1);
    count_event(counter_index(u, frame_queue[f], C_BYTES), now, now + COUNT_LATENCY, frame_length[f], 1);
    delivered[u].push_back(f);
    delivered_time[u].push_back(now);
    if (trace) begin
      $display("TRACE %0d ul%0d whole %s", now, u, frame_name(f));
    end
    window_end_left[u] = window_left;
    open_frame[u] = -1;
  endfunction

  function automatic void truncate_frame(int u, int f);
    frame_state[f] = F_TRUNCATED;
    release_frame(f);
    count_event(counter_index(u, frame_queue[f], C_TRUNCATIONS), now, now + COUNT_LATENCY, 1, 1);
    if (trace) begin
      $display("TRACE %0d ul%0d truncated %s", now, u, frame_name(f));
    end
    delivered[u].push_back(f);
    delivered_time[u].push_back(now);
    discard_frame[u][frame_queue[f]] = f;
    discard_start[u][frame_queue[f]] = now + 1;
    window_truncated[u] = 1;
    open_frame[u] = -1;
  endfunction

  // Every frame still waiting is resolved at the end of a test: one that had to be delivered fails.
  function automatic void resolve_all();
    int f;
    for (int s = 0; s < LISTS; s++) begin
      while (waiting[s].size() > 0) begin
        f = waiting[s].pop_front();
        drop_frame(f, now);
      end
    end
    for (int u = 0; u < 4; u++) begin
      if (open_frame[u] >= 0) begin
        fail($sformatf("%s still open at uplink %0d at the end", frame_name(open_frame[u]), u));
      end
    end
  endfunction

  function automatic void flush_all();
    int f;
    for (int s = 0; s < LISTS; s++) begin
      while (waiting[s].size() > 0) begin
        f = waiting[s].pop_front();
        frame_state[f] = F_FLUSHED;
      end
    end
    for (int r = 0; r < 16; r++) begin
      route[r].delete();
    end
    for (int u = 0; u < 4; u++) begin
      if (open_frame[u] >= 0) begin
        frame_state[open_frame[u]] = F_FLUSHED;
      end
      open_frame[u] = -1;
      present_frame[u] = -1;
      abort_due[u] = 0;
      for (int q = 0; q < 64; q++) begin
        outstanding[u][q] = 0;
        queue_touched[u][q] = 0;
        discard_frame[u][q] = -1;
      end
      pressure_until[u] = 0;
    end
  endfunction

  function automatic int pending_frames();
    int total;
    total = 0;
    for (int s = 0; s < LISTS; s++) begin
      for (int i = 0; i < waiting[s].size(); i++) begin
        if (!frame_may[waiting[s][i]]) begin
          total++;
        end
      end
    end
    for (int u = 0; u < 4; u++) begin
      if (open_frame[u] >= 0) begin
        total++;
      end
    end
    return total;
  endfunction

  // DOWNLINK OBSERVATION
  function automatic void new_frame(int k, logic [511:0] data);
    int f;
    int u;
    int q;
    int length;
    int flits;
    f = frame_count;
    if (f >= MAX_FRAMES || flit_count + 145 > MAX_FLITS) begin
      fail("reference model out of frame storage");
      dl_frame[k] = -1;
      return;
    end
    frame_count++;
    u = int'(data[1:0]);
    q = int'(data[7:2]);
    length = int'(data[21:8]);
    flits = (length + 63) / 64;
    frame_downlink[f] = k;
    frame_uplink[f] = u;
    frame_queue[f] = q;
    frame_length[f] = length;
    frame_flits[f] = flits;
    frame_base[f] = flit_count;
    flit_count += flits;
    frame_got[f] = 0;
    frame_sent[f] = 0;
    frame_gone[f] = 0;
    frame_state[f] = F_PENDING;
    frame_head_time[f] = now;
    frame_may[f] = 0;
    frame_must[f] = 0;
    frame_count_min[f] = 0;
    frame_count_max[f] = 0;
    frame_forced[f] = 0;
    frame_too_long[f] = 0;
    frame_drop_start[f] = -1;
    frame_close_kind[f] = -1;
    frame_late[f] = 0;
    frame_bad_queue[f] = (q >= num_queues);
    dl_frame[k] = f;
    dl_in[k]++;
    route[k * 4 + u].push_back(f);
    if (frame_bad_queue[f]) begin
      frame_may[f] = 1;
      frame_must[f] = 1;
      count_event(malformed_index(u), now, now + INGRESS_LATENCY, 1, 1);
      return;
    end
    waiting[list_index(u, q)].push_back(f);
    outstanding[u][q] += flits + 1;
    queue_touched[u][q] = 1;
    if (need_cycles(flits, reg_rate[u]) > window_slot_cycles() - reg_guard) begin
      frame_too_long[f] = 1;
      frame_must[f] = 1;
      mark_may(f, 1, 1);
    end
    if (pressure_until[u] > now) begin
      mark_may(f, 1, 1);
    end
    if (bist_port_active[u]) begin
      mark_may(f, 0, 1);
    end
    if (bist_dl_active[k]) begin
      mark_may(f, 0, 0);
    end
  endfunction

  function automatic logic [63:0] fold_flit(logic [511:0] data);
    logic [63:0] folded;
    folded = '0;
    for (int w = 0; w < 8; w++) begin
      folded = {folded[56:0], folded[63:57]} ^ data[64 * w +: 64];
    end
    return folded;
  endfunction

  function automatic void observe_downlinks();
    int f;
    int length;
    for (int k = 0; k < 4; k++) begin
      if (trace && dl_ready[k] != trace_ready[k]) begin
        $display("TRACE %0d dl%0d_ready %0d, frame %0d has %0d of its flits", now, k, dl_ready[k], dl_frame[k],
                 dl_frame[k] >= 0 ? frame_got[dl_frame[k]] : 0);
        trace_ready[k] = dl_ready[k];
      end
      if (dl_valid[k]) begin
        dl_offered[k]++;
      end
      if (!(dl_valid[k] && dl_ready[k])) begin
        continue;
      end
      dl_accepted[k]++;
      last_dl_transfer_of[k] = now;
      payload_hash = (payload_hash ^ fold_flit(dl_data[k]) ^ {61'h0, dl_head[k], 2'(k)}) * 64'h0000_0100_0000_01B3;
      if (dl_frame[k] < 0 && dl_head[k]) begin
        frame_hash = (frame_hash ^ {24'(now), 14'h0, 2'(k), dl_data[k][21:0]}) * 64'h0000_0100_0000_01B3;
      end
      last_dl_transfer = now;
      f = dl_frame[k];
      if (f >= 0) begin
        last_dl_transfer_port[frame_uplink[f]] = now;
      end else if (dl_head[k]) begin
        last_dl_transfer_port[int'(dl_data[k][1:0])] = now;
      end else begin
        for (int u = 0; u < 4; u++) begin
          last_dl_transfer_port[u] = now;
        end
      end
      if (f < 0) begin
        length = int'(dl_data[k][21:8]);
        if (!dl_head[k] || length < 64 || length > 9216) begin
          count_event(framing_index(k), now, now + COUNT_LATENCY, 1, 1);
          if (trace) begin
            $display("TRACE %0d dl%0d framing drop head %0d word0 %h", now, k, dl_head[k], dl_data[k][31:0]);
          end
        end else begin
          new_frame(k, dl_data[k]);
          if (trace) begin
            $display("TRACE %0d dl%0d %s", now, k, frame_name(dl_frame[k]));
          end
        end
      end else begin
        flit_data[frame_base[f] + frame_got[f]] = dl_data[k];
        flit_time[frame_base[f] + frame_got[f]] = now;
        frame_got[f]++;
        dl_in[k]++;
        if (frame_got[f] == 1) begin
          apply_forced(f);
        end
        if (frame_got[f] == frame_flits[f]) begin
          dl_frame[k] = -1;
        end
      end
    end
  endfunction

  // DOWNLINK READY RULE
  function automatic void check_downlink_ready();
    if (!t0_known || core_in_reset || now < t0 + 4) begin
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (!dl_ready[k] && !bist_dl_active[k] && dl_in[k] - dl_out[k] < room_bound_low[k]) begin
        room_bound_low[k] = dl_in[k] - dl_out[k];
      end
      if (!dl_ready[k] && !bist_dl_active[k] && dl_in[k] - dl_out[k] < DL_ROOM_LOW) begin
        fail($sformatf("dl%0d_ready low with at most %0d flits held in its buffer", k, dl_in[k] - dl_out[k]));
      end
    end
  endfunction

  // ADMISSION PRESSURE
  // Frames sent toward a partition whose worst-case page use nears its 256 pages may be dropped.
  function automatic void update_pressure();
    int pages;
    int f;
    for (int u = 0; u < 4; u++) begin
      pages = 0;
      for (int q = 0; q < 64; q++) begin
        if (outstanding[u][q] > 0) begin
          pages += (outstanding[u][q] + 7) / 8 + 1;
        end else if (queue_touched[u][q]) begin
          pages += 1;
        end
      end
      if (pages + 8 > 256) begin
        if (pressure_until[u] <= now && trace) begin
          $display("TRACE %0d partition %0d may fill: %0d pages", now, u, pages);
        end
        if (pressure_until[u] <= now) begin
          for (int q = 0; q < 64; q++) begin
            for (int i = 0; i < waiting[list_index(u, q)].size(); i++) begin
              f = waiting[list_index(u, q)][i];
              if (frame_head_time[f] + 2048 >= now) begin
                mark_may(f, 1, 1);
              end
            end
          end
        end
        pressure_until[u] = now + 1024;
      end
    end
  endfunction

  // SLOT CALENDAR
  function automatic bit enables(int version, int u);
    return slot_active && slot_run && slot_entry[version][8 * u + 7];
  endfunction

  function automatic int slot_queue(int version, int u);
    return int'(slot_entry[version][8 * u +: 6]);
  endfunction

  function automatic bit uplink_open(int u);
    if (slot_version >= 0) begin
      return enables(slot_version, u);
    end
    return enables(0, u) || enables(1, u);
  endfunction

  // CAL_LENGTH is taken at a boundary and first used for the step at the boundary after it, since the
  // sequencer reads the following entry during the slot. An entry at or past that length is followed by
  // entry 0, which a modulo would miss once the length shrinks below the entry.
  function automatic int following_entry(int index);
    return (index + 1 >= step_length) ? 0 : index + 1;
  endfunction

  function automatic void start_slot();
    longint previous_slot_start;
    bit was_running;
    int index;
    if (config_write_done > now - BOUNDARY_MARGIN || (access_open && access_write && access_addr < 16'h0020 &&
                                                     access_addr >= 16'h0010)) begin
      fail("bench: a calendar configuration write completed too close to a slot boundary");
    end
    previous_slot_start = slot_active ? slot_start : now - SLOT_OFFSET;
    was_running = slot_active && slot_run;
    slot_guard = reg_guard;
    slot_cycles = window_slot_cycles();
    slot_run = reg_run;
    if (slot_run) begin
      slot_index = was_running ? following_entry(slot_index) : 0;
      index = slot_index;
      if (!entry_known[index]) begin
        fail($sformatf("bench: calendar entry %0d used before it was written", index));
      end
      slot_entry[1] = reg_entry[index];
      slot_entry[0] = reg_entry[index];
      if (entry_write_done[index] >= previous_slot_start - BOUNDARY_MARGIN) begin
        slot_entry[0] = entry_before[index];
      end
      if (access_open && access_write && access_addr[15:10] == 6'b000100 && int'(access_addr[9:2]) == index) begin
        slot_entry[0] = reg_entry[index];
        slot_entry[1] = access_wdata;
      end
    end else begin
      slot_entry[0] = 32'h0;
      slot_entry[1] = 32'h0;
    end
    slot_version = (slot_entry[0] == slot_entry[1]) ? 1 : -1;
    step_length = reg_length;
    for (int u = 0; u < 4; u++) begin
      slot_rate[u] = reg_rate[u];
      slot_rate_other[u] = reg_rate[u];
      if (rate_write_done[u] >= now - BOUNDARY_MARGIN ||
          (access_open && access_write && access_addr[15:14] == 2'b01 && int'(access_addr[13:12]) == u &&
           access_addr[11:2] == 10'h001)) begin
        slot_rate_other[u] = rate_before[u];
      end
    end
    slot_start = now;
    next_boundary = now + slot_cycles;
    slot_active = 1;
    slot_count++;
    history_start.push_back(now);
    history_run.push_back(slot_run);
    history_index.push_back(slot_index);
    if (history_start.size() > 8) begin
      void'(history_start.pop_front());
      void'(history_run.pop_front());
      void'(history_index.pop_front());
    end
  endfunction

  // Frames whose deferral need differs between the registers at their arrival and the window in force
  // may go either way.
  function automatic void start_window();
    int q;
    int f;
    bit too_long;
    for (int u = 0; u < 4; u++) begin
      window_truncated[u] = 0;
      window_untaken[u] = 0;
      window_begin[u] = now;
      window_first_gap[u] = -1;
      window_end_left[u] = 0;
      for (int v = 0; v < 2; v++) begin
        if (!enables(v, u)) begin
          continue;
        end
        q = slot_queue(v, u);
        for (int i = 0; i < waiting[list_index(u, q)].size(); i++) begin
          f = waiting[list_index(u, q)][i];
          too_long = need_cycles(frame_flits[f], slot_rate[u]) > slot_cycles - slot_guard;
          if ((too_long != frame_too_long[f] || slot_rate[u] != slot_rate_other[u]) && !frame_forced[f]) begin
            frame_must[f] = 0;
            mark_may(f, 1, 1);
          end
        end
      end
    end
  endfunction

  function automatic void update_slot();
    if (!t0_known) begin
      slot_active = 0;
      in_window = 0;
      window_left = 0;
      return;
    end
    if (now == next_boundary) begin
      start_slot();
    end
    in_window = slot_active && now >= slot_start + slot_guard && now < slot_start + slot_cycles;
    window_left = in_window ? int'(slot_start + slot_cycles - now) : 0;
    if (slot_active && now == slot_start + slot_guard) begin
      start_window();
    end
  endfunction

  // Window cycles left in a future cycle of the current slot, 0 where unknown or closed.
  function automatic int window_left_at(longint cycle, int u);
    if (!slot_active || cycle >= next_boundary || !uplink_open(u)) begin
      return 0;
    end
    if (cycle < slot_start + slot_guard) begin
      return 0;
    end
    return int'(slot_start + slot_cycles - cycle);
  endfunction

  // UPLINK ELIGIBILITY
  // 1: eligible, 0: not eligible, 2: the port view cannot tell.
  function automatic int eligibility(int u, int q, int left);
    int f;
    int i;
    int candidates;
    int passing;
    int present;
    int d;
    int head [4];
    if (!strict_timing || bist_port_active[u] || slot_rate[u] != slot_rate_other[u]) begin
      return 2;
    end
    f = open_frame[u];
    if (f >= 0) begin
      i = open_next[u];
      if (i >= frame_got[f]) begin
        return 0;
      end
      return (flit_time[frame_base[f] + i] + ARRIVE_MAX + HOLD_CYCLES <= now) ? 1 : 2;
    end
    if (queue_discard_end(u, q) >= now || too_long_pending(u, q, left)) begin
      return 2;
    end
    candidates = 0;
    passing = 0;
    present = 0;
    heads(u, q, 1, head);
    for (int k = 0; k < 4; k++) begin
      if (head[k] < 0) begin
        continue;
      end
      f = head[k];
      if (frame_may[f]) begin
        return 2;
      end
      candidates++;
      if (left >= need_cycles(frame_flits[f], slot_rate[u])) begin
        passing++;
      end
      if (frame_got[f] > 0 && flit_time[frame_base[f]] + ARRIVE_MAX + HOLD_CYCLES <= now) begin
        present++;
      end
    end
    if (candidates == 0 || passing == 0) begin
      return 0;
    end
    if (passing == candidates && present == candidates) begin
      return 1;
    end
    return 2;
  endfunction

  // The flit that an eligible uplink had to send, and how long ago it crossed its downlink
  function automatic string due_text(int u, int q);
    int f;
    int i;
    int head [4];
    f = open_frame[u];
    if (f >= 0) begin
      i = open_next[u];
      return $sformatf("flit %0d of open %s due, taken at its downlink %0d cycles before", i, frame_name(f),
                       now - flit_time[frame_base[f] + i]);
    end
    heads(u, q, 1, head);
    for (int k = 0; k < 4; k++) begin
      if (head[k] >= 0) begin
        f = head[k];
        return $sformatf("first flit of %s due, taken at its downlink %0d cycles before", frame_name(f),
                         now - flit_time[frame_base[f]]);
      end
    end
    return "no flit known";
  endfunction

  // FRAME MATCHING AT AN UPLINK
  // A frame may be sent once every earlier frame of its downlink for the queue may have been dropped.
  function automatic int find_frame(int u, int q, logic [511:0] data);
    int s;
    int f;
    bit blocked [4];
    s = list_index(u, q);
    for (int k = 0; k < 4; k++) begin
      blocked[k] = 0;
    end
    for (int i = 0; i < waiting[s].size(); i++) begin
      f = waiting[s][i];
      if (blocked[frame_downlink[f]]) begin
        continue;
      end
      if (frame_got[f] > 0 && flit_equal(f, 0, data)) begin
        return f;
      end
      if (!frame_may[f]) begin
        blocked[frame_downlink[f]] = 1;
      end
    end
    return -1;
  endfunction

  function automatic int match_in_slot(int u, logic [511:0] data);
    int f;
    int q;
    bit fits [2];
    f = -1;
    for (int v = 0; v < 2; v++) begin
      if (f < 0 && (slot_version < 0 || slot_version == v) && enables(v, u)) begin
        f = find_frame(u, slot_queue(v, u), data);
      end
    end
    if (f < 0) begin
      return -1;
    end
    q = frame_queue[f];
    for (int v = 0; v < 2; v++) begin
      fits[v] = enables(v, u) && slot_queue(v, u) == q;
    end
    if (slot_version < 0) begin
      if (fits[0] && !fits[1]) begin
        slot_version = 0;
      end else if (fits[1] && !fits[0]) begin
        slot_version = 1;
      end
    end
    return f;
  endfunction

  // DRAIN_RATE in force is the value at the start of the slot. Where a write close to the boundary leaves
  // two values possible, the rule may pass on either, and is sure only where it passes on both.
  function automatic bit sop_rule_met(int u, int f, int left);
    return left >= need_cycles(frame_flits[f], slot_rate[u]) || left >= need_cycles(frame_flits[f], slot_rate_other[u]);
  endfunction

  function automatic bit sop_rule_sure(int u, int f, int left);
    return left >= need_cycles(frame_flits[f], slot_rate[u]) && left >= need_cycles(frame_flits[f], slot_rate_other[u]);
  endfunction

  // UPLINK CHECKS
  function automatic void check_uplink(int u);
    bit valid;
    bit ready;
    bit sop;
    bit eop;
    bit stomp;
    bit transfer;
    bit stalled;
    bit own_last;
    bit real_next;
    bit filler;
    logic [511:0] data;
    int empty;
    int left;
    int f;
    int i;
    int e;
    int q;
    int expected_empty;
    valid = ul_valid[u];
    ready = ul_ready[u];
    sop = ul_sop[u];
    eop = ul_eop[u];
    stomp = ul_stomp[u];
    data = ul_data[u];
    empty = int'(ul_empty[u]);
    transfer = valid && ready;
    left = uplink_open(u) ? window_left : 0;
    if (valid || stomp) begin
      last_ul_activity[u] = now;
    end

    // LINE RATE
    if (left > 0 && slot_version >= 0) begin
      void'(too_long_pending(u, slot_queue(slot_version, u), left));
    end
    if (left > 0 && slot_version >= 0 && ready) begin
      e = eligibility(u, slot_queue(slot_version, u), left);
      if (e == 1) begin
        rate_eligible[u]++;
        if (transfer) begin
          rate_sent[u]++;
        end else begin
          rate_missed[u]++;
          if (enforce_line_rate[u]) begin
            fail($sformatf("ul%0d: eligible cycle with ul_ready high and no transfer (L %0d): %s", u, left,
                           due_text(u, slot_queue(slot_version, u))));
          end
        end
      end
    end

    // HELD FLIT
    // A held first flit stays unchanged while the deferral rule lets its frame start, and is withdrawn in the
    // first window cycle in which the rule no longer does: ul_valid falls with no other flag shown.
    stalled = previous_valid[u] && !previous_ready[u];
    f = present_frame[u];
    if (stalled && previous_sop[u] && open_frame[u] < 0 && f >= 0 && left > 0) begin
      if (sop_rule_sure(u, f, left)) begin
        if (!valid || data != previous_data[u] || !sop || eop != previous_eop[u] || stomp != previous_stomp[u] ||
            ul_empty[u] != previous_empty[u]) begin
          fail($sformatf("ul%0d: first flit of %s changed or withdrawn at L %0d, where the deferral rule needs %0d",
                         u, frame_name(f), left, need_cycles(frame_flits[f], slot_rate[u])));
        end
      end else if (!sop_rule_met(u, f, left)) begin
        // Reported once, in the first cycle that fails
        if ((valid || sop || eop || stomp) && sop_rule_met(u, f, previous_left[u])) begin
          fail($sformatf("ul%0d: first flit of %s not withdrawn at L %0d, where the deferral rule needs %0d", u,
                         frame_name(f), left, need_cycles(frame_flits[f], slot_rate[u])));
        end
      end else if (valid && (data != previous_data[u] || !sop || eop != previous_eop[u] || stomp != previous_stomp[u] ||
                             ul_empty[u] != previous_empty[u])) begin
        fail($sformatf("ul%0d: first flit of %s changed while ul_ready was low (L %0d)", u, frame_name(f), left));
      end
    end else if (stalled && left != 1 && previous_left[u] != 1) begin
      if (!valid || data != previous_data[u] || sop != previous_sop[u] || eop != previous_eop[u] || stomp != previous_stomp[u] ||
          ul_empty[u] != previous_empty[u]) begin
        fail($sformatf("ul%0d: flit changed or withdrawn while ul_ready was low (L %0d)", u, left));
      end
    end

    // FLAGS
    if (!eop && empty != 0) begin
      fail($sformatf("ul%0d: ul_empty %0d without ul_eop", u, empty));
    end
    if (valid && left == 0) begin
      fail($sformatf("ul%0d: ul_valid high outside a send window of an enabled slot", u));
    end
    if (valid) begin
      if (stomp && !eop) begin
        fail($sformatf("ul%0d: ul_stomp on a flit without ul_eop", u));
      end
      if (stomp && left != 1) begin
        fail($sformatf("ul%0d: stomped flit outside the last window cycle (L %0d)", u, left));
      end
      if (eop && ((data & ~byte_mask(64 - empty)) != '0)) begin
        fail($sformatf("ul%0d: unused bytes of the last flit are not zero (empty %0d)", u, empty));
      end
    end

    // ABORT
    if (!valid && stomp && !abort_due[u]) begin
      fail($sformatf("ul%0d: abort without an untaken closing flit", u));
    end
    if (abort_due[u] && !(stomp && !valid)) begin
      fail($sformatf("ul%0d: no abort in the first cycle after an untaken closing flit", u));
    end
    abort_due[u] = 0;

    // NEW FRAME PRESENTED
    if (valid && sop && !(stalled && previous_sop[u] && previous_data[u] == data)) begin
      present_frame[u] = -1;
      if (open_frame[u] >= 0) begin
        fail($sformatf("ul%0d: ul_sop while %s is open", u, frame_name(open_frame[u])));
      end else if (left > 0) begin
        f = match_in_slot(u, data);
        if (f < 0) begin
          fail($sformatf("ul%0d: presented frame matches no frame waiting in the slot's queue (word0 %h)", u,
                         data[31:0]));
        end else begin
          if (!sop_rule_met(u, f, left)) begin
            fail($sformatf("ul%0d: %s presented at L %0d, the deferral rule needs %0d", u, frame_name(f), left,
                           need_cycles(frame_flits[f], slot_rate[u])));
          end
          if (frame_must[f]) begin
            fail($sformatf("ul%0d: %s presented although it must be dropped", u, frame_name(f)));
          end
          present_frame[u] = f;
          if (trace) begin
            $display("TRACE %0d ul%0d presents %s at L %0d", now, u, frame_name(f), left);
          end
        end
      end
    end
    if (valid && sop && !transfer && left > 0) begin
      window_untaken[u] = 1;
    end

    // CLOSING FLIT
    if (left == 1 && open_frame[u] >= 0) begin
      f = open_frame[u];
      i = open_next[u];
      if (!valid) begin
        fail($sformatf("ul%0d: no closing flit for open %s in the last window cycle", u, frame_name(f)));
      end else if (!eop) begin
        fail($sformatf("ul%0d: flit in the last window cycle of open %s has no ul_eop", u, frame_name(f)));
      end else begin
        expected_empty = (i == frame_flits[f] - 1) ? empty_of(frame_length[f]) : 0;
        own_last = i == frame_flits[f] - 1 && i < frame_got[f] && flit_equal(f, i, data) && empty == expected_empty;
        real_next = i < frame_got[f] && flit_equal(f, i, data) && empty == expected_empty;
        filler = data == '0 && empty == 63;
        if (!stomp && !own_last) begin
          fail($sformatf("ul%0d: unstomped flit in the last window cycle is not the last flit of %s", u,
                         frame_name(f)));
        end
        if (stomp && !real_next && !filler) begin
          fail($sformatf("ul%0d: closing flit of %s is neither its flit %0d nor a filler", u, frame_name(f), i));
        end
        if (stomp && filler && !real_next && i < frame_got[f] &&
            flit_time[frame_base[f] + i] + ARRIVE_MAX + HOLD_CYCLES <= now && strict_timing) begin
          fail($sformatf("ul%0d: filler closes %s although its flit %0d was held", u, frame_name(f), i));
        end
        if (stomp && own_last && !stomp_note) begin
          note($sformatf("ul%0d: the last flit of %s was stomped in the last window cycle", u, frame_name(f)));
          stomp_note = 1;
        end
      end
      frame_got_at_close[f] = frame_got[f];
      frame_sent_at_close[f] = i;
      if (transfer) begin
        frame_sent[f] = i + 1;
        if (real_next) begin
          count_gone(f, i + 2);
        end
        frame_close_kind[f] = own_last ? CLOSE_OWN_LAST : (real_next ? CLOSE_STORED : CLOSE_FILLER);
        if (stomp || !eop) begin
          truncate_frame(u, f);
        end else begin
          finish_whole(u, f);
        end
      end else begin
        frame_close_kind[f] = CLOSE_ABORT;
        truncate_frame(u, f);
        abort_due[u] = 1;
      end
    end else if (transfer) begin

      // FLIT TAKEN
      if (sop && open_frame[u] < 0) begin
        f = present_frame[u];
        if (f >= 0 && !sop_rule_met(u, f, left)) begin
          fail($sformatf("ul%0d: first flit of %s transferred at L %0d, where the deferral rule needs %0d", u,
                         frame_name(f), left, need_cycles(frame_flits[f], slot_rate[u])));
        end
        if (f >= 0) begin
          take_frame(f);
          open_frame[u] = f;
          open_next[u] = 0;
          if (window_first_gap[u] < 0) begin
            window_first_gap[u] = int'(now - window_begin[u]);
          end
        end
      end else if (sop) begin
        f = -1;
      end
      f = open_frame[u];
      if (f < 0) begin
        if (!sop) begin
          fail($sformatf("ul%0d: data flit taken with no frame open (word0 %h)", u, data[31:0]));
        end
      end else begin
        i = open_next[u];
        expected_empty = (i == frame_flits[f] - 1) ? empty_of(frame_length[f]) : 0;
        if (i >= frame_got[f]) begin
          fail($sformatf("ul%0d: flit %0d of %s sent before it reached the downlink", u, i, frame_name(f)));
        end else if (!flit_equal(f, i, data)) begin
          fail($sformatf("ul%0d: flit %0d of %s: data %h expected %h", u, i, frame_name(f), data[63:0],
                         flit_data[frame_base[f] + i][63:0]));
        end
        if (sop != (i == 0)) begin
          fail($sformatf("ul%0d: ul_sop %0d on flit %0d of %s", u, sop, i, frame_name(f)));
        end
        if (eop != (i == frame_flits[f] - 1)) begin
          fail($sformatf("ul%0d: ul_eop %0d on flit %0d of %s", u, eop, i, frame_name(f)));
        end
        if (eop && empty != expected_empty) begin
          fail($sformatf("ul%0d: ul_empty %0d expected %0d on %s", u, empty, expected_empty, frame_name(f)));
        end
        open_next[u] = i + 1;
        frame_sent[f] = i + 1;
        if (i < frame_got[f]) begin
          count_gone(f, i + 2);
        end
        if (eop) begin
          finish_whole(u, f);
        end
      end
    end
    if (transfer && sop) begin
      window_untaken[u] = 0;
    end

    // WINDOW END
    if (left == 1 && open_frame[u] >= 0) begin
      fail($sformatf("ul%0d: %s left open at the end of the window", u, frame_name(open_frame[u])));
      truncate_frame(u, open_frame[u]);
    end
    if (left == 1 && slot_version >= 0) begin
      account_deferral(u, slot_queue(slot_version, u));
    end

    previous_valid[u] = valid;
    previous_ready[u] = ready;
    previous_sop[u] = sop;
    previous_eop[u] = eop;
    previous_stomp[u] = stomp;
    previous_empty[u] = ul_empty[u];
    previous_data[u] = data;
    previous_left[u] = left;
  endfunction

  // A window whose last presented first flit was withdrawn counts no deferral.
  function automatic void account_deferral(int u, int q);
    bit any;
    bit clean;
    bit present;
    bit sure;
    int f;
    int head [4];
    any = 0;
    clean = 1;
    present = 0;
    heads(u, q, 0, head);
    for (int k = 0; k < 4; k++) begin
      if (head[k] < 0) begin
        continue;
      end
      f = head[k];
      any = 1;
      if (frame_may[f]) begin
        clean = 0;
      end
      if (frame_got[f] > 0 && flit_time[frame_base[f]] + ARRIVE_MAX + HOLD_CYCLES <= now) begin
        present = 1;
      end
    end
    if (!any || window_untaken[u]) begin
      return;
    end
    sure = strict_timing && clean && present && !window_truncated[u] &&
           !bist_port_active[u] && queue_discard_end(u, q) < window_begin[u] && window_end_left[u] != 1;
    count_event(counter_index(u, q, C_DEFERRALS), window_begin[u], now + COUNT_LATENCY, 1, sure);
  endfunction

  // CROSSING BOUND
  // While a test sets cross_bound, every frame that must be delivered starts at its uplink within it.
  function automatic void check_crossing();
    int f;
    if (cross_bound <= 0 || now % 8 != 0) begin
      return;
    end
    for (int s = 0; s < LISTS; s++) begin
      for (int i = 0; i < waiting[s].size(); i++) begin
        f = waiting[s][i];
        if (!frame_may[f] && !frame_late[f] && now - frame_head_time[f] > cross_bound) begin
          fail($sformatf("%s has waited %0d cycles since its header arrived", frame_name(f), now - frame_head_time[f]));
          frame_late[f] = 1;
        end
      end
    end
  endfunction

  // RESET OUTPUTS
  function automatic void check_reset_outputs();
    if (core_in_reset && now >= core_fall + RESET_EFFECT) begin
      if (dl_ready != 4'h0) begin
        fail($sformatf("dl_ready %b during core reset", dl_ready));
      end
      if (ul_valid != 4'h0) begin
        fail($sformatf("ul_valid %b during core reset", ul_valid));
      end
      if (ul_stomp != 4'hF) begin
        fail($sformatf("ul_stomp %b during core reset", ul_stomp));
      end
    end
    if (t0_known && now >= t0 + 4) begin
      if ($isunknown({dl_ready, ul_valid, ul_sop, ul_eop, ul_stomp, ring_out_valid})) begin
        fail("unknown control output after reset");
      end
    end
  endfunction

  // TRANSFERS IN RESET
  // No port takes a transfer while the logic behind it is in reset. A reset is synchronized into its own
  // domain, so it takes effect two to three of that domain's cycles after the port changes; in shift and
  // capture the port passes straight through. The ready ports fall at the first edge after that, and the
  // logic behind them is cleared from the next edge, so a transfer in the last cycle with ready high is taken
  // before the clear. Reset ends the same way. The bench moves both reset ports only at a falling core edge,
  // away from every rising edge of either clock, so the logic is in reset at exactly the edges from the
  // fourth after the port falls to the third after it rises in func, and from the second to the first in test
  // mode. The AXI channels sit in front of the register file, which is in the core domain, so they are judged
  // against both resets.
  function automatic longint core_reset_index();
    int lag;
    lag = test_mode ? 1 : 3;
    if (now >= core_low_edge + lag && (core_port_low || now < core_high_edge + lag)) begin
      return now - core_low_edge - lag;
    end
    return -1;
  endfunction

  function automatic longint axi_reset_index();
    int lag;
    lag = test_mode ? 1 : 3;
    if (axi_edges >= axi_low_edge + lag && (axi_port_low || axi_edges < axi_high_edge + lag)) begin
      return axi_edges - axi_low_edge - lag;
    end
    return -1;
  endfunction

  function automatic void judge_reset_transfer(int port, bit valid, bit ready, longint index, string reset_name);
    string names [ACCEPTING_PORTS];
    names = '{"dl0", "dl1", "dl2", "dl3", "axi_aw", "axi_w", "axi_ar"};
    if (index < 0 || !valid) begin
      return;
    end
    reset_offers[port]++;
    if (index == 0) begin
      reset_first_offers[port]++;
    end
    if (ready) begin
      reset_transfers[port]++;
      fail($sformatf("%s transfer at edge %0d of the %s reset (test_mode %0d)", names[port], index + 1, reset_name,
                     test_mode));
    end
  endfunction

  function automatic void check_reset_transfers();
    longint core_index;
    longint axi_index;
    if (!rst_core_n && !core_port_low) begin
      core_port_low = 1;
      core_low_edge = now;
    end
    if (rst_core_n && core_port_low) begin
      core_port_low = 0;
      core_high_edge = now;
    end
    core_index = core_reset_index();
    for (int k = 0; k < 4; k++) begin
      judge_reset_transfer(k, dl_valid[k] === 1'b1, dl_ready[k] === 1'b1, core_index, "core");
    end
    if (clk_axi) begin
      axi_edges++;
      if (!rst_axi_n && !axi_port_low) begin
        axi_port_low = 1;
        axi_low_edge = axi_edges;
      end
      if (rst_axi_n && axi_port_low) begin
        axi_port_low = 0;
        axi_high_edge = axi_edges;
      end
      axi_index = axi_reset_index();
      core_reset_axi_edges = (core_index >= 0) ? core_reset_axi_edges + 1 : 0;
      if (axi_index >= 0) begin
        judge_reset_transfer(4, axi_awvalid === 1'b1, axi_awready === 1'b1, axi_index, "AXI");
        judge_reset_transfer(5, axi_wvalid === 1'b1, axi_wready === 1'b1, axi_index, "AXI");
        judge_reset_transfer(6, axi_arvalid === 1'b1, axi_arready === 1'b1, axi_index, "AXI");
      end else if (core_index >= 0) begin
        judge_reset_transfer(4, axi_awvalid === 1'b1, axi_awready === 1'b1, core_reset_axi_edges - 1, "core");
        judge_reset_transfer(5, axi_wvalid === 1'b1, axi_wready === 1'b1, core_reset_axi_edges - 1, "core");
        judge_reset_transfer(6, axi_arvalid === 1'b1, axi_arready === 1'b1, core_reset_axi_edges - 1, "core");
      end
    end
  endfunction

  function automatic string reset_offer_text();
    string text;
    string names [ACCEPTING_PORTS];
    names = '{"dl0", "dl1", "dl2", "dl3", "axi_aw", "axi_w", "axi_ar"};
    text = "";
    for (int p = 0; p < ACCEPTING_PORTS; p++) begin
      if (p > 0) begin
        text = {text, ", "};
      end
      text = {text, $sformatf("%s %0d (%0d first, %0d taken)", names[p], reset_offers[p], reset_first_offers[p],
                              reset_transfers[p])};
    end
    return text;
  endfunction

  // RING
  function automatic void check_ring();
    if (ring_history >= 2) begin
      if (ring_out_valid !== ring_valid_history[1] || ring_out_data !== ring_data_history[1]) begin
        fail($sformatf("ring output %0d %h expected %0d %h", ring_out_valid, ring_out_data[31:0],
                       ring_valid_history[1], ring_data_history[1][31:0]));
      end
    end
    ring_valid_history[1] = ring_valid_history[0];
    ring_data_history[1] = ring_data_history[0];
    ring_valid_history[0] = ring_in_valid;
    ring_data_history[0] = ring_in_data;
    if (ring_history < 2) begin
      ring_history++;
    end
  endfunction

  // RESETS
  function automatic void apply_core_reset();
    flush_all();
    reset_counters();
    for (int k = 0; k < 4; k++) begin
      dl_frame[k] = -1;
      dl_in[k] = 0;
      dl_out[k] = 0;
      bist_dl_active[k] = 0;
      bist_dl_started[k] = 0;
    end
    for (int u = 0; u < 4; u++) begin
      reg_rate[u] = 8'h1F;
      rate_before[u] = 8'h1F;
      slot_rate[u] = 8'h1F;
      slot_rate_other[u] = 8'h1F;
      rate_write_done[u] = -1000;
      bist_port_active[u] = 0;
      bist_port_started[u] = 0;
    end
    if (bist_cal_active) begin
      for (int e = 0; e < 256; e++) begin
        entry_known[e] = 0;
      end
    end
    bist_cal_active = 0;
    bist_cal_started = 0;
    reg_run = 0;
    reg_length = 1;
    step_length = 1;
    reg_slot = 512;
    reg_guard = 16;
    config_write_done = -1000;
    if (!(either_address >= 16'h1000 && either_address < 16'h1400)) begin
      either_valid = 0;
    end
    t0_known = 0;
    slot_active = 0;
    in_window = 0;
    window_left = 0;
    history_start.delete();
    history_run.delete();
    history_index.delete();
    core_reset_applied = 1;
  endfunction

  function automatic void observe_resets();
    if (!rst_core_n && !core_in_reset) begin
      core_in_reset = 1;
      core_fall = now;
      core_reset_applied = 0;
      t0_known = 0;
      awaiting_t0 = 0;
      if (access_open) begin
        access_core_cut = 1;
      end
    end
    if (core_in_reset && !core_reset_applied && now >= core_fall + RESET_EFFECT) begin
      apply_core_reset();
    end
    if (rst_core_n && core_in_reset) begin
      core_in_reset = 0;
      core_rise = now;
      if (!core_reset_applied) begin
        apply_core_reset();
      end
      awaiting_t0 = 1;
    end
    if (awaiting_t0 && dl_ready[0]) begin
      awaiting_t0 = 0;
      t0_known = 1;
      t0 = now;
      next_boundary = now + SLOT_OFFSET;
      slot_active = 0;
    end
    if (!rst_axi_n && !axi_in_reset) begin
      axi_in_reset = 1;
      axi_fall = now;
      axi_reset_applied = 0;
    end
    if (axi_in_reset && !axi_reset_applied && now >= axi_fall + AXI_RESET_EFFECT) begin
      cancel_access();
      axi_reset_applied = 1;
      axi_reset_acted = 1;
    end
    if (rst_axi_n && axi_in_reset) begin
      axi_in_reset = 0;
      axi_rise = now;
      if (!axi_reset_applied) begin
        cancel_access();
      end
      axi_reset_acted = 1;
    end
  endfunction

  // REGISTER MAP
  function automatic bit global_mapped(logic [15:0] a);
    if (a == 16'h0000 || a == 16'h0004 || a == 16'h0008) begin
      return 1;
    end
    if (a >= 16'h0010 && a <= 16'h0020) begin
      return 1;
    end
    if (a >= 16'h0030 && a <= 16'h0048) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic bit mapped(logic [15:0] a);
    if (a < 16'h1000) begin
      return global_mapped(a);
    end
    if (a < 16'h1400) begin
      return 1;
    end
    return a >= 16'h4000 && a < 16'h8000;
  endfunction

  function automatic int queue_counter(logic [11:0] offset, output int q);
    int word;
    q = -1;
    if (offset < 12'h100) begin
      return -1;
    end
    word = (int'(offset) - 256) / 4;
    q = word / 8;
    if (q >= num_queues || q >= 64) begin
      q = -1;
      return -1;
    end
    return word % 8;
  endfunction

  // BIST
  function automatic void start_port_bist(int p, longint when);
    int f;
    if (bist_port_active[p]) begin
      return;
    end
    bist_port_active[p] = 1;
    bist_port_started[p] = 1;
    bist_port_write[p] = when;
    for (int q = 0; q < 64; q++) begin
      for (int i = 0; i < waiting[list_index(p, q)].size(); i++) begin
        f = waiting[list_index(p, q)][i];
        mark_may(f, 0, 1);
      end
    end
  endfunction

  function automatic void finish_port_bist(int p);
    int f;
    int last;
    bist_port_active[p] = 0;
    if (open_frame[p] >= 0) begin
      fail($sformatf("ul%0d: %s open across a partition BIST", p, frame_name(open_frame[p])));
    end
    for (int q = 0; q < 64; q++) begin
      queue_touched[p][q] = 0;
      discard_frame[p][q] = -1;
      for (int i = 0; i < waiting[list_index(p, q)].size(); i++) begin
        f = waiting[list_index(p, q)][i];
        last = frame_base[f] + frame_flits[f] - 1;
        // a frame dropped at the head before the start has counted
        if (!frame_forced[f] && frame_got[f] == frame_flits[f] &&
            (frame_drop_start[f] < 0 || frame_drop_start[f] >= bist_port_write[p]) &&
            flit_time[last] + (strict_timing ? ARRIVE_MAX : STORED_MARGIN) < bist_port_write[p]) begin
          frame_must[f] = 1;
          frame_count_min[f] = 0;
          frame_count_max[f] = 0;
        end
      end
    end
  endfunction

  function automatic void start_dl_bist(int k);
    if (bist_dl_active[k]) begin
      return;
    end
    bist_dl_active[k] = 1;
    bist_dl_started[k] = 1;
    bist_dl_frames[k] = frame_count;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_downlink[f] == k && (frame_state[f] == F_PENDING)) begin
        mark_may(f, 0, 0);
      end
    end
  endfunction

  function automatic void finish_dl_bist(int k);
    int frame;
    bist_dl_active[k] = 0;

    // only frames begun before the start are sure to be gone when the status is read
    for (int u = 0; u < 4; u++) begin
      while (route[k * 4 + u].size() > 0 && route[k * 4 + u][0] < bist_dl_frames[k]) begin
        frame = route[k * 4 + u].pop_front();
        count_gone(frame, frame_flits[frame] + 1);
      end
    end
  endfunction

  function automatic void finish_cal_bist();
    bist_cal_active = 0;
    for (int e = 0; e < 256; e++) begin
      reg_entry[e] = 32'h0;
      entry_before[e] = 32'h0;
      entry_write_done[e] = now;
      entry_known[e] = 1;
    end
  endfunction

  // WRITES
  function automatic void apply_write(logic [15:0] a, logic [31:0] data, longint from, longint to, bit maybe);
    int p;
    int q;
    int kind;
    int value;
    logic [11:0] offset;
    if (a < 16'h1000) begin
      case (a)
        16'h0010: begin
          remember_either(a, {31'h0, reg_run}, maybe);
          reg_run = data[0];
          config_write_done = to;
        end
        16'h0014: begin
          remember_either(a, reg_length, maybe);
          value = int'(data[8:0]);
          reg_length = (value == 0 || value > 256) ? 256 : value;
          config_write_done = to;
        end
        16'h0018: begin
          remember_either(a, reg_slot, maybe);
          reg_slot = int'(data[15:0]);
          config_write_done = to;
        end
        16'h001C: begin
          remember_either(a, reg_guard, maybe);
          value = int'(data[7:0]);
          reg_guard = value < 8 ? 8 : value;
          config_write_done = to;
        end
        16'h0030, 16'h0034, 16'h0038, 16'h003C: begin
          count_clear(framing_index(int'(a[3:2])), from, to, maybe);
        end
        16'h0040: begin
          for (int k = 0; k < 4; k++) begin
            if (data[k]) begin
              start_dl_bist(k);
            end
          end
          if (data[4] && !bist_cal_active) begin
            bist_cal_active = 1;
            bist_cal_started = 1;
            bist_cal_stop = (t0_known && slot_active) ? next_boundary : now;
            reg_run = 0;
            config_write_done = to;
          end
        end
        default: begin
        end
      endcase
      return;
    end
    if (a < 16'h1400) begin
      value = int'(a[9:2]);

      // Writing the value again keeps the one before, which the sequencer may still have read
      if (data != reg_entry[value]) begin
        entry_before[value] = reg_entry[value];
      end
      reg_entry[value] = data;
      entry_write_done[value] = to;
      entry_known[value] = 1;
      if (maybe) begin
        either_valid = 1;
        either_address = a;
        either_value = entry_before[value];
      end
      return;
    end
    p = int'(a[13:12]);
    offset = a[11:0];
    case (offset)
      12'h004: begin
        remember_either(a, reg_rate[p], maybe);
        rate_before[p] = reg_rate[p];
        reg_rate[p] = data[7:0] < 8'h10 ? 8'h10 : int'(data[7:0]);
        rate_write_done[p] = to;
      end
      12'h00C: begin
        count_clear(malformed_index(p), from, to, maybe);
      end
      12'h010: begin
        if (data[0]) begin
          start_port_bist(p, from);
        end
      end
      default: begin
        kind = queue_counter(offset, q);
        if (kind >= 0 && kind <= C_TRUNCATIONS) begin
          count_clear(counter_index(p, q, kind), from, to, maybe);
        end
      end
    endcase
  endfunction

  function automatic void remember_either(logic [15:0] a, logic [31:0] old_value, bit maybe);
    if (maybe) begin
      either_valid = 1;
      either_address = a;
      either_value = old_value;
    end
  endfunction

  // READS
  function automatic void check_value(logic [15:0] a, logic [31:0] got, logic [31:0] expected);
    if (got == expected) begin
      return;
    end
    if (either_valid && either_address == a && got == either_value) begin
      return;
    end
    fail($sformatf("read of %h returned %h, expected %h", a, got, expected));
  endfunction

  function automatic void check_counter(logic [15:0] a, int c, logic [31:0] got, int bits, longint from, longint to,
                                        longint extra);
    longint low;
    longint high;
    longint value;
    counter_range(c, from, to, low, high);
    high += extra;
    value = bits == 32 ? longint'(got) : longint'(got[15:0]);
    if (bits == 16 && got[31:16] != 16'h0) begin
      fail($sformatf("counter at %h has upper bits set: %h", a, got));
    end
    if (high >= (longint'(1) << bits)) begin
      return;
    end
    if (value < low || value > high) begin
      fail($sformatf("counter at %h reads %0d, expected %0d to %0d", a, value, low, high));
      if (trace) begin
        $display("TRACE counter %0d read %0d..%0d clear %0d..%0d prev %0d maybe %0d", c, from, to, clear_from[c],
                 clear_to[c], clear_previous_from[c], clear_maybe[c]);
        for (int i = 0; i < event_counter.size(); i++) begin
          if (event_counter[i] == c) begin
            $display("TRACE   event %0d..%0d weight %0d sure %0d", event_from[i], event_to[i], event_weight[i], event_sure[i]);
          end
        end
      end
    end
  endfunction

  // No flit on its way into partition p, none at its uplink, and no discard still freeing pages
  function automatic bit port_quiet(int p);
    for (int q = 0; q < 64; q++) begin
      if (queue_discard_end(p, q) >= now) begin
        return 0;
      end
    end
    return t0_known && !core_in_reset && now - last_dl_transfer_port[p] > 96 && now - last_ul_activity[p] > 32 &&
           open_frame[p] < 0 && !bist_port_active[p] && bist_dl_active == 4'h0;
  endfunction

  function automatic void stored_range(int p, int q, output int low, output int high);
    int f;
    low = 0;
    high = 0;
    for (int i = 0; i < waiting[list_index(p, q)].size(); i++) begin
      f = waiting[list_index(p, q)][i];
      high += frame_got[f] + 1;
      if (!frame_may[f]) begin
        low += frame_got[f] + 1;
      end
    end
  endfunction

  function automatic void check_status_history(logic [31:0] got, longint from, longint to);
    bit ok;
    longint span_end;
    bit running;
    int entry;
    running = got[0];
    entry = int'(got[15:8]);
    if (got[31:16] != 16'h0 || got[7:1] != 7'h0) begin
      fail($sformatf("CAL_STATUS reserved bits set: %h", got));
    end
    if (!running && entry != 0) begin
      fail($sformatf("CAL_STATUS shows entry %0d while stopped", entry));
    end
    ok = 0;
    if (!running && (history_start.size() == 0 || history_start[0] > from - 8)) begin
      ok = 1;
    end
    for (int i = 0; i < history_start.size(); i++) begin
      span_end = (i + 1 < history_start.size()) ? history_start[i + 1] : to + 2 * SLOT_OFFSET;
      if (span_end >= from - 8 && history_start[i] <= to + 2 * SLOT_OFFSET && running == history_run[i] &&
          (!running || entry == history_index[i])) begin
        ok = 1;
      end
    end
    if (next_boundary <= to + 2 * SLOT_OFFSET && t0_known) begin
      if (running == reg_run && (!running || entry == ((slot_active && slot_run) ? following_entry(slot_index) : 0))) begin
        ok = 1;
      end
    end
    if (bist_cal_active && !running) begin
      ok = 1;
    end
    if (!ok) begin
      fail($sformatf("CAL_STATUS %h matches no slot around the read", got));
    end
  endfunction

  function automatic void check_read(logic [15:0] a, logic [31:0] got, logic [1:0] response, longint from, longint to);
    int p;
    int q;
    int kind;
    int low;
    int high;
    int used_low;
    int used_high;
    longint extra;
    logic [11:0] offset;
    axi_reads++;
    if (!mapped(a)) begin
      if (response != 2'd3) begin
        fail($sformatf("read of unmapped %h answered %0d, expected DECERR", a, response));
      end
      return;
    end
    if (response != 2'd0) begin
      fail($sformatf("read of %h answered %0d, expected OKAY", a, response));
      return;
    end
    if (a < 16'h1000) begin
      case (a)
        16'h0000: check_value(a, got, 32'h564F5147);
        16'h0004: begin
          if (got[31:16] != 16'h0 || got[15:8] != 8'd4 || got[7:0] < 8'd12 || got[7:0] > 8'd38) begin
            fail($sformatf("CONFIG reads %h", got));
          end
          num_queues = int'(got[7:0]);
        end
        16'h0008: begin
          if (t0_known && from > t0 + 16) begin
            check_value(a, got, 32'hF);
          end else if (got[31:4] != 28'h0) begin
            fail($sformatf("PORT_READY reads %h", got));
          end
        end
        16'h0010: check_value(a, got, {31'h0, reg_run});
        16'h0014: check_value(a, got, reg_length);
        16'h0018: check_value(a, got, reg_slot);
        16'h001C: check_value(a, got, reg_guard);
        16'h0020: check_status_history(got, from, to);
        16'h0030, 16'h0034, 16'h0038, 16'h003C: begin
          check_counter(a, framing_index(int'(a[3:2])), got, 16, from, to, 0);
        end
        16'h0040: begin
        end
        16'h0044: check_global_bist(got);
        16'h0048: check_value(a, got, 32'h0);
        default: check_value(a, got, 32'h0);
      endcase
      return;
    end
    if (a < 16'h1400) begin
      if (!entry_known[int'(a[9:2])]) begin
        reg_entry[int'(a[9:2])] = got;
        entry_known[int'(a[9:2])] = 1;
      end else if (bist_cal_active && from > bist_cal_stop + 8) begin
        if (got != 32'h0) begin
          fail($sformatf("calendar entry at %h reads %h while its BIST runs", a, got));
        end
      end else if (!bist_cal_active || got != 32'h0) begin
        check_value(a, got, reg_entry[int'(a[9:2])]);
      end
      return;
    end
    p = int'(a[13:12]);
    offset = a[11:0];
    case (offset)
      12'h000: check_value(a, got, {7'h0, 9'd256, 8'h0, num_queues[7:0]});
      12'h004: check_value(a, got, reg_rate[p]);
      12'h008: begin
        if (port_quiet(p)) begin
          used_low = 0;
          used_high = 0;
          for (int qq = 0; qq < 64; qq++) begin
            stored_range(p, qq, low, high);
            // An emptied queue keeps its last page unless its last flit lay in bank 7, which the ports don't show
            used_low += (low + 7) / 8;
            used_high += (high + 7) / 8 + (queue_touched[p][qq] ? 1 : 0);
          end
          if (used_high > 256) begin
            used_high = 256;
          end
          if (got[31:9] != 23'h0 || int'(got[8:0]) < 256 - used_high || int'(got[8:0]) > 256 - used_low) begin
            fail($sformatf("FREE_PAGES of partition %0d reads %0d, expected %0d to %0d", p, got,
                           256 - used_high, 256 - used_low));
          end
        end else begin
          unchecked_reads++;
        end
      end
      12'h00C: check_counter(a, malformed_index(p), got, 16, from, to, 0);
      12'h010: begin
      end
      12'h014: check_port_bist(p, got);
      12'h018: check_value(a, got, 32'h0);
      default: begin
        kind = queue_counter(offset, q);
        if (kind < 0 || kind > 5) begin
          check_value(a, got, 32'h0);
        end else if (kind == 5) begin
          if (port_quiet(p)) begin
            stored_range(p, q, low, high);
            if (int'(got) < low || int'(got) > high) begin
              fail($sformatf("FLITS of partition %0d queue %0d reads %0d, expected %0d to %0d", p, q, got, low,
                             high));
            end
          end else begin
            unchecked_reads++;
          end
        end else if (kind == C_DROPS) begin
          extra = 0;
          for (int i = 0; i < waiting[list_index(p, q)].size(); i++) begin
            if (frame_may[waiting[list_index(p, q)][i]] && frame_count_max[waiting[list_index(p, q)][i]]) begin
              extra++;
            end
          end
          check_counter(a, counter_index(p, q, kind), got, 16, from, to, extra);
        end else begin
          check_counter(a, counter_index(p, q, kind), got, (kind <= C_BYTES) ? 32 : 16, from, to, 0);
        end
      end
    endcase
  endfunction

  function automatic void check_global_bist(logic [31:0] got);
    if (got[31:21] != 11'h0 || got[15:13] != 3'h0 || got[7:5] != 3'h0) begin
      fail($sformatf("BIST_STATUS reserved bits set: %h", got));
    end
    if (got[20:16] != 5'h0) begin
      fail($sformatf("BIST_STATUS reports failures %b", got[20:16]));
    end
    for (int k = 0; k < 4; k++) begin
      if (!bist_dl_started[k] && (got[k] || got[8 + k])) begin
        fail($sformatf("BIST_STATUS shows downlink buffer %0d busy or done without a start", k));
      end
      if (bist_dl_active[k] && !got[k] && got[8 + k]) begin
        finish_dl_bist(k);
      end
    end
    if (!bist_cal_started && (got[4] || got[12])) begin
      fail("BIST_STATUS shows the calendar busy or done without a start");
    end
    if (bist_cal_active && !got[4] && got[12]) begin
      finish_cal_bist();
    end
  endfunction

  function automatic void check_port_bist(int p, logic [31:0] got);
    if (got[31:3] != 29'h0) begin
      fail($sformatf("partition %0d BIST_STATUS reserved bits set: %h", p, got));
    end
    if (got[2]) begin
      fail($sformatf("partition %0d BIST reports a failure", p));
    end
    if (!bist_port_started[p] && got[1:0] != 2'b00) begin
      fail($sformatf("partition %0d BIST busy or done without a start", p));
    end
    if (bist_port_active[p] && !got[0] && got[1]) begin
      finish_port_bist(p);
    end
  endfunction

  // AXI OBSERVATION
  function automatic void cancel_access();
    if (access_open && access_write) begin
      apply_write({access_addr[15:2], 2'b00}, access_wdata, access_start, now, 1);
    end
    access_open = 0;
    aw_taken = 0;
    w_taken = 0;
    read_waiting = 0;
    access_core_cut = 0;
  endfunction

  function automatic void complete_write(logic [1:0] response);
    logic [15:0] a;
    bit effect;
    axi_writes++;
    a = {access_addr[15:2], 2'b00};
    effect = 0;
    if (access_core_cut && (now >= core_fall + RESET_EFFECT || response == 2'd2)) begin
      if (response != 2'd2) begin
        fail($sformatf("write to %h cut by a core reset answered %0d, expected SLVERR", a, response));
      end

      // The calendar keeps its contents through a core reset, and a cut write may or may not reach it.
      if (a >= 16'h1000 && a < 16'h1400 && access_wstrb == 4'hF) begin
        either_valid = 1;
        either_address = a;
        either_value = access_wdata;
      end
    end else if (!mapped(a)) begin
      if (response != 2'd3) begin
        fail($sformatf("write to unmapped %h answered %0d, expected DECERR", a, response));
      end
    end else if (access_wstrb != 4'hF) begin
      if (response != 2'd2) begin
        fail($sformatf("write to %h with strobes %b answered %0d, expected SLVERR", a, access_wstrb, response));
      end
    end else if (response == 2'd0) begin
      effect = 1;
    end else if (!(access_core_cut && response == 2'd2)) begin
      fail($sformatf("write to %h answered %0d, expected OKAY", a, response));
    end
    if (effect) begin
      apply_write(a, access_wdata, access_start, now, 0);
      if (either_valid && either_address == a) begin
        either_valid = 0;
      end
    end
    access_open = 0;
    access_core_cut = 0;
  endfunction

  function automatic void complete_read(logic [31:0] data, logic [1:0] response);
    logic [15:0] a;
    a = {access_addr[15:2], 2'b00};
    if (access_core_cut && now >= core_fall + RESET_EFFECT) begin
      if (response != 2'd2 || data != 32'h0) begin
        fail($sformatf("read of %h cut by a core reset answered %0d %h, expected SLVERR and zero", a, response, data));
      end
    end else if (access_core_cut && response == 2'd2) begin
    end else begin
      check_read(a, data, response, access_start, now);
      if (either_valid && either_address == a) begin
        if (data == either_value) begin
          apply_write(a, data, now, now, 0);
        end
        either_valid = 0;
      end
    end
    access_open = 0;
    access_core_cut = 0;
  endfunction

  function automatic void observe_axi();
    bit aw;
    bit w;
    bit ar;
    bit b;
    bit r;
    bit quiet_resets;
    if (trace) begin
      $display("TRACE %0d axi rst %0d aw %0d/%0d w %0d/%0d b %0d/%0d ar %0d/%0d %h r %0d/%0d %h %0d", now, rst_axi_n,
               axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready,
               axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp);
    end
    aw = axi_awvalid && axi_awready;
    w = axi_wvalid && axi_wready;
    ar = axi_arvalid && axi_arready;
    b = axi_bvalid && axi_bready;
    r = axi_rvalid && axi_rready;
    // Until the first AXI reset has acted the front end's registers hold whatever they powered up with, so
    // nothing is judged: gate-level runs start from random and all-ones states.
    if (!axi_reset_acted) begin
      axi_idle_edges = 0;
      return;
    end
    if (axi_in_reset && now >= axi_fall + AXI_RESET_EFFECT) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || axi_bresp != 2'd0 ||
          axi_rresp != 2'd0 || axi_rdata != 32'h0) begin
        fail("AXI outputs not low during AXI reset");
      end
      axi_idle_edges = 0;
      return;
    end
    if (core_in_reset && now >= core_fall + RESET_EFFECT && (axi_awready || axi_wready || axi_arready)) begin
      fail("AXI target ready during core reset");
    end
    if (aw && (aw_taken || access_open)) begin
      fail("AXI write address taken while an access is open");
    end
    if (w && (w_taken || access_open)) begin
      fail("AXI write data taken while an access is open");
    end
    // A read taken with a write in the same cycle waits for the write.
    if (ar && (aw_taken || w_taken || access_open || read_waiting)) begin
      fail("AXI read address taken while a write is held or an access is open");
    end
    if (axi_bvalid && !(access_open && access_write)) begin
      fail("AXI write response without a write");
    end
    if (axi_rvalid && !(access_open && !access_write)) begin
      fail(read_waiting ? "AXI read answered before the write offered with it" : "AXI read response without a read");
    end
    if (b && access_open && access_write) begin
      complete_write(axi_bresp);
    end
    if (r && access_open && !access_write) begin
      complete_read(axi_rdata, axi_rresp);
    end
    if (aw) begin
      aw_taken = 1;
      held_awaddr = axi_awaddr;
    end
    if (w) begin
      w_taken = 1;
      held_wdata = axi_wdata;
      held_wstrb = axi_wstrb;
    end
    if (ar && (aw || w)) begin
      read_waiting = 1;
      read_waiting_addr = axi_araddr;
    end
    if (aw_taken && w_taken && !access_open) begin
      access_open = 1;
      access_write = 1;
      access_start = now;
      access_addr = held_awaddr;
      access_wdata = held_wdata;
      access_wstrb = held_wstrb;
      access_core_cut = 0;
      access_late_reported = 0;
      aw_taken = 0;
      w_taken = 0;
    end
    if (ar && !access_open && !read_waiting) begin
      access_open = 1;
      access_write = 0;
      access_start = now;
      access_addr = axi_araddr;
      access_core_cut = 0;
      access_late_reported = 0;
    end
    if (read_waiting && !access_open && !aw_taken && !w_taken && !(ar && (aw || w))) begin
      read_waiting = 0;
      access_open = 1;
      access_write = 0;
      access_start = now;
      access_addr = read_waiting_addr;
      access_core_cut = 0;
      access_late_reported = 0;
    end
    quiet_resets = !core_in_reset && !axi_in_reset && now > core_rise + 64 && now > axi_rise + 16 && t0_known;
    if (access_open && quiet_resets && !access_late_reported && now - access_start > AXI_RESPONSE_CYCLES &&
        access_start > core_rise + 64) begin
      fail($sformatf("AXI access to %h not answered within 40 clk_axi cycles", access_addr));
      access_late_reported = 1;
    end
    if (!access_open && !aw_taken && !w_taken && !read_waiting && quiet_resets && !axi_bvalid && !axi_rvalid) begin
      axi_idle_edges++;
      if (axi_idle_edges > 2 && !(axi_awready && axi_wready && axi_arready)) begin
        fail("AXI target idle but not ready");
        axi_idle_edges = -1000;
      end
    end else begin
      axi_idle_edges = 0;
    end
  endfunction

  // START STATE
  initial begin
    now = 0;
    errors = 0;
    trace = $test$plusargs("trace");
    num_queues = 32;
    strict_timing = 0;
    enforce_line_rate = 4'h0;
    stomp_note = 0;
    frame_count = 0;
    frame_hash = 64'h0;
    for (int k = 0; k < 4; k++) begin
      room_bound_low[k] = 1000000;
    end
    payload_hash = 64'h0;
    flit_count = 0;
    last_dl_transfer = 0;
    cross_bound = 0;
    bist_cal_stop = 0;
    for (int u = 0; u < 4; u++) begin
      last_dl_transfer_port[u] = 0;
    end
    core_in_reset = 0;
    core_reset_applied = 1;
    core_fall = 0;
    core_rise = 0;
    axi_in_reset = 0;
    axi_reset_applied = 1;
    axi_reset_acted = 0;
    axi_fall = 0;
    axi_rise = 0;
    awaiting_t0 = 0;
    core_port_low = 0;
    core_low_edge = -100;
    core_high_edge = -100;
    axi_edges = 0;
    axi_port_low = 0;
    axi_low_edge = -100;
    axi_high_edge = -100;
    core_reset_axi_edges = 0;
    for (int p = 0; p < ACCEPTING_PORTS; p++) begin
      reset_offers[p] = 0;
      reset_first_offers[p] = 0;
      reset_transfers[p] = 0;
    end
    aw_taken = 0;
    w_taken = 0;
    access_open = 0;
    access_core_cut = 0;
    read_waiting = 0;
    axi_idle_edges = 0;
    axi_reads = 0;
    axi_writes = 0;
    unchecked_reads = 0;
    ring_history = 0;
    slot_count = 0;
    for (int e = 0; e < 256; e++) begin
      reg_entry[e] = 32'h0;
      entry_before[e] = 32'h0;
      entry_write_done[e] = -1000;
      entry_known[e] = 0;
    end
    for (int u = 0; u < 4; u++) begin
      previous_valid[u] = 0;
      previous_ready[u] = 0;
      previous_left[u] = 0;
      last_ul_activity[u] = 0;
      rate_eligible[u] = 0;
      rate_sent[u] = 0;
      rate_missed[u] = 0;
      dl_offered[u] = 0;
      dl_accepted[u] = 0;
      window_begin[u] = 0;
    end
    apply_core_reset();
  end

  // CYCLE
  always @(posedge clk_core) begin
    check_reset_transfers();
    observe_resets();
    if (clk_axi) begin
      observe_axi();
    end
    update_slot();
    if (!core_in_reset) begin
      observe_downlinks();
    end
    if (t0_known && !core_in_reset && now >= t0 + 4) begin
      for (int u = 0; u < 4; u++) begin
        check_uplink(u);
      end
      check_downlink_ready();
    end else begin
      for (int u = 0; u < 4; u++) begin
        previous_valid[u] = 0;
        previous_left[u] = 0;
        abort_due[u] = 0;
        if (ul_valid[u] && ul_ready[u] && core_reset_applied) begin
          fail($sformatf("ul%0d transfer during or just after a core reset", u));
        end
      end
    end
    update_pressure();
    check_crossing();
    check_reset_outputs();
    check_ring();
    now++;
  end

endmodule
