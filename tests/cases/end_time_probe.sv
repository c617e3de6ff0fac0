// Probe for the length of a bench run: prints the simulation time, in ns under the bench's
// timescale, at which the run ends, so that the average power of two runs of one test can be
// set against their lengths. Bound into the testbench top by tools/bench.py --add; it drives
// nothing.
module end_time_probe;
  final $display("END_TIME_NS %0.3f", $realtime);
endmodule

bind msr_tb end_time_probe u_end_time_probe ();
