.. ============================================================
.. signoff-release6.rst  Release bars of release 1.5
.. ============================================================

================
signoff-release6
================

Setup
=====

The whole sign-off command with ``--release`` and ``-j 8``, in the same
clean checkout of commit 2606e24 and on the same layout as run
``signoff-full8``, right after it, with its own output folder
(``build/signoff/release``). With ``--release`` nothing may be open, and the
record check compares this run's figures with the ``runs/signoff.csv`` that
``signoff-full8`` wrote. It took 16 minutes. This run and
``signoff-full8`` sign off release 1.5.

Result
======

The command ended in SIGNOFF PASS with 32 checks passed and two not
applicable, the frozen check against release 1.4's floorplan among them,
and all 26 recorded figures matched, among them the die area of
4,400,051 um2, setup slack of +0.341 ns, hold slack of +0.080 ns and
standard-cell power of 107.75 mW.

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  bench        16 of 16 items passed, 76 s
    PASS  placement    3 of 3 items passed, 116 s
    PASS  crossings    7 of 7 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  macros       7 of 7 items passed, 252 s
    PASS  coverage     4 of 4 items passed, 266 s
    PASS  parasitics   3 of 3 items passed, 292 s
    PASS  electrical   19 of 19 items passed, 293 s
    PASS  corners      12 of 12 items passed, 294 s
    PASS  slack        39 of 39 items passed, 295 s
    PASS  frozen       4 of 4 items passed, 362 s
    PASS  power        4 of 4 items passed, 466 s
    PASS  clocks       16 of 16 items passed, 496 s
    PASS  constrained  19 of 19 items passed, 496 s
    PASS  exceptions   3 of 3 items passed, 497 s
    PASS  sdc          21 of 21 items passed, 497 s
    PASS  routing      6 of 6 items passed, 616 s
    PASS  gatesim      24 of 24 items passed, 629 s
    PASS  ir           2 of 2 items passed, 792 s
    PASS  drc          3 of 3 items passed, 885 s
    PASS  lvs          10 of 10 items passed, 902 s
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  rtl          7 of 7 items passed, 984 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 32 passed; not applicable: levels, faults
