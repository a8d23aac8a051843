// ============================================================
// sg13g2_slgcp_1.sv  Kit clock gate, left empty for the proofs
// ============================================================
// The cell latches GATE | SCE while CLK is low and drives GCLK = CLK &
// latch, so a register on GCLK takes D exactly at those rising edges of
// CLK where GATE | SCE was high before the edge. GATE and SCE come from
// registers of the same clock, and the latch is closed while CLK is high,
// so no glitch reaches GCLK. formal_model.py therefore removes the cell
// and gives each register it clocks CLK and the enable GATE | SCE, which
// is the same register behaviour with one clock (multiclock off).
(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
