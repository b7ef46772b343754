const
  QUEUES: 2;
  BANKS: 4;
  PAGES: 3;
  SEQUENCES: 2;            -- frame numbers per queue, modulo
  LONGEST: 4;              -- flits in a frame, header included
  FIFO_DEPTH: 2;           -- read-ahead data flits
  GUARD: 3;                -- cycles
  SHORT_WINDOW: 3;         -- send window lengths, closing cycle included
  LONG_WINDOW: 4;
  HEADERS: 3;              -- queue 0 three or four flits, queue 1 two
  PREFETCH: 2;
  HEAD_SETTLE: 2;          -- cycles in a page before the head may leave it
  READ_SETTLE: 3;          -- cycles after a page change before a read may leave the page
  STORE: PAGES * BANKS;
  PENDING: STORE + LONGEST;

type
  Queue: 0..QUEUES-1;
  Bank: 0..BANKS-1;
  Page: 0..PAGES-1;
  Count: 0..STORE;
  Pending: 0..PENDING;
  Step: 0..BANKS;
  Sequence: 0..SEQUENCES-1;
  Length: 2..LONGEST;
  Index: 0..LONGEST-1;     -- 0 is the header
  DataCount: 0..LONGEST-1;
  Window: SHORT_WINDOW..LONG_WINDOW;

  Flit: record
    queue: Queue;
    sequence: Sequence;
    index: Index;
    length: Length;
  end;

  Position: record
    page: Page;
    bank: Bank;
  end;

  WriteRequest: record
    valid: boolean;
    queue: Queue;
    page: Page;
    bank: Bank;
    last: boolean;
    flit: Flit;
    new_page: boolean;     -- pops the prefetch in the write cycle
    linked: boolean;       -- writes the next-page pointer of link_from
    link_from: Page;
  end;

  HoldingRegister: record
    valid: boolean;
    page: Page;
    flit: Flit;
  end;

  ReadRequest: record
    valid: boolean;
    page: Page;
    bank: Bank;
  end;

  -- The tail is the next position to write. Bank 0 opens a new page, and its
  -- page is then the last page written, the one a new page is linked from.
  QueueState: record
    head: Position;
    head_valid: boolean;   -- the queue holds a page
    tail: Position;
    count: Count;          -- written flits the head has not passed
    next_sequence: Sequence;
  end;

  Ingress: record
    open: boolean;
    admitted: boolean;
    queue: Queue;
    sequence: Sequence;
    length: Length;
    index: Index;
  end;

  Prefetch: record
    count: 0..PREFETCH;
    page: array [0..PREFETCH-1] of Page;
  end;

  -- The head advance engine holds one queue at a time
  Engine: record
    active: boolean;
    queue: Queue;
    pending: Pending;      -- flits the head must still pass
    settle: 0..HEAD_SETTLE;
    stage: Page;           -- first lookup stage, next page of the head page
    link: Page;            -- next page of the head page
  end;

  AdvanceRequest: record
    valid: boolean;
    queue: Queue;
    count: Pending;
    cut: boolean;          -- a discard, which may cut a frame still arriving
  end;

  Inbox: record
    valid: boolean;
    count: Pending;
    cut: boolean;
  end;

  Phase: enum { IDLE, GUARD_TIME, SEND };

  Slot: record
    phase: Phase;
    left: 0..GUARD+LONG_WINDOW;  -- cycles left in this phase, this one included
    queue: Queue;
    window: Window;
  end;

  DrainState: enum { OFF, WAITING, READING, STOPPED };

  Drain: record
    state: DrainState;
    read: Position;        -- next position to read
    resolved: boolean;     -- read holds the next flit's position
    header_next: boolean;  -- the next position holds a header
    available: Count;      -- written flits from the read position on
    settle: 0..READ_SETTLE;
    stage: Page;           -- first lookup stage, next page of the read page
    link: Page;            -- next page of the read page
    link_fresh: boolean;   -- link was forwarded from a write at the last edge
    first: boolean;        -- next header returned is the slot's head frame
    presented: boolean;    -- the FIFO head is a start of frame let through
    request: array [0..1] of ReadRequest;
    header: Flit;          -- header read last cycle, for the decision
    header_valid: boolean;
    fifo: array [0..FIFO_DEPTH-1] of Flit;
    fifo_count: 0..FIFO_DEPTH;
    open: boolean;         -- a frame is open at the uplink
    sent: DataCount;       -- its data flits sent
    length: Length;
  end;

  Mac: record
    open: boolean;
    queue: Queue;
    sequence: Sequence;
    index: Index;          -- next data flit expected
    expect: array [Queue] of Sequence;
  end;

var
  cell: array [Page] of array [Bank] of Flit;
  last: array [Page] of array [Bank] of boolean;
  next: array [Page] of Page;
  free_map: array [Page] of boolean;
  found_valid: boolean;
  found_page: Page;
  prefetch: Prefetch;
  free_valid: boolean;     -- a page freed last cycle, on its way to the map
  free_page: Page;
  recent_free: array [0..1] of boolean;
  queues: array [Queue] of QueueState;
  hold: array [Bank] of HoldingRegister;
  write_request: WriteRequest;
  ingress: Ingress;
  cut_frame: boolean;
  engine: Engine;
  advance: AdvanceRequest;
  inbox: Inbox;
  cut_check: boolean;
  slot: Slot;
  drain: Drain;
  mac: Mac;

-- PAGES

function page_free(page: Page): boolean;
begin
  if free_map[page] | free_valid & free_page = page then
    return true;
  end;
  for k := 0 to PREFETCH - 1 do
    if k < prefetch.count then
      if prefetch.page[k] = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_pages(): 0..PAGES;
var
  total: 0..PAGES;
begin
  total := prefetch.count;
  for p: Page do
    if free_map[p] then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure write_cell(page: Page; bank: Bank; flit: Flit);
begin
  assert !page_free(page) "write into a free page";
  assert isundefined(cell[page][bank].queue) "write over a live flit";
  cell[page][bank] := flit;
end;

-- UPLINK CHECKER

procedure mac_finish(q: Queue);
begin
  mac.expect[q] := (mac.expect[q] + 1) % SEQUENCES;
  mac.open := false;
  undefine mac.queue;
  undefine mac.sequence;
  undefine mac.index;
end;

procedure mac_flit(flit: Flit; eop: boolean; stomp: boolean);
begin
  assert flit.queue = slot.queue "flit of another queue";
  assert flit.index > 0 "header at the uplink";
  if flit.index = 1 then
    assert !mac.open "start of frame inside an open frame";
    assert flit.sequence = mac.expect[flit.queue] "frame lost, repeated or out of order";
  else
    assert mac.open & mac.queue = flit.queue & mac.sequence = flit.sequence
           & mac.index = flit.index "data flit out of order";
  end;
  if eop then
    assert stomp | flit.index = flit.length - 1 "frame ended early without stomp";
    mac_finish(flit.queue);
  else
    assert flit.index < flit.length - 1 "last flit without eop";
    mac.open := true;
    mac.queue := flit.queue;
    mac.sequence := flit.sequence;
    mac.index := flit.index + 1;
  end;
end;

procedure mac_end_without_flit();
begin
  assert mac.open "stomp with no open frame";
  mac_finish(mac.queue);
end;

-- LOOKUP REGISTERS

procedure clear_read();
begin
  undefine drain.read;
  undefine drain.resolved;
  undefine drain.header_next;
  undefine drain.available;
  undefine drain.settle;
  undefine drain.stage;
  undefine drain.link;
  undefine drain.link_fresh;
end;

-- FREE PAGE FINDER

function finder_moves(): boolean;
begin
  return found_valid
         & prefetch.count - (write_request.valid & write_request.new_page ? 1 : 0) < PREFETCH;
end;

function finder_candidate(page: Page): boolean;
begin
  return free_map[page] & !(finder_moves() & found_page = page);
end;

function finder_searches(): boolean;
begin
  if found_valid & !finder_moves() then
    return false;
  end;
  return exists p: Page do finder_candidate(p) end;
end;

-- CYCLE

function source_allowed(source: 0..HEADERS+1): boolean;
begin
  if source = 1 then
    return ingress.open;
  end;
  return source = 0 | !ingress.open;
end;

function closing(): boolean;
begin
  return slot.phase = SEND & slot.left = 1;
end;

-- One rule firing is one clock cycle. Source 0 is an idle input, 1 the next
-- flit of the open frame, 2 and up a header (queue, length). Start 0 opens no
-- slot, 1 and up open one (queue, window) after the idle or closing cycle.
-- Queue 1 gets the short window only, since its frames fit any window.
ruleset source: 0..HEADERS+1; ready: boolean; start: 0..3 do
rule "cycle"
  source_allowed(source)
  & (ready -> slot.phase = SEND & (drain.fifo_count > 0 | drain.open & slot.left = 1))
  & (start != 0 -> (slot.phase = IDLE | closing()))
==>
var
  q: Queue;
  e: Queue;
  b: Bank;
  result: array [0..1] of Flit;
  result_valid: array [0..1] of boolean;
  read_now: array [Bank] of boolean;
  written: WriteRequest;
  prefetch_start: Prefetch;
  advance_start: AdvanceRequest;
  cut_start: boolean;
  written_now: array [Queue] of boolean;
  head_valid_start: array [Queue] of boolean;
  count_start: array [Queue] of Count;
  write_here: boolean;
  was_held: boolean;
  discard: boolean;
  flit: Flit;
  need: 0..PAGES;
  usable: 0..PAGES;
  unusable: 0..3;
  peek: 0..1;
  available_pages: 0..PAGES;
  storing: boolean;
  stored_total: Pending;
  accept: boolean;
  load: boolean;
  busy: boolean;
  cut_request: boolean;
  step: Step;
  room: Step;
  crossing: boolean;
  left: Count;
  engine_page: Page;
  engine_valid: boolean;
  freed_valid: boolean;
  freed_page: Page;
  found_moves: boolean;
  kept: boolean;
  new_count: Pending;
  new_cut: boolean;
  settled: boolean;
  readable: Count;
  credit: 0..FIFO_DEPTH;
  cross_ready: boolean;
  issued: Step;
  second: boolean;
  read_page_start: Page;
  forward: boolean;
  settle_set: boolean;
  searching: boolean;
  finder_candidate_start: array [Page] of boolean;
  remainder: Count;
  stored: 0..LONGEST;
begin
  if slot.phase != IDLE then
    q := slot.queue;
  end;
  discard := false;
  written := write_request;
  prefetch_start := prefetch;
  advance_start := advance;
  cut_start := cut_frame;
  searching := finder_searches();
  for p: Page do
    finder_candidate_start[p] := finder_candidate(p);
  end;
  for k: Queue do
    written_now[k] := false;
    head_valid_start[k] := queues[k].head_valid;
    count_start[k] := queues[k].count;
  end;

  -- MACRO READ, requested last cycle
  for k: Bank do
    read_now[k] := false;
  end;
  for k := 0 to 1 do
    result_valid[k] := drain.request[k].valid;
    undefine result[k];
    if drain.request[k].valid then
      b := drain.request[k].bank;
      assert !read_now[b] "bank read twice in one cycle";
      read_now[b] := true;
      assert !page_free(drain.request[k].page) "read of a freed page";
      if isundefined(cell[drain.request[k].page][b].queue) then
        error "read of a position not yet written";
      end;
      result[k] := cell[drain.request[k].page][b];
    end;
  end;

  -- ADMISSION against the pages free at the start of the cycle
  -- A page freed in the last two cycles may not be in the prefetch yet.
  peek := 0;
  unusable := 0;
  if written.valid & written.new_page then
    peek := 1;
    unusable := 1;
  end;
  for k := 0 to 1 do
    if recent_free[k] then
      unusable := unusable + 1;
    end;
  end;
  available_pages := free_pages();
  if available_pages > unusable & prefetch.count > peek then
    usable := available_pages - unusable;
  else
    usable := 0;
  end;

  -- WRITE, looked up last cycle
  if written.valid & written.new_page then
    assert prefetch.count > 0 & prefetch.page[0] = written.page "allocated page is not the prefetch head";
    for k := 0 to PREFETCH - 2 do
      if k + 1 < prefetch.count then
        prefetch.page[k] := prefetch.page[k + 1];
      else
        undefine prefetch.page[k];
      end;
    end;
    undefine prefetch.page[PREFETCH - 1];
    prefetch.count := prefetch.count - 1;
  end;
  for k: Bank do
    write_here := written.valid & written.bank = k;
    if read_now[k] then
      if write_here then
        if hold[k].valid then
          error "write stalls: bank read and its holding register full";
        end;
        hold[k].valid := true;
        hold[k].page := written.page;
        hold[k].flit := written.flit;
        cover "write meets a read and waits" true;
      end;
    else
      was_held := hold[k].valid;
      if was_held then
        write_cell(hold[k].page, k, hold[k].flit);
        hold[k].valid := false;
        undefine hold[k].page;
        undefine hold[k].flit;
      end;
      if write_here then
        if was_held then
          cover "holding register written and emptied in one cycle" true;
          hold[k].valid := true;
          hold[k].page := written.page;
          hold[k].flit := written.flit;
        else
          write_cell(written.page, k, written.flit);
        end;
      end;
    end;
  end;
  if written.valid then
    last[written.page][written.bank] := written.last;
    if written.linked then
      -- The page linked from may already be on its way to the map, when the
      -- head left it in the lookup cycle; it is then never followed.
      cover "link written from a page being freed" free_valid & free_page = written.link_from;
      next[written.link_from] := written.page;
    end;
    queues[written.queue].count := queues[written.queue].count + 1;
    if !queues[written.queue].head_valid then
      queues[written.queue].head.page := written.page;
      queues[written.queue].head.bank := written.bank;
      queues[written.queue].head_valid := true;
    end;
    written_now[written.queue] := true;
    if drain.state = READING & written.queue = q then
      drain.available := drain.available + 1;
    end;
  end;

  -- HEAD ADVANCE ENGINE
  if engine.active then
    e := engine.queue;
  end;
  accept := advance.valid & engine.active & advance.queue = e;
  load := advance.valid & (!engine.active | engine.pending = 0 & !inbox.valid & advance.queue != e);
  busy := engine.active & (engine.pending != 0 | inbox.valid);
  step := 0;
  crossing := false;
  freed_valid := false;
  undefine freed_page;
  engine_valid := engine.active & head_valid_start[e];
  if engine_valid then
    engine_page := queues[e].head.page;
  else
    undefine engine_page;
  end;
  if engine_valid then
    -- the next page is not looked up yet, so stop at the page's last bank
    if engine.settle != 0 then
      room := BANKS - 1 - queues[e].head.bank;
    else
      room := BANKS - queues[e].head.bank;
    end;
    step := room;
    if engine.pending < step then
      step := engine.pending;
    end;
    if count_start[e] < step then
      step := count_start[e];
    end;
    for k: Bank do
      if k >= queues[e].head.bank & k < queues[e].head.bank + step then
        assert !isundefined(cell[engine_page][k].queue)
          "head passes a flit not yet written";
        undefine cell[engine_page][k];
        undefine last[engine_page][k];
      end;
    end;
    crossing := queues[e].head.bank + step = BANKS;
    left := count_start[e] - step;
    queues[e].count := queues[e].count - step;
    if crossing then
      freed_valid := true;
      freed_page := engine_page;
      cover "page freed as the head leaves it" left != 0;
      if left != 0 then
        assert !isundefined(engine.link) "next page used before its lookup";
        assert !isundefined(next[engine_page]) & engine.link = next[engine_page]
          "stale next page at the head";
        queues[e].head.page := engine.link;
        queues[e].head.bank := 0;
      elsif written_now[e] then
        cover "queue emptied at the last bank and refilled in the same cycle" true;
        queues[e].head.page := written.page;
        queues[e].head.bank := written.bank;
      else
        cover "queue emptied at the last bank frees its page" true;
        queues[e].head_valid := false;
        undefine queues[e].head;
      end;
    else
      queues[e].head.bank := queues[e].head.bank + step;
    end;
  end;

  -- Discard of a frame still arriving: skip what is stored, ingress drops the rest
  storing := source = 1 & ingress.admitted & !cut_start;
  cut_request := false;
  if engine.active & cut_check then
    stored_total := count_start[e] + (written_now[e] ? 1 : 0)
                    + (storing & ingress.queue = e ? 1 : 0);
    cut_request := stored_total < engine.pending;
  end;
  if load then
    engine.active := true;
    engine.queue := advance.queue;
    engine.pending := 0;
    engine.settle := HEAD_SETTLE;
  else
    if cut_request then
      engine.pending := stored_total - step;
      cover "discard cuts a frame still arriving" true;
    else
      engine.pending := engine.pending + (inbox.valid ? inbox.count : 0) - step;
    end;
    if engine.active & (queues[e].head_valid != head_valid_start[e]
        | queues[e].head_valid & engine_valid & queues[e].head.page != engine_page) then
      engine.settle := HEAD_SETTLE;
    elsif engine.active & engine.settle != 0 then
      engine.settle := engine.settle - 1;
    end;
  end;
  cover "discard crosses a page" crossing & inbox.valid = false & cut_check = false & engine.pending != 0;

  -- Lookups answer a cycle after their page is presented, with the table as
  -- it stands after that edge, and the link written in this cycle is forwarded.
  forward := written.valid & written.linked & engine_valid & written.link_from = engine_page;
  cover "next page at the head forwarded from the write" forward & engine.settle = 0;
  if forward then
    engine.link := written.page;
  elsif isundefined(engine.stage) then
    undefine engine.link;
  else
    engine.link := engine.stage;
  end;
  if engine_valid & !isundefined(next[engine_page]) then
    engine.stage := next[engine_page];
  else
    undefine engine.stage;
  end;
  if !engine.active | !queues[engine.queue].head_valid | engine.settle = HEAD_SETTLE then
    undefine engine.stage;
    undefine engine.link;
  elsif engine.settle = HEAD_SETTLE - 1 then
    undefine engine.link;
  end;

  -- the taken request waits a cycle in the inbox
  cut_frame := cut_request;
  cut_check := inbox.cut;
  inbox.valid := accept;
  inbox.cut := accept & advance.cut;
  if accept then
    inbox.count := advance.count;
  else
    undefine inbox.count;
  end;
  kept := advance.valid & !accept;
  new_count := 0;
  new_cut := false;

  -- FREE PAGES
  -- A freed page reaches the map a cycle later. The lowest free page is found
  -- in one cycle and moves to the prefetch in the next, kept out of the search
  -- in between.
  found_moves := found_valid & prefetch.count < PREFETCH;
  if free_valid then
    assert !free_map[free_page] "page freed twice";
  end;
  if found_moves then
    prefetch.page[prefetch.count] := found_page;
    prefetch.count := prefetch.count + 1;
    free_map[found_page] := false;
    undefine next[found_page];
    cover "second prefetch entry filled" prefetch.count = PREFETCH;
  end;
  if !found_valid | found_moves then
    found_valid := false;
    undefine found_page;
    if searching then
      for p: Page do
        if !found_valid & finder_candidate_start[p] then
          found_valid := true;
          found_page := p;
        end;
      end;
    end;
  end;
  if free_valid then
    free_map[free_page] := true;
    undefine next[free_page];
  end;
  recent_free[1] := recent_free[0];
  recent_free[0] := free_valid;
  free_valid := freed_valid;
  if freed_valid then
    free_page := freed_page;
  else
    undefine free_page;
  end;

  -- INGRESS LOOKUP
  write_request.valid := false;
  undefine write_request.queue;
  undefine write_request.page;
  undefine write_request.bank;
  undefine write_request.last;
  undefine write_request.flit;
  undefine write_request.new_page;
  undefine write_request.linked;
  undefine write_request.link_from;
  if cut_start & ingress.open then
    assert ingress.queue = e "cut of another queue's frame";
    ingress.admitted := false;
  end;
  if source >= 2 then
    ingress.open := true;
    if source < 4 then
      ingress.queue := 0;
      ingress.length := source + 1;
    else
      ingress.queue := 1;
      ingress.length := 2;
    end;
    ingress.index := 0;
    -- room left in the tail page is not counted
    need := (ingress.length + BANKS - 1) / BANKS;
    ingress.admitted := need <= usable;
    cover "frame dropped at its header" !ingress.admitted;
    cover "frame dropped while a freed page is not yet usable" !ingress.admitted & need <= available_pages;
    if ingress.admitted then
      ingress.sequence := queues[ingress.queue].next_sequence;
      queues[ingress.queue].next_sequence := (ingress.sequence + 1) % SEQUENCES;
    else
      undefine ingress.sequence;
    end;
  end;
  if source >= 1 then
    if ingress.admitted then
      write_request.valid := true;
      write_request.queue := ingress.queue;
      write_request.bank := queues[ingress.queue].tail.bank;
      write_request.new_page := queues[ingress.queue].tail.bank = 0;
      write_request.linked := false;
      if write_request.new_page then
        assert prefetch_start.count > peek "no prefetched page for an admitted frame";
        write_request.page := prefetch_start.page[peek];
        cover "page taken from the second prefetch entry" peek = 1;
        -- Linked only while the queue holds a page, because a page freed
        -- under an empty queue may already belong to another queue.
        write_request.linked := head_valid_start[ingress.queue];
        cover "new page of an empty queue, not linked" !head_valid_start[ingress.queue];
        if write_request.linked then
          write_request.link_from := queues[ingress.queue].tail.page;
        end;
      else
        write_request.page := queues[ingress.queue].tail.page;
      end;
      write_request.last := ingress.index = ingress.length - 1;
      write_request.flit.queue := ingress.queue;
      write_request.flit.sequence := ingress.sequence;
      write_request.flit.index := ingress.index;
      write_request.flit.length := ingress.length;
      queues[ingress.queue].tail.page := write_request.page;
      queues[ingress.queue].tail.bank := (write_request.bank + 1) % BANKS;
    end;
    if ingress.index = ingress.length - 1 then
      ingress.open := false;
      undefine ingress.admitted;
      undefine ingress.queue;
      undefine ingress.sequence;
      undefine ingress.length;
      undefine ingress.index;
    else
      ingress.index := ingress.index + 1;
    end;
  end;

  -- OVERSIZE DROP of the head frame, on the header read last cycle
  if drain.header_valid then
    if drain.first & drain.header.length > slot.window then
      assert drain.header.sequence = mac.expect[q] "dropped frame is not the head frame";
      mac.expect[q] := (mac.expect[q] + 1) % SEQUENCES;
      new_count := new_count + drain.header.length;
      new_cut := true;
      cover "head frame dropped" true;
      drain.state := WAITING;
      clear_read();
      discard := true;
    end;
    drain.first := false;
    drain.header_valid := false;
    undefine drain.header;
  end;

  -- DEFERRAL
  -- A start of frame is presented only while the window has a cycle left for
  -- each of its data flits and one for the closing flit, and while no head
  -- advance request of another queue waits.
  if slot.phase = SEND & drain.fifo_count > 0 & !drain.presented
     & !(advance.valid & advance.queue != q) then
    if drain.fifo[0].index = 1 then
      if slot.left >= drain.fifo[0].length then
        drain.presented := true;
      else
        cover "frame deferred" true;
        cover "frame deferred with read-ahead flits dropped" drain.fifo_count > 1 | result_valid[0];
        drain.state := STOPPED;
        clear_read();
        drain.fifo_count := 0;
        for k := 0 to FIFO_DEPTH - 1 do
          undefine drain.fifo[k];
        end;
        discard := true;
      end;
    end;
  end;

  -- UPLINK
  -- A waiting start of frame is withdrawn in the first cycle in which the
  -- deferral rule fails, because a transfer there could open a frame that
  -- cannot finish in the window. Its frame stays at the head for the queue's
  -- next slot, as a deferred one does.
  if slot.phase = SEND & drain.presented & slot.left < drain.fifo[0].length then
    cover "waiting start of frame withdrawn before the closing cycle" slot.left > 1;
    cover "waiting start of frame withdrawn in the closing cycle" slot.left = 1;
    drain.state := STOPPED;
    clear_read();
    drain.fifo_count := 0;
    for k := 0 to FIFO_DEPTH - 1 do
      undefine drain.fifo[k];
    end;
    drain.presented := false;
    discard := true;
  end;

  -- Flits that leave are passed to the head advance engine; the header leaves
  -- with the first data flit.
  if slot.phase = SEND & slot.left > 1 then
    if ready & drain.fifo_count > 0 then
      flit := drain.fifo[0];
      for k := 0 to FIFO_DEPTH - 2 do
        drain.fifo[k] := drain.fifo[k + 1];
      end;
      undefine drain.fifo[FIFO_DEPTH - 1];
      drain.fifo_count := drain.fifo_count - 1;
      assert flit.index > 1 | drain.presented "start of frame sent without the deferral check";
      assert flit.index > 1 | slot.left >= flit.length "start of frame sent where the deferral rule fails";
      drain.presented := false;
      mac_flit(flit, flit.index = flit.length - 1, false);
      if flit.index = 1 then
        new_count := new_count + 1;
        drain.open := true;
        drain.sent := 0;
        drain.length := flit.length;
      end;
      new_count := new_count + 1;
      drain.sent := drain.sent + 1;
      if flit.index = flit.length - 1 then
        drain.open := false;
        undefine drain.sent;
        undefine drain.length;
      end;
    end;
  end;
  if closing() & drain.open then
    -- closing flit with eop, and stomp unless it is the frame's own last flit
    if ready then
      if drain.fifo_count > 0 then
        flit := drain.fifo[0];
        drain.fifo_count := drain.fifo_count - 1;
        mac_flit(flit, true, flit.index != flit.length - 1);
        cover "closing flit from the store with stomp" flit.index != flit.length - 1;
        cover "closing flit is the frame's own last flit" flit.index = flit.length - 1;
        new_count := new_count + 1;
        drain.sent := drain.sent + 1;
      else
        mac_end_without_flit();
        cover "closing filler" true;
      end;
    else
      -- ul_stomp with ul_valid low
      mac_end_without_flit();
      cover "abort with ul_valid low" true;
    end;
    remainder := drain.length - 1 - drain.sent;
    if remainder > 0 then
      new_count := new_count + remainder;
      new_cut := true;
      stored := drain.length;
      if ingress.open & ingress.queue = q & ingress.length = drain.length then
        if ingress.admitted & ingress.sequence = (mac.expect[q] + SEQUENCES - 1) % SEQUENCES then
          stored := ingress.index;
        end;
      end;
      cover "truncated remainder stored" stored = drain.length;
      cover "truncated remainder partly stored" stored > drain.length - remainder & stored < drain.length;
      cover "truncated remainder still to arrive" stored = drain.length - remainder;
    end;
    drain.open := false;
    undefine drain.sent;
    undefine drain.length;
  end;

  -- HEAD ADVANCE REQUEST
  if kept then
    assert new_count = 0 & !new_cut | advance.queue = q "head advance request merged across queues";
    advance.count := advance.count + new_count;
    advance.cut := advance.cut | new_cut;
  elsif new_count != 0 | new_cut then
    advance.valid := true;
    advance.queue := q;
    advance.count := new_count;
    advance.cut := new_cut;
  else
    advance.valid := false;
    undefine advance.queue;
    undefine advance.count;
    undefine advance.cut;
  end;

  -- READ RESULTS
  for k := 0 to 1 do
    if result_valid[k] & !discard then
      if result[k].index = 0 then
        drain.header := result[k];
        drain.header_valid := true;
      else
        drain.fifo[drain.fifo_count] := result[k];
        drain.fifo_count := drain.fifo_count + 1;
      end;
    end;
  end;

  -- READ REQUESTS for the next cycle
  for k := 0 to 1 do
    drain.request[k].valid := false;
    undefine drain.request[k].page;
    undefine drain.request[k].bank;
  end;
  settle_set := false;
  issued := 0;
  undefine read_page_start;
  if drain.state = READING then
    if drain.resolved then
      read_page_start := drain.read.page;
    end;
  end;

  -- A queue is taken up from its head once the head has stopped moving
  if slot.phase != IDLE & drain.state = WAITING then
    settled := !(busy & e = q) & !(advance_start.valid & advance_start.queue = q)
               & !(advance.valid & advance.queue = q)
               & !(engine.active & engine.queue = q & (engine.pending != 0 | inbox.valid | cut_check));
    cover "slot waits for its queue's head" !settled;
    if settled then
      drain.state := READING;
      drain.resolved := queues[q].head_valid;
      if queues[q].head_valid then
        drain.read := queues[q].head;
      else
        undefine drain.read;
      end;
      drain.header_next := true;
      drain.available := queues[q].count;
      drain.settle := READ_SETTLE - 1;
      settle_set := true;
      drain.link_fresh := false;
      undefine drain.link;
      undefine drain.stage;
      if queues[q].head_valid then
        if !isundefined(next[queues[q].head.page]) then
          drain.stage := next[queues[q].head.page];
        end;
      end;
      drain.first := true;
      drain.presented := false;
    end;
  end;
  if slot.phase != IDLE & !closing() & drain.state = READING & !discard then
    if drain.resolved then
      readable := drain.available - (written_now[q] ? 1 : 0);
      credit := FIFO_DEPTH - drain.fifo_count;
      cross_ready := drain.settle = 0 & !drain.link_fresh;
      if readable >= 1 & (drain.header_next | credit >= 1) then
        -- a read that leaves the page with flits behind it needs the next page
        if drain.read.bank = BANKS - 1 & readable >= 2 & !cross_ready then
          cover "read waits for the next page's lookup" true;
        else
          drain.request[0].valid := true;
          drain.request[0].page := drain.read.page;
          drain.request[0].bank := drain.read.bank;
          issued := 1;
          if drain.header_next then
            drain.header_next := false;
          elsif isundefined(last[drain.read.page][drain.read.bank]) then
            -- a passed or unwritten row, which the macro read reports
          elsif last[drain.read.page][drain.read.bank] then
            -- the next frame's header goes with its last data flit
            drain.header_next := true;
            second := readable >= 2;
            if drain.read.bank = BANKS - 1 | drain.read.bank = BANKS - 2 & readable >= 3 then
              second := second & cross_ready;
            end;
            if second then
              drain.request[1].valid := true;
              if drain.read.bank = BANKS - 1 then
                assert !isundefined(drain.link) & !isundefined(next[drain.read.page])
                  & drain.link = next[drain.read.page]
                  "stale next page at the read";
                drain.request[1].page := drain.link;
              else
                drain.request[1].page := drain.read.page;
              end;
              drain.request[1].bank := (drain.read.bank + 1) % BANKS;
              issued := 2;
              drain.header_next := false;
              cover "header read with the last data flit" true;
              cover "double read across a page" drain.read.bank = BANKS - 1;
            end;
          end;
        end;
      end;
      if issued > 0 then
        drain.available := drain.available - issued;
        if drain.read.bank + issued >= BANKS then
          drain.settle := READ_SETTLE;
          settle_set := true;
          if readable = issued then
            -- the next flit's position comes with its write
            cover "read empties the queue at a page end" true;
            drain.resolved := false;
            undefine drain.read;
          else
            assert !isundefined(drain.link) & !isundefined(next[drain.read.page])
                  & drain.link = next[drain.read.page]
              "stale next page at the read";
            drain.read.page := drain.link;
            drain.read.bank := drain.read.bank + issued - BANKS;
          end;
        else
          drain.read.bank := drain.read.bank + issued;
        end;
      end;
    end;
    if !drain.resolved & written_now[q] then
      assert drain.available = 1 "restart with flits behind the written one";
      cover "read restarts at a written flit" true;
      drain.resolved := true;
      drain.read.page := written.page;
      drain.read.bank := written.bank;
      drain.header_next := written.flit.index = 0;
      drain.settle := READ_SETTLE;
      settle_set := true;
    end;
  end;
  for k := 0 to 1 do
    if drain.request[k].valid then
      assert !read_now[drain.request[k].bank] "bank read in two successive cycles";
    end;
  end;

  -- read lookups, as at the head
  if drain.state = READING then
    if !isundefined(read_page_start) then
      forward := written.valid & written.queue = q & written.linked
                 & written.link_from = read_page_start;
      cover "next page at the read forwarded from the write" forward & drain.settle = 0;
      drain.link_fresh := forward;
      if forward then
        drain.link := written.page;
      elsif isundefined(drain.stage) then
        undefine drain.link;
      else
        drain.link := drain.stage;
      end;
      if isundefined(next[read_page_start]) then
        undefine drain.stage;
      else
        drain.stage := next[read_page_start];
      end;
    elsif !settle_set then
      drain.link_fresh := false;
    end;
    if !settle_set & drain.settle != 0 then
      drain.settle := drain.settle - 1;
    end;
    if !drain.resolved | drain.settle = READ_SETTLE then
      undefine drain.stage;
      undefine drain.link;
      drain.link_fresh := false;
    elsif drain.settle = READ_SETTLE - 1 then
      undefine drain.link;
    end;
  end;

  -- The tail page of a queue without a page is never used again
  for k: Queue do
    if !queues[k].head_valid & !(write_request.valid & write_request.queue = k) then
      undefine queues[k].tail.page;
    end;
  end;

  -- SLOT
  if closing() then
    assert !mac.open "frame left open at close";
    drain.state := OFF;
    clear_read();
    drain.fifo_count := 0;
    for k := 0 to FIFO_DEPTH - 1 do
      undefine drain.fifo[k];
    end;
    drain.header_valid := false;
    undefine drain.header;
    for k := 0 to 1 do
      drain.request[k].valid := false;
      undefine drain.request[k].page;
      undefine drain.request[k].bank;
    end;
    undefine drain.first;
    drain.presented := false;
    slot.phase := IDLE;
    undefine slot.left;
    undefine slot.queue;
    undefine slot.window;
  elsif slot.phase != IDLE then
    if slot.left > 1 then
      slot.left := slot.left - 1;
    else
      slot.phase := SEND;
      slot.left := slot.window;
    end;
  end;
  if start != 0 then
    slot.phase := GUARD_TIME;
    slot.left := GUARD;
    slot.queue := (start - 1) / 2;
    slot.window := SHORT_WINDOW + (start - 1) % 2;
    drain.state := WAITING;
  end;
end;
end;

-- START

startstate "reset"
begin
  for p: Page do
    for b: Bank do
      undefine cell[p][b];
      undefine last[p][b];
    end;
    undefine next[p];
    free_map[p] := true;
  end;
  found_valid := false;
  undefine found_page;
  prefetch.count := 0;
  for k := 0 to PREFETCH - 1 do
    undefine prefetch.page[k];
  end;
  free_valid := false;
  undefine free_page;
  for k := 0 to 1 do
    recent_free[k] := false;
  end;
  for k: Queue do
    undefine queues[k].head;
    queues[k].head_valid := false;
    undefine queues[k].tail.page;
    queues[k].tail.bank := 0;
    queues[k].count := 0;
    queues[k].next_sequence := 0;
    mac.expect[k] := 0;
  end;
  for b: Bank do
    hold[b].valid := false;
    undefine hold[b].page;
    undefine hold[b].flit;
  end;
  write_request.valid := false;
  undefine write_request.queue;
  undefine write_request.page;
  undefine write_request.bank;
  undefine write_request.last;
  undefine write_request.flit;
  undefine write_request.new_page;
  undefine write_request.linked;
  undefine write_request.link_from;
  ingress.open := false;
  undefine ingress.admitted;
  undefine ingress.queue;
  undefine ingress.sequence;
  undefine ingress.length;
  undefine ingress.index;
  cut_frame := false;
  engine.active := false;
  undefine engine.queue;
  engine.pending := 0;
  engine.settle := 0;
  undefine engine.stage;
  undefine engine.link;
  advance.valid := false;
  undefine advance.queue;
  undefine advance.count;
  undefine advance.cut;
  inbox.valid := false;
  undefine inbox.count;
  inbox.cut := false;
  cut_check := false;
  slot.phase := IDLE;
  undefine slot.left;
  undefine slot.queue;
  undefine slot.window;
  drain.state := OFF;
  clear_read();
  undefine drain.first;
  drain.presented := false;
  for k := 0 to 1 do
    drain.request[k].valid := false;
    undefine drain.request[k].page;
    undefine drain.request[k].bank;
  end;
  undefine drain.header;
  drain.header_valid := false;
  for k := 0 to FIFO_DEPTH - 1 do
    undefine drain.fifo[k];
  end;
  drain.fifo_count := 0;
  drain.open := false;
  undefine drain.sent;
  undefine drain.length;
  mac.open := false;
  undefine mac.queue;
  undefine mac.sequence;
  undefine mac.index;
end;

-- PROPERTIES

-- the page a queue's chain moves to from this one, a link being written included
function following(k: Queue; page: Page): Page;
begin
  if write_request.valid & write_request.queue = k & write_request.linked
     & write_request.link_from = page then
    return write_request.page;
  end;
  return next[page];
end;

function link_known(k: Queue; page: Page): boolean;
begin
  if write_request.valid & write_request.queue = k & write_request.linked
     & write_request.link_from = page then
    return true;
  end;
  return !isundefined(next[page]);
end;

-- The free side is the map (the page found for the prefetch included) and the
-- prefetch, less the page that the write register takes. The queue side is
-- each queue's chain from its head to its tail page, and the page taken for a
-- queue without one. The page freed last cycle is in flight.
function chain_closed(k: Queue): boolean;
var
  walk: Page;
begin
  if !queues[k].head_valid then
    return queues[k].tail.bank = 0 & queues[k].count = 0
           | write_request.valid & write_request.queue = k & write_request.new_page;
  end;
  walk := queues[k].head.page;
  for step := 0 to PAGES do
    if walk = queues[k].tail.page then
      return true;
    end;
    if !link_known(k, walk) then
      return false;
    end;
    walk := following(k, walk);
  end;
  return false;
end;

invariant "every queue's chain reaches its tail"
  forall k: Queue do chain_closed(k) end;

-- side 0 counts the free side and the page in flight, side 1 the queues
function holders(page: Page; side: 0..1): 0..PREFETCH+QUEUES+2;
var
  total: 0..PREFETCH+QUEUES+2;
  walk: Page;
  done: boolean;
begin
  total := 0;
  if side = 0 then
    if free_map[page] | free_valid & free_page = page then
      total := total + 1;
    end;
    for k := 0 to PREFETCH - 1 do
      if k < prefetch.count then
        if prefetch.page[k] = page
           & !(k = 0 & write_request.valid & write_request.new_page) then
          total := total + 1;
        end;
      end;
    end;
    return total;
  end;
  for k: Queue do
    if !queues[k].head_valid then
      if write_request.valid & write_request.queue = k & write_request.new_page
         & write_request.page = page then
        total := total + 1;
      end;
    else
      walk := queues[k].head.page;
      done := false;
      for step := 0 to PAGES do
        if !done then
          if walk = page then
            total := total + 1;
            done := true;
          elsif walk = queues[k].tail.page then
            done := true;
          else
            walk := following(k, walk);
          end;
        end;
      end;
    end;
  end;
  return total;
end;

invariant "no page is both free and in a queue"
  forall k: Queue do chain_closed(k) end
  -> forall p: Page do holders(p, 0) = 0 | holders(p, 1) = 0 end;

invariant "no page is lost: free, in flight and queued pages are all pages"
  forall k: Queue do chain_closed(k) end
  -> forall p: Page do holders(p, 0) + holders(p, 1) = 1 end;

-- positions from head to tail, a page at a time
function distance(k: Queue): 0..STORE+BANKS;
var
  walk: Page;
  total: 0..STORE+BANKS;
begin
  if !queues[k].head_valid then
    if write_request.valid & write_request.queue = k then
      return 1;
    end;
    return 0;
  end;
  walk := queues[k].head.page;
  total := 0;
  for step := 0 to PAGES do
    if walk != queues[k].tail.page then
      total := total + BANKS;
      walk := following(k, walk);
    end;
  end;
  if queues[k].tail.bank = 0 then
    total := total + BANKS;
  else
    total := total + queues[k].tail.bank;
  end;
  return total - queues[k].head.bank;
end;

invariant "queue count matches its head and tail"
  forall k: Queue do
    !chain_closed(k)
    | distance(k) = queues[k].count
                    + (write_request.valid & write_request.queue = k ? 1 : 0)
  end;
