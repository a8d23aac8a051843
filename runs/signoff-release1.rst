.. ============================================================
.. signoff-release1.rst  Sign-off run with the release bars
.. ============================================================

=================
signoff-release1
=================

Setup
=====

The whole sign-off command with ``--release`` and ``-j 8``, on the same
layout as ``signoff-full2`` (commit 2e86b47), started at commit aca86e6,
with only documents changed while it ran. With ``--release`` nothing may be
open, and the record check compares this run's figures with
``runs/signoff.csv``. It took 27 minutes.

Result
======

The verdict was SIGNOFF PASS, with 31 checks passed and three not
applicable. All 25 recorded figures matched.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  bench        14 of 14 items passed, 109 s
    PASS  structure    6 of 6 items passed, 112 s
    PASS  placement    3 of 3 items passed, 135 s
    PASS  crossings    7 of 7 items passed, 181 s
    PASS  antenna      1 of 1 items passed, 191 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  macros       7 of 7 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 361 s
    PASS  electrical   19 of 19 items passed, 362 s
    PASS  coverage     4 of 4 items passed, 364 s
    PASS  corners      12 of 12 items passed, 366 s
    PASS  slack        39 of 39 items passed, 366 s
    PASS  power        4 of 4 items passed, 694 s
    PASS  clocks       16 of 16 items passed, 721 s
    PASS  constrained  19 of 19 items passed, 721 s
    PASS  exceptions   3 of 3 items passed, 721 s
    PASS  sdc          21 of 21 items passed, 722 s
    PASS  gatesim      20 of 20 items passed, 811 s
    PASS  routing      6 of 6 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 1243 s
    PASS  lvs          10 of 10 items passed, 1261 s
    PASS  ir           2 of 2 items passed, 1270 s
    PASS  mutants      2 of 2 items passed, 1380 s
    PASS  rtl          7 of 7 items passed, 1587 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: frozen, levels, faults

The DRC of a release of over 10,000 cells leaves out the kit's extra rules,
which run ``signoff-full2`` ran and passed. Density was not checked in
either run, and the SRAMs are not checked inside.
