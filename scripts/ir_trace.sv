// Workload trace for power

module ir_trace;

  grs_tb bench ();

  // Dump the design under test. scripts/ir_activity.py cuts out the workload window.
  initial begin
    $dumpfile("ir_workload.vcd");
    $dumpvars(0, bench.dut);
  end

endmodule
