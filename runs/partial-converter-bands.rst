.. ============================================================
.. partial-converter-bands.rst  Converter registers by the pins
.. ============================================================

=========================
partial-converter-bands
=========================

Setup
=====

As ``partial-lane-strips``, but only the 48 converter registers of each lane
(``dac_i``, ``dac_q``, ``obs_i`` and ``obs_q`` bits ``12j+11:12j``, found from
their ports) are held to a 40 um strip of the east edge within the lane's pin
band. The lanes' logic is free.

Paths
=====

Setup slack was -1.782 ns, TNS -74.713 ns. The 40 worst endpoints of clk
were all fed by the stand-in capture's SRAM reads, and the worst endpoints
of the other path groups were recovery checks of the main reset tree at
+1.85 ns. The unguided
run had put lane 0's DAC registers at x = 160 to 210 um, 2.4 mm from their
pins; here all 384 converter registers sit on the east edge.

Decision
========

The converter-register bands stay as the only placement guidance beyond the
SRAM halos.
