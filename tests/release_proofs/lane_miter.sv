// ============================================================
// lane_miter.sv  Release 1.2 lane against the current lane
// ============================================================
// Both lanes take the same inputs, and reset is asserted in the first
// cycle. Every output is compared in every cycle. The registers that
// both copies keep (sample delays, bin, carries, operands and their
// flags, converter word) are compared by equal.vh. The registers that
// each copy has alone are related by the invariants below, which state
// what the current lane's rounded sums and results hold in terms of the
// release 1.2 lane's partial products and products.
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

`include "registers.vh"

  // ------------------------------------------------------------
  // The two lanes
  // ------------------------------------------------------------

  logic [3:0]  gold_bin, mutant_bin;
  logic        gold_row_enable, mutant_row_enable;
  logic [11:0] gold_dac_i, mutant_dac_i;
  logic [11:0] gold_dac_q, mutant_dac_q;
  logic        gold_clipped, mutant_clipped;

  // Release 1.2 registers, tap m at bits of m
  logic [3:0]  partial_valid;
  logic [71:0] partial_high_i;
  logic [71:0] partial_low_i;
  logic [71:0] partial_high_q;
  logic [71:0] partial_low_q;
  logic [3:0]  held;
  logic [95:0] held_i;
  logic [95:0] held_q;

  // Current registers
  logic        sum_valid;
  logic [15:0] rounded_i, rounded_q;
  logic        result_valid;
  logic [11:0] result_i, result_q;
  logic        result_clipped;

  dpd_lane_gold u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .samples     (samples),
    .rows        (rows),
    .bin         (gold_bin),
    .row_enable  (gold_row_enable),
    .dac_i       (gold_dac_i),
    .dac_q       (gold_dac_q),
    .clipped     (gold_clipped),
    .r_tap_0__partial_valid   (partial_valid[0]),
    .r_tap_1__partial_valid   (partial_valid[1]),
    .r_tap_2__partial_valid   (partial_valid[2]),
    .r_tap_3__partial_valid   (partial_valid[3]),
    .r_tap_0__partial_high_i  (partial_high_i[17:0]),
    .r_tap_1__partial_high_i  (partial_high_i[35:18]),
    .r_tap_2__partial_high_i  (partial_high_i[53:36]),
    .r_tap_3__partial_high_i  (partial_high_i[71:54]),
    .r_tap_0__partial_low_i   (partial_low_i[17:0]),
    .r_tap_1__partial_low_i   (partial_low_i[35:18]),
    .r_tap_2__partial_low_i   (partial_low_i[53:36]),
    .r_tap_3__partial_low_i   (partial_low_i[71:54]),
    .r_tap_0__partial_high_q  (partial_high_q[17:0]),
    .r_tap_1__partial_high_q  (partial_high_q[35:18]),
    .r_tap_2__partial_high_q  (partial_high_q[53:36]),
    .r_tap_3__partial_high_q  (partial_high_q[71:54]),
    .r_tap_0__partial_low_q   (partial_low_q[17:0]),
    .r_tap_1__partial_low_q   (partial_low_q[35:18]),
    .r_tap_2__partial_low_q   (partial_low_q[53:36]),
    .r_tap_3__partial_low_q   (partial_low_q[71:54]),
    .r_tap_0__product_held    (held[0]),
    .r_tap_1__product_held    (held[1]),
    .r_tap_2__product_held    (held[2]),
    .r_tap_3__product_held    (held[3]),
    .r_tap_0__product_held_i  (held_i[23:0]),
    .r_tap_1__product_held_i  (held_i[47:24]),
    .r_tap_2__product_held_i  (held_i[71:48]),
    .r_tap_3__product_held_i  (held_i[95:72]),
    .r_tap_0__product_held_q  (held_q[23:0]),
    .r_tap_1__product_held_q  (held_q[47:24]),
    .r_tap_2__product_held_q  (held_q[71:48]),
    .r_tap_3__product_held_q  (held_q[95:72])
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
    .dac_q       (mutant_dac_q),
    .clipped     (mutant_clipped),
    .r_sum_valid      (sum_valid),
    .r_rounded_i      (rounded_i),
    .r_rounded_q      (rounded_q),
    .r_result_valid   (result_valid),
    .r_result_i       (result_i),
    .r_result_q       (result_q),
    .r_result_clipped (result_clipped)
`include "mutant_ports.vh"
  );

  // ------------------------------------------------------------
  // Arithmetic of both lanes, written out in the same form
  // ------------------------------------------------------------

  // Release 1.2: product from the two partial products
  function [23:0] held_product(input [17:0] high, input [17:0] low);
    held_product = {high, 6'b0} + {{6{low[17]}}, low};
  endfunction

  function [25:0] wide26(input [23:0] value);
    wide26 = {{2{value[23]}}, value};
  endfunction

  function [11:0] saturate(input [15:0] value);
    if (value[15:11] == 5'b00000 || value[15:11] == 5'b11111) saturate = value[11:0];
    else saturate = value[15] ? 12'h800 : 12'h7ff;
  endfunction

  function saturated(input [15:0] value);
    saturated = value[15:11] != 5'b00000 && value[15:11] != 5'b11111;
  endfunction

  // Products of release 1.2 from its partial products
  logic [95:0] from_partial_i;
  logic [95:0] from_partial_q;

  for (genvar m = 0; m < 4; m++) begin : tap
    assign from_partial_i[24*m +: 24] = held_product(partial_high_i[18*m +: 18], partial_low_i[18*m +: 18]);
    assign from_partial_q[24*m +: 24] = held_product(partial_high_q[18*m +: 18], partial_low_q[18*m +: 18]);
  end

  logic [25:0] partial_sum_i, partial_sum_q, held_sum_i, held_sum_q;

  assign partial_sum_i = 26'd512 + wide26(from_partial_i[23:0]) + wide26(from_partial_i[47:24])
                       + wide26(from_partial_i[71:48]) + wide26(from_partial_i[95:72]);
  assign partial_sum_q = 26'd512 + wide26(from_partial_q[23:0]) + wide26(from_partial_q[47:24])
                       + wide26(from_partial_q[71:48]) + wide26(from_partial_q[95:72]);
  assign held_sum_i    = 26'd512 + wide26(held_i[23:0]) + wide26(held_i[47:24])
                       + wide26(held_i[71:48]) + wide26(held_i[95:72]);
  assign held_sum_q    = 26'd512 + wide26(held_q[23:0]) + wide26(held_q[47:24])
                       + wide26(held_q[71:48]) + wide26(held_q[95:72]);

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  always @* begin
    assert (gold_bin == mutant_bin);
    assert (gold_row_enable == mutant_row_enable);
    assert (gold_dac_i == mutant_dac_i);
    assert (gold_dac_q == mutant_dac_q);
    assert (gold_clipped == mutant_clipped);
  end

  // ------------------------------------------------------------
  // Invariants
  // ------------------------------------------------------------

  // Release 1.2 zeroes a tap's partial products and products while
  // their flag is low.
  for (genvar m = 0; m < 4; m++) begin : zero
    always @* begin
      if (!partial_valid[m]) begin
        assert (partial_high_i[18*m +: 18] == 0 && partial_low_i[18*m +: 18] == 0);
        assert (partial_high_q[18*m +: 18] == 0 && partial_low_q[18*m +: 18] == 0);
      end
      if (!held[m]) begin
        assert (held_i[24*m +: 24] == 0 && held_q[24*m +: 24] == 0);
      end
    end
  end

  // C+6: rounded sums against the partial products
  // C+7: results against the products
  always @* begin
    assert (sum_valid == |partial_valid);
    assert (rounded_i == partial_sum_i[25:10]);
    assert (rounded_q == partial_sum_q[25:10]);
    assert (result_valid == |held);
    assert (result_i == saturate(held_sum_i[25:10]));
    assert (result_q == saturate(held_sum_q[25:10]));
    assert (result_clipped == (saturated(held_sum_i[25:10]) | saturated(held_sum_q[25:10])));
  end

  // Every sample register holds zero exactly when its flag is low.
`include "flags.vh"

`include "equal.vh"

endmodule
