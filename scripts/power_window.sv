`timescale 1ns/1ps

module power_window;
  qrd_tb bench ();

  real from_ns;
  real to_ns;
  string saif;

  // the trace, if any, covers lane 0 inside the window only
  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns) ||
        to_ns <= from_ns) begin
      $display("POWER FAIL no window given");
      $finish;
    end
    #(from_ns);
    if ($value$plusargs("power_saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut.u_lane0);
    end
    $display("POWER window opens at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    #(to_ns - from_ns);
    $display("POWER window closes at %0.3f ns, cycle %0d", $realtime, bench.cycle);
    $dumpflush;
    $finish;
  end

  // the bench ending first leaves the window short
  final
    if ($realtime < to_ns)
      $display("POWER FAIL bench ended at %0.3f ns, inside the window", $realtime);
endmodule
