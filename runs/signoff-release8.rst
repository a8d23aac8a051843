.. ============================================================
.. signoff-release8.rst  Release run of release 1.8
.. ============================================================

====================
Run signoff-release8
====================

``signoff run signoff/elmvale_dpd.toml --release -j 8`` ran in the same
clean clone of commit 9f679b4 right after run ``signoff-full10``, on its
layout and with the figures that run had recorded in
``runs/signoff.csv``, beside the frozen check of the spare trial and, for
its last ten minutes, ``.ci/run`` in another clone. It took 21 minutes
and passed, with nothing open::

    PASS  slack        39 of 39 items passed, 272 s
    PASS  frozen       4 of 4 items passed, 370 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  lvs          10 of 10 items passed, 1215 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elmvale_dpd: 32 passed; not applicable: levels, faults

Every figure of the record matched (26 of 26), among them setup slack
0.40449 ns, hold slack 0.09067 ns, 107.038 mW of standard-cell power and a
die of 4.40005e+06 um2. The other checks passed as in the recorded run.
The release run's DRC left out the kit's extra rules, as it does for a
release of over 10,000 cells; run ``signoff-full10`` ran them and passed.
