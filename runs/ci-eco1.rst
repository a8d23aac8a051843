.. ============================================================
.. ci-eco1.rst  make ci from a fresh checkout with ECO 1
.. ============================================================

=======
ci-eco1
=======

``.ci/run`` in a fresh clone of commit af78b52, with an empty build folder
and an empty ``HOME``, while the ``--release`` run of the ECO configuration
ran on the same machine. It passed in 1,610 s (27 minutes).

The run added three steps to those of release 1.0: the sign-off command's
lock, design, bench, mutant and coverage checks of the patched copy
(``build/signoff/ci_eco1_rtl``), the ECO 1 layout stage, and the slack and
equivalence checks of the ECO layout. An earlier run at commit 1153d95,
with the first of these only, took 1,386 s (23 minutes).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  coverage     4 of 4 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 255 s
    SIGNOFF PARTIAL elmvale_dpd_eco1 (not signed off): 5 passed

Both layouts came out byte for byte those of run ``signoff-eco1-full``:
the 1.0 final DEF and the ECO's final DEF have the same hashes. The ECO
stage read setup +0.273 ns and hold +0.083 ns in the flow's own timing,
and the equivalence checker proved the ECO netlist equal to the patched RTL.

The sign-off command's layout checks of the ECO were not run in CI; they
run in ``make signoff-eco1``.
