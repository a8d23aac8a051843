.. ============================================================
.. signoff-full7.rst  make signoff of the spare cells' second trial
.. ============================================================

=============
signoff-full7
=============

Setup
=====

``make signoff THREADS=8`` in a fresh clone of commit 713c5da, with an
empty build folder: the second spare trial (run ``spares-1.5``), whose ECO
still repaired setup to 0.02 ns on the flow's extraction. It built the
layout and release 1.4's floorplan for the frozen check, then ran the whole
sign-off command with ``--record`` and ``-j 8`` beside the project's checks,
three jobs at a time. It took 52 minutes after the flow, DRC most of it.
Its figures were written to the clone's own ``runs/signoff.csv`` and are
not the release's.

Result
======

The sign-off command ended in SIGNOFF PASS with 31 checks passed, the
frozen check among them, and every project check passed.

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  crossings    7 of 7 items passed, 142 s
    PASS  bench        16 of 16 items passed, 216 s
    PASS  placement    3 of 3 items passed, 222 s
    PASS  grid         7 of 7 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  antenna      1 of 1 items passed, 300 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  electrical   19 of 19 items passed, 310 s
    PASS  corners      12 of 12 items passed, 311 s
    PASS  slack        39 of 39 items passed, 313 s
    PASS  coverage     4 of 4 items passed, 319 s
    PASS  macros       7 of 7 items passed, 346 s
    PASS  frozen       4 of 4 items passed, 359 s
    PASS  constrained  19 of 19 items passed, 486 s
    PASS  gatesim      24 of 24 items passed, 487 s
    PASS  clocks       16 of 16 items passed, 488 s
    PASS  exceptions   3 of 3 items passed, 489 s
    PASS  sdc          21 of 21 items passed, 494 s
    PASS  power        4 of 4 items passed, 530 s
    PASS  routing      6 of 6 items passed, 637 s
    PASS  ir           2 of 2 items passed, 897 s
    PASS  rtl          7 of 7 items passed, 947 s
    PASS  mutants      2 of 2 items passed, 1013 s
    PASS  lvs          10 of 10 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 3078 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: levels, faults, record

The project checks, with the run time of each:

::

    check-power            PASS    100 s
    check-scan             PASS      2 s
    check-clock-tree       PASS    130 s
    equivalence            PASS     54 s
    check-views            PASS    196 s
    check-reset-x          PASS      0 s
    check-outline          PASS      3 s
    check-tm2              PASS      3 s
    check-gating           PASS      1 s
    check-floorplan        PASS     16 s
    check-slack            PASS      0 s
    check-unit-cells       PASS      0 s
    check-outline-cases    PASS      1 s
    check-floorplan-cases  PASS      1 s
    check-spares           PASS      7 s
    check-spares-cases     PASS     82 s
    check-antenna          PASS   1361 s
    signoff-record         PASS   3168 s

What it decided
===============

Setup held at +0.061 ns at the slow corner, on
``u_capture.u_obs_bank[2].read_held[52]`` to ``u_regs.access_read_data[12]``,
the path that release 1.4 held at +0.228 ns and the flow read at
+0.253 ns. The ECO now repairs setup up to 0.3 ns (review finding E-1, run
``spares-1.5``), and release 1.5 is signed off at that commit by run
``signoff-full8``. The other figures of this run: hold +0.080 ns at the fast
corner, shift setup +3.16 ns, clock-pin slew 81.7 ps, standard-cell power
107.75 mW of 171.55 mW at full load, drop 0.103% on VDD and 0.083% on VSS,
utilization 62.39%, the spare check's worst distances 184.1, 84.9 and
78.2 um, and the frozen check's ports, pins, pin order and outline without
a change.
