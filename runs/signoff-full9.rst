.. ============================================================
.. signoff-full9.rst  Sign-off of release 1.7
.. ============================================================

=============================
Run signoff-full9
=============================

``make signoff`` ran from a clean clone of commit 174247a, release 1.7, with
its build folder under the cache. It built the layout from synthesis, the
start of the frozen check from release 1.4's commit and the spare trial,
then ran the whole sign-off with ``--record`` beside every project check,
three at a time. It ended with every check passed, 56 minutes after the
flow. A first start of the same run failed three of its checks and was
stopped when the machine's disk filled with the build folders of earlier
runs; those folders were removed and the run started again from a fresh
clone, and that run is the one recorded here.

The project checks gave the verdicts below::

    check-power                    PASS    135 s
    check-scan                     PASS      2 s
    check-clock-tree               PASS    129 s
    equivalence                    PASS     70 s
    check-views                    PASS    226 s
    check-reset-x                  PASS      0 s
    check-outline                  PASS      2 s
    check-tm2                      PASS      4 s
    check-gating                   PASS      1 s
    check-floorplan                PASS     18 s
    check-slack                    PASS      1 s
    check-unit-cells               PASS      0 s
    check-outline-cases            PASS      1 s
    check-floorplan-cases          PASS      1 s
    check-spares                   PASS      7 s
    check-spares-cases             PASS     77 s
    check-revision                 PASS      5 s
    check-revision-cases           PASS     41 s
    prove-fold-cases               PASS    119 s
    check-antenna                  PASS   1544 s
    check-final-hash               PASS      0 s
    mutants-count-ready-revision   PASS    893 s
    revision-trial                 PASS    288 s
    metal-fix-cases                PASS     56 s
    spare-trial-check              PASS      7 s
    spare-trial-cases              PASS    125 s
    revision-trial-all             PASS    332 s
    signoff-record                 PASS   3405 s

The sign-off command's verdict lines read::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  placement    3 of 3 items passed, 101 s
    PASS  crossings    7 of 7 items passed, 145 s
    PASS  grid         7 of 7 items passed, 153 s
    PASS  antenna      1 of 1 items passed, 157 s
    PASS  coverage     4 of 4 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  macros       7 of 7 items passed, 258 s
    PASS  parasitics   3 of 3 items passed, 353 s
    PASS  electrical   19 of 19 items passed, 355 s
    PASS  slack        39 of 39 items passed, 358 s
    PASS  corners      12 of 12 items passed, 359 s
    PASS  frozen       4 of 4 items passed, 363 s
    PASS  constrained  19 of 19 items passed, 587 s
    PASS  clocks       16 of 16 items passed, 587 s
    PASS  exceptions   3 of 3 items passed, 588 s
    PASS  sdc          21 of 21 items passed, 588 s
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  power        4 of 4 items passed, 784 s
    PASS  routing      6 of 6 items passed, 787 s
    PASS  lvs          10 of 10 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 1068 s
    PASS  rtl          7 of 7 items passed, 1079 s
    PASS  mutants      2 of 2 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 3314 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: levels, faults, record

``check-final-hash`` found the rebuilt final DEF equal to the committed
hash, 8a733bc83f15ceb05cee685c9edbdff868b1c6b3e5ee6c5a1f6f016a4d61a389, so the
layout is the one that runs ``layout-1.7`` and ``signoff-prerun-1.7`` built.
The figures that the run wrote to ``runs/signoff.csv`` equal those of
``signoff-prerun-1.7``, and specification section 12.5 gives them against
release 1.6's.

The worst ``func`` setup path, +0.168 ns, runs from
``u_gain_table.tap[2].entries[372]`` into ``u_regs.access_read_data[12]``.
Its largest stage is a ``nor4_1`` of the read-back mux that drives 56.8 fF
in 1.855 ns, and the next two paths end at bits 1 and 15 of the same
read-back. A sizing ECO on that mux would gain margin there; none was
needed, so none was made.

Not checked by this run: DRC density rules, glitch power, and the
revision trials' DRC, LVS and sign-off timing (specification section 12.6).
