.. ============================================================
.. signoff-eco2-release.rst  Release bars of release 1.6
.. ============================================================

====================
signoff-eco2-release
====================

Setup
=====

The whole sign-off command on ``signoff/elmvale_dpd_eco2.toml`` with
``--release``, in the same clean checkout of commit 61678b7 and on the same
fixed layout as run ``signoff-eco2-full``, right after it, with its own
output folder (``build/signoff/eco2_release``). With ``--release`` nothing
may be open, and the record check compares this run's figures with the
``runs/signoff.csv`` that ``signoff-eco2-full`` wrote. It took 18 minutes,
while ``.ci/run`` (run ``ci-1.6``) ran beside it. This run and
``signoff-eco2-full`` sign off release 1.6.

Result
======

The command ended in SIGNOFF PASS with 32 checks passed and two not
applicable, the frozen check against release 1.5's final layout with the
base layers kept among them, and all 26 recorded figures matched: the die
area of 4,400,051 um2, setup slack of +0.341 ns, hold slack of +0.080 ns and
standard-cell power of 107.75 mW among them.

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    3 of 3 items passed, 63 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  antenna      1 of 1 items passed, 141 s
    PASS  macros       7 of 7 items passed, 165 s
    PASS  crossings    7 of 7 items passed, 199 s
    PASS  coverage     4 of 4 items passed, 264 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  parasitics   3 of 3 items passed, 311 s
    PASS  electrical   19 of 19 items passed, 312 s
    PASS  corners      12 of 12 items passed, 334 s
    PASS  slack        39 of 39 items passed, 335 s
    PASS  gatesim      24 of 24 items passed, 429 s
    PASS  constrained  19 of 19 items passed, 512 s
    PASS  clocks       16 of 16 items passed, 512 s
    PASS  exceptions   3 of 3 items passed, 512 s
    PASS  sdc          21 of 21 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 537 s
    PASS  frozen       5 of 5 items passed, 552 s
    PASS  power        4 of 4 items passed, 618 s
    PASS  routing      6 of 6 items passed, 709 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  rtl          7 of 7 items passed, 1030 s
    PASS  lvs          10 of 10 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1076 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elmvale_dpd_eco2: 32 passed; not applicable: levels, faults

Nothing was left open, so no row of ``signoff/pending`` served.
