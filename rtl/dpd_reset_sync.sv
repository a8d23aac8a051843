// ============================================================
// dpd_reset_sync.sv  Synchronous assert and release of reset
// ============================================================
module dpd_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  // No reset on these flops: both edges of the pin reach the
  // domain through the pair, so assertion is synchronous too.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  assign reset_n = test_mode ? reset_pin_n : stage2;

endmodule
