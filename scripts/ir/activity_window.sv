module activity_window;

  real start_ns;
  real end_ns;
  string saif_file;

  // The window is given only on the second run, once the first has printed it.
  initial begin
    if ($value$plusargs("activity_start_ns=%f", start_ns) && $value$plusargs("activity_end_ns=%f", end_ns)
        && $value$plusargs("activity_saif=%s", saif_file)) begin
      #(start_ns);
      $dumpfile(saif_file);
      $dumpvars(0, voq_group_tb.dut);
      $display("ACTIVITY start %0.1f ns", $realtime);
      #(end_ns - start_ns);
      $display("ACTIVITY end %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

bind voq_group_tb activity_window u_activity_window ();
bind fakeram_256x128 access_count u_access_count (.clk(clk), .ce(ce_in));
bind fakeram7_64x256 access_count u_access_count (.clk(clk), .ce(ce_in));
bind fakeram7_256x32 access_count u_access_count (.clk(clk), .ce(ce_in));
