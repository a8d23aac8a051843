.. ============================================================
.. signoff-eco1-full.rst  make signoff-eco1 from a clean checkout
.. ============================================================

=================
signoff-eco1-full
=================

Setup
=====

``make signoff-eco1`` on eight threads in a fresh clone of commit 834095e,
with an empty build folder. It rebuilt the release 1.0 layout (its final
DEF equal byte for byte to that of the 1.0 release runs), applied the
patches of ``eco/`` to a copy, ran the ECO stage on the routed 1.0
database, and then ran the whole sign-off command on
``signoff/elmvale_dpd_eco1.toml`` with ``--record`` and ``-j 8`` beside the
twelve project checks on the ECO layout, three jobs at a time. It took 72
minutes in all, 67 of them after the flow, and DRC was most of that. The
layout is the one of run ``eco1-layout``, whose DEF it equals.

Result
======

The sign-off command ended in SIGNOFF PASS, with 31 checks passed and
three not applicable, and every project check passed.

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  placement    3 of 3 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 156 s
    PASS  crossings    7 of 7 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  grid         7 of 7 items passed, 254 s
    PASS  macros       7 of 7 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 347 s
    PASS  electrical   19 of 19 items passed, 348 s
    PASS  corners      12 of 12 items passed, 357 s
    PASS  slack        39 of 39 items passed, 358 s
    PASS  coverage     4 of 4 items passed, 536 s
    PASS  frozen       7 of 7 items passed, 550 s
    PASS  clocks       16 of 16 items passed, 648 s
    PASS  exceptions   3 of 3 items passed, 650 s
    PASS  constrained  19 of 19 items passed, 652 s
    PASS  sdc          21 of 21 items passed, 656 s
    PASS  power        4 of 4 items passed, 662 s
    PASS  gatesim      24 of 24 items passed, 670 s
    PASS  routing      6 of 6 items passed, 841 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  lvs          10 of 10 items passed, 1158 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  rtl          7 of 7 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 3912 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd_eco1: 31 passed; not applicable: levels, faults, record

The project checks, with the run time of each:

::

    eco1-check-power   PASS   118 s
    eco1-check-check-scan PASS     3 s
    eco1-check-check-clock-tree PASS   158 s
    eco1-check-equivalence PASS   322 s
    eco1-check-check-views PASS    88 s
    eco1-check-reset-x PASS     0 s
    eco1-check-check-outline PASS     3 s
    eco1-check-check-tm2 PASS     3 s
    eco1-check-check-gating PASS     1 s
    eco1-check-floorplan PASS    18 s
    eco1-check-check-slack PASS     0 s
    eco1-check-check-antenna PASS  1728 s
    signoff-eco1-record PASS  4031 s

The frozen check found no change to the ports, pins, pin order, outline,
placement or clock tree of release 1.0 beyond the ECO's own cells and the
three 1.0 cells that its ``[frozen]`` table names, and every name there
matched a change. The goals on the ECO's figures held.

==================  ======  =====
Figure              Value   Bound
==================  ======  =====
``cells_added``     374     765
``cells_removed``   0       0
``cells_resized``   24      61
``cells_moved``     3       61
``nets_rerouted``   746     1020
==================  ======  =====

Figures against release 1.0
===========================

The table compares this run with run ``signoff-full3`` of release 1.0.

=====================================  ================  ================
Figure                                 Release 1.0       Release 1.1
=====================================  ================  ================
Setup slack, func, slow                +0.141 ns         +0.174 ns
Setup slack, shift, slow               +0.716 ns         +0.602 ns
Hold slack, both modes, fast           +0.079 ns         +0.067 ns
Clock insertion, slow (clock check)    1.855 to 2.102    1.749 to 2.177
Clock skew, slow and fast              0.247, 0.100 ns   0.428, 0.210 ns
Power at full load, typical            191.7 mW          192.0 mW
Static drop, VDD and VSS               0.139%, 0.108%    0.139%, 0.137%
Placed cells                           112,996           113,370
Utilization                            62.11%            62.28%
Die area                               4,842,183 um2     4,842,183 um2
Flops behind clock gates               98.01%            98.02%
Idle and data power over full load     3.4%, 23.7%       3.5%, 23.7%
=====================================  ================  ================

Worst paths
===========

``scripts/report_paths.sh`` read the ten worst paths of each mode again
from the run's database (``build/checks/eco1/paths/summary.rst``). In
release 1.0 the worst setup path of ``func`` ran from
``u_gain_table.tap[1].entries[263]`` through the read-back multiplexer to
``access_read_data[23]`` with +0.141 ns, and the second from lane 0's
products to its DAC word with +0.308 ns. The ECO's term enters the
read-back at the read-data D pins, and its repair sized the start of that
path up. Now the worst is the read-back into ``access_read_data[3]``.

====  ======================================  ==========================  ========
Rank  Startpoint                              Endpoint                    Slack
====  ======================================  ==========================  ========
1     ``u_update.u_w_entry[25].value[3]``     ``access_read_data[3]``     +0.174
2     ``u_gain_table.tap[1].entries[263]``    ``access_read_data[23]``    +0.320
3     ``u_capture.u_out_bank[2]`` SRAM        ``read_held[6]``            +0.459
====  ======================================  ==========================  ========

Lane 0's DAC word is no longer among the ten worst, which end at +0.466
ns. The worst hold path is a new scan hop, from ``clip_count[16]`` to the
scan input of ``u_lane[3].u_unit.tap[0].delay1_nonzero``, with +0.067 ns:
the counter's flops are clocked 0.12 ns before the lane's.

Notes
=====

The counter's flops, two buffers under their gates, are still the earliest
of the tree, and lane 0's flag, on a copy of a DAC leaf buffer placed
beside it, the latest. That widened the insertion window at both ends and
raised the slow-corner skew from 0.247 to 0.428 ns, inside the 0.6 ns
limit. The sign-off record now holds the ECO configuration's figures under
``elmvale_dpd_eco1`` in ``runs/signoff.csv``.
