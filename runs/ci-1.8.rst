.. ============================================================
.. ci-1.8.rst  Continuous integration of release 1.8
.. ============================================================

==========
Run ci-1.8
==========

``.ci/run`` ran in a fresh clone of commit c056e07, which holds release
1.8's layout sources (those of 9f679b4) with its documents, with an empty
environment but ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``PYTHON_EXE``, and its build folder under the cache. For its first ten
minutes the release run ``signoff-release8`` ran beside it. ``make ci`` ran
its 27 jobs in three lanes and passed in 20 minutes, against 40 minutes for
release 1.7's sequential CI (run ``ci-1.7``)::

    check-activity                 PASS      1 s
    check-final-hash               PASS      0 s
    check-floorplan                PASS     23 s
    check-floorplan-cases          PASS      1 s
    check-model-cases              PASS     10 s
    check-outline                  PASS      4 s
    check-outline-cases            PASS      1 s
    check-revision                 PASS      5 s
    check-revision-cases           PASS     37 s
    check-scan                     PASS      2 s
    check-slack                    PASS      0 s
    check-spares                   PASS      8 s
    check-spares-cases             PASS    116 s
    check-unit-cells               PASS      2 s
    check-unit-cells-cases         PASS      7 s
    ci-layout                      PASS    411 s
    ci-rtl                         PASS    545 s
    early                          PASS     77 s
    equivalence                    PASS     89 s
    final                          PASS    509 s
    frozen-start                   PASS     35 s
    metal-fix-cases                PASS     60 s
    mutants-count-ready-revision   PASS    933 s
    prove-fold-cases               PASS    138 s
    spare-trial                    PASS     79 s
    spare-trial-cases              PASS    172 s
    spare-trial-check              PASS    170 s

    make ci: 20 min, 27 jobs
    ci: 27 passed, 0 failed, 0 skipped

The flow ran at eight threads in 509 s and rebuilt the final DEF to the
committed hash, byte for byte (``6_final.def: OK``). The mutants took the
longest side job, 933 s. The CI does not run the timed power check, which
``make signoff`` runs.

A second ``.ci/run``, in a fresh clone of 99848eb, whose spare trial also
runs the sign-off command's frozen check, passed its 27 jobs in 19 minutes
and rebuilt the final DEF to the committed hash again. Its spare trial
passed the frozen check and printed one added cell, as in run
``signoff-full10``.
