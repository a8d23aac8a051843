.. ============================================================
.. signoff-full10.rst  Sign-off of release 1.8
.. ============================================================

==================
Run signoff-full10
==================

``make signoff`` ran from a clean clone of commit 9f679b4, release 1.8,
with its build folder under the cache. The clone had first been made at
commit 1d8c29f for ``make final`` at eight threads, whose final DEF gave
the committed hash (d0aa612); the clone then took the later commits, which
change no input of the flow, so the flow's stages stood as built. A first
``make signoff`` at d0aa612 stopped in the spare trial, whose change list
still named a cell of release 1.7's netlist::

    metal_fix_plan: u_regs._05312_ X is on no net

9f679b4 renames the trial's and the planner cases' cells for release 1.8's
netlist, and the run below started at it. It ended with every check
passed, 58 minutes after the flow.

The project checks gave the verdicts below::

    check-activity               PASS      2 s
    check-antenna                PASS   1576 s
    check-clock-tree             PASS    153 s
    check-final-hash             PASS      0 s
    check-floorplan              PASS     18 s
    check-floorplan-cases        PASS      1 s
    check-gating                 PASS      2 s
    check-outline                PASS      3 s
    check-outline-cases          PASS      1 s
    check-power                  PASS    115 s
    check-power-timed            PASS    635 s
    check-power-timed-cases      PASS     83 s
    check-reset-x                PASS      0 s
    check-revision               PASS      4 s
    check-revision-cases         PASS     42 s
    check-scan                   PASS      1 s
    check-slack                  PASS      1 s
    check-spares                 PASS      9 s
    check-spares-cases           PASS    109 s
    check-tm2                    PASS      3 s
    check-unit-cells             PASS      0 s
    check-views                  PASS    219 s
    equivalence                  PASS     75 s
    metal-fix-cases              PASS     87 s
    mutants-count-ready-revision PASS    989 s
    prove-fold-cases             PASS    119 s
    revision-trial               PASS    350 s
    revision-trial-all           PASS    221 s
    signoff-record               PASS   3533 s
    spare-trial-cases            PASS    177 s
    spare-trial-check            PASS    149 s

The sign-off command's own checks read::

    PASS  slack        39 of 39 items passed
    PASS  constrained  19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3438 s
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: levels, faults, record

The figures against release 1.7's (run ``signoff-full9``) are below.

==================================  ===================  ===================
Figure                              signoff-full9        signoff-full10
==================================  ===================  ===================
Setup slack, func, slow             +0.168 ns            +0.404 ns
Setup slack, shift, slow            +2.266 ns            +3.418 ns
Hold slack, fast                    +0.082 ns            +0.091 ns
Static drop, VDD and VSS            0.177%, 0.088%       0.157%, 0.075%
``clk`` insertion, slow             2.027 to 2.393 ns    2.060 to 2.348 ns
``clk`` skew, slow and fast         0.366, 0.142 ns      0.288, 0.116 ns
Power check, full load              108.88 mW            107.04 mW
Timed power, full load and idle     --                   136.629, 4.921 mW
Utilization, placed cells           62.63%, 114,873      62.56%, 114,234
Flops behind gates, all             95.9%                96.98%
==================================  ===================  ===================

The power line is the sign-off command's own figure. The timed check read
136.629 mW at full load, 29.698 mW in the data window and 4.921 mW in
idle, as on the working layout of run ``layout-1.8``, and its damaged
copies were all refused. The ten worst ``func`` setup paths end in the
lanes' rounded sums, from 0.404 ns, with no stage over 0.485 ns. The spare
trial took four spares of ``spare_x375_y1174`` with its gate and tie-high
and passed the spare check, its cases and the clock tree check on its copy
(2.060 to 2.348 ns, skew 0.288 ns at the slow corner). The ``rtl`` check
noted 396 of 32,584 compare points resting on random cycles.

After the run, the sign-off command's frozen check ran on the spare
trial's copy in the same checkout, which the run's spare trial had not
held to it::

    PASS  frozen       5 of 5 items passed, 138 s
    cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11

The base layers, ports, pins, pin order and outline are unchanged. The
added cell that the command counts was not found: the trial's DEF holds the
same 255,863 components as its start, and its netlist the same 114,134
instances, and the fix stage's own comparison read no cell added. From the
next commit ``make spare-trial-check`` runs the frozen check, which must
pass, and prints these figures without holding them to the revision
trials' goal of no added cell.
