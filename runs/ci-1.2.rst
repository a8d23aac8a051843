.. ============================================================
.. ci-1.2.rst  make ci of release 1.2 from a fresh checkout
.. ============================================================

======
ci-1.2
======

Setup
=====

``.ci/run`` in a fresh clone of commit b6d12bd, whose layout sources are
those of commit ed44dd2, with an empty build folder and an empty ``HOME``,
while the sign-off run ``signoff-full4`` was in its DRC on the same
machine.

Result
======

It passed in 20 minutes. The sign-off command passed the lock, design,
bench (sixteen items), coverage and mutants, and the early checks on the
placed DEF. The floorplan check passed every item and rejected each
damaged copy, the scan shift passed all 16 chains, the slack check found
no negative slack, and the equivalence checker proved the final netlist
equal to the RTL with ``scan_en`` low. The sign-off command then passed
its rebuilt, placement, grid, macro, antenna, slack, routing, exception,
constraint and SDC checks on the layout.

The final DEF is byte for byte that of run ``signoff-full4`` (sha256
136c8919...).
