.. ============================================================
.. signoff-full6.rst  make signoff of release 1.4 from a clean checkout
.. ============================================================

=============
signoff-full6
=============

Setup
=====

``make signoff THREADS=8`` in a fresh clone of commit bebce5d, with an
empty build folder. It built synthesis to the final GDS, then ran the whole
sign-off command with ``--record`` and ``-j 8`` beside the project's checks,
three jobs at a time. It took 49 minutes after the flow, DRC most of it.
The workload runs on the trained gain table of release 1.3. Commit bebce5d
holds the 62% floorplan, the outline check without its least-width pass,
the floorplan check with port order and both bounds, both sets of cases and
the feed points written again for the new die; the commits after it add
records, pictures and documents and change nothing that builds the layout.

Result
======

The sign-off command ended in SIGNOFF PASS, with 30 checks passed and four
not applicable, and every project check passed, the outline check at
61.79% among them.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  crossings    7 of 7 items passed, 126 s
    PASS  placement    3 of 3 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  antenna      1 of 1 items passed, 218 s
    PASS  grid         7 of 7 items passed, 229 s
    PASS  coverage     4 of 4 items passed, 231 s
    PASS  macros       7 of 7 items passed, 252 s
    PASS  parasitics   3 of 3 items passed, 286 s
    PASS  electrical   19 of 19 items passed, 286 s
    PASS  corners      12 of 12 items passed, 288 s
    PASS  slack        39 of 39 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 484 s
    PASS  clocks       16 of 16 items passed, 484 s
    PASS  exceptions   3 of 3 items passed, 484 s
    PASS  sdc          21 of 21 items passed, 485 s
    PASS  power        4 of 4 items passed, 505 s
    PASS  routing      6 of 6 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 782 s
    PASS  lvs          10 of 10 items passed, 843 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  rtl          7 of 7 items passed, 1037 s
    PASS  mutants      2 of 2 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 2910 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd: 30 passed; not applicable: frozen, levels, faults, record

The project checks, with the run time of each:

::

    check-power            PASS    136 s
    check-scan             PASS      2 s
    check-clock-tree       PASS    124 s
    equivalence            PASS     67 s
    check-views            PASS    209 s
    check-reset-x          PASS      0 s
    check-outline          PASS      3 s
    check-tm2              PASS      4 s
    check-gating           PASS      1 s
    check-floorplan        PASS     17 s
    check-slack            PASS      1 s
    check-unit-cells       PASS      1 s
    check-outline-cases    PASS      0 s
    check-floorplan-cases  PASS      0 s
    check-antenna          PASS   1350 s
    signoff-record         PASS   2984 s

The outline check read::

    die                2481.95 x 1772.82 um
    core               2461.92 x 1750.14 um
    standard cells     110498  (143373 fill cells left out)
    utilization        61.79%  (target 62.0 +/- 1.0)
    die aspect         1.4000  (target 1.4 +/- 0.01)
    OUTLINE PASS

The goals held: die area 4,400,051 um2 (at most 4,843,000), standard-cell
power 106.12 mW at full load on the trained table (at most 110.0), eight
samples per cycle, and a symbol latency of 8 cycles with a spread of 0.

Figures against release 1.3
===========================

The table compares this run with run ``signoff-full5`` of release 1.3, on
the same netlist and workload. Insertion, skew and local skew are the
clock-tree check's, with extracted parasitics; the clock-pin slew and the
sign-off skew are the sign-off command's. Hold cells and their power come
from ``scripts/power_breakdown.py`` on each layout's full-load window.

=====================================  ================  ================
Figure                                 Release 1.3       Release 1.4
=====================================  ================  ================
Die area                               4,744,264 um2     4,400,051 um2
Utilization                            57.32%            61.79%
Placed cells                           111,132           110,498
Routed wire length                     7,378,000 um      7,095,103 um
Setup slack, func, slow                +0.264 ns         +0.228 ns
Setup slack, shift, slow               +2.896 ns         +2.610 ns
Hold slack, both modes, fast           +0.054 ns         +0.072 ns
Clock insertion, slow                  1.979 to 2.396    1.965 to 2.330
Clock insertion, fast                  0.795 to 0.962    0.787 to 0.945
Clock skew, slow and fast (check)      0.417, 0.167 ns   0.365, 0.158 ns
Clock skew, sign-off                   0.480 ns          0.395 ns
Clock-pin slew, typical                76.8 ps           69.8 ps
SRAM read registers' local skew,       0.073, 0.030 ns   0.098, 0.036 ns
slow and fast, worst SRAM
Clock tree buffers (breakdown)         2,745             2,604
Reset tree                             1,310 buffers,    1,310 buffers,
                                       7 deep            7 deep
Scan chains                            16, 244 to 665    16, 244 to 662
                                       flops             flops
Hold cells and their power             1,821, 1.09 mW    2,168, 1.23 mW
Power at full load, typical            170.3 mW          169.9 mW
Standard-cell power at full load       106.5 mW          106.1 mW
Standard cells, power check            107.2 mW          106.2 mW
Idle and data power over full load     3.7%, 21.8%       3.3%, 21.7%
Static drop, VDD and VSS               0.065%, 0.073%    0.144%, 0.068%
Flops behind clock gates               97.12%            97.12%
=====================================  ================  ================

Power difference
================

The breakdown of each layout's full-load window puts the standard cells at
106.94 mW in release 1.3 and 106.64 mW in release 1.4, 0.30 mW less.
Switching power, which holds the wires' share, fell by 0.08 mW with 3.8%
less routed wire, and internal power by 0.22 mW. By origin:

==========================================  ==========  ==========  ========
Cells                                       1.3 (mW)    1.4 (mW)    Change
==========================================  ==========  ==========  ========
Clock tree buffers                          18.32       18.09       -0.23
Repair buffers (rebuffer, fanout, slew,     10.01       9.82        -0.18
capacitance, ports)
Hold buffers                                1.09        1.23        +0.14
Design cells, those that repair resized     77.47       77.42       -0.05
among them
==========================================  ==========  ==========  ========

The shorter wires let the tree and the repairs use 141 and 677 fewer
buffers, while the ECO's hold repair on the new placement added 347 hold
cells.

Worst paths
===========

``scripts/report_paths.sh`` read the ten worst paths of each mode again
from the run's database. The worst setup path of ``func`` is the register
read-back from the feedback capture's held read data into
``access_read_data``, +0.228 ns, with 6.86 ns of cells in the register
interface's read multiplexer; the next are the lanes' C+6 stage, +0.367 to
+0.439 ns, as in release 1.3. In shift, the worst setup path is the
read-back from the ring node's access address, +2.610 ns against a 40 ns
period. The worst hold path of both modes runs from the capture's write
flag into a lane's sample delay scan input, +0.072 ns at the fast corner.

Not run here: the release bars (run ``signoff-release5``) and CI (run
``ci-1.4``).
