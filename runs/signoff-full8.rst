.. ============================================================
.. signoff-full8.rst  make signoff of release 1.5 from a clean checkout
.. ============================================================

=============
signoff-full8
=============

Setup
=====

``make signoff THREADS=8`` in a fresh clone of commit 2606e24, with an
empty build folder. ``make final frozen-start THREADS=4`` first built
synthesis to the final GDS and release 1.4's floorplan from commit bebce5d
(the frozen check's start); ``make signoff`` then found the flow built and
ran the whole sign-off command with ``--record`` and ``-j 8`` beside the
project's checks, three jobs at a time. It took 51 minutes after the flow,
DRC most of it. Commit 2606e24 holds the spare stage, the spare check and
its cases, the frozen check and its start, the reset tree with the spare
flops above the leaves, and the ECO's setup target of 0.3 ns; the commits
after it add records, pictures and documents and change nothing that builds
the layout. The recorded figures are in ``runs/signoff.csv``.

Result
======

The sign-off command ended in SIGNOFF PASS, with 31 checks passed, the
frozen check among them (``ports``, ``pins``, ``pin_order`` and ``outline``
of release 1.4, no change), and every project check passed.

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  crossings    7 of 7 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 227 s
    PASS  placement    3 of 3 items passed, 228 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  corners      12 of 12 items passed, 232 s
    PASS  antenna      1 of 1 items passed, 237 s
    PASS  slack        39 of 39 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  grid         7 of 7 items passed, 288 s
    PASS  macros       7 of 7 items passed, 301 s
    PASS  coverage     4 of 4 items passed, 327 s
    PASS  frozen       4 of 4 items passed, 365 s
    PASS  clocks       16 of 16 items passed, 394 s
    PASS  constrained  19 of 19 items passed, 394 s
    PASS  exceptions   3 of 3 items passed, 395 s
    PASS  sdc          21 of 21 items passed, 415 s
    PASS  routing      6 of 6 items passed, 596 s
    PASS  gatesim      24 of 24 items passed, 607 s
    PASS  power        4 of 4 items passed, 648 s
    PASS  rtl          7 of 7 items passed, 899 s
    PASS  lvs          10 of 10 items passed, 900 s
    PASS  ir           2 of 2 items passed, 905 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  drc          3 of 3 items passed, 2984 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: levels, faults, record

The project checks, with the run time of each:

::

    check-power            PASS    113 s
    check-scan             PASS      2 s
    check-clock-tree       PASS    129 s
    equivalence            PASS     56 s
    check-views            PASS    198 s
    check-reset-x          PASS      0 s
    check-outline          PASS      3 s
    check-tm2              PASS      4 s
    check-gating           PASS      1 s
    check-floorplan        PASS     17 s
    check-slack            PASS      0 s
    check-unit-cells       PASS      1 s
    check-outline-cases    PASS      1 s
    check-floorplan-cases  PASS      1 s
    check-spares           PASS      6 s
    check-spares-cases     PASS     74 s
    check-antenna          PASS   1331 s
    signoff-record         PASS   3070 s

The spare check read::

    groups             106, 16 of them ring groups, 2046 cells in the record
    placement          2046 spare cells in the layout, 2046 in the record, 0 moved
    ties               2560 spare inputs on tie cells of their group, at most 6 on one tie net (limit 6)
    outputs            1622 spare outputs open, tie cells aside
    domains            122 spare flops, largest fanout 8 on a clock net (clknet_leaf_32_ring_clk) and 8 on a reset net (main_reset_tree_2_98), limit 8
    group_extent_um    worst 17.7 um, spare_x255_y1007_inv_1 in spare_x255_y1007, 2046 cells, limit 20.0
    radius_um          worst 184.1 um, u_lane[2].u_unit.dac_i[2]$_DFF_PP0_ to spare_x2415_y1323, 110891 cells, limit 200.0
    control_radius_um  worst 84.9 um, u_regs.access_read_data[12]$_DFF_P_ to spare_x716_y971, 1146 cells, limit 100.0
    ring_radius_um     worst 78.2 um, u_ring_node.u_main_reset_sync.stage1$_DFF_PP0_ to spare_x25_y1325, 244 cells, limit 100.0
    spare cells        2046
    spare area         23844.8 um2
    utilization        62.39% with the spares, 61.84% without (cells and SRAMs over a core of 4308705 um2)
    SPARES PASS

The goals held: die area 4,400,051 um2 (at most 4,400,100), standard-cell
power 107.75 mW at full load on the trained table (at most 110.0), eight
samples per cycle, and a symbol latency of 8 cycles with a spread of 0.

Figures against release 1.4
===========================

The table compares this run with run ``signoff-full6`` of release 1.4, on
the same netlist and workload. Insertion, skew and local skew are the
clock-tree check's, with extracted parasitics; the clock-pin slew is the
sign-off command's. Power by group and the spares' share come from
``scripts/power_breakdown.py`` on each layout's full-load window; "tree
buffers of the spares" are the clock buffers below which only spare flops
hang.

=====================================  ================  ================
Figure                                 Release 1.4       Release 1.5
=====================================  ================  ================
Die area                               4,400,051 um2     4,400,051 um2
Utilization, with spares               61.79%            62.39%
Utilization, without spares            --                61.84%
Placed cells, with spares              110,498           112,937
Placed cells, without spares           --                110,891
Spare groups, cells, area              --                106, 2,046,
                                                         23,845 um2
Routed wire length                     7,095,103 um      7,190,730 um
Setup slack, func, slow                +0.228 ns         +0.341 ns
Setup slack, shift, slow               +2.610 ns         +3.162 ns
Hold slack, both modes, fast           +0.072 ns         +0.080 ns
Clock insertion, slow                  1.965 to 2.330    1.974 to 2.335
Clock insertion, fast                  0.787 to 0.945    0.792 to 0.925
Skew, slow and fast                    0.365, 0.158 ns   0.360, 0.133 ns
SRAM local skew, slow and fast         0.098, 0.036 ns   0.090, 0.033 ns
Clock-pin slew, typical                69.8 ps           81.7 ps
Clock sinks                            10,132            10,254
Clock tree buffers                     2,597             2,713
Hold cells (power)                     2,168 (1.23 mW)   2,299 (1.20 mW)
Flops behind clock gates               97.12%            95.96%
Standard-cell power, sign-off          106.12 mW         107.75 mW
Power check: cells, idle, data         106.2 mW, 3.3%,   108.2 mW, 4.9%,
                                       21.7%             22.8%
Clock group, breakdown                 19.35 mW          20.57 mW
Spare flops, breakdown                 --                0.72 mW
Tree buffers of the spares (88)        --                0.50 mW
Spare gates and ties, breakdown        --                0.0002 mW
Drop, VDD and VSS                      0.144%, 0.068%    0.103%, 0.083%
=====================================  ================  ================

The spares cost 1.63 mW of standard-cell power at full load by the sign-off
command, and 1.64 mW by the breakdown (172.09 against 170.45 mW in all):
1.22 mW in the clock tree, 116 buffers more, of which 88 serve only spare
flops (0.50 mW), and 0.72 mW at the spare flops' clock pins. Their gates
and ties draw leakage alone. Idle rises from 3.3% to 4.9% of the full load,
since the spare flops' clocks run in every workload.

The sign-off command's one-corner pick of the port budgets' reference pin
took a spare ring flop (``spare_x130_y1366_ringflop_0``) for ``ring_clk``
at the typical corner. It is a sink of the ``ring_clk`` tree like the
others, so the budgets hold; the hand-off SDC names
``u_ring_node.access_address[3]``.
