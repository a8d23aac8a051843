.. ============================================================
.. signoff-full5.rst  make signoff of release 1.3 from a clean checkout
.. ============================================================

=============
signoff-full5
=============

Setup
=====

``make signoff THREADS=8`` in a fresh clone of commit 65aa7b5, with an
empty build folder. It built synthesis to the final GDS, then ran the whole
sign-off command with ``--record`` and ``-j 8`` beside the project's checks,
three jobs at a time. It took 61 minutes, 57 of them after the flow, and
DRC was most of that. The workload runs on the trained gain table.

A first run of commit 5a37912 was stopped after 37 minutes, before its DRC
ended: its views check had failed on the fast-corner setup slack of
``func``, 23.3 ps from the layout's reference. The port-budget procedure
picks its reference pin by the corners loaded, and the reference was timed
in a session of one corner with the project's constraints, while the
hand-off constraints name the pin picked with both corners. Commit ec9e572
times the reference with the hand-off constraints and changes nothing that
builds the layout. Every other check of that run that had ended had
passed.

Result
======

The sign-off command ended in SIGNOFF PASS, with 30 checks passed and four
not applicable, and every project check passed.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  crossings    7 of 7 items passed, 130 s
    PASS  antenna      1 of 1 items passed, 174 s
    PASS  placement    3 of 3 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  coverage     4 of 4 items passed, 245 s
    PASS  grid         7 of 7 items passed, 266 s
    PASS  parasitics   3 of 3 items passed, 274 s
    PASS  electrical   19 of 19 items passed, 274 s
    PASS  corners      12 of 12 items passed, 276 s
    PASS  slack        39 of 39 items passed, 277 s
    PASS  macros       7 of 7 items passed, 387 s
    PASS  clocks       16 of 16 items passed, 478 s
    PASS  constrained  19 of 19 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 481 s
    PASS  sdc          21 of 21 items passed, 486 s
    PASS  power        4 of 4 items passed, 598 s
    PASS  routing      6 of 6 items passed, 633 s
    PASS  gatesim      24 of 24 items passed, 634 s
    PASS  ir           2 of 2 items passed, 946 s
    PASS  rtl          7 of 7 items passed, 982 s
    PASS  lvs          10 of 10 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 3366 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd: 30 passed; not applicable: frozen, levels, faults, record

The project checks, with the run time of each:

::

    check-power        PASS   106 s
    check-scan         PASS     3 s
    check-clock-tree   PASS   132 s
    equivalence        PASS    66 s
    check-views        PASS   227 s
    check-reset-x      PASS     1 s
    check-outline      PASS     3 s
    check-tm2          PASS     4 s
    check-gating       PASS     1 s
    check-floorplan    PASS    11 s
    check-slack        PASS     0 s
    check-unit-cells   PASS     1 s
    check-antenna      PASS  1547 s
    signoff-record     PASS  3461 s

The goals held: die area 4,744,264 um2 (at most 4,843,000), standard-cell
power 106.47 mW at full load on the trained table (at most 110.0), eight
samples per cycle, and a symbol latency of 8 cycles with a spread of 0.
The run times asked for by the release: the bench's 16 runs on the RTL took
91 s (the workload run 20,646 cycles, 165.4 us of its 200 us watchdog), the
gate-level simulation of both netlists from four starts 634 s, and the
mutant check 1,099 s from the run's start.

Figures against release 1.2
===========================

The table compares this run with run ``signoff-full4`` of release 1.2, on
the layout of release 1.2 with the reset gain table, and gives the layout
of release 1.2 on the trained table (run ``power-trained-1.2``).

=====================================  ================  ================  ================
Figure                                 Release 1.2,      Release 1.2,      Release 1.3,
                                       reset table       trained table     trained table
=====================================  ================  ================  ================
Setup slack, func, slow                +0.077 ns         same layout       +0.264 ns
Setup slack, shift, slow               +3.532 ns                           +2.896 ns
Hold slack, both modes, fast           +0.089 ns                           +0.054 ns
Clock insertion, slow (clock check)    1.930 to 2.269                      1.979 to 2.396
Clock skew, slow and fast (check)      0.339, 0.113 ns                     0.417, 0.167 ns
Clock skew, sign-off                   0.318 ns                            0.480 ns
Clock-pin slew, typical                76.4 ps                             76.8 ps
Power at full load, typical            164.6 mW          208.0 mW          170.3 mW
Standard-cell power at full load       101.9 mW          144.2 mW          106.5 mW
Clock group at full load               29.4 mW           29.4 mW           19.4 mW
Static drop, VDD and VSS               0.077%, 0.075%    0.085%, 0.088%    0.065%, 0.073%
Placed cells                           111,888                             111,132
Registers                              13,557                              10,125
Utilization                            61.64%                              57.32%
Die area                               4,744,264 um2                       4,744,264 um2
Flops behind clock gates               97.85%                              97.12%
Idle and data power over full load     3.9%, 23.8%       2.7%, 22.5%       3.7%, 21.8%
=====================================  ================  ================  ================

Worst paths
===========

``scripts/report_paths.sh`` read the ten worst paths of each mode again
from the run's database (``build/checks/final/paths/summary.rst``). The
worst setup path of ``func`` is still the register read-back from the gain
table into ``access_read_data``, +0.264 ns. The next nine are the lanes'
new C+6 stage, from an operand register through the four products and
their sum into the rounded sums, +0.446 to +0.488 ns, with 6.8 ns of
cells. In shift, the worst setup path is the read-back from the ring
node's access address, +2.896 ns against a 40 ns period. The worst hold
path of both modes runs from a lane's sample delay into the capture bank's
scan input, +0.054 ns at the fast corner.
