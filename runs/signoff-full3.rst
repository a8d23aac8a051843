.. ============================================================
.. signoff-full3.rst  make signoff from a clean checkout
.. ============================================================

=============
signoff-full3
=============

Setup
=====

``make signoff THREADS=8`` in a fresh clone of commit d397ccc, with an
empty build folder. It rebuilt synthesis through the ECO stage to the
final GDS (about 5 minutes), then ran the whole sign-off command with
``--record`` and ``-j 8`` beside the project's checks, three jobs at a
time. It took 78 minutes in all, 74 of them in the sign-off command, and
DRC was most of that.

Against run ``signoff-full2`` three things changed: the limits now hold
the outline goal (die area at most 4,843,000 um2), power and the static
drop are taken over the workload's full-load window (run ``power-full``),
and the mapper's ``start_accepted`` port went, for the lint warning (RTL
freeze record). A trial ``make signoff`` of the same sources, before the
RTL change was committed, also passed, and its layout and worst paths are
byte for byte those of this run.

Result
======

The sign-off command ended in SIGNOFF PASS, with 30 checks passed and
four not applicable, and every project check passed.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  bench        14 of 14 items passed, 120 s
    PASS  grid         7 of 7 items passed, 155 s
    PASS  crossings    7 of 7 items passed, 175 s
    PASS  coverage     4 of 4 items passed, 175 s
    PASS  antenna      1 of 1 items passed, 194 s
    PASS  macros       7 of 7 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  parasitics   3 of 3 items passed, 458 s
    PASS  electrical   19 of 19 items passed, 458 s
    PASS  slack        39 of 39 items passed, 462 s
    PASS  corners      12 of 12 items passed, 462 s
    PASS  clocks       16 of 16 items passed, 746 s
    PASS  constrained  19 of 19 items passed, 747 s
    PASS  exceptions   3 of 3 items passed, 747 s
    PASS  sdc          21 of 21 items passed, 748 s
    PASS  power        4 of 4 items passed, 803 s
    PASS  routing      6 of 6 items passed, 866 s
    PASS  gatesim      20 of 20 items passed, 870 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  lvs          10 of 10 items passed, 1459 s
    PASS  mutants      2 of 2 items passed, 1502 s
    PASS  rtl          7 of 7 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 4300 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd: 30 passed; not applicable: frozen, levels, faults, record

The project checks printed these verdicts.

::

    check-power        PASS   133 s
    check-scan         PASS     2 s
    check-clock-tree   PASS   194 s
    equivalence        PASS   101 s
    check-views        PASS   111 s
    check-reset-x      PASS     0 s
    check-outline      PASS     5 s
    check-tm2          PASS     5 s
    check-gating       PASS     1 s
    check-floorplan    PASS    13 s
    check-slack        PASS     0 s
    check-antenna      PASS  2004 s
    signoff-record     PASS  4416 s
    make signoff: every check passed

Figures
=======

The table compares the run with ``signoff-full2``.

==========================================  ==================  ==================
Figure                                      signoff-full2       signoff-full3
==========================================  ==================  ==================
Setup slack, func, slow corner              +0.166 ns           +0.141 ns
Setup slack, shift, slow corner             +0.744 ns           +0.716 ns
Hold slack, fast corner                     +0.083 ns           +0.079 ns
Placed cells, fill left out                 113,011             112,996
Cell area                                   1,897,763 um2       1,897,690 um2
Die area, goal at most 4,843,000 um2        4,842,183 um2       4,842,183 um2
Power, window                               18.2 mW, whole run  191.7 mW, full load
Static IR drop, VDD and VSS                 0.040%, 0.061%      0.139%, 0.108%
Utilization, die aspect                     62.12%, 1.4000      62.11%, 1.4000
Clock insertion delay, slow and fast        2.097, 0.880 ns     2.102, 0.879 ns
Clock skew, slow and fast                   0.240, 0.101 ns     0.247, 0.100 ns
Idle and data power against full load       3.4%, 23.7%         3.4%, 23.7%
Flops behind clock gates                    98.01%              98.01%
==========================================  ==================  ==================

The full-load power is 129.3 mW of standard cells and 62.7 mW of SRAMs.
The flow's own final report gives +0.228 ns of setup slack on the same
layout and the same worst endpoint. The sign-off command extracts with the
kit's nominal rules scaled to maximum RC (capacitance times 1.12), which
takes 0.09 ns more from that path.

Worst paths
===========

``scripts/report_paths.sh`` read the run's database and parasitics again,
one mode and corner a session, and its worst slack equalled the
command's to 0.1 ps in all four lists. The ten worst setup endpoints of
``func`` at the slow corner are listed below, shortened.

====  ==========================================  ==========================================  ======  ================================
Rank  Start                                       End                                         Slack   Dominant part
====  ==========================================  ==========================================  ======  ================================
1     ``u_gain_table.tap[1].entries[263]``        ``u_regs.access_read_data[23]``             0.141   Read-back mux in u_regs, 6.25 ns
2     ``u_lane[0].u_unit.tap[0].product_held_q``  ``u_lane[0].u_unit.dac_q[5]``               0.308   Lane 0 sum, 6.23 ns
3     ``u_update.u_w_entry[25].value[3]``         ``u_regs.access_read_data[3]``              0.332   Read-back mux in u_regs, 6.03 ns
4     ``u_capture.u_out_bank[2]`` SRAM            ``u_capture.u_out_bank[2].read_held[6]``    0.459   SRAM clock to output, 6.78 ns
5     ``u_capture.u_out_bank[2]`` SRAM            ``u_capture.u_out_bank[2].read_held[3]``    0.461   SRAM clock to output, 6.78 ns
6     ``u_capture.u_out_bank[2]`` SRAM            ``u_capture.u_out_bank[2].read_held[9]``    0.462   SRAM clock to output, 6.78 ns
7     ``u_update.table_address[5]``               ``u_update.u_w_entry[14].value[13]``        0.463   Table write decode, 6.25 ns
8     ``u_capture.u_out_bank[2]`` SRAM            ``u_capture.u_out_bank[2].read_held[0]``    0.465   SRAM clock to output, 6.78 ns
9     ``u_capture.u_out_bank[2]`` SRAM            ``u_capture.u_out_bank[2].read_held[11]``   0.465   SRAM clock to output, 6.78 ns
10    ``u_capture.u_out_bank[2]`` SRAM            ``u_capture.u_out_bank[2].read_held[10]``   0.466   SRAM clock to output, 6.78 ns
====  ==========================================  ==========================================  ======  ================================

In ``shift`` at the slow corner all ten are ``rst_n`` to reset pins of
``u_lane[6].u_unit.tap[0]`` and ``u_capture.u_obs_bank[2].read_held``, at
+0.716 to +0.724 ns against the 8 ns bound of the reset input. The path
runs through the test mux of the reset synchronizer and some 33 buffers
in series, 6.85 ns of cells and 0.12 ns of wire.

The ten worst hold endpoints at the fast corner are the same in both
modes, +0.079 to +0.094 ns. Eight are direct register-to-register hops,
seven of them scan-stitch hops into a scan input (SCD), between registers
behind different clock gates, where the capture clock arrives 0.09 to
0.15 ns after the launch clock. The other two are ``ring_in_valid`` and
``ring_in_data[6]`` into the ring node's first stage, where the 0.05 ns
uncertainty is the largest term.

What limits the margin
======================

The last 0.14 ns of ``func`` setup is lost in the register read-back
multiplexer of ``u_regs``. Its x1 gates (a ``nand4_1`` of 1.71 ns into
83 fF on the worst path, a ``nor4_1`` of 1.38 ns on the third) drive nets
that zig-zag over about 0.9 mm, while the wires' own RC is only 0.07 ns.
The library has no stronger ``nand4`` or ``a221oi``. The lane 0 path ends
in one ``buf_1`` that drives 172 fF across about 1.35 mm to the DAC
register at the east edge (0.90 ns). Behind these, every SRAM read path
sits at +0.46 to +0.52 ns, since the SRAM's clock to output is 6.78 ns of
the 8.01 ns period.

For more margin the following would be tried, in this order: an ECO on
the routed database that sizes the read-back mux's ``nor4`` and ``nand2``
cells up and puts ``buf_4`` repeaters after its ``nand4`` stages, and
replaces the lane 0 ``buf_1`` by a ``buf_8`` or a mid-way repeater; a
placement bound that keeps the read-back mux near its sources; and
useful skew on the SRAM read registers, checked first against the SRAM's
input hold. A pipeline register in the read-back path would settle it
for good, since ring accesses are slow handshakes, but that is an RTL
change. For shift, a reset distribution tree of strong buffers from the
core's centre would replace the series chain. For hold, a delay cell on
the named scan-stitch nets.

Unchecked
=========

DRC ran without the kit's density rules, since the block carries no metal
fill. Power leaves out glitches. The sign-off equivalence of netlist and
RTL rests 2,125 of 42,688 compare points on random cycles; the project's
equivalence check of the same run proved the whole final netlist equal to
the RTL with ``scan_en`` low.
