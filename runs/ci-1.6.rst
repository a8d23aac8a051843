.. ============================================================
.. ci-1.6.rst  make ci of release 1.6 from a fresh checkout
.. ============================================================

======
ci-1.6
======

Setup
=====

``.ci/run`` in a fresh clone of commit 61678b7, with an empty build folder
and the script's own empty ``HOME``, after run ``signoff-eco2-full`` had
ended and while run ``signoff-eco2-release`` ran on the same machine.

Result
======

It passed in 32 minutes (release 1.5's run ``ci-1.5``: 15 minutes). The
steps of release 1.5 passed as before: the sign-off command's lock, design,
bench, coverage and mutants, the flow to the final layout, the unit
cell-count check and its cases, the early checks, the floorplan check and
its cases, the floorplan script's and outline check's cases, the outline
check, the scan shift, the spare check and its ten cases, the slack check,
the equivalence proof, release 1.4's floorplan rebuilt from its commit,
and the sign-off command's layout checks on release 1.5.

The steps that release 1.6 adds passed:

- ``make eco2-src``: the patched model wrote the 13 bench case entries byte
  for byte, and the sign-off command passed the lock, design, bench
  (sixteen items) and coverage of the patched copy.
- ``make eco2-plan-cases``: six verdicts as expected.
- ``make eco2``: release 1.5's final DEF and the kit's files matched their
  committed hashes, and the fix was made.
- The spare check with the fix record and its fifteen cases, the slack
  check, and the equivalence proof of the fixed netlist against the
  patched RTL (``EQUIVALENT (exit 0)``).
- The sign-off command's rebuilt, placement, grid, macro, antenna, slack,
  frozen, constraint, exception, SDC and routing checks on the fix's
  configuration.

::

    6_final.def: OK
    eco2-src: the patched model writes the 13 bench case entries byte for byte
    436669594656811ae41b36e0171d17c129af9b010648c2341c3a6d6d0667038c  6_final.def
    run_cases: PASS, all 15 verdicts as expected
    PASS  frozen       5 of 5 items passed, 156 s
    PASS  routing      6 of 6 items passed, 380 s

The fixed DEF is byte for byte that of run ``signoff-eco2-full`` (sha256
43666959...), and the rebuilt release 1.5 that of ``signoff-full8`` (sha256
0947bb80...). The run took 32 minutes against the 30 that CI aims at, with
the patched copy's mutants left to ``make signoff``.

A second ``.ci/run`` in a fresh clone of commit b1de0f4, whose fix stage
takes its base-layer snapshot before the edit list runs (design review,
Q-2), passed in 28 minutes with nothing else running, and wrote the same
fixed DEF (sha256 43666959...) and the same rebuilt release 1.5 (sha256
0947bb80...).
