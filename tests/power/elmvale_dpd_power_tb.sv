// ============================================================
// elmvale_dpd_power_tb.sv  Workload bench stopped at a window's end
// ============================================================
`timescale 1ns/1ps

module elmvale_dpd_power_tb;

  elmvale_dpd_tb bench ();

  real stop_ns;

  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW END %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
