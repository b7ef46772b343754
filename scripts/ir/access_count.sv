module access_count (
  input logic clk,
  input logic ce
);

  real start_ns;
  real end_ns;
  longint accesses;
  longint cycles;

  initial begin
    accesses = 0;
    cycles = 0;
    if (!$value$plusargs("activity_start_ns=%f", start_ns)) begin
      start_ns = -1.0;
    end
    if (!$value$plusargs("activity_end_ns=%f", end_ns)) begin
      end_ns = -1.0;
    end
  end

  always @(posedge clk) begin
    if (start_ns >= 0.0 && $realtime >= start_ns && $realtime < end_ns) begin
      cycles <= cycles + 1;
      if (ce) begin
        accesses <= accesses + 1;
      end
    end
  end

  final begin
    if (start_ns >= 0.0) begin
      $display("ACCESS %m %0d %0d", accesses, cycles);
    end
  end

endmodule
