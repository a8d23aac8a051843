.. ============================================================
.. signoff-prerun-1.7.rst  Whole sign-off before release 1.7's commit
.. ============================================================

=============================
Run signoff-prerun-1.7
=============================

``make signoff`` ran from a clean clone of commit e8810a6, the first commit
that held the fold, the revision pairs, their check, the fold proof, the
mutants and the metal-only fix tooling with both trials of that time. It
was run to find any miss before the release's commit, while the review's
last tooling findings (R-1, R-6, R-9) were being closed.

The clone rebuilt the layout from synthesis and ``check-final-hash`` found
its final DEF equal to the committed hash (8a733bc8...), so the layout of
run ``layout-1.7`` rebuilds byte for byte. Every project check passed, and
the whole sign-off ended in SIGNOFF PASS with 31 checks passed and three
not applicable (levels, faults, record), 56 minutes after the flow::

    check-antenna                  PASS   1496 s
    mutants-count-ready-revision   PASS    891 s
    revision-trial                 PASS    284 s
    check-views                    PASS    219 s
    check-clock-tree               PASS    150 s
    spare-trial-cases              PASS    119 s
    check-power                    PASS    113 s
    prove-fold-cases               PASS     94 s
    signoff-record                 PASS   3410 s
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: levels, faults, record

The other eighteen project checks passed in under a minute each. The
figures equal those that specification section 12.5 gives: setup +0.168 ns,
hold +0.082 ns, 108.88 mW of standard cells, drop 0.177% and 0.088%,
114,873 placed cells. The sign-off command's ``rtl`` check left 402 of
32,581 compare points on 20,000 random cycles, and its mutants check kept
the two control survivors 93 and 107 of earlier releases, as before.

The commit of the release adds the wire report of the metal-only fix, the
trial of all eight revision bits, two fold-proof cases and the trial's
raised ``nets_rerouted`` bound, none of which is an input of the layout;
its own run is ``signoff-full9``.
