const
  INPUTS: 2;               -- downlink buffers, one arrival each in the rule below
  OUTPUTS: 2;              -- uplinks
  BOUND: 4;                -- flits from one input before a contended match ends
  AGE: 8;                  -- waiting cycles after which a queue is urgent
  DEPTH: 3;                -- flits per virtual output queue
  MAX_GAP: 2;              -- idle cycles a source may leave inside a frame
  AGING: true;             -- false leaves the reference's request rule alone

  -- sources
  ANY_SOURCES: 0;
  INCAST: 1;               -- input 1 streams to uplink 0, input 0 sends F there and streams to uplink 1
  LIGHT_LOAD: 2;           -- input 0 sends to uplink 0 only, with an idle cycle after each frame
  SOURCES: ANY_SOURCES;

  -- Longest wait of a queue holding a started frame. The general figure holds
  -- for a MAX_GAP of 1 or more, and the restricted cases' figure for these
  -- sizes only.
  LONGEST_MATCH: BOUND + 2;
  WAIT_LIMIT: (SOURCES = INCAST | SOURCES = LIGHT_LOAD) ? 12
              : (AGE > LONGEST_MATCH ? AGE : LONGEST_MATCH) + LONGEST_MATCH + 2 * (MAX_GAP - 1);

type
  Input: 0..INPUTS-1;
  Output: 0..OUTPUTS-1;
  Choice: 0..OUTPUTS;      -- 0 writes nothing, k writes a flit for uplink k - 1
  Tag: 0..1;
  Count: 0..DEPTH;
  Served: 0..BOUND-1;      -- saturates where the bound is reached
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
    output: Output;
    served: Served;
    expire: boolean;       -- registered bound decision
    pointer: Output;
    urgent: boolean;
    target: Output;        -- uplink of the urgent queue
  end;

  OutputState: record
    matched: boolean;
    input: Input;
    open: boolean;         -- header received, data flit not yet
    tag: Tag;
    served: Served;
    contended: boolean;    -- another input has requested during this match
    pointer: Input;
    expect: array [Input] of Tag;
  end;

  Source: record
    open: boolean;         -- header written, data flit not yet
    output: Output;
    tag: Tag;
    gap: 0..MAX_GAP;
    next: array [Output] of Tag;
    started: boolean;      -- first frame sent, in the incast case only
    resting: boolean;      -- frame just ended, in the light load case only
  end;

  FlitMessage: record
    valid: boolean;
    input: Input;
    head: boolean;
    tag: Tag;
  end;

  RequestMessage: record
    valid: boolean;
    output: Output;
    continuing: boolean;
    urgent: boolean;
  end;

  Response: enum { NONE, GRANT, REFUSE };

var
  queue: array [Input] of array [Output] of Queue;
  inputs: array [Input] of InputState;
  outputs: array [Output] of OutputState;
  sources: array [Input] of Source;
  waiting: array [Input] of array [Output] of Wait;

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

-- SOURCES

function stream_output(i: Input): Output;
begin
  if sources[i].open then
    return sources[i].output;
  end;
  if i = 0 & sources[0].started then
    return 1;
  end;
  return 0;
end;

function incast_allowed(i: Input; choice: Choice): boolean;
begin
  if choice = 0 then
    return !sources[i].started | queue[i][stream_output(i)].count = DEPTH;
  end;
  return choice - 1 = stream_output(i);
end;

function light_load_allowed(i: Input; choice: Choice): boolean;
begin
  if i != 0 | choice = 0 then
    return true;
  end;
  return choice = 1 & (sources[0].open | !sources[0].resting);
end;

function arrival_allowed(i: Input; choice: Choice): boolean;
begin
  if SOURCES = INCAST & !incast_allowed(i, choice) then
    return false;
  end;
  if SOURCES = LIGHT_LOAD & !light_load_allowed(i, choice) then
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

procedure arrive(i: Input; choice: Choice);
var
  o: Output;
begin
  if choice = 0 then
    if sources[i].open & sources[i].gap < MAX_GAP then
      sources[i].gap := sources[i].gap + 1;
    end;
    if !sources[i].open then
      sources[i].resting := false;
    end;
  else
    o := choice - 1;
    if sources[i].open then
      push(queue[i][o], false, sources[i].tag);
      sources[i].open := false;
      undefine sources[i].output;
      undefine sources[i].tag;
      undefine sources[i].gap;
      sources[i].resting := SOURCES = LIGHT_LOAD & i = 0;
    else
      push(queue[i][o], true, sources[i].next[o]);
      sources[i].open := true;
      sources[i].output := o;
      sources[i].tag := sources[i].next[o];
      sources[i].gap := 0;
      sources[i].next[o] := 1 - sources[i].next[o];
      sources[i].started := SOURCES = INCAST;
    end;
  end;
end;

-- MATCH STATE

procedure end_output_match(o: Output);
begin
  outputs[o].matched := false;
  undefine outputs[o].input;
  undefine outputs[o].served;
  undefine outputs[o].contended;
end;

procedure end_input_match(i: Input);
begin
  inputs[i].matched := false;
  undefine inputs[i].output;
  undefine inputs[i].served;
  undefine inputs[i].expire;
end;

-- CYCLE

-- One rule firing is one clock cycle. Its messages are local, because the
-- crossbar resolves flit, request and grant within the cycle in that order.
ruleset arrival0: Choice; arrival1: Choice do
rule "cycle"
  arrival_allowed(0, arrival0) & arrival_allowed(1, arrival1)
==>
var
  link: array [Output] of FlitMessage;
  request: array [Input] of RequestMessage;
  response: array [Output] of array [Input] of Response;
  pending: array [Input] of array [Output] of boolean;
  reached: array [Input] of boolean;    -- BOUND - 1 flits read before this cycle
  elsewhere: array [Input] of boolean;  -- matched input holds a frame for another uplink
  boundary: array [Input] of boolean;
  free: array [Output] of boolean;      -- uplink free or ending a frame
  expired: array [Input] of boolean;    -- input left its match at the bound
  fresh: array [Input] of boolean;      -- input granted a new match
  requested: array [Input] of boolean;
  others: boolean;
  normal: boolean;
  found: boolean;
  handover: boolean;
  o: Output;
  p: Output;
  m: Input;
  g: Input;
begin
  -- state at the start of the cycle
  for i: Input do
    reached[i] := false;
    elsewhere[i] := false;
    for q: Output do
      pending[i][q] := queue[i][q].count > 0 & !(inputs[i].matched & inputs[i].output = q);
      if pending[i][q] then
        assert queue[i][q].entry[0].head "unmatched queue does not start with a header";
        elsewhere[i] := elsewhere[i] | inputs[i].matched;
      end;
    end;
    if inputs[i].matched then
      reached[i] := inputs[i].served >= BOUND - 1;
    end;
  end;

  -- urgency, from the waiting counts at the start of the cycle
  if AGING then
    for i: Input do
      for k := 0 to OUTPUTS - 1 do
        p := (inputs[i].pointer + k) % OUTPUTS;
        if !inputs[i].urgent & pending[i][p] & waiting[i][p] >= AGE then
          inputs[i].urgent := true;
          inputs[i].target := p;
          cover "queue becomes urgent while its input is matched" inputs[i].matched;
        end;
      end;
    end;
  end;

  -- matched inputs read
  for q: Output do
    link[q].valid := false;
    undefine link[q].input;
    undefine link[q].head;
    undefine link[q].tag;
  end;
  for i: Input do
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
        if inputs[i].served < BOUND - 1 then
          inputs[i].served := inputs[i].served + 1;
        end;
      else
        cover "read waits for a data flit still to arrive" true;
      end;
    end;
  end;

  -- uplinks receive
  for q: Output do
    if link[q].valid then
      if !outputs[q].matched then
        error "flit at an uplink with no match";
      end;
      if outputs[q].input != link[q].input then
        error "flit from an input that is not matched to this uplink";
      end;
      if link[q].head then
        if outputs[q].open then
          error "header inside an open frame: frames interleaved";
        end;
        if link[q].tag != outputs[q].expect[link[q].input] then
          error "frame out of order";
        end;
        outputs[q].open := true;
        outputs[q].tag := link[q].tag;
      else
        if !outputs[q].open then
          error "data flit with no open frame";
        end;
        if link[q].tag != outputs[q].tag then
          error "data flit of another frame";
        end;
        outputs[q].open := false;
        undefine outputs[q].tag;
        outputs[q].expect[link[q].input] := 1 - outputs[q].expect[link[q].input];
      end;
      if outputs[q].served < BOUND - 1 then
        outputs[q].served := outputs[q].served + 1;
      end;
    end;
  end;

  -- uplinks that an input may ask for
  for q: Output do
    free[q] := true;
    if outputs[q].matched then
      free[q] := boundary[outputs[q].input];
    end;
  end;

  -- requests, including the look-ahead at a frame's last flit
  for i: Input do
    request[i].valid := false;
    undefine request[i].output;
    undefine request[i].continuing;
    undefine request[i].urgent;
    expired[i] := false;
    if inputs[i].matched & boundary[i] then
      o := inputs[i].output;
      if queue[i][o].count > 0 & !inputs[i].expire & !inputs[i].urgent then
        request[i].valid := true;
        request[i].output := o;
        request[i].continuing := true;
        request[i].urgent := false;
      else
        cover "input leaves at the bound for another queue" inputs[i].expire & elsewhere[i];
        cover "urgent input leaves its match at a frame boundary" inputs[i].urgent;
        expired[i] := inputs[i].expire;
        end_input_match(i);
        inputs[i].pointer := (o + 1) % OUTPUTS;
      end;
    end;
    if !inputs[i].matched then
      if inputs[i].urgent then
        request[i].valid := true;
        request[i].output := inputs[i].target;
        request[i].continuing := false;
        request[i].urgent := true;
      else
        for k := 0 to OUTPUTS - 1 do
          p := (inputs[i].pointer + k) % OUTPUTS;
          if !request[i].valid & queue[i][p].count > 0 & free[p] then
            request[i].valid := true;
            request[i].output := p;
            request[i].continuing := false;
            request[i].urgent := false;
          end;
        end;
      end;
    end;
  end;

  -- grants
  for q: Output do
    handover := false;
    for i: Input do
      response[q][i] := NONE;
      requested[i] := request[i].valid & request[i].output = q;
    end;
    if outputs[q].matched & !boundary[outputs[q].input] then
      -- inside a frame
      for i: Input do
        if requested[i] then
          if i = outputs[q].input then
            error "matched input requests its own uplink inside a frame";
          end;
          if !request[i].urgent then
            error "normal request for an uplink inside a frame";
          end;
          response[q][i] := REFUSE;
          outputs[q].contended := true;
          cover "urgent request refused inside a frame" true;
        end;
      end;
    else
      if outputs[q].matched then
        -- frame boundary
        m := outputs[q].input;
        if requested[m] & request[m].continuing then
          others := false;
          for i: Input do
            if i != m & requested[i] then
              response[q][i] := REFUSE;
              outputs[q].contended := true;
              others := true;
            end;
          end;
          cover "contended match runs past BOUND flits" outputs[q].served >= BOUND - 1 & outputs[q].contended;
          cover "match continues while another input requests" others;
          response[q][m] := GRANT;
        else
          cover "uplink ends a match at the bound" expired[m];
          handover := true;
          end_output_match(q);
          if expired[m] then
            outputs[q].pointer := (m + 1) % INPUTS;
          end;
        end;
      end;
      if !outputs[q].matched then
        -- round robin, urgent requests first
        found := false;
        for pass := 0 to 1 do
          for k := 0 to INPUTS - 1 do
            g := (outputs[q].pointer + k) % INPUTS;
            if !found & requested[g] & (pass = 1 | request[g].urgent) then
              found := true;
              normal := false;
              others := false;
              for i: Input do
                if i != g & requested[i] then
                  response[q][i] := REFUSE;
                  others := true;
                  normal := normal | !request[i].urgent;
                end;
              end;
              cover "urgent request granted before a normal one" pass = 0 & normal & outputs[q].pointer != g;
              cover "normal request refused at a free uplink" normal;
              cover "uplink passes to another input at a frame boundary" handover;
              response[q][g] := GRANT;
              outputs[q].matched := true;
              outputs[q].input := g;
              outputs[q].pointer := g;
              outputs[q].served := 0;
              outputs[q].contended := others;
            end;
          end;
        end;
      end;
    end;
  end;

  -- responses
  for i: Input do
    fresh[i] := false;
    for q: Output do
      if request[i].valid & request[i].output = q then
        switch response[q][i]
        case NONE:
          error "request not answered";
        case GRANT:
          if !request[i].continuing then
            fresh[i] := true;
            inputs[i].matched := true;
            inputs[i].output := q;
            inputs[i].served := 0;
            inputs[i].pointer := q;
            if inputs[i].urgent then
              if inputs[i].target != q then
                error "urgent input granted another uplink";
              end;
              inputs[i].urgent := false;
              undefine inputs[i].target;
            end;
          end;
        case REFUSE:
          if request[i].continuing then
            error "continuing request refused";
          end;
          if !request[i].urgent then
            inputs[i].pointer := (q + 1) % OUTPUTS;
          end;
        end;
      else
        if response[q][i] != NONE then
          error "response to an input that did not request";
        end;
      end;
    end;
  end;

  -- registered bound decision
  for i: Input do
    if inputs[i].matched then
      if fresh[i] then
        inputs[i].expire := false;
      else
        inputs[i].expire := reached[i] & (outputs[inputs[i].output].contended | elsewhere[i]);
      end;
    end;
  end;

  -- wait counters
  for i: Input do
    for q: Output do
      if pending[i][q] & !(inputs[i].matched & inputs[i].output = q) then
        assert waiting[i][q] < WAIT_LIMIT "queue waited past the bound";
        waiting[i][q] := waiting[i][q] + 1;
      else
        waiting[i][q] := 0;
      end;
    end;
  end;

  -- arrivals, visible next cycle
  arrive(0, arrival0);
  arrive(1, arrival1);
end;
end;

-- START

ruleset input_pointer0: Output; input_pointer1: Output; output_pointer0: Input; output_pointer1: Input do
startstate "reset"
begin
  for i: Input do
    for q: Output do
      queue[i][q].count := 0;
      for k := 0 to DEPTH - 1 do
        undefine queue[i][q].entry[k];
      end;
      waiting[i][q] := 0;
    end;
    end_input_match(i);
    inputs[i].pointer := 0;
    inputs[i].urgent := false;
    undefine inputs[i].target;
    sources[i].open := false;
    undefine sources[i].output;
    undefine sources[i].tag;
    undefine sources[i].gap;
    sources[i].started := false;
    sources[i].resting := false;
    for q: Output do
      sources[i].next[q] := 0;
    end;
  end;
  for q: Output do
    end_output_match(q);
    outputs[q].pointer := 0;
    outputs[q].open := false;
    undefine outputs[q].tag;
    for i: Input do
      outputs[q].expect[i] := 0;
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
  forall i: Input do
    inputs[i].matched ->
      (outputs[inputs[i].output].matched & outputs[inputs[i].output].input = i
       & outputs[inputs[i].output].served = inputs[i].served)
  end
  & forall q: Output do
    outputs[q].matched ->
      (inputs[outputs[q].input].matched & inputs[outputs[q].input].output = q)
  end;

invariant "an uplink frame is open only under a match"
  forall q: Output do
    outputs[q].open -> outputs[q].matched
  end;

invariant "an urgent queue holds a started frame and is not matched"
  forall i: Input do
    inputs[i].urgent ->
      (queue[i][inputs[i].target].count > 0
       & !(inputs[i].matched & inputs[i].output = inputs[i].target))
  end;
