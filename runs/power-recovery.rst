.. ============================================================
.. power-recovery.rst  Standard-cell power of release 1.2, step by step
.. ============================================================

==============
power-recovery
==============

Setup
=====

Each layout below was built by ``make final`` on six or eight threads from
the commit named, in this checkout or a clone of it, and scored by the power
check over the workload's full-load window at the typical corner, at the
clock tree stage with wires estimated from the placement (``make
power-cts``) and on the routed layout with its SPEF. Release 1.1 is the
layout rebuilt at commit 834095e (run ``power-1.1``). The breakdown of each
routed layout comes from ``scripts/power_breakdown.py`` with the same SAIF.
Timing is the flow's own report of the final stage, slow-corner setup and
fast-corner hold over both modes.

Steps
=====

The table below gives standard-cell power at full load in mW, by step.

================  =======  ==========  ======  =====  =========  ======  ======
Layout            Commit   Clock tree  Routed  Clock  Die um2    Setup   Hold
                           stage                                 ns      ns
================  =======  ==========  ======  =====  =========  ======  ======
Release 1.1       834095e  --          129.7   56.9   4,842,183  +0.273  +0.083
1.2 baseline      e13e944  130.3       128.3   56.3   4,980,932  +0.244  +0.066
Step 1, counter   72ae399  129.3       127.3   55.1   4,842,184  +0.312  +0.059
Step 2, tree      299f339  104.3       102.3   29.6   4,842,184  +0.329  +0.077
Steps 1 to 4      79ef49b  --          102.3   29.8   4,744,264  +0.145  +0.085
================  =======  ==========  ======  =====  =========  ======  ======

Step 2 was built in a clone of commit 72ae399 with the clock tree change
alone. Step 3, the reset tree, was built at commit 299f339 with steps 1
and 2, but the power check refused that layout: the simulator warned that
four reset repeaters named both an instance and a net, after the workload's
verdict, and the check takes only a run whose last line is the verdict.
The nets were renamed in commit 79ef49b. Its clock tree check passed with
2.39 ns of insertion and 0.37 ns of skew at the slow corner, and sign-off's
slack and electrical checks passed (setup +0.146 ns, hold +0.081 ns). The
sign-off command reads 101.87 mW on the layout of commit 79ef49b.

Step 2 took the clock group from 55.1 to 29.6 mW: the leaves from 32.0 to
14.5 mW and the cells above them from 23.0 to 15.0 mW. The tree's input
capacitance fell from 51.8 to 19.6 pF. The flops, which the recovery did
not touch, draw 58.3 mW as before, 35.0 mW of it at the clock pins of the
6,730 clocked flops that hold their value.

By unit
=======

The table below gives the full-load power of the routed layouts by unit and
by the cells that the flow adds, in mW, SRAMs left out (62.75 mW in each).

=========================  ===========  ============  ===========
Unit                       Release 1.1  1.2 baseline  Release 1.2
=========================  ===========  ============  ===========
Clock tree leaf buffers          35.19         34.70        16.68
Clock tree upper buffers         19.83         19.81        11.63
Lanes 0 to 7                     43.44         43.57        42.97
Capture (cells)                  10.18         10.17        10.36
Pulse shaper                      5.09          5.08         5.06
Gain table                        4.34          4.36         4.30
Repair buffers                    8.29          7.22         7.97
Hold buffers                      0.90          0.87         0.90
Main reset tree                     --            --         0.00
Chip mapper                       1.10          1.09         1.09
Other units                       1.30          1.14         1.29
Standard cells                  129.66        128.01       102.25
=========================  ===========  ============  ===========

The baseline's lanes hold 62,031 cells against 53,378 in release 1.1 and
53,385 in release 1.2 (the synthesis growth) and draw about the same power.

By clock tree level
===================

In the 1.2 baseline, levels 10 to 13 of the ``clk`` tree held 2,821
``buf_16`` drawing 49.0 mW. In release 1.2 the same levels hold 2,312
``buf_4`` (14.2 mW) and 621 ``buf_8`` (6.9 mW), and level 9 another 175
``buf_8`` (2.7 mW). The 310 clock gates draw 1.4 mW as before.

Clock tree trials
=================

The tree builder sized every tree cell to the strongest buffer that it was
allowed, whatever its options. The trials below ran on the placement of
the 1.2 baseline or of step 1, each changing ``flow/clock_tree.tcl`` or
``flow/cts_repair.tcl`` alone, and were scored at the clock tree stage.

===================================================  ==========  =========================================
Trial                                                Cells mW    Result
===================================================  ==========  =========================================
Buffer list buf_2 to buf_16, slew aim 150 or 200 ps  128.3       Leaves still buf_16
Leaf buffer buf_4 or buf_2, tree buffer buf_8        135.3,      Leaves still buf_16, and more of them
                                                     144.3
Capacitance derate 0.1 or 0.3                        128.3       Leaves still buf_16
Each tree buffer sized down to a slew aim of 120     95.3, 93.3  Routed: skew 0.67 ns and insertion
or 200 ps after the builder                                      2.64 ns, clock tree check failed
buf_16 barred                                        112.3       Top tree 1.29 to 1.57 ns, leaves buf_8
buf_16 and buf_8 barred                              100.3       Top tree 2.36 to 2.65 ns, insertion
                                                                 near the 2.7 ns limit
buf_8 barred below the gates only                    117.3       The top tree's build resized the gated
                                                                 leaves to buf_8 again
buf_16 barred, then every leaf taken to buf_4        104.3       Taken: routed 102.3 mW, insertion
                                                                 2.17 ns, skew 0.32 ns
===================================================  ==========  =========================================

Reset tree
==========

On a trial layout of the same source before and after the change, the main
reset's depth and timing were as below (slow corner unless named).

======================================  ===============  ===============
Figure                                  Chains           Tree
======================================  ===============  ===============
Depth at placement, max / mean          28 / 13.98       7 / 6.19
Depth at the final stage, max / mean    17 / 8.91        7 / 6.19
Buffers from rst_n in shift, final      20               10
Tree delay, min to max (ns)             0.594 to 3.471   1.148 to 1.832
Tree delay, fast corner (ns)            0.243 to 1.365   0.440 to 0.759
Func recovery slack, slow / fast (ns)   3.405 / 6.062    4.825 / 6.572
Func removal slack, slow / fast (ns)    0.962 / 0.334    1.561 / 0.550
Shift recovery slack, slow / fast (ns)  3.660 / 6.289    5.201 / 6.870
======================================  ===============  ===============

The shift constraints cut hold from ``rst_n``, so removal is not timed in
shift in either layout.

Clock tree of release 1.2
=========================

The table below compares the routed trees of ``clk`` at the slow and fast
corners, from the clock tree check.

=======================  ===============  ===============
Figure                   Release 1.1      Release 1.2
=======================  ===============  ===============
Insertion, slow (ns)     1.749 to 2.177   1.930 to 2.269
Insertion, fast (ns)     0.748 to 0.958   0.777 to 0.890
Skew, slow / fast        0.428 / 0.210    0.339 / 0.113
Cells of the tree        3,403            3,821
buf_16, buf_8, buf_4     2,960, 0, 0      3, 1,458, 2,341
Input capacitance (pF)   53.6             19.5
Clock group (mW)         56.9             29.8
=======================  ===============  ===============

Misses and gaps
===============

* The power check refused the layout of step 3 (reset repeater names), so
  that step has no power figure of its own.
* Power with a trained gain table was not measured; the goal is judged on
  the workload's window, which runs on the reset table.
* Glitch power is not counted, since the workload runs without cell
  delays.
* The clock tree stage was not scored for the layout of commit 79ef49b.
