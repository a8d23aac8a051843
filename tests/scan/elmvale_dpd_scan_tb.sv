// ============================================================
// elmvale_dpd_scan_tb.sv  Scan shift through every chain of a netlist
// ============================================================
`timescale 1ns/1ps

module elmvale_dpd_scan_tb;

  localparam int  CHAINS    = 16;
  localparam int  CHECKED   = 64;
  localparam real PERIOD_NS = 40.0;

  // ------------------------------------------------------------
  // Design under test in shift mode
  // ------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;
  logic        modem_ready;
  logic        modem_busy;
  logic        modem_error;
  logic        sec_ready;
  logic [95:0] dac_i;
  logic [95:0] dac_q;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  elmvale_dpd dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .modem_start    (1'b0),
    .modem_valid    (1'b0),
    .modem_ready    (modem_ready),
    .modem_data     (16'd0),
    .modem_busy     (modem_busy),
    .modem_error    (modem_error),
    .sec_valid      (1'b0),
    .sec_ready      (sec_ready),
    .sec_data       (4'd0),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .obs_i          (96'd0),
    .obs_q          (96'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift at 25 MHz, in phase.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // ------------------------------------------------------------
  // Chain lengths
  // ------------------------------------------------------------

  int length [CHAINS];
  int longest = 0;
  int seed    = 1;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), length[c]) || length[c] < 1) begin
        $display("ERROR no length for chain %0d (+chain%0d_length=N)", c, c);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    void'($value$plusargs("seed=%d", seed));
  end

  // ------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------

  // Bit t is applied at falling edge t and moves one flop at each rising
  // edge, so at falling edge t scan_out holds bit t - length.
  logic sent [CHAINS][$];
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];

  initial begin
    int   random_state;
    int   index;
    logic bit_in;
    #1;
    random_state = seed;
    for (int c = 0; c < CHAINS; c++) begin
      wrong[c]       = 0;
      first_wrong[c] = -1;
    end

    for (int t = 0; t < longest + CHECKED; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        index = t - length[c];
        if (index >= 0 && index < CHECKED && scan_out[c] !== sent[c][index]) begin
          if (first_wrong[c] < 0) first_wrong[c] = t;
          wrong[c]++;
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        bit_in = $random(random_state);
        sent[c].push_back(bit_in);
        scan_in[c] = bit_in;
      end
    end

    // ------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------

    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0)
        $display("chain %2d  length %4d  %0d bits out after %0d cycles", c, length[c], CHECKED, length[c]);
      else
        $display("ERROR chain %2d  length %4d  %0d of %0d bits wrong, first at cycle %0d",
                 c, length[c], wrong[c], CHECKED, first_wrong[c]);
    end
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) if (wrong[c] != 0) failed++;
      $display("%0d passed, %0d failed", CHAINS - failed, failed);
      if (failed == 0) $display("SCAN PASS");
      else $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
