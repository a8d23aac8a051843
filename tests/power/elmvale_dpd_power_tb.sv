// ============================================================
// elmvale_dpd_power_tb.sv  Workload bench with activity controls
// ============================================================
`timescale 1ns/1ps

module elmvale_dpd_power_tb;

  elmvale_dpd_tb bench ();

  real   stop_ns;
  real   dump_from_ns;
  real   dump_to_ns;
  string dump_file;

  // Window run: ends the simulation at a window's end
  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW END %0.1f ns", $realtime);
      $finish;
    end
  end

  // Timed runs: the netlist's nets start unknown and take their first
  // values only after their drivers' delays, so a reset pin that is
  // unknown at time 0 turns every flop holding a 1 unknown, which loops
  // through the clock gates' enables hold until the bench's own reset.
  // Each reset pin is held low from time 0 until the bench first drives
  // it low itself, so the reset is one from the start.
  initial begin
    if ($test$plusargs("hold_resets")) begin
      force bench.dut.rst_n      = 1'b0;
      force bench.dut.ring_rst_n = 1'b0;
      fork
        begin
          wait (bench.rst_n === 1'b0);
          release bench.dut.rst_n;
        end
        begin
          wait (bench.ring_rst_n === 1'b0);
          release bench.dut.ring_rst_n;
        end
      join
      $display("RESETS HANDED OVER %0.1f ns", $realtime);
    end
  end

  // Whole run: value changes of the block's own nets over a span
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns))
        $fatal(1, "dump_file needs dump_from_ns and dump_to_ns");
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
      $display("DUMP START %0.1f ns", $realtime);
      #(dump_to_ns - dump_from_ns);
      $dumpoff;
      $dumpflush;
      $display("DUMP END %0.1f ns", $realtime);
    end
  end

endmodule
