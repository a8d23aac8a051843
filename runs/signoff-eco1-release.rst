.. ============================================================
.. signoff-eco1-release.rst  Release 1.1 run with the release bars
.. ============================================================

====================
signoff-eco1-release
====================

Setup
=====

The whole sign-off command on ``signoff/elmvale_dpd_eco1.toml`` with
``--release`` and ``-j 8``, in the same clean checkout of commit 834095e
and on the same layout as run ``signoff-eco1-full``, right after it, with
its own output folder. With ``--release`` nothing may be open, and the
record check compares this run's figures with the rows of
``elmvale_dpd_eco1`` that ``signoff-eco1-full`` wrote into
``runs/signoff.csv``. It took 20 minutes. This run and
``signoff-eco1-full`` sign off release 1.1.

Result
======

The verdict was SIGNOFF PASS, with 32 checks passed and two not
applicable. All 25 recorded figures matched, and the frozen check and the
goals on the ECO's figures passed again.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  grid         7 of 7 items passed, 155 s
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  crossings    7 of 7 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  macros       7 of 7 items passed, 340 s
    PASS  coverage     4 of 4 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  electrical   19 of 19 items passed, 413 s
    PASS  corners      12 of 12 items passed, 420 s
    PASS  slack        39 of 39 items passed, 420 s
    PASS  frozen       7 of 7 items passed, 568 s
    PASS  clocks       16 of 16 items passed, 633 s
    PASS  constrained  19 of 19 items passed, 633 s
    PASS  exceptions   3 of 3 items passed, 633 s
    PASS  sdc          21 of 21 items passed, 634 s
    PASS  power        4 of 4 items passed, 734 s
    PASS  routing      6 of 6 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 770 s
    PASS  lvs          10 of 10 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1063 s
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  rtl          7 of 7 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1184 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS elmvale_dpd_eco1: 32 passed; not applicable: levels, faults
