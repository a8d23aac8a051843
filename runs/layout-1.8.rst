.. ============================================================
.. layout-1.8.rst  Final layouts of release 1.8 and the choice
.. ============================================================

==========
layout-1.8
==========

Setup
=====

Four final layouts were built from release 1.7's RTL with the gated spare
groups of specification section 10, each in a build folder of its own, and
measured with ``make check-power-timed`` (four threads):

- V1, synthesis weighing power, and the read-back choosing within each tap
  first (an RTL form proved equal to release 1.7's ``dpd_regs``).
- V2, as V1 without the synthesis weight.
- V3, synthesis weighing power, release 1.7's RTL.
- V4, as V3 with repeaters on every wire over 500 um in placement repair.

The first two timed checks of V1 and V2 stopped on one wire that the
simulator left unapplied: ``output6969.X`` to the port ``modem_busy``, a wire
of 0.4 ps that rounds to zero at the bench's 1 ps. The check now counts such
port wires apart. Before that, an earlier V1 and V2, whose read-back ORed
its sources under their selects, synthesized 3.3% more area (2,491,946 um2
against 2,411,481 um2), mostly in the lanes, and their floorplans took a
die of 2524.28 x 1803.06 um, outside release 1.4's outline; both were
stopped at placement.

Results
=======

The four layouts are compared below (setup slack from the flow's final
report, power from the timed check).

=====  =========  ==========  ==========  ==========  ==========  ====================
Run    Setup      Read-back   Zero full   Timed full  Timed idle  Cells, final
       func       slack       load        load
=====  =========  ==========  ==========  ==========  ==========  ====================
V1     +0.301 ns  +0.301 ns   107.026 mW  136.074 mW  4.687 mW    --
V2     +0.229 ns  --          108.852 mW  138.456 mW  4.473 mW    --
V3     +0.305 ns  +0.390 ns   106.570 mW  135.264 mW  4.525 mW    112,983
V4     +0.300 ns  +0.564 ns   107.536 mW  136.629 mW  4.921 mW    114,241
=====  =========  ==========  ==========  ==========  ==========  ====================

V1 against V2 parts the synthesis weight from the spread between layouts:
2.4 mW of timed full load, with 0.2 mW more in idle. V3's read-back kept an
``sg13g2_o21ai_1`` that drove 102 fF in 1.629 ns; V4's slowest read-back
stage takes 0.80 ns. V4 costs 1.4 mW of timed full load against V3, and
its eight worst paths are the lanes' rounded sums. V4 was taken, and it is
release 1.8: a clean clone of commit 1d8c29f built it at eight threads to
the same DEF, byte for byte (sha256 02445fc3...8fea).

On V4's netlist with its 105 spare gates forced open
(``tests/power/open_gates.py`` with prefix ``spare``), the power check gave::

    idle       112985.3   114985.3      5.886      4.691      0.003     5.4%      15%
    full       127547.0   131617.1    108.499     20.849     63.809   100.0%

against 4.924 mW and 107.536 mW with them closed, so the gates save
0.96 mW in every window on one tree. The gates and the repeaters were
measured on final layouts alone, not at the clock tree stage: the gates'
saving is the clock pins', which the clock tree stage's estimate would give
the same, and the repeaters are a placement repair whose cost the final
layouts V3 and V4 part.

V4's timed check read::

    delays      6_final_typ.sdf, typical values, 111823 of 111830 timed instances fully annotated (7 SRAMs without their BIST clock path), 285413 wires
    timed run   115 s from reset through the three windows, limit 1800 s
    checks      81006 scan-pin checks of scan flops left to static timing
    violations  247 before the bench's first reset at 160.9 ns, 2 on synchronizer first stages, 0 others
    idle         4.924     4.924 +0.00%     4.921   -0.1%       4.6%        3.6%    15%
    data        24.208    24.208 +0.00%    29.698   18.5%      22.5%       21.7%    45%
    full       107.536   107.536 +0.00%   136.629   21.3%     100.0%      100.0%
    TIMED POWER PASS

Two scan flops have a scan pin on a constant and no check there, so 81,006
checks were dropped, not eight for each of the 10,126 scan flops; the rule
now allows at most eight a flop. With every cell path passing all pulses,
V4 gave 239.187 mW at full load, against release 1.7's 245.060 mW.

The quick checks passed on V4: unit cells within 5% of the table, the
floorplan and its cases, the outline at 62.56% utilization, the spares
with 105 gates closed, the revision pairs at 0x03, gating at 96.98% of all
flops (97.11% without the spares), and the TopMetal2 spacing.
