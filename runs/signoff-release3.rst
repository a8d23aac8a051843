.. ============================================================
.. signoff-release3.rst  Release bars of release 1.2
.. ============================================================

================
signoff-release3
================

Setup
=====

The whole sign-off command with ``--release`` and ``-j 8``, in the same
clean checkout of commit ed44dd2 and on the same layout as run
``signoff-full4``, right after it, with its own output folder. With
``--release`` nothing may be open, and the record check compares this
run's figures with the ``runs/signoff.csv`` that ``signoff-full4`` wrote.
It took 22 minutes. This run and ``signoff-full4`` sign off release 1.2.

Result
======

The command ended in SIGNOFF PASS with 31 checks passed and three not
applicable, and all 26 recorded figures matched.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  crossings    7 of 7 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  placement    3 of 3 items passed, 268 s
    PASS  grid         7 of 7 items passed, 299 s
    PASS  coverage     4 of 4 items passed, 365 s
    PASS  parasitics   3 of 3 items passed, 370 s
    PASS  electrical   19 of 19 items passed, 371 s
    PASS  slack        39 of 39 items passed, 382 s
    PASS  corners      12 of 12 items passed, 383 s
    PASS  macros       7 of 7 items passed, 385 s
    PASS  clocks       16 of 16 items passed, 666 s
    PASS  constrained  19 of 19 items passed, 666 s
    PASS  exceptions   3 of 3 items passed, 666 s
    PASS  sdc          21 of 21 items passed, 666 s
    PASS  power        4 of 4 items passed, 794 s
    PASS  routing      6 of 6 items passed, 819 s
    PASS  gatesim      24 of 24 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1192 s
    PASS  ir           2 of 2 items passed, 1194 s
    PASS  rtl          7 of 7 items passed, 1236 s
    PASS  lvs          10 of 10 items passed, 1326 s
    PASS  mutants      2 of 2 items passed, 1338 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: frozen, levels, faults
