.. ============================================================
.. signoff-release7.rst  Release run of release 1.7
.. ============================================================

=============================
Run signoff-release7
=============================

``signoff run signoff/elmvale_dpd.toml --release`` ran in the same clean
clone of commit 174247a right after run ``signoff-full9``, on its layout and
with the figures that run had recorded in ``runs/signoff.csv``, while
``.ci/run`` ran in another clone on the same machine. It took 17 minutes
and passed, with nothing open::

    PASS  frozen       4 of 4 items passed, 406 s
    PASS  slack        39 of 39 items passed, 285 s
    PASS  lvs          10 of 10 items passed, 976 s
    PASS  drc          3 of 3 items passed, 997 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 32 passed; not applicable: levels, faults

Every figure of the record matched (26 of 26), among them setup slack
0.16839 ns, hold slack 0.082213 ns, 108.88 mW of standard-cell power and
a die of 4.4001e+06 um2. The other 26 checks passed as in the recorded
run. The release run's DRC left out the kit's extra rules, as it does for a
release of over 10,000 cells; run ``signoff-full9`` ran them and passed.
