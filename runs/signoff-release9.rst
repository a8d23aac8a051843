.. ============================================================
.. signoff-release9.rst  Release run of release 1.9
.. ============================================================

======================
Run signoff-release9
======================

``signoff run signoff/elmvale_dpd.toml --release -j 8 --out
build/signoff/release9`` ran in the same clean clone of commit 3bbd7e4
right after run ``signoff-full11``, on its layout and with the figures
that run had recorded in ``runs/signoff.csv``, with a folder of its own.
It took 30 minutes and passed, with nothing open::

    PASS  slack        39 of 39 items passed, 566 s
    PASS  frozen       4 of 4 items passed, 613 s
    PASS  drc          3 of 3 items passed, 1553 s
    PASS  lvs          10 of 10 items passed, 1646 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 32 passed; not applicable: levels, faults

Every figure of the record matched (26 of 26), among them setup slack
0.39258 ns, hold slack 0.078486 ns, 106.15 mW of standard-cell power and a
die of 4.40005e+06 um2. The other checks passed as in the recorded run.
The release run's DRC left out the kit's extra rules, as it does for a
release of over 10,000 cells; run ``signoff-full11`` ran them and passed.
