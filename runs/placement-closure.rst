.. ============================================================
.. placement-closure.rst  Placed timing of the full RTL
.. ============================================================

===================
Placement closure
===================

Setup
=====

The complete RTL at TAPS = 4 (and 5 and 3 where named), through synthesis,
floorplan, scan swap, placement, scan stitch, repair and legalization. Slack
is setup at the slow corner and hold at the fast corner, with scan flops,
clock gates, 5% derates and uncertainty, and ideal clocks. The area column
is the placed cell area with the seven SRAMs (1,050,717 um2). Each run below
changed one thing against the one before it.

Runs
====

``first-taps4``: -0.440 ns at one endpoint, ``u_coef_store.read_data[37]``.
The read register sat under the store, in the rows between it and the
feedback row, and a buf_1 that the timing-driven placement had put on the
read net took 0.72 ns. ``first-taps5`` met within -0.080 ns at 132,530 cells.

``read-band``: each SRAM's read registers held to a band beyond its pin
halo. The store's reads met, but a high-fanout select in the update engine
(``u_update.product_accumulate`` to ``u_update.sum_q``) stayed on minimum
cells at -1.990 ns, since the flow repairs setup only after the tree.

``place-repair``: one setup repair before legalization. The update engine
met, and one read register of ``u_capture.u_obs_bank[0]`` remained 370 um
from its pin along the band, at -0.521 ns.

``read-windows``: the bands cut into windows over the pins, +0.031 ns. The
last window of a band could shrink to 0.48 um, and sign-off's placement
check found 8 registers outside their regions. ``equal-windows`` cut the
bands into equal windows and left -0.021 ns on the update engine's products
(``u_update.operand_a`` to ``u_update.product_qi``).

``synth-derate``: synthesis under a late cell derate of 1.10, 5% above the
layout's, +0.025 ns with 98,356 synthesized cells. The converter strips of
lanes 0 and 7 still overlapped the read bands of the two SRAM rows; the
converter pin band now starts beyond them.

``read-repeaters-taps4``: the repeaters that the timing-driven placement
had put on read nets are taken off, and those that the repair adds join
their register's group. Outside it the legalizer had kept one 300 um away,
beyond the store's read band (-1.025 ns at TAPS = 3). Slack rose to
+0.532 ns, and ``read-repeaters-taps3`` and ``read-repeaters-taps5`` met
with +0.536 and +0.530 ns.

Worst endpoints at TAPS = 4
===========================

===========  ================  ==========================================
Slack (ns)   Module            Endpoint
===========  ================  ==========================================
+0.532       u_capture         u_obs_bank[1].read_held[33] (SRAM read)
+0.536       u_coef_store      read_data[35] (SRAM read)
+0.550       u_lane[1]         dac_i[9]
===========  ================  ==========================================

Hold at the fast corner is -0.566 ns into the SRAMs' data and address pins,
whose hold time the clock tree's hold repair has to cover.
