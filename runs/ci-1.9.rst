.. ============================================================
.. ci-1.9.rst  Continuous integration of release 1.9
.. ============================================================

==========
Run ci-1.9
==========

``.ci/run`` ran in a fresh clone of commit 3bbd7e4, release 1.9, with an
empty environment but ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``PYTHON_EXE``, and its build folder under the cache. The sign-off run
``signoff-full11`` of the same commit ran beside it for its whole length,
so the machine was shared. ``make ci`` ran its 26 jobs in three lanes and
passed in 30 minutes::

    bench-taps2                    PASS     95 s
    check-activity                 PASS      2 s
    check-final-hash               PASS      0 s
    check-floorplan-cases          PASS      1 s
    check-model-cases              PASS      9 s
    check-outline                  PASS      4 s
    check-outline-cases            PASS      1 s
    check-revision                 PASS      8 s
    check-revision-cases           PASS     70 s
    check-scan                     PASS      3 s
    check-slack                    PASS      0 s
    check-spares                   PASS     11 s
    check-spares-cases             PASS    190 s
    check-unit-cells               PASS      1 s
    check-unit-cells-cases         PASS      7 s
    ci-layout                      PASS    689 s
    ci-rtl                         PASS    706 s
    early                          PASS    100 s
    equivalence                    PASS    122 s
    final                          PASS    443 s
    frozen-start                   PASS     43 s
    metal-fix-cases                PASS    118 s
    spare-trial                    PASS    133 s
    spare-trial-cases              PASS    271 s
    spare-trial-check              PASS    533 s

    make ci: 30 min, 26 jobs
    ci: 26 passed, 0 failed, 0 skipped

The flow ran at eight threads in 443 s and rebuilt the final DEF to the
committed hash, byte for byte (``6_final.def: OK``). The bench's W-read
run at TAPS = 2 built without optimization and passed in 95 s. The fold
proof and the ``count_ready`` and revision mutants, which hold for
release 1.8's RTL alone, are no longer CI jobs. The sign-off command's
RTL checks (``ci-rtl``) took the longest side job, 706 s, with the
mutants among them; the spare trial's frozen check passed and printed one
added cell, as in release 1.8. The CI does not run the timed power check,
which ``make signoff`` runs.
