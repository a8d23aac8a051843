.. ============================================================
.. ci-1.4.rst  make ci of release 1.4 from a fresh checkout
.. ============================================================

======
ci-1.4
======

Setup
=====

``.ci/run`` in a fresh clone of commit e3588cd, whose layout sources are
those of commit bebce5d, with an empty build folder, after runs
``signoff-full6`` and ``signoff-release5`` had ended. The script makes its
own empty ``HOME``.

Result
======

It passed in 16 minutes. The sign-off command passed the lock, design,
bench (sixteen items), coverage and mutants. The flow built the layout,
the unit cell-count check passed every unit within 5% of the table and its
eight cases each failed as they must. The early checks on the placed DEF
passed. The floorplan check passed every item and rejected each of its
nine damaged copies. The floorplan script's four cases and the outline
check's eight cases gave their expected verdicts, and the outline check
passed the layout at 61.79%. The scan shift passed all 16 chains, the slack
check found no negative slack, and the equivalence checker proved the final
netlist equal to the RTL with ``scan_en`` low. The sign-off command then
passed its rebuilt, placement, grid, macro, antenna, slack, routing,
exception, constraint and SDC checks on the layout.

The final DEF is byte for byte that of run ``signoff-full6`` (sha256
c548aad8...).
