.. ============================================================
.. signoff-full11.rst  Sign-off of release 1.9
.. ============================================================

==================
Run signoff-full11
==================

``make signoff`` ran from a clean clone of commit 3bbd7e4, release 1.9,
with its build folder under the cache. It rebuilt the flow at eight
threads to the committed final DEF and ended with every check passed, 91
minutes after the flow; ``.ci/run`` shared the machine for its first 30
minutes (run ``ci-1.9``). A first start, at commit c8ee031, was stopped
after the power check failed: the four-state simulator warned after
``BENCH PASS`` that three arrays of the new bench tests were used ahead
of their declaration, and the check takes the run's last line::

    POWER FAIL cannot measure: the workload run does not pass on the netlist

Commit 468d878 moves the declarations, and 3bbd7e4 also holds the spare
plan and trial group of the released layout (run ``repairs-1.9``).

The project checks gave the verdicts below::

    check-activity               PASS      2 s
    check-antenna                PASS   2934 s
    check-clock-tree             PASS    223 s
    check-final-hash             PASS      0 s
    check-floorplan              PASS     32 s
    check-floorplan-cases        PASS      1 s
    check-gating                 PASS      2 s
    check-outline                PASS      4 s
    check-outline-cases          PASS      1 s
    check-power                  PASS    220 s
    check-power-timed            PASS   1172 s
    check-power-timed-cases      PASS    130 s
    check-reset-x                PASS      0 s
    check-revision               PASS      8 s
    check-revision-cases         PASS     67 s
    check-scan                   PASS      2 s
    check-slack                  PASS      0 s
    check-spares                 PASS     12 s
    check-spares-cases           PASS    179 s
    check-tm2                    PASS      6 s
    check-unit-cells             PASS      2 s
    check-views                  PASS    342 s
    equivalence                  PASS    109 s
    metal-fix-cases              PASS    111 s
    revision-trial               PASS    505 s
    revision-trial-all           PASS    309 s
    spare-trial-cases            PASS    279 s
    spare-trial-check            PASS    460 s
    signoff-record               PASS   5483 s

The sign-off command's own checks read::

    PASS  slack        39 of 39 items passed, 732 s
    PASS  constrained  19 of 19 items passed, 1162 s
    PASS  power        4 of 4 items passed, 1084 s
    PASS  lvs          10 of 10 items passed, 1742 s
    PASS  ir           2 of 2 items passed, 1767 s
    PASS  mutants      2 of 2 items passed, 2153 s
    PASS  drc          3 of 3 items passed, 5317 s
    SIGNOFF PASS elmvale_dpd: 31 passed; not applicable: levels, faults, record

The figures against release 1.8's (run ``signoff-full10``) are below.

==================================  ===================  ===================
Figure                              signoff-full10       signoff-full11
==================================  ===================  ===================
Setup slack, func, slow             +0.404 ns            +0.393 ns
Setup slack, shift, slow            +3.418 ns            +3.308 ns
Hold slack, fast                    +0.091 ns            +0.078 ns
Static drop, VDD and VSS            0.157%, 0.075%       0.162%, 0.084%
``clk`` insertion, slow             2.060 to 2.348 ns    1.923 to 2.231 ns
``clk`` skew, slow and fast         0.288, 0.116 ns      0.308, 0.114 ns
Power check, full load              107.04 mW            106.15 mW
Timed power, full load and idle     136.629, 4.921 mW    136.802, 4.541 mW
Utilization, placed cells           62.56%, 114,234      62.73%, 114,890
Flops behind gates, all             96.98%               96.94%
==================================  ===================  ===================

The power line is the sign-off command's own figure (169.96 mW with the
SRAMs' 63.81 mW). The timed check read 136.802 mW at full load, 29.550 mW
in the data window and 4.541 mW in idle, within the budget of the
specification, section 13.3 (137.5 mW and 5.4 mW), and its damaged copies
were all refused. The ten worst ``func`` setup paths end in the lanes'
rounded sums, from 0.393 ns; the read of ``W`` at its moved slot is not
among them. The mutant check kept survivor 93 of earlier releases, whose
proof in ``tests/mutants`` answers it, and the ``rtl`` check noted 401 of
32,653 compare points resting on random cycles. The spare trial took four
spares of ``spare_x414_y1004`` with its gate and tie-high and passed the
spare check, its cases, the clock tree check on its copy and the frozen
check, which again counted one added cell that its DEF and netlist do not
show.
