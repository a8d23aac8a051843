.. ============================================================
.. signoff-release2.rst  Release 1.0 run with the release bars
.. ============================================================

================
signoff-release2
================

Setup
=====

The whole sign-off command with ``--release`` and ``-j 8``, in the same
clean checkout of commit d397ccc and on the same layout as run
``signoff-full3``, right after it, with its own output folder. With
``--release`` nothing may be open, and the record check compares this
run's figures with the ``runs/signoff.csv`` that ``signoff-full3`` wrote.
It took 26 minutes. This run and ``signoff-full3`` sign off release 1.0.

Result
======

The verdict was SIGNOFF PASS, with 31 checks passed and three not
applicable. All 25 recorded figures matched, the outline goal among the
goals.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  bench        14 of 14 items passed, 59 s
    PASS  placement    3 of 3 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  crossings    7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  parasitics   3 of 3 items passed, 272 s
    PASS  electrical   19 of 19 items passed, 273 s
    PASS  corners      12 of 12 items passed, 279 s
    PASS  slack        39 of 39 items passed, 280 s
    PASS  macros       7 of 7 items passed, 313 s
    PASS  coverage     4 of 4 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 536 s
    PASS  constrained  19 of 19 items passed, 537 s
    PASS  clocks       16 of 16 items passed, 538 s
    PASS  sdc          21 of 21 items passed, 547 s
    PASS  routing      6 of 6 items passed, 883 s
    PASS  gatesim      20 of 20 items passed, 958 s
    PASS  power        4 of 4 items passed, 1170 s
    PASS  lvs          10 of 10 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1379 s
    PASS  rtl          7 of 7 items passed, 1521 s
    PASS  ir           2 of 2 items passed, 1548 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: frozen, levels, faults

Project checks
==============

The project checks ran in ``make signoff`` of run ``signoff-full3`` on the
same layout and all passed (record ``signoff-full3``). The hand-off views
of release 1.0 were built there by ``make views`` from that layout and read
back by ``make check-views``, which timed every mode and corner within
0.6 ps of the layout's own slack.

=====================  =================================================
Check                  Result
=====================  =================================================
Strict antenna         No gate over the allowance, 33 minutes
Power ratios           Idle 3.4%, data 23.7% of full load
Clock tree             Insertion 1.855 to 2.102 ns slow, 0.779 to
                       0.879 ns fast, skew 0.247 and 0.100 ns
Scan shift             16 chains, 244 to 884 flops
Equivalence            Final netlist equal to the RTL, ``scan_en`` low
Views                  Pin edges, supply layers, timing and GDS outline
Four-state reset       No control output unknown after reset
Outline                62.11%, die aspect 1.4000
TopMetal2 spacing      No shape on TopMetal2
Clock gating           98.01% of flops behind gates
Floorplan              Outline, macros, pin sides, supply, regions, scan
                       chains and placed slack
Slack                  No negative slack in the final timing
=====================  =================================================
