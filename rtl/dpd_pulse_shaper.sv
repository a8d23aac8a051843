// ============================================================
// dpd_pulse_shaper.sv  Polyphase interpolate-by-two chip shaper
// ============================================================
module dpd_pulse_shaper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [7:0]   chips,
  input  logic         chip_active,
  input  logic [159:0] taps,
  output logic [95:0]  samples
);

  // ------------------------------------------------------------
  // Chip window
  // ------------------------------------------------------------

  // Chip n of the window is chip 4t-7+n of the frame. The oldest
  // three come from cycle t-2, the next four from cycle t-1.
  logic [7:0]  previous_chips;
  logic [5:0]  earlier_chips;
  logic [21:0] window;

  assign window = {chips, previous_chips, earlier_chips};

  function automatic logic signed [10:0] term(input logic signed [9:0] tap, input logic [1:0] chip);
    if (!chip[0]) begin
      return '0;
    end
    if (chip[1]) begin
      return -11'(tap);
    end
    return 11'(tap);
  endfunction

  // ------------------------------------------------------------
  // Tap terms
  // ------------------------------------------------------------

  // Sample 2i+p of the cycle sums taps h[2k+p] on window chips
  // 7+i-k. Terms k = 0..3 and k = 4..7 are summed apart at C+1.
  logic signed [12:0] near_sum_next [8];
  logic signed [12:0] far_sum_next  [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      near_sum_next[j] = '0;
      far_sum_next[j]  = '0;
      for (int k = 0; k < 4; k++) begin
        near_sum_next[j] += 13'(term(taps[10*(2*k+j%2) +: 10], window[2*(7+j/2-k) +: 2]));
        far_sum_next[j]  += 13'(term(taps[10*(2*k+8+j%2) +: 10], window[2*(3+j/2-k) +: 2]));
      end
    end
  end

  // ------------------------------------------------------------
  // Sum and saturate
  // ------------------------------------------------------------

  logic signed [12:0] near_sum [8];
  logic signed [12:0] far_sum  [8];
  logic        [95:0] samples_next;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [13:0] total;
      total = 14'(near_sum[j]) + 14'(far_sum[j]);
      if (total > 14'sd2047) begin
        samples_next[12*j +: 12] = 12'h7ff;
      end else if (total < -14'sd2048) begin
        samples_next[12*j +: 12] = 12'h800;
      end else begin
        samples_next[12*j +: 12] = total[11:0];
      end
    end
  end

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  logic gated_clk;

  dpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_active),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_chips <= '0;
      earlier_chips  <= '0;
      near_sum       <= '{default: '0};
      far_sum        <= '{default: '0};
      samples        <= '0;
    end else begin
      previous_chips <= chips;
      earlier_chips  <= previous_chips[7:2];
      near_sum       <= near_sum_next;
      far_sum        <= far_sum_next;
      samples        <= samples_next;
    end
  end

endmodule
