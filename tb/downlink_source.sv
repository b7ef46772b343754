module downlink_source #(
  parameter int INDEX = 0
) (
  input  logic         clk_core,
  output logic         valid,
  output logic [511:0] data,
  output logic         head,
  input  logic         ready
);
  timeunit 1ns;
  timeprecision 1ps;

  // Frames and raw flits in order. A frame is built into flits only when the flits before it have left, so
  // that a push stays small where it is called.
  int           item_uplink [$];       // -1 for a raw flit, -2 for idle cycles
  int           item_queue [$];
  int           item_length [$];
  int           item_number [$];
  logic [511:0] raw_data [$];
  bit           raw_head [$];
  logic [511:0] pending_data [$];      // flits of the item being sent
  bit           pending_head [$];
  int           pending_flits;         // flits of every item not yet taken
  int           sequence_number;
  int           budget;                // flits still allowed, -1 without limit
  int           pace;                  // a new flit at most every pace cycles
  int           pace_count;
  int           idle_count;            // idle cycles still to keep before the next item
  bit           head_noise;            // set dl_head on some data flits
  bit           garbage_tail;          // random bytes after the end of a frame
  bit           endless;
  int           endless_uplink;
  int           endless_queue;
  int           endless_length;
  bit           taken;
  longint       offered;
  longint       accepted;

  function automatic logic [511:0] random_flit();
    logic [511:0] flit;
    for (int w = 0; w < 16; w++) begin
      flit[32 * w +: 32] = $urandom;
    end
    return flit;
  endfunction

  function automatic int frame_flits(int length);
    return (length < 64) ? 1 : (length + 63) / 64;
  endfunction

  function automatic int push_frame(int uplink, int queue, int length);
    int number;
    number = sequence_number;
    sequence_number++;
    item_uplink.push_back(uplink);
    item_queue.push_back(queue);
    item_length.push_back(length);
    item_number.push_back(number);
    pending_flits += frame_flits(length) + 1;
    return number;
  endfunction

  function automatic void push_raw(logic [511:0] flit, bit flit_head);
    item_uplink.push_back(-1);
    item_queue.push_back(0);
    item_length.push_back(0);
    item_number.push_back(0);
    raw_data.push_back(flit);
    raw_head.push_back(flit_head);
    pending_flits++;
  endfunction

  function automatic int queued();
    return pending_flits;
  endfunction

  // Idle cycles before the next item
  function automatic void push_idle(int idle_cycles);
    item_uplink.push_back(-2);
    item_queue.push_back(0);
    item_length.push_back(idle_cycles);
    item_number.push_back(0);
  endfunction

  // The first word of every data flit carries a tag: marker, downlink, sequence and flit index.
  function automatic void build_next();
    logic [511:0] flit;
    int uplink;
    int queue;
    int length;
    int number;
    int flits;
    int tail;
    uplink = item_uplink.pop_front();
    queue = item_queue.pop_front();
    length = item_length.pop_front();
    number = item_number.pop_front();
    if (uplink == -2) begin
      idle_count = length;
      return;
    end
    if (uplink < 0) begin
      pending_data.push_back(raw_data.pop_front());
      pending_head.push_back(raw_head.pop_front());
      return;
    end
    flit = random_flit();
    flit[1:0] = uplink[1:0];
    flit[7:2] = queue[5:0];
    flit[21:8] = length[13:0];
    pending_data.push_back(flit);
    pending_head.push_back(1'b1);
    flits = frame_flits(length);
    tail = length % 64;
    for (int i = 0; i < flits; i++) begin
      flit = random_flit();
      flit[31:0] = {6'b101101, INDEX[1:0], number[15:0], i[7:0]};
      if (i == flits - 1 && tail != 0 && !garbage_tail) begin
        for (int b = tail; b < 64; b++) begin
          flit[8 * b +: 8] = 8'h00;
        end
      end
      pending_data.push_back(flit);
      pending_head.push_back(head_noise && ($urandom % 8 == 0));
    end
  endfunction

  initial begin
    valid = 0;
    data = '0;
    head = 0;
    pending_flits = 0;
    sequence_number = 0;
    budget = -1;
    pace = 1;
    pace_count = 0;
    idle_count = 0;
    head_noise = 0;
    garbage_tail = 0;
    endless = 0;
    taken = 0;
    offered = 0;
    accepted = 0;
  end

  always @(posedge clk_core) begin
    taken = valid && ready;
    if (valid) begin
      offered++;
    end
    if (taken) begin
      accepted++;
    end
  end

  // A flit stays offered until it is taken.
  always @(negedge clk_core) begin
    if (taken) begin
      void'(pending_data.pop_front());
      void'(pending_head.pop_front());
      pending_flits--;
      taken = 0;
      valid = 0;
    end
    if (pace_count > 0) begin
      pace_count--;
    end
    if (!valid) begin
      if (pending_flits == 0 && endless) begin
        void'(push_frame(endless_uplink, endless_queue, endless_length));
      end
      if (pending_data.size() == 0 && idle_count == 0 && item_uplink.size() > 0) begin
        build_next();
      end
      if (idle_count > 0) begin
        idle_count--;
        data = random_flit();
        head = $urandom % 2;
      end else if (pending_data.size() > 0 && budget != 0 && pace_count == 0) begin
        valid = 1;
        data = pending_data[0];
        head = pending_head[0];
        pace_count = pace;
        if (budget > 0) begin
          budget--;
        end
      end else begin
        data = random_flit();
        head = $urandom % 2;
      end
    end
  end

endmodule
