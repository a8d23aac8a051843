.. ============================================================
.. signoff-release4.rst  Release bars of release 1.3
.. ============================================================

================
signoff-release4
================

Setup
=====

The whole sign-off command with ``--release`` and ``-j 8``, in the same
clean checkout of commit 65aa7b5 and on the same layout as run
``signoff-full5``, right after it, with its own output folder. With
``--release`` nothing may be open, and the record check compares this
run's figures with the ``runs/signoff.csv`` that ``signoff-full5`` wrote.
It took 18 minutes. This run and ``signoff-full5`` sign off release 1.3.

Result
======

The command ended in SIGNOFF PASS with 31 checks passed and three not
applicable, and all 26 recorded figures matched, standard-cell power
106.47 mW among them.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  crossings    7 of 7 items passed, 132 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  coverage     4 of 4 items passed, 149 s
    PASS  antenna      1 of 1 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  macros       7 of 7 items passed, 264 s
    PASS  parasitics   3 of 3 items passed, 277 s
    PASS  electrical   19 of 19 items passed, 277 s
    PASS  slack        39 of 39 items passed, 280 s
    PASS  corners      12 of 12 items passed, 280 s
    PASS  power        4 of 4 items passed, 596 s
    PASS  constrained  19 of 19 items passed, 603 s
    PASS  clocks       16 of 16 items passed, 603 s
    PASS  exceptions   3 of 3 items passed, 603 s
    PASS  sdc          21 of 21 items passed, 604 s
    PASS  routing      6 of 6 items passed, 611 s
    PASS  gatesim      24 of 24 items passed, 665 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 1013 s
    PASS  lvs          10 of 10 items passed, 1033 s
    PASS  drc          3 of 3 items passed, 1034 s
    PASS  mutants      2 of 2 items passed, 1062 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: frozen, levels, faults

The mutant check left two mutants alive, numbered 93 and 107 as in run
``signoff-full5``; run ``prove-1.3`` proves both equal to the RTL.
