const
  BOUND: 4;                -- flits from one input before a contended match ends
  DEPTH: 3;                -- flits per virtual output queue
  MAX_GAP: 2;              -- idle cycles a source may leave inside a frame
  KEEP_REFUSED: true;      -- a refused input keeps requesting the same uplink
  INCAST_CASE: false;      -- only the incast sources

  -- longest wait of a queue holding a started frame, three holder periods
  WAIT_LIMIT: INCAST_CASE ? BOUND : 3 * BOUND - 1 + 3 * (MAX_GAP - 1);

type
  Port: 0..1;
  Tag: 0..1;
  Count: 0..DEPTH;
  Served: 0..BOUND;
  Wait: 0..WAIT_LIMIT;

  Flit: record
    head: boolean;
    tag: Tag;
  end;

  Queue: record
    count: Count;
    entry: array [0..DEPTH-1] of Flit;
  end;

  InputState: record
    matched: boolean;
    output: Port;
    served: Served;
    pointer: Port;
  end;

  OutputState: record
    matched: boolean;
    input: Port;
    open: boolean;         -- header received, data flit not yet
    tag: Tag;
    served: Served;
    contended: boolean;    -- another input has requested during this match
    pointer: Port;
    expect: array [Port] of Tag;
  end;

  Source: record
    open: boolean;         -- header written, data flit not yet
    output: Port;
    tag: Tag;
    gap: 0..MAX_GAP;
    next: array [Port] of Tag;
    started: boolean;      -- first frame sent, in the incast case only
  end;

  FlitMessage: record
    valid: boolean;
    input: Port;
    head: boolean;
    tag: Tag;
  end;

  RequestMessage: record
    valid: boolean;
    output: Port;
    continuing: boolean;
  end;

  Response: enum { NONE, GRANT, REFUSE, RELEASE };

var
  queue: array [Port] of array [Port] of Queue;
  inputs: array [Port] of InputState;
  outputs: array [Port] of OutputState;
  sources: array [Port] of Source;
  waiting: array [Port] of array [Port] of Wait;

-- QUEUES

procedure push(var q: Queue; head: boolean; tag: Tag);
begin
  assert q.count < DEPTH "queue overflow";
  q.entry[q.count].head := head;
  q.entry[q.count].tag := tag;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for k := 0 to DEPTH - 2 do
    q.entry[k] := q.entry[k + 1];
  end;
  undefine q.entry[DEPTH - 1];
  q.count := q.count - 1;
end;

function first_waiting(i: Port; from: Port): Port;
begin
  if queue[i][from].count > 0 then
    return from;
  end;
  return 1 - from;
end;

function any_waiting(i: Port): boolean;
begin
  return queue[i][0].count > 0 | queue[i][1].count > 0;
end;

-- SOURCES

function stream_output(i: Port): Port;
begin
  if sources[i].open then
    return sources[i].output;
  end;
  if i = 0 & sources[0].started then
    return 1;
  end;
  return 0;
end;

-- input 1 sends to uplink 0 back to back, input 0 sends one frame there and
-- then sends to uplink 1 back to back
function incast_allowed(i: Port; choice: 0..2): boolean;
begin
  if choice = 0 then
    return !sources[i].started | queue[i][stream_output(i)].count = DEPTH;
  end;
  return choice - 1 = stream_output(i);
end;

function arrival_allowed(i: Port; choice: 0..2): boolean;
begin
  if INCAST_CASE & !incast_allowed(i, choice) then
    return false;
  end;
  if choice = 0 then
    return !(sources[i].open & sources[i].gap = MAX_GAP
             & queue[i][sources[i].output].count < DEPTH);
  end;
  if sources[i].open & sources[i].output != choice - 1 then
    return false;
  end;
  return queue[i][choice - 1].count < DEPTH;
end;

procedure arrive(i: Port; choice: 0..2);
var
  o: Port;
begin
  if choice = 0 then
    if sources[i].open & sources[i].gap < MAX_GAP then
      sources[i].gap := sources[i].gap + 1;
    end;
  else
    o := choice - 1;
    if sources[i].open then
      push(queue[i][o], false, sources[i].tag);
      sources[i].open := false;
      undefine sources[i].output;
      undefine sources[i].tag;
      undefine sources[i].gap;
    else
      push(queue[i][o], true, sources[i].next[o]);
      sources[i].open := true;
      sources[i].output := o;
      sources[i].tag := sources[i].next[o];
      sources[i].gap := 0;
      sources[i].next[o] := 1 - sources[i].next[o];
      sources[i].started := INCAST_CASE;
    end;
  end;
end;

-- MATCH STATE

procedure end_output_match(o: Port);
begin
  outputs[o].matched := false;
  undefine outputs[o].input;
  undefine outputs[o].served;
  undefine outputs[o].contended;
end;

procedure end_input_match(i: Port);
begin
  inputs[i].matched := false;
  undefine inputs[i].output;
  undefine inputs[i].served;
end;

-- CYCLE

-- One rule firing is one clock cycle. Its messages are local, because the
-- crossbar resolves flit, request and grant within the cycle in that order.
ruleset arrival0: 0..2; arrival1: 0..2 do
rule "cycle"
  arrival_allowed(0, arrival0) & arrival_allowed(1, arrival1)
==>
var
  link: array [Port] of FlitMessage;
  request: array [Port] of RequestMessage;
  response: array [Port] of array [Port] of Response;
  boundary: array [Port] of boolean;
  pending: array [Port] of array [Port] of boolean;
  requested: array [Port] of boolean;
  o: Port;
  m: Port;
  handover: boolean;
  g: Port;
  found: boolean;
  continuing: boolean;
  expire: boolean;
  other_request: boolean;
begin
  -- queues waiting at the start
  for i: Port do
    for p: Port do
      pending[i][p] := queue[i][p].count > 0 & !(inputs[i].matched & inputs[i].output = p);
      if pending[i][p] then
        assert queue[i][p].entry[0].head "unmatched queue does not start with a header";
      end;
    end;
  end;

  -- matched inputs read
  for p: Port do
    link[p].valid := false;
    undefine link[p].input;
    undefine link[p].head;
    undefine link[p].tag;
  end;
  for i: Port do
    boundary[i] := false;
    if inputs[i].matched then
      o := inputs[i].output;
      if queue[i][o].count > 0 then
        link[o].valid := true;
        link[o].input := i;
        link[o].head := queue[i][o].entry[0].head;
        link[o].tag := queue[i][o].entry[0].tag;
        boundary[i] := !queue[i][o].entry[0].head;
        pop(queue[i][o]);
        if inputs[i].served < BOUND then
          inputs[i].served := inputs[i].served + 1;
        end;
      else
        cover "read waits for a data flit still to arrive" true;
      end;
    end;
  end;

  -- uplinks receive
  for p: Port do
    if link[p].valid then
      if !outputs[p].matched then
        error "flit at an uplink with no match";
      end;
      if outputs[p].input != link[p].input then
        error "flit from an input that is not matched to this uplink";
      end;
      if link[p].head then
        if outputs[p].open then
          error "header inside an open frame: frames interleaved";
        end;
        if link[p].tag != outputs[p].expect[link[p].input] then
          error "frame out of order";
        end;
        outputs[p].open := true;
        outputs[p].tag := link[p].tag;
      else
        if !outputs[p].open then
          error "data flit with no open frame";
        end;
        if link[p].tag != outputs[p].tag then
          error "data flit of another frame";
        end;
        outputs[p].open := false;
        undefine outputs[p].tag;
        outputs[p].expect[link[p].input] := 1 - outputs[p].expect[link[p].input];
      end;
      if outputs[p].served < BOUND then
        outputs[p].served := outputs[p].served + 1;
      end;
    end;
  end;

  -- requests, including the look-ahead at a frame's last flit
  for i: Port do
    request[i].valid := false;
    undefine request[i].output;
    undefine request[i].continuing;
    if inputs[i].matched then
      if boundary[i] then
        o := inputs[i].output;
        continuing := queue[i][o].count > 0
                      & !(inputs[i].served >= BOUND & queue[i][1 - o].count > 0);
        cover "input leaves at the bound for its other queue" !continuing & queue[i][o].count > 0;
        if continuing then
          request[i].valid := true;
          request[i].output := o;
          request[i].continuing := true;
        else
          end_input_match(i);
          inputs[i].pointer := 1 - o;
        end;
      end;
    end;
    if !inputs[i].matched & any_waiting(i) then
      o := first_waiting(i, inputs[i].pointer);
      inputs[i].pointer := o;
      request[i].valid := true;
      request[i].output := o;
      request[i].continuing := false;
    end;
  end;

  -- grants
  for p: Port do
    handover := false;
    for i: Port do
      response[p][i] := NONE;
      requested[i] := request[i].valid & request[i].output = p;
    end;
    if outputs[p].matched & !boundary[outputs[p].input] then
      -- inside a frame
      for i: Port do
        if requested[i] then
          if i = outputs[p].input then
            error "matched input requests its own uplink inside a frame";
          end;
          response[p][i] := REFUSE;
          outputs[p].contended := true;
          cover "request refused inside a frame" true;
        end;
      end;
    else
      if outputs[p].matched then
        -- frame boundary
        m := outputs[p].input;
        other_request := requested[1 - m];
        expire := outputs[p].served >= BOUND & (outputs[p].contended | other_request);
        if requested[m] & !expire then
          cover "match continues while another input waits" outputs[p].contended | other_request;
          response[p][m] := GRANT;
          if other_request then
            response[p][1 - m] := REFUSE;
            outputs[p].contended := true;
          end;
        else
          handover := true;
          end_output_match(p);
          outputs[p].pointer := 1 - m;
          if requested[m] then
            response[p][m] := RELEASE;
            cover "uplink ends a match at the bound" true;
          end;
        end;
      end;
      if !outputs[p].matched then
        -- round robin
        found := false;
        for k: Port do
          if !found then
            g := (outputs[p].pointer + k) % 2;
            if requested[g] & response[p][g] = NONE then
              found := true;
            end;
          end;
        end;
        if found then
          cover "uplink passes to the other input at a frame boundary" handover;
          response[p][g] := GRANT;
          outputs[p].matched := true;
          outputs[p].input := g;
          outputs[p].pointer := g;
          outputs[p].served := 0;
          outputs[p].contended := requested[1 - g];
          if requested[1 - g] & response[p][1 - g] = NONE then
            response[p][1 - g] := REFUSE;
          end;
        end;
      end;
    end;
  end;

  -- responses
  for i: Port do
    for p: Port do
      if request[i].valid & request[i].output = p then
        switch response[p][i]
        case NONE:
          error "request not answered";
        case GRANT:
          if !request[i].continuing then
            inputs[i].matched := true;
            inputs[i].output := p;
            inputs[i].served := 0;
          end;
        case REFUSE:
          if request[i].continuing then
            error "continuing request refused without release";
          end;
          if !KEEP_REFUSED then
            inputs[i].pointer := 1 - p;
          end;
        case RELEASE:
          if !request[i].continuing then
            error "release sent to an input that is not matched";
          end;
          end_input_match(i);
          inputs[i].pointer := 1 - p;
        end;
      else
        if response[p][i] != NONE then
          error "response to an input that did not request";
        end;
      end;
    end;
  end;

  -- wait counters
  for i: Port do
    for p: Port do
      if pending[i][p] & !(inputs[i].matched & inputs[i].output = p) then
        assert waiting[i][p] < WAIT_LIMIT "queue waited past the bound";
        waiting[i][p] := waiting[i][p] + 1;
      else
        waiting[i][p] := 0;
      end;
    end;
  end;

  -- arrivals, visible next cycle
  arrive(0, arrival0);
  arrive(1, arrival1);
end;
end;

-- START

ruleset input_pointer0: Port; input_pointer1: Port; output_pointer0: Port; output_pointer1: Port do
startstate "reset"
begin
  for i: Port do
    for p: Port do
      queue[i][p].count := 0;
      for k := 0 to DEPTH - 1 do
        undefine queue[i][p].entry[k];
      end;
      waiting[i][p] := 0;
    end;
    end_input_match(i);
    sources[i].open := false;
    undefine sources[i].output;
    undefine sources[i].tag;
    undefine sources[i].gap;
    sources[i].started := false;
    for p: Port do
      sources[i].next[p] := 0;
    end;
  end;
  for p: Port do
    end_output_match(p);
    outputs[p].open := false;
    undefine outputs[p].tag;
    for i: Port do
      outputs[p].expect[i] := 0;
    end;
  end;
  inputs[0].pointer := input_pointer0;
  inputs[1].pointer := input_pointer1;
  outputs[0].pointer := output_pointer0;
  outputs[1].pointer := output_pointer1;
end;
end;

-- PROPERTIES

invariant "a match is one to one and both ends agree"
  forall i: Port do
    inputs[i].matched ->
      (outputs[inputs[i].output].matched & outputs[inputs[i].output].input = i
       & outputs[inputs[i].output].served = inputs[i].served)
  end
  & forall p: Port do
    outputs[p].matched ->
      (inputs[outputs[p].input].matched & inputs[outputs[p].input].output = p)
  end;

invariant "an uplink frame is open only under a match"
  forall p: Port do
    outputs[p].open -> outputs[p].matched
  end;
