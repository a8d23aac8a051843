.. ============================================================
.. prove-1.3.rst  Proofs of the release 1.3 lane and surviving mutants
.. ============================================================

=========
prove-1.3
=========

Setup
=====

In this checkout, on the RTL of commit 5a37912 (the lane of release 1.3):

* ``tests/release_proofs/prove.sh -j 4``: each lane index against the
  release 1.2 lane, and four broken lanes that must fail;
* ``tests/mutants/prove.sh 93 107 observable``: the mutants that the
  sign-off command's mutant check leaves alive on this RTL, numbered 93
  and 107 there as in release 1.2 (the fetch condition of the update
  engine inverted, and the carry flag of lane 0, tap 1 without its reset),
  and the mutant that must fail its proof.

The sign-off command's mutant check of release 1.2 also left mutant 98, a
product gate's enable stuck; release 1.3 has no product gate, and the
mutant check of the new RTL left only 93 and 107.

Result
======

=======================  ======  ======
Proof                    Result  Time s
=======================  ======  ======
Lane 0                   PASS    35
Lane 1                   PASS    32
Lane 2                   PASS    27
Lane 3                   PASS    32
Lane 4                   PASS    34
Lane 5                   PASS    33
Lane 6                   PASS    33
Lane 7                   PASS    28
broken_round             FAIL    2
broken_sum_gate          FAIL    3
broken_result_gate       FAIL    18
broken_clip              FAIL    3
Mutant 93                PASS    3
Mutant 107               PASS    23
Mutant observable        FAIL    1
=======================  ======  ======

Every result is the expected one. The first run of mutant 107 on the new
lane, with the miter of release 1.2 adapted to the new flags, timed out
after 1,200 s, and a second with the operand gains asserted equal failed at
step 3 from reset: with ``test_enable`` high the carry gate loads a free
row under the stuck flag and the operand gate copies it, while no flag
selects it. The miter now restates that tap 1's partial products are equal
where both copies' gains are, and the proof ends in 23 s.

The lane proofs first ran on Yices: 111 to 481 s for seven lanes, while
lane 1 had not ended after 25 minutes. On z3 every lane ends in under 40 s.
