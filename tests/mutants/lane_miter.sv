// ============================================================
// lane_miter.sv  Frozen and mutated predistorter lane compared
// ============================================================
module lane_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         test_enable,
  input logic [95:0]  samples,
  input logic [767:0] rows
);

  // Reset in the first cycle
  logic started;

  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  // Cycles since the last reset cycle, held at 7
  logic [2:0] since_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else if (since_reset != 3'd7) begin
      since_reset <= since_reset + 3'd1;
    end
  end

`include "registers.vh"

  logic [3:0]  gold_bin, mutant_bin;
  logic        gold_row_enable, mutant_row_enable;
  logic [11:0] gold_dac_i, mutant_dac_i;
  logic [11:0] gold_dac_q, mutant_dac_q;

  dpd_lane_gold u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .samples     (samples),
    .rows        (rows),
    .bin         (gold_bin),
    .row_enable  (gold_row_enable),
    .dac_i       (gold_dac_i),
    .dac_q       (gold_dac_q)
`include "gold_ports.vh"
  );

  dpd_lane_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .samples     (samples),
    .rows        (rows),
    .bin         (mutant_bin),
    .row_enable  (mutant_row_enable),
    .dac_i       (mutant_dac_i),
    .dac_q       (mutant_dac_q)
`include "mutant_ports.vh"
  );

  // Outputs
  always @* begin
    assert (gold_bin == mutant_bin);
    assert (gold_row_enable == mutant_row_enable);
    assert (gold_dac_i == mutant_dac_i);
    assert (gold_dac_q == mutant_dac_q);
  end

  // Registers
`include "equal.vh"

`ifdef MUTANT_107
  // Tap 1's products in both copies, written as the lane forms them, on
  // 18-bit sign-extended operands. A copy of a product with equal operands
  // is equal, so the assumptions below only restate that fact, for the
  // solver, where the two copies' gains may differ.
  function [17:0] wide_sample(input [11:0] value);
    wide_sample = {{6{value[11]}}, value};
  endfunction
  function [17:0] wide_high(input [11:0] gain);
    wide_high = {{12{gain[11]}}, gain[11:6]};
  endfunction
  function [17:0] wide_low(input [11:0] gain);
    wide_low = {12'd0, gain[5:0]};
  endfunction

  wire signed [17:0] gold_high_i   = $signed(wide_sample(gold_r_tap_1__operand_sample)) * $signed(wide_high(gold_r_tap_1__operand_gain_i));
  wire signed [17:0] gold_low_i    = $signed(wide_sample(gold_r_tap_1__operand_sample)) * $signed(wide_low(gold_r_tap_1__operand_gain_i));
  wire signed [17:0] gold_high_q   = $signed(wide_sample(gold_r_tap_1__operand_sample)) * $signed(wide_high(gold_r_tap_1__operand_gain_q));
  wire signed [17:0] gold_low_q    = $signed(wide_sample(gold_r_tap_1__operand_sample)) * $signed(wide_low(gold_r_tap_1__operand_gain_q));
  wire signed [17:0] mutant_high_i = $signed(wide_sample(gold_r_tap_1__operand_sample)) * $signed(wide_high(mutant_r_tap_1__operand_gain_i));
  wire signed [17:0] mutant_low_i  = $signed(wide_sample(gold_r_tap_1__operand_sample)) * $signed(wide_low(mutant_r_tap_1__operand_gain_i));
  wire signed [17:0] mutant_high_q = $signed(wide_sample(gold_r_tap_1__operand_sample)) * $signed(wide_high(mutant_r_tap_1__operand_gain_q));
  wire signed [17:0] mutant_low_q  = $signed(wide_sample(gold_r_tap_1__operand_sample)) * $signed(wide_low(mutant_r_tap_1__operand_gain_q));

  always @* begin
    if (gold_r_tap_1__operand_gain_i == mutant_r_tap_1__operand_gain_i) begin
      assume (gold_high_i == mutant_high_i && gold_low_i == mutant_low_i);
    end
    if (gold_r_tap_1__operand_gain_q == mutant_r_tap_1__operand_gain_q) begin
      assume (gold_high_q == mutant_high_q && gold_low_q == mutant_low_q);
    end
  end

  // The lost reset can only leave a flag set after reset, with zero data
  // behind it. Six cycles later both copies agree again, except for gains
  // that no valid flag selects.
  always @* begin
    if (since_reset >= 3'd6) begin
      assert (gold_r_tap_1__previous_carry_nonzero == mutant_r_tap_1__previous_carry_nonzero);
      assert (gold_r_tap_1__operand_valid == mutant_r_tap_1__operand_valid);
      assert (gold_r_sum_valid == mutant_r_sum_valid);
      assert (gold_r_result_valid == mutant_r_result_valid);
      assert (gold_r_dac_active == mutant_r_dac_active);
      if (gold_r_tap_1__previous_carry_nonzero) begin
        assert (gold_r_tap_1__previous_carry_gain == mutant_r_tap_1__previous_carry_gain);
      end
      if (gold_r_tap_1__operand_valid) begin
        assert (gold_r_tap_1__operand_gain_i == mutant_r_tap_1__operand_gain_i);
        assert (gold_r_tap_1__operand_gain_q == mutant_r_tap_1__operand_gain_q);
      end
    end
  end
`endif

endmodule
