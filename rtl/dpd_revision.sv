// ============================================================
// dpd_revision.sv  Metal-programmable revision field of ID[7:0]
// ============================================================
// Each bit has a tie-high and a tie-low cell of its own, placed side by
// side and fixed beside the register block's read-back. The bit's net
// leaves one of the two; the other cell drives nothing. A later
// metal-only fix changes a bit by moving its net to the other cell of
// the pair, with a metal and via change at the pair alone. Synthesis and
// layout keep both cells of each pair, their names and the bit nets, so
// the revision is never folded into the read-back logic.
module dpd_revision #(
  parameter logic [7:0] REVISION = 8'h03
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  sg13g2_tiehi u_bit0_high (.L_HI(high[0]));
  sg13g2_tielo u_bit0_low  (.L_LO(low[0]));
  sg13g2_tiehi u_bit1_high (.L_HI(high[1]));
  sg13g2_tielo u_bit1_low  (.L_LO(low[1]));
  sg13g2_tiehi u_bit2_high (.L_HI(high[2]));
  sg13g2_tielo u_bit2_low  (.L_LO(low[2]));
  sg13g2_tiehi u_bit3_high (.L_HI(high[3]));
  sg13g2_tielo u_bit3_low  (.L_LO(low[3]));
  sg13g2_tiehi u_bit4_high (.L_HI(high[4]));
  sg13g2_tielo u_bit4_low  (.L_LO(low[4]));
  sg13g2_tiehi u_bit5_high (.L_HI(high[5]));
  sg13g2_tielo u_bit5_low  (.L_LO(low[5]));
  sg13g2_tiehi u_bit6_high (.L_HI(high[6]));
  sg13g2_tielo u_bit6_low  (.L_LO(low[6]));
  sg13g2_tiehi u_bit7_high (.L_HI(high[7]));
  sg13g2_tielo u_bit7_low  (.L_LO(low[7]));

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_select
    assign revision[bit_index] = REVISION[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
