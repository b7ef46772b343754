// Four by four crossbar with dual round-robin matching and bounded exhaustive service.
module crossbar
  import voq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_DOWNLINKS-1:0][NUM_UPLINKS-1:0] frame_waiting,
  input  logic [NUM_DOWNLINKS-1:0] last_ready,
  input  logic [NUM_DOWNLINKS-1:0] last_issue,
  input  logic [NUM_DOWNLINKS-1:0] bound_reached,
  output logic [NUM_DOWNLINKS-1:0] grant_valid,
  output logic [NUM_DOWNLINKS-1:0][1:0] grant_uplink,
  output logic [NUM_DOWNLINKS-1:0] grant_fresh,
  output logic [NUM_DOWNLINKS-1:0] grant_offered,
  input  logic [NUM_DOWNLINKS-1:0] flit_valid,
  input  logic [NUM_DOWNLINKS-1:0] flit_head,
  input  logic [NUM_DOWNLINKS-1:0][1:0] flit_uplink,
  input  logic [NUM_DOWNLINKS-1:0][FLIT_BITS-1:0] flit_data,
  output logic [NUM_UPLINKS-1:0] out_valid,
  input  logic [NUM_UPLINKS-1:0] out_ready,
  output logic [NUM_UPLINKS-1:0] out_head,
  output logic [NUM_UPLINKS-1:0][FLIT_BITS-1:0] out_data
);

  // Lowest candidate as {found, index}
  function automatic logic [2:0] lowest(input logic [3:0] candidates);
    logic [2:0] choice;
    choice = 3'b000;
    for (int position = 3; position >= 0; position--) begin
      if (candidates[position]) begin
        choice = {1'b1, 2'(position)};
      end
    end
    return choice;
  endfunction

  // Round robin: the first candidate at or after start, as {found, index}
  function automatic logic [2:0] first_from(input logic [3:0] candidates, input logic [1:0] start);
    logic [2:0] upper;
    upper = lowest(candidates & (4'b1111 << start));
    return upper[2] ? upper : lowest(candidates);
  endfunction

  // MATCH STATE
  logic [NUM_DOWNLINKS-1:0] input_matched;
  logic [NUM_DOWNLINKS-1:0][1:0] input_uplink;
  logic [NUM_DOWNLINKS-1:0][1:0] input_pointer;
  logic [NUM_UPLINKS-1:0] output_matched;
  logic [NUM_UPLINKS-1:0][1:0] output_input;
  logic [NUM_UPLINKS-1:0][1:0] output_pointer;
  logic [NUM_UPLINKS-1:0] partition_ready;
  logic [NUM_DOWNLINKS-1:0] urgent;             // a queue of the buffer has waited too long
  logic [NUM_DOWNLINKS-1:0][1:0] urgent_uplink;

  // LOOK-AHEAD
  // The buffers are too far apart for a grant to wait for this cycle's read. The crossbar acts on
  // last_ready, so that every input of the arbitration comes from a register. That read can still
  // be refused for a bank conflict, so a new match's grant is held as an offer until the previous
  // input's last flit has been read, and the buffer keeps a grant that arrives early until then.
  // The input that an offer waits for is kept one-hot beside it, so that grant_valid leaves the
  // offer registers through three gates on its way to the far buffers.
  logic [NUM_DOWNLINKS-1:0] last_pending;       // acted on last_ready, the read not seen yet
  logic [NUM_DOWNLINKS-1:0] issued;             // last_issue of the previous cycle
  logic [NUM_DOWNLINKS-1:0] offer_valid;
  logic [NUM_DOWNLINKS-1:0][1:0] offer_uplink;
  logic [NUM_DOWNLINKS-1:0] offer_fresh;
  logic [NUM_DOWNLINKS-1:0] offer_waits;        // the uplink's previous input still ends a frame
  logic [NUM_DOWNLINKS-1:0][NUM_DOWNLINKS-1:0] offer_wait_input;
  logic [NUM_DOWNLINKS-1:0] offer_go;

  always_comb begin
    for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
      offer_go[downlink] = !offer_waits[downlink] || (offer_wait_input[downlink] & issued) != '0;
    end
  end

  assign grant_valid = offer_valid & offer_go;
  assign grant_uplink = offer_uplink;
  assign grant_fresh = offer_fresh;
  assign grant_offered = offer_valid;

  // BOUND ON EXHAUSTIVE SERVICE
  // A buffer requests an uplink for every queue that holds a started frame. After 256 flits a
  // match ends at its next frame boundary if another buffer requests its uplink or the matched
  // buffer holds a frame for another uplink. The decision is registered to shorten the
  // arbitration, which can let a match run one frame past the bound.
  logic [NUM_UPLINKS-1:0] contended;
  logic [NUM_DOWNLINKS-1:0] other_waiting;
  logic [NUM_DOWNLINKS-1:0] expire_now;
  logic [NUM_DOWNLINKS-1:0] expire;
  logic [NUM_DOWNLINKS-1:0] continue_ready;

  always_comb begin
    for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
      contended[uplink] = 1'b0;
      for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
        if (frame_waiting[downlink][uplink] && !(output_matched[uplink] && output_input[uplink] == 2'(downlink))) begin
          contended[uplink] = 1'b1;
        end
      end
    end
    for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
      other_waiting[downlink] = (frame_waiting[downlink] & ~(4'b0001 << input_uplink[downlink])) != '0;
      expire_now[downlink] = bound_reached[downlink] && (contended[input_uplink[downlink]] || other_waiting[downlink]);
      continue_ready[downlink] = frame_waiting[downlink][input_uplink[downlink]] && !expire[downlink] && !urgent[downlink];
    end
  end

  // FRAME BOUNDARIES
  logic [NUM_DOWNLINKS-1:0] boundary;
  logic [NUM_DOWNLINKS-1:0] continues;
  logic [NUM_DOWNLINKS-1:0] finishes;
  logic [NUM_UPLINKS-1:0] output_finishes;
  logic [NUM_UPLINKS-1:0] output_expires;
  logic [NUM_UPLINKS-1:0] available;
  logic [NUM_UPLINKS-1:0] may_free;

  always_comb begin
    for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
      boundary[downlink] = input_matched[downlink] && last_ready[downlink] && !last_pending[downlink];
      continues[downlink] = boundary[downlink] && continue_ready[downlink];
      finishes[downlink] = boundary[downlink] && !continue_ready[downlink];
    end
    for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
      output_finishes[uplink] = output_matched[uplink] && finishes[output_input[uplink]];
      output_expires[uplink] = output_finishes[uplink] && expire[output_input[uplink]];
      available[uplink] = partition_ready[uplink] && (!output_matched[uplink] || output_finishes[uplink]);

      // Requests look only at whether a frame ends, not whether the match continues
      may_free[uplink] = partition_ready[uplink] && (!output_matched[uplink] || boundary[output_input[uplink]]);
    end
  end

  // URGENT QUEUES
  // A queue that holds a started frame and is not served ages by one each cycle. At 512 it makes
  // its buffer urgent: the buffer ends its match at the next frame boundary and then requests that
  // uplink alone, free or busy, until it is granted. Its frame there keeps the uplink's match
  // contended, so that match ends at the bound.
  localparam int AGE_BITS = 10;

  logic [NUM_DOWNLINKS-1:0][NUM_UPLINKS-1:0][AGE_BITS-1:0] age;
  logic [NUM_DOWNLINKS-1:0][NUM_UPLINKS-1:0] unserved;
  logic [NUM_DOWNLINKS-1:0][NUM_UPLINKS-1:0] aged;
  logic [NUM_DOWNLINKS-1:0][2:0] aged_choice;
  logic [NUM_DOWNLINKS-1:0] urgent_over;

  always_comb begin
    for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
      for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
        unserved[downlink][uplink] = frame_waiting[downlink][uplink] && !(input_matched[downlink] && input_uplink[downlink] == 2'(uplink));
        aged[downlink][uplink] = unserved[downlink][uplink] && age[downlink][uplink][AGE_BITS-1];
      end
      aged_choice[downlink] = first_from(aged[downlink], input_pointer[downlink]);

      // Served, or its frame gone with a BIST
      urgent_over[downlink] = (input_matched[downlink] && input_uplink[downlink] == urgent_uplink[downlink]) || !frame_waiting[downlink][urgent_uplink[downlink]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
      urgent <= '0;
      urgent_uplink <= '0;
    end else begin
      for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
        for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
          if (!unserved[downlink][uplink]) begin
            age[downlink][uplink] <= '0;
          end else if (!age[downlink][uplink][AGE_BITS-1]) begin
            age[downlink][uplink] <= age[downlink][uplink] + AGE_BITS'(1);
          end
        end
        if (urgent[downlink]) begin
          if (urgent_over[downlink]) begin
            urgent[downlink] <= 1'b0;
          end
        end else if (aged_choice[downlink][2]) begin
          urgent[downlink] <= 1'b1;
          urgent_uplink[downlink] <= aged_choice[downlink][1:0];
        end
      end
    end
  end

  // REQUEST
  // A buffer without a match requests from its pointer, one ending its match from one past its
  // uplink, each the first uplink that may be free for which it holds a frame. An urgent buffer
  // requests its urgent uplink alone, and only once it has no match or is ending one.
  logic [NUM_DOWNLINKS-1:0][2:0] idle_choice;
  logic [NUM_DOWNLINKS-1:0][2:0] finish_choice;
  logic [NUM_DOWNLINKS-1:0] request_valid;
  logic [NUM_DOWNLINKS-1:0][1:0] request_target;

  always_comb begin
    for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
      idle_choice[downlink] = first_from(frame_waiting[downlink] & may_free, input_pointer[downlink]);
      finish_choice[downlink] = first_from(frame_waiting[downlink] & may_free, input_uplink[downlink] + 2'd1);
      if (urgent[downlink]) begin
        request_valid[downlink] = (!input_matched[downlink] || finishes[downlink]) && frame_waiting[downlink][urgent_uplink[downlink]];
        request_target[downlink] = urgent_uplink[downlink];
      end else if (input_matched[downlink]) begin
        request_valid[downlink] = finishes[downlink] && finish_choice[downlink][2];
        request_target[downlink] = finish_choice[downlink][1:0];
      end else begin
        request_valid[downlink] = idle_choice[downlink][2];
        request_target[downlink] = idle_choice[downlink][1:0];
      end
    end
  end

  // GRANT
  // An available uplink grants from its pointer, or from one past its buffer when the bound ended
  // the match, urgent requests before normal ones.
  logic [NUM_UPLINKS-1:0][NUM_DOWNLINKS-1:0] requests;
  logic [NUM_UPLINKS-1:0][1:0] grant_start;
  logic [NUM_UPLINKS-1:0][2:0] urgent_choice;
  logic [NUM_UPLINKS-1:0][2:0] normal_choice;
  logic [NUM_UPLINKS-1:0][2:0] grant_choice;
  logic [NUM_UPLINKS-1:0] output_grant;
  logic [NUM_DOWNLINKS-1:0] granted;
  logic [NUM_DOWNLINKS-1:0] granted_waits;      // the granting uplink's previous input ends a frame
  logic [NUM_DOWNLINKS-1:0][NUM_DOWNLINKS-1:0] granted_wait_input;

  always_comb begin
    granted = '0;
    granted_waits = '0;
    granted_wait_input = '0;
    for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
      for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
        requests[uplink][downlink] = request_valid[downlink] && request_target[downlink] == 2'(uplink);
      end
      grant_start[uplink] = output_expires[uplink] ? output_input[uplink] + 2'd1 : output_pointer[uplink];
      urgent_choice[uplink] = first_from(requests[uplink] & urgent, grant_start[uplink]);
      normal_choice[uplink] = first_from(requests[uplink], grant_start[uplink]);
      grant_choice[uplink] = urgent_choice[uplink][2] ? urgent_choice[uplink] : normal_choice[uplink];
      output_grant[uplink] = available[uplink] && grant_choice[uplink][2];
      if (output_grant[uplink]) begin
        granted[grant_choice[uplink][1:0]] = 1'b1;
        granted_waits[grant_choice[uplink][1:0]] = output_finishes[uplink];
        granted_wait_input[grant_choice[uplink][1:0]] = NUM_DOWNLINKS'(1) << output_input[uplink];
      end
    end
  end

  // MATCH UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_matched <= '0;
      input_uplink <= '0;
      input_pointer <= '0;
      last_pending <= '0;
      issued <= '0;
      expire <= '0;
      offer_valid <= '0;
      offer_uplink <= '0;
      offer_fresh <= '0;
      offer_waits <= '0;
      offer_wait_input <= '0;
    end else begin
      issued <= last_issue;
      expire <= expire_now;
      for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
        if (boundary[downlink]) begin
          last_pending[downlink] <= 1'b1;
        end else if (issued[downlink]) begin
          last_pending[downlink] <= 1'b0;
        end

        if (continues[downlink] || granted[downlink]) begin
          offer_valid[downlink] <= 1'b1;
          offer_uplink[downlink] <= continues[downlink] ? input_uplink[downlink] : request_target[downlink];
          offer_fresh[downlink] <= granted[downlink];
        end else if (offer_go[downlink]) begin
          offer_valid[downlink] <= 1'b0;
        end

        if (granted[downlink]) begin
          offer_waits[downlink] <= granted_waits[downlink];
          offer_wait_input[downlink] <= granted_wait_input[downlink];
        end else if (offer_go[downlink]) begin
          offer_waits[downlink] <= 1'b0;
        end

        if (granted[downlink]) begin
          input_matched[downlink] <= 1'b1;
          input_uplink[downlink] <= request_target[downlink];
          input_pointer[downlink] <= request_target[downlink];
        end else if (!continues[downlink]) begin
          // A refused normal request moves on, an urgent one stays
          if (request_valid[downlink] && !urgent[downlink]) begin
            input_pointer[downlink] <= request_target[downlink] + 2'd1;
          end else if (finishes[downlink]) begin
            input_pointer[downlink] <= input_uplink[downlink] + 2'd1;
          end
          if (finishes[downlink]) begin
            input_matched[downlink] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_matched <= '0;
      output_input <= '0;
      output_pointer <= '0;
    end else begin
      for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
        if (output_grant[uplink]) begin
          output_matched[uplink] <= 1'b1;
          output_input[uplink] <= grant_choice[uplink][1:0];
          output_pointer[uplink] <= grant_choice[uplink][1:0];
        end else if (output_finishes[uplink]) begin
          output_matched[uplink] <= 1'b0;
          if (output_expires[uplink]) begin
            output_pointer[uplink] <= output_input[uplink] + 2'd1;
          end
        end
      end
    end
  end

  // PARTITION READY
  // A partition's in_ready is low only in its reset, which follows the top's core reset through the
  // partition's reset register and its own, and is high from three edges after the core reset ends.
  // The crossbar counts those edges itself and never samples in_ready, whose path from the partition's
  // register crosses the band. It lets an uplink be granted from the fourth edge, as the registered
  // in_ready did, and the model_behind_partition check holds it to in_ready.
  logic [3:0] reset_age;                        // bit k: out of reset for more than k edges

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[2:0], 1'b1};
    end
  end

  assign partition_ready = {NUM_UPLINKS{reset_age[3]}};

  // DATA PATH
  // Each flit carries its uplink, so the select travels with the data. These registers drive the
  // partitions' pins with nothing but wire after them.
  logic [NUM_UPLINKS-1:0][NUM_DOWNLINKS-1:0] select;
  logic [NUM_UPLINKS-1:0][FLIT_BITS-1:0] merged;

  always_comb begin
    for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
      merged[uplink] = '0;
      for (int downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin
        select[uplink][downlink] = flit_valid[downlink] && flit_uplink[downlink] == 2'(uplink);
        if (select[uplink][downlink]) begin
          merged[uplink] = merged[uplink] | flit_data[downlink];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_head <= '0;
    end else begin
      for (int uplink = 0; uplink < NUM_UPLINKS; uplink++) begin
        out_valid[uplink] <= select[uplink] != '0;
        out_head[uplink] <= (select[uplink] & flit_head) != '0;
      end
    end
  end

  logic [NUM_UPLINKS-1:0] out_clock;

  for (genvar uplink = 0; uplink < NUM_UPLINKS; uplink++) begin : g_out
    clock_gate u_out_gate (
      .clk(clk),
      .enable(select[uplink] != '0),
      .test_enable(scan_en),
      .gated_clk(out_clock[uplink])
    );

    logic [FLIT_BITS-1:0] captured;

    always_ff @(posedge out_clock[uplink]) begin
      captured <= merged[uplink];
    end

    assign out_data[uplink] = captured;
  end

  // CHECKS
  for (genvar uplink = 0; uplink < NUM_UPLINKS; uplink++) begin : g_check
    one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (select[uplink] & (select[uplink] - 4'd1)) == '0);
    model_behind_partition: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !partition_ready[uplink] || out_ready[uplink]);
    sent_while_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !out_valid[uplink] || out_ready[uplink]);
    output_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !output_matched[uplink] || (input_matched[output_input[uplink]] && input_uplink[output_input[uplink]] == 2'(uplink)));
  end

  for (genvar downlink = 0; downlink < NUM_DOWNLINKS; downlink++) begin : g_input_check
    input_agrees: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !input_matched[downlink] || (output_matched[input_uplink[downlink]] && output_input[input_uplink[downlink]] == 2'(downlink)));
    last_issue_after_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !last_issue[downlink] || last_ready[downlink]);
    one_offer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(offer_valid[downlink] && !offer_go[downlink] && (continues[downlink] || granted[downlink])));
  end

endmodule
