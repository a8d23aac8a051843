.. ============================================================
.. ci-1.7.rst  make ci of release 1.7 from fresh clones
.. ============================================================

======
ci-1.7
======

Setup
=====

``.ci/run`` ran in fresh clones with empty build folders and the script's
own empty ``HOME``, while run ``signoff-release7`` ran on the same machine
for the first one and with nothing else running for the second.

Result
======

The first run, at commit 58059a2 (release 1.7's sources with the
README and records after it), failed after 23 minutes at
``check-unit-cells-cases``. The committed table of cells by unit was
still release 1.5's. The folded RTL's units lie within -2.5% and +1.9% of
it, so the unit check passed, but the case that raises one unit of the
table by 6% then stayed within 5% of the netlist and passed too::

    one unit 6% more         PASSES  check_unit_cells: PASS, every unit within 5% of the table
    run_cases: FAIL

Every step before it had passed: the sign-off command's lock, design,
bench, mutants and coverage, the model's case folders, the fold proof's
eight cases, the 29 mutants and the flow, whose final DEF has the
committed hash (``6_final.def: OK``, checked by hand in that clone).
Commit 0bed20b writes the table again from the folded RTL's synthesis, as
an intended change asks.

The second run, at commit 0bed20b, passed in 40 minutes (2,389 s):

- the sign-off command's lock, design, bench, mutants and coverage;
- ``check-model-cases``: the model writes the 13 bench case entries byte
  for byte;
- ``prove-fold-cases``: 8 of 8 as expected;
- ``mutants-count-ready-revision``: 29 of 29 killed, 27 by the bench and 2
  by the fold proof;
- the flow to the final layout, and ``check-final-hash``::

      6_final.def: OK

- the unit check and its eight cases, the early checks, the floorplan,
  outline and scan checks with their cases, the spare check and its
  cases, the revision pair check and its eight cases, the planner's 17
  cases, the spare trial with its spare check and 15 cases, the slack
  check and the equivalence proof;
- release 1.4's floorplan rebuilt from its commit, and the sign-off
  command's layout checks, 11 of 11 passed (rebuilt, placement, grid,
  macros, antenna, frozen, slack, exceptions, constrained, sdc, routing).

The layout sources of 0bed20b are those of 174247a, so this run rebuilt
release 1.7's signed-off layout byte for byte. The revision trials run in
``make signoff`` and not in CI, since each takes five minutes with a
sign-off frozen check. CI now takes 40 minutes, against release 1.6's 28
to 32, most of the increase the 29 mutants (15 minutes on three jobs).
