// ============================================================
// elmvale_dpd_reset_x_tb.sv  Four-state check of outputs after reset
// ============================================================
`timescale 1ns/1ps
module elmvale_dpd_reset_x_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        modem_ready;
  logic        modem_busy;
  logic        modem_error;
  logic        sec_ready;
  logic [95:0] dac_i;
  logic [95:0] dac_q;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [15:0] scan_out;
  int          control_unknown = 0;
  int          data_unknown = 0;
  bit          skip_reset;

  always #4.0064 clk = ~clk;
  always #26.0415 ring_clk = ~ring_clk;

  elmvale_dpd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .modem_start    (1'b0),
    .modem_valid    (1'b0),
    .modem_ready    (modem_ready),
    .modem_data     (16'h0000),
    .modem_busy     (modem_busy),
    .modem_error    (modem_error),
    .sec_valid      (1'b0),
    .sec_ready      (sec_ready),
    .sec_data       (4'h0),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .obs_i          (96'h0),
    .obs_q          (96'h0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Reset at the specification's minimum length
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_n      = 1'bx;
    ring_rst_n = 1'bx;
    #50;
    rst_n      = skip_reset;
    ring_rst_n = skip_reset;
    #320;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Outputs from 20 ring cycles after release
  initial begin
    #(370 + 20 * 52.083);
    repeat (200) begin
      @(negedge clk);
      if ($isunknown({modem_ready, modem_busy, modem_error, sec_ready, ring_out_valid, scan_out})) begin
        control_unknown++;
        if (control_unknown <= 5) begin
          $display("unknown control output at %0t ns: ready %b busy %b error %b sec_ready %b ring_valid %b scan_out %h",
                   $time, modem_ready, modem_busy, modem_error, sec_ready, ring_out_valid, scan_out);
        end
      end
      if ($isunknown({dac_i, dac_q, ring_out_data})) begin
        data_unknown++;
      end
    end
    $display("cycles 200  control unknown %0d  data unknown %0d", control_unknown, data_unknown);
    if (control_unknown == 0 && data_unknown == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
