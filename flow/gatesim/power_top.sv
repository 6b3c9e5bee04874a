// Gate-level workload of fulvetta_fpe that dumps the activity of one window for power.
`timescale 1ns/1ps

module power_top;

  fpe_tb bench ();

  // ACTIVITY WINDOW
  // The simulator keeps dumping past $dumpoff, so a run with a window ends
  // with it.

  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
          to_ns <= from_ns) begin
        $display("POWER WINDOW FAIL: give +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0d to %0d ns", longint'(from_ns), longint'(to_ns));
      $finish;
    end
  end

endmodule
