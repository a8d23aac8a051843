.. ============================================================
.. ci-1.3.rst  make ci of release 1.3 from a fresh checkout
.. ============================================================

======
ci-1.3
======

Setup
=====

``.ci/run`` in a fresh clone of commit 741b81e, whose layout sources are
those of commit 65aa7b5, with an empty build folder and an empty ``HOME``,
after runs ``signoff-full5`` and ``signoff-release4`` had ended.

Result
======

It passed in 14 minutes. The sign-off command passed the lock, design,
bench (sixteen items), coverage and mutants. The flow built the layout,
the unit cell-count check passed every unit within 5% of the table, and
its eight cases each failed as they must while the committed table passed.
The early checks on the placed DEF passed, the floorplan check passed
every item and rejected each damaged copy, the scan shift passed all 16
chains, the slack check found no negative slack, and the equivalence
checker proved the final netlist equal to the RTL with ``scan_en`` low.
The sign-off command then passed its rebuilt, placement, grid, macro,
antenna, slack, routing, exception, constraint and SDC checks on the
layout.

The final DEF is byte for byte that of run ``signoff-full5`` (sha256
6a4b73d7...).
