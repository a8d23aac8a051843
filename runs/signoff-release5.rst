.. ============================================================
.. signoff-release5.rst  Release bars of release 1.4
.. ============================================================

================
signoff-release5
================

Setup
=====

The whole sign-off command with ``--release`` and ``-j 8``, in the same
clean checkout of commit bebce5d and on the same layout as run
``signoff-full6``, right after it, with its own output folder
(``build/signoff/release``). With ``--release`` nothing may be open, and the
record check compares this run's figures with the ``runs/signoff.csv`` that
``signoff-full6`` wrote. It took 17 minutes. This run and
``signoff-full6`` sign off release 1.4.

Result
======

The command ended in SIGNOFF PASS with 31 checks passed and three not
applicable, and all 26 recorded figures matched, among them the die area
of 4,400,051 um2, utilization's cell and core areas and standard-cell
power of 106.12 mW.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  crossings    7 of 7 items passed, 117 s
    PASS  antenna      1 of 1 items passed, 166 s
    PASS  placement    3 of 3 items passed, 166 s
    PASS  bench        16 of 16 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  electrical   19 of 19 items passed, 220 s
    PASS  corners      12 of 12 items passed, 221 s
    PASS  slack        39 of 39 items passed, 222 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  coverage     4 of 4 items passed, 306 s
    PASS  macros       7 of 7 items passed, 327 s
    PASS  clocks       16 of 16 items passed, 406 s
    PASS  constrained  19 of 19 items passed, 407 s
    PASS  exceptions   3 of 3 items passed, 408 s
    PASS  sdc          21 of 21 items passed, 410 s
    PASS  power        4 of 4 items passed, 510 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  gatesim      24 of 24 items passed, 761 s
    PASS  lvs          10 of 10 items passed, 832 s
    PASS  drc          3 of 3 items passed, 843 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 983 s
    PASS  rtl          7 of 7 items passed, 1018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: frozen, levels, faults

As with release 1.3, a release run of over 10,000 cells leaves out the
kit's extra DRC rules, which the ``signoff-full6`` run ran and passed, and
neither run checks density.
