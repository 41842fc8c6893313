// Activity dump around the locked testbench, for the netlist power estimate
module power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  cbt_tb bench ();

  // The SAIF opens at time 0, so the counts cover the whole run, reset included.
  initial begin
    string file;
    if (!$value$plusargs("saif=%s", file))
      file = "activity.saif";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

  final
    $display("POWER_DUMP end %0.3f ns", $realtime);

endmodule
