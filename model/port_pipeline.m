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
  HEADERS: QUEUES * (LONGEST - 1);

type
  Queue: 0..QUEUES-1;
  Bank: 0..BANKS-1;
  Offset: 0..BANKS;        -- BANKS when every row of the page is used
  Page: scalarset(PAGES);
  Count: 0..PAGES*BANKS;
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
    offset: Offset;
  end;

  WriteRequest: record
    valid: boolean;
    queue: Queue;
    page: Page;
    bank: Bank;
    last: boolean;
    flit: Flit;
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

  QueueState: record
    head: Position;
    tail: Position;
    count: Count;          -- written flits not yet consumed
    skip: 0..LONGEST;      -- flits still to skip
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
    header_next: boolean;  -- the next position holds a header
    ahead: Count;          -- positions read beyond the head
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
  used: array [Page] of boolean;
  free_top: Page;
  free_count: 0..PAGES;
  queues: array [Queue] of QueueState;
  hold: array [Bank] of HoldingRegister;
  write_request: WriteRequest;
  ingress: Ingress;
  slot: Slot;
  drain: Drain;
  mac: Mac;

-- PAGES

function allocate(): Page;
var
  page: Page;
begin
  assert free_count > 0 "no free page for an admitted frame";
  page := free_top;
  free_count := free_count - 1;
  if free_count > 0 then
    free_top := next[page];
  else
    undefine free_top;
  end;
  undefine next[page];
  used[page] := true;
  return page;
end;

procedure release(page: Page);
begin
  assert used[page] "page freed twice";
  for b: Bank do
    assert isundefined(cell[page][b].queue) "page freed with a live flit";
  end;
  if free_count > 0 then
    next[page] := free_top;
  else
    undefine next[page];
  end;
  free_top := page;
  free_count := free_count + 1;
  used[page] := false;
end;

-- advance the head over one written position
procedure consume(q: Queue);
var
  old: Page;
begin
  assert queues[q].count > 0 "head passes the written flits";
  if queues[q].head.offset = BANKS then
    old := queues[q].head.page;
    cover "page freed" true;
    queues[q].head.page := next[old];
    queues[q].head.offset := 0;
    release(old);
  end;
  assert !isundefined(cell[queues[q].head.page][queues[q].head.offset].queue)
    "head passes a flit still in a holding register";
  undefine cell[queues[q].head.page][queues[q].head.offset];
  undefine last[queues[q].head.page][queues[q].head.offset];
  queues[q].head.offset := queues[q].head.offset + 1;
  queues[q].count := queues[q].count - 1;
end;

-- resolve a position at the end of its page to the next page
function resolve(position: Position): Position;
var
  result: Position;
begin
  if position.offset = BANKS then
    result.page := next[position.page];
    result.offset := 0;
    return result;
  end;
  return position;
end;

function step(position: Position): Position;
var
  result: Position;
begin
  result := resolve(position);
  result.offset := result.offset + 1;
  return result;
end;

procedure write_cell(page: Page; bank: Bank; flit: Flit);
begin
  assert used[page] "write into a free page";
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
ruleset source: 0..HEADERS+1; ready: boolean; start: 0..QUEUES*2 do
rule "cycle"
  source_allowed(source)
  & (ready -> slot.phase = SEND & (drain.fifo_count > 0 | drain.open & slot.left = 1))
  & (start != 0 -> (slot.phase = IDLE | closing()))
==>
var
  q: Queue;
  b: Bank;
  position: Position;
  result: array [0..1] of Flit;
  result_valid: array [0..1] of boolean;
  read_now: array [Bank] of boolean;
  written_now: array [Queue] of boolean;
  write_here: boolean;
  was_held: boolean;
  discard: boolean;
  flit: Flit;
  room: 0..BANKS;
  need: 0..PAGES;
  readable: Count;
  credit: 0..FIFO_DEPTH;
begin
  if slot.phase != IDLE then
    q := slot.queue;
  end;
  discard := false;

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
      if isundefined(cell[drain.request[k].page][b].queue) then
        error "read of a position not yet written";
      end;
      result[k] := cell[drain.request[k].page][b];
    end;
  end;

  -- WRITE, looked up last cycle
  for k: Queue do
    written_now[k] := false;
  end;
  for k: Bank do
    write_here := write_request.valid & write_request.bank = k;
    if read_now[k] then
      if write_here then
        if hold[k].valid then
          error "write stalls: bank read and its holding register full";
        end;
        hold[k].valid := true;
        hold[k].page := write_request.page;
        hold[k].flit := write_request.flit;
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
          hold[k].page := write_request.page;
          hold[k].flit := write_request.flit;
        else
          write_cell(write_request.page, k, write_request.flit);
        end;
      end;
    end;
  end;
  if write_request.valid then
    last[write_request.page][write_request.bank] := write_request.last;
    queues[write_request.queue].count := queues[write_request.queue].count + 1;
    written_now[write_request.queue] := true;
  end;

  -- INGRESS LOOKUP
  write_request.valid := false;
  undefine write_request.queue;
  undefine write_request.page;
  undefine write_request.bank;
  undefine write_request.last;
  undefine write_request.flit;
  if source >= 2 then
    ingress.open := true;
    ingress.queue := (source - 2) / (LONGEST - 1);
    ingress.length := 2 + (source - 2) % (LONGEST - 1);
    ingress.index := 0;
    room := BANKS - queues[ingress.queue].tail.offset;
    if ingress.length > room then
      need := (ingress.length - room + BANKS - 1) / BANKS;
    else
      need := 0;
    end;
    ingress.admitted := need <= free_count;
    cover "frame dropped at its header" !ingress.admitted;
    cover "frame admitted into a new page" ingress.admitted & need > 0;
    if ingress.admitted then
      ingress.sequence := queues[ingress.queue].next_sequence;
      queues[ingress.queue].next_sequence := (ingress.sequence + 1) % SEQUENCES;
    else
      undefine ingress.sequence;
    end;
  end;
  if source >= 1 then
    if ingress.admitted then
      if queues[ingress.queue].tail.offset = BANKS then
        position.page := allocate();
        next[queues[ingress.queue].tail.page] := position.page;
        queues[ingress.queue].tail.page := position.page;
        queues[ingress.queue].tail.offset := 0;
      end;
      write_request.valid := true;
      write_request.queue := ingress.queue;
      write_request.page := queues[ingress.queue].tail.page;
      write_request.bank := queues[ingress.queue].tail.offset;
      write_request.last := ingress.index = ingress.length - 1;
      write_request.flit.queue := ingress.queue;
      write_request.flit.sequence := ingress.sequence;
      write_request.flit.index := ingress.index;
      write_request.flit.length := ingress.length;
      queues[ingress.queue].tail.offset := queues[ingress.queue].tail.offset + 1;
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
      queues[q].skip := drain.header.length;
      cover "head frame dropped" true;
      drain.state := WAITING;
      discard := true;
    end;
    drain.first := false;
    drain.header_valid := false;
    undefine drain.header;
  end;

  -- DEFERRAL
  -- A start of frame is presented only while the window has a cycle left for
  -- each of its data flits and one for the closing flit.
  if slot.phase = SEND & drain.fifo_count > 0 & !drain.presented then
    if drain.fifo[0].index = 1 then
      if slot.left >= drain.fifo[0].length then
        drain.presented := true;
      else
        cover "frame deferred" true;
        cover "frame deferred with read-ahead flits dropped" drain.fifo_count > 1 | result_valid[0];
        drain.state := STOPPED;
        drain.fifo_count := 0;
        for k := 0 to FIFO_DEPTH - 1 do
          undefine drain.fifo[k];
        end;
        discard := true;
      end;
    end;
  end;

  -- UPLINK
  if slot.phase = SEND & slot.left > 1 then
    if ready & drain.fifo_count > 0 then
      flit := drain.fifo[0];
      for k := 0 to FIFO_DEPTH - 2 do
        drain.fifo[k] := drain.fifo[k + 1];
      end;
      undefine drain.fifo[FIFO_DEPTH - 1];
      drain.fifo_count := drain.fifo_count - 1;
      assert flit.index > 1 | drain.presented "start of frame sent without the deferral check";
      drain.presented := false;
      mac_flit(flit, flit.index = flit.length - 1, false);
      if flit.index = 1 then
        consume(q);
        drain.ahead := drain.ahead - 1;
        drain.open := true;
        drain.sent := 0;
        drain.length := flit.length;
      end;
      consume(q);
      drain.ahead := drain.ahead - 1;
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
        consume(q);
        drain.ahead := drain.ahead - 1;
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
    queues[q].skip := drain.length - 1 - drain.sent;
    readable := queues[q].count;
    if written_now[q] then
      readable := readable - 1;
    end;
    cover "truncated remainder stored" queues[q].skip > 0 & readable >= queues[q].skip;
    cover "truncated remainder partly stored" readable > 0 & readable < queues[q].skip;
    cover "truncated remainder still to arrive" queues[q].skip > 0 & readable = 0;
    drain.open := false;
    undefine drain.sent;
    undefine drain.length;
  end;

  -- SKIP, one position a cycle
  for k: Queue do
    if queues[k].skip > 0 then
      if queues[k].count > 0 & !written_now[k] | queues[k].count > 1 then
        cover "skip frees a page" queues[k].head.offset = BANKS;
        consume(k);
        queues[k].skip := queues[k].skip - 1;
      else
        cover "skip waits for flits still to arrive" true;
      end;
    end;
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
  if slot.phase != IDLE & drain.state = WAITING & queues[q].skip = 0 then
    drain.state := READING;
    drain.read := queues[q].head;
    drain.header_next := true;
    drain.ahead := 0;
    drain.first := true;
    drain.presented := false;
  end;
  if slot.phase != IDLE & !closing() & drain.state = READING & !discard then
    assert queues[q].skip = 0 "queue reads while its skip is pending";
    readable := queues[q].count - drain.ahead;
    if written_now[q] then
      readable := readable - 1;
    end;
    credit := FIFO_DEPTH - drain.fifo_count;
    if readable >= 1 & (drain.header_next | credit >= 1) then
      position := resolve(drain.read);
      drain.request[0].valid := true;
      drain.request[0].page := position.page;
      drain.request[0].bank := position.offset;
      drain.read := step(drain.read);
      drain.ahead := drain.ahead + 1;
      if drain.header_next then
        drain.header_next := false;
      elsif last[position.page][position.offset] then
        -- the next frame's header goes with its last data flit
        drain.header_next := true;
        if readable >= 2 then
          position := resolve(drain.read);
          drain.request[1].valid := true;
          drain.request[1].page := position.page;
          drain.request[1].bank := position.offset;
          drain.read := step(drain.read);
          drain.ahead := drain.ahead + 1;
          drain.header_next := false;
          cover "header read with the last data flit" true;
          cover "double read across a page" position.offset = 0;
        end;
      end;
    end;
  end;
  for k := 0 to 1 do
    if drain.request[k].valid then
      assert !read_now[drain.request[k].bank] "bank read in two successive cycles";
    end;
  end;

  -- SLOT
  if closing() then
    assert !mac.open "frame left open at close";
    drain.state := OFF;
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
    undefine drain.read;
    undefine drain.header_next;
    undefine drain.ahead;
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
    used[p] := false;
  end;
  free_count := 0;
  undefine free_top;
  for p: Page do
    used[p] := true;
    release(p);
  end;
  for k: Queue do
    queues[k].head.page := allocate();
    queues[k].head.offset := 0;
    queues[k].tail.page := queues[k].head.page;
    queues[k].tail.offset := 0;
    queues[k].count := 0;
    queues[k].skip := 0;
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
  ingress.open := false;
  undefine ingress.admitted;
  undefine ingress.queue;
  undefine ingress.sequence;
  undefine ingress.length;
  undefine ingress.index;
  slot.phase := IDLE;
  undefine slot.left;
  undefine slot.queue;
  undefine slot.window;
  drain.state := OFF;
  undefine drain.read;
  undefine drain.header_next;
  undefine drain.ahead;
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

-- every page is on the free list or in exactly one queue's chain
function pages_accounted(): boolean;
var
  owners: array [Page] of 0..2*PAGES+4;
  page: Page;
  walk: 0..PAGES+1;
begin
  for p: Page do
    owners[p] := 0;
  end;
  if free_count > 0 then
    page := free_top;
    for k := 1 to free_count do
      if owners[page] > PAGES then
        return false;
      end;
      owners[page] := owners[page] + 1;
      if used[page] then
        return false;
      end;
      if k < free_count then
        page := next[page];
      end;
    end;
  end;
  for k: Queue do
    page := queues[k].head.page;
    walk := 0;
    while page != queues[k].tail.page & walk <= PAGES do
      owners[page] := owners[page] + 1;
      page := next[page];
      walk := walk + 1;
    end;
    if walk > PAGES then
      return false;
    end;
    owners[page] := owners[page] + 1;
  end;
  for p: Page do
    if owners[p] != 1 then
      return false;
    end;
  end;
  return true;
end;

invariant "pages never leak or double-free"
  pages_accounted();

-- positions from head to tail, a page at a time
function distance(k: Queue): 0..PAGES*BANKS+BANKS;
var
  page: Page;
  total: 0..PAGES*BANKS+BANKS;
  walk: 0..PAGES+1;
begin
  page := queues[k].head.page;
  total := BANKS - queues[k].head.offset;
  walk := 0;
  while page != queues[k].tail.page & walk <= PAGES do
    page := next[page];
    total := total + BANKS;
    walk := walk + 1;
  end;
  return total - (BANKS - queues[k].tail.offset);
end;

invariant "queue count matches its head and tail"
  forall k: Queue do
    distance(k) = queues[k].count
                  + (write_request.valid & write_request.queue = k ? 1 : 0)
  end;

