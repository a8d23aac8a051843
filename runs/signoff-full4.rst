.. ============================================================
.. signoff-full4.rst  make signoff of release 1.2 from a clean checkout
.. ============================================================

=============
signoff-full4
=============

Setup
=====

``make signoff THREADS=8`` in a fresh clone of commit ed44dd2, with an
empty build folder. It built synthesis through the ECO stage to the final
GDS, then ran the whole sign-off command with ``--record`` and ``-j 8``
beside the project's checks, three jobs at a time. It took 72 minutes, 68
of them after the flow, and DRC was most of that.

A first run of commit 856a689 was stopped after 20 minutes: its views
check had failed on the worst fast-corner setup path, an output timed from
the reference pin, which the router's session and static timing judge
49.5 ps apart. Commit ed44dd2 times the check's reference in static timing,
as the views are read, and changes nothing that builds the layout.

Result
======

The sign-off command ended in SIGNOFF PASS, with 30 checks passed and four
not applicable, and every project check passed.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  crossings    7 of 7 items passed, 157 s
    PASS  antenna      1 of 1 items passed, 249 s
    PASS  placement    3 of 3 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  coverage     4 of 4 items passed, 311 s
    PASS  grid         7 of 7 items passed, 316 s
    PASS  electrical   19 of 19 items passed, 427 s
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  corners      12 of 12 items passed, 434 s
    PASS  slack        39 of 39 items passed, 435 s
    PASS  macros       7 of 7 items passed, 513 s
    PASS  power        4 of 4 items passed, 702 s
    PASS  gatesim      24 of 24 items passed, 710 s
    PASS  exceptions   3 of 3 items passed, 762 s
    PASS  clocks       16 of 16 items passed, 763 s
    PASS  constrained  19 of 19 items passed, 763 s
    PASS  sdc          21 of 21 items passed, 764 s
    PASS  routing      6 of 6 items passed, 820 s
    PASS  ir           2 of 2 items passed, 1118 s
    PASS  lvs          10 of 10 items passed, 1118 s
    PASS  rtl          7 of 7 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 4022 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd: 30 passed; not applicable: frozen, levels, faults, record

The project checks, with the run time of each:

::

    check-power        PASS   113 s
    check-scan         PASS     3 s
    check-clock-tree   PASS   173 s
    equivalence        PASS   100 s
    check-views        PASS   300 s
    check-reset-x      PASS     1 s
    check-outline      PASS     4 s
    check-tm2          PASS     4 s
    check-gating       PASS     1 s
    check-floorplan    PASS    14 s
    check-slack        PASS     0 s
    check-antenna      PASS  1850 s
    signoff-record     PASS  4129 s

The goals held: die area 4,744,264 um2 (at most 4,843,000), standard-cell
power 101.87 mW at full load (at most 110.0), eight samples per cycle, and
a symbol latency of 8 cycles with a spread of 0.

Figures against release 1.1
===========================

The table compares this run with run ``signoff-eco1-full`` of release 1.1.

=====================================  ================  ================
Figure                                 Release 1.1       Release 1.2
=====================================  ================  ================
Setup slack, func, slow                +0.174 ns         +0.077 ns
Setup slack, shift, slow               +0.602 ns         +3.532 ns
Hold slack, both modes, fast           +0.067 ns         +0.089 ns
Clock insertion, slow (clock check)    1.749 to 2.177    1.930 to 2.269
Clock skew, slow and fast (check)      0.428, 0.210 ns   0.339, 0.113 ns
Clock-pin slew, typical                45.6 ps           76.4 ps
Power at full load, typical            192.0 mW          164.6 mW
Standard-cell power at full load       129.3 mW          101.9 mW
Clock group at full load               56.6 mW           29.4 mW
Static drop, worst rail                0.139%            0.077%
Placed cells                           113,370           111,888
Utilization                            62.28%            61.64%
Die area                               4,842,183 um2     4,744,264 um2
Flops behind clock gates               98.02%            97.85%
Idle and data power over full load     3.5%, 23.7%       3.9%, 23.8%
=====================================  ================  ================

Worst paths
===========

``scripts/report_paths.sh`` read the ten worst paths of each mode again
from the run's database (``build/checks/final/paths/summary.rst``). As in
releases 1.0 and 1.1, the worst setup paths of ``func`` run from the gain
table through the register read-back multiplexer to
``access_read_data``; the update engine's table address into its working
entries follows. In release 1.1 the worst was the read-back into
``access_read_data[3]`` with +0.174 ns.

====  ======================================  ==================================  ========
Rank  Startpoint                              Endpoint                            Slack
====  ======================================  ==================================  ========
1     ``u_gain_table.tap[3].entries[294]``    ``access_read_data[6]``             +0.077
2     ``u_gain_table.tap[1].entries[197]``    ``access_read_data[5]``             +0.126
3     ``u_gain_table.tap[1].entries[16]``     ``access_read_data[16]``            +0.321
4     ``u_update.table_address[4]``           ``u_w_entry[50].value[14]``         +0.342
====  ======================================  ==================================  ========

The worst hold path of both modes runs from the port ``ring_in_data[0]`` to
the ring node's first stage, +0.089 ns at the fast corner. In shift, the
worst setup path is the read-back from the ring node's access address,
+3.532 ns against a 40 ns period.
