.. ============================================================
.. ci-1.5.rst  make ci of release 1.5 from a fresh checkout
.. ============================================================

======
ci-1.5
======

Setup
=====

``.ci/run`` in a fresh clone of commit 6cbf375, whose layout sources are
those of commit 2606e24, with an empty build folder, after runs
``signoff-full8`` and ``signoff-release6`` had ended. The script makes its
own empty ``HOME``.

Result
======

It passed in 15 minutes. The sign-off command passed the lock, design,
bench (sixteen items), coverage and mutants. The flow built the layout,
the unit cell-count check passed every unit within 5% of the table and its
cases each failed as they must. The early checks on the placed DEF passed.
The floorplan check passed every item and rejected each of its nine
damaged copies. The floorplan script's four cases and the outline check's
eight cases gave their expected verdicts, and the outline check passed the
layout at 62.39%. The scan shift passed all 16 chains, the spare check
passed and its ten cases gave their expected verdicts, the slack check
found no negative slack, and the equivalence checker proved the final
netlist equal to the RTL with ``scan_en`` low. ``make frozen-start``
rebuilt release 1.4's floorplan from commit bebce5d, and the sign-off
command then passed its rebuilt, placement, grid, macro, antenna, frozen,
slack, constraint, exception, SDC and routing checks on the layout.

The final DEF is byte for byte that of run ``signoff-full8`` (sha256
0947bb80...).
