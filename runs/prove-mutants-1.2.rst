.. ============================================================
.. prove-mutants-1.2.rst  Proofs of the surviving mutants on the 1.2 RTL
.. ============================================================

=================
prove-mutants-1.2
=================

Setup
=====

``make prove-mutants`` in a clone of commit 79ef49b, whose RTL is that of
release 1.2. The sign-off command's mutant check of this RTL (run by
``signoff run --only lock,design,bench,mutants,coverage``) leaves three
mutants that the bench does not catch, numbered 93, 99 and 108 there. They
are the mutations that ``tests/mutants/patches`` holds as 93, 98 and 107
from the 1.0 numbering: the update engine's ``fetch_out`` condition
inverted, ``product_held`` stuck at 1 in the product gate's enable of lane
0, tap 1, and ``carry_nonzero`` of lane 0, tap 1 never reset. The patches
applied to the 1.2 RTL as they stand.

Result
======

Each miter was proven equal to the unchanged RTL.

======  ============  ======  ======
Patch   Module        Result  Time s
======  ============  ======  ======
93      dpd_update    PASS         4
98      dpd_lane      PASS         1
107     dpd_lane      PASS       734
======  ============  ======  ======

The proofs hold under the assumptions that ``tests/mutants/README.rst``
gives, mutant 93 with ``test_enable`` low.
