// ============================================================
// sg13g2_tie.sv  Functional models of the kit's tie cells
// ============================================================
// For the project's own RTL benches, which compile the revision wrapper's
// tie cells with these in place of the kit's models.
module sg13g2_tiehi (
  output logic L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output logic L_LO
);
  assign L_LO = 1'b0;
endmodule
