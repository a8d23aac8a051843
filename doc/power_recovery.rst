.. ============================================================
.. power_recovery.rst  Release 1.2 standard-cell power plan
.. ============================================================

=====================================
Elmvale-DPD release 1.2 power plan
=====================================

1 Starting point
================

Release 1.2 lays out the function of release 1.1 again from its RTL, with the
standard-cell power at full load brought to 110.0 mW or less at the typical
corner. Release 1.1 (commit 834095e) draws 192.0 mW at full load, of which
62.7 mW is in the SRAMs and 129.3 mW in standard cells. Every figure below is
taken over the full-load window of the workload testbench (STS with capture
on, 4,070 ns) on the routed layout with its typical-corner SPEF, by the power
check and ``scripts/power_breakdown.py`` (run record ``power-1.1``).

The table below splits the standard-cell power of release 1.1 by group.

=============  ===========  ============  ========
Group          Internal mW  Switching mW  Total mW
=============  ===========  ============  ========
Clock               38.6          18.3       56.9
Sequential          54.6           3.7       58.3
Combinational        3.8          10.7       14.5
=============  ===========  ============  ========

Three items hold most of it.

* The tree of ``clk`` (56.8 mW) is built of 2,960 ``sg13g2_buf_16``. The
  2,077 leaf cells drive 6.4 sinks each on average and take 32.4 mW, the
  1,326 cells above them (311 of them clock gates) 24.3 mW. The tree's input
  capacitance is 53.6 pF, more than its wires (56.3 pF) and sinks' pins
  together would need from a buffer sized to them.
* Of 13,557 flops, 9,159 are clocked in the window and only 2,452 of those
  change value. The clock pins of the 6,707 clocked flops that hold their
  value take 35.2 mW. Most are in the lanes' taps 1 to 3 and in the Q
  product halves, whose gains the workload's table leaves at zero, and in
  the gain table's bank that the window reads.
* Cells that placement and repair add outside the trees take 9.8 mW, of
  which the 13,650 ``buf_1`` take 4.6 mW and the 634 ``dlygate4sd3_1``
  0.7 mW.

2 Baseline of release 1.2
=========================

The 1.1 RTL folded into the source synthesizes to 107,057 cells, against
98,356 for the 1.0 RTL. The growth lies in the eight lanes (8,342 cells):
synthesis builds the 128 tap products as rows of AND gates in place of
radix-4 digits. No setting of synthesis moves it back (other seeds, effort,
tries, goals, a lower derate, other wire figures). Trials that took parts of
the 1.1 change out in turn show that it comes with the clip counter's second
clock gate: with the count register on the free clock and a load enable, the
same function synthesizes to 98,542 cells (run record ``synthesis-growth``).

The first layout of the folded source, before any change, is the baseline
of release 1.2. Its die is 4,980,932 um2, over the outline goal, and its
standard cells draw 128.3 mW at full load.

3 Steps
=======

Each step is judged on the clock tree stage with wires estimated from the
placement (``make power-cts``), then on the routed layout, and scored against
the baseline. The table below gives each step with its expected saving at
full load and the limits that it loads.

=====  ============================================  ===========  ================================================
Step   Change                                        Expected     Limits loaded
=====  ============================================  ===========  ================================================
1      Clip counter's count register on the free     area -8%,    Outline goal, gating share of 90%, the locked
       clock with a load enable                      about 1 mW   bench, equivalence
2      Clock tree cells sized to their loads: the    25 to 30 mW  Insertion 2.7 ns, skew 0.6 ns, clock-pin slew
       builder may not use buf_16, which the trunk                150 ps at typical, fanout 8, port registers
       keeps, and the leaves are then taken to                    within 300 ps of the mean arrival, hold
       buf_4 alike                                                buffers from a changed skew
3      Main reset distributed as a tree from its     none         Recovery and removal in both modes
       sinks (review finding F-1)
4      Outline derived again from the routed growth  none         62% utilization of the routed design, the
       of the smaller tree, last of all                           core's least width for the north pin band,
                                                                  routing overflow, macro places, pin edges and
                                                                  order, the drop analysis' source points
5      Reserve: hold and repair buffers, and cell    1 to 3 mW    Hold margin 0.1 ns, setup margin
       sizes on paths with slack
=====  ============================================  ===========  ================================================

Step 2 carries the recovery. A trial on the baseline placement that sized
every tree buffer down to the smallest cell within a slew aim cut the clock
group from 57.9 mW to 23.9 mW at the clock tree stage, but left the tree
unbalanced (0.67 ns of skew and 2.64 ns of insertion at the slow corner),
and a tree built of buf_4 and smaller throughout took 2.65 ns from the
trunk's end alone. The tree is therefore balanced by the builder with
buf_8 at most, and only the leaves, whose loads are alike, are taken down a
size after it. Step 4 comes last, since every earlier step changes the
routed area from which the growth factor is taken.

Clock gates at the tap products, held still while their gains are zero,
were considered and left out: the workload's full-load window runs on the
reset gain table, whose taps 1 to 3 and Q gains are zero, so their saving
would not hold for a trained table (review finding R-1).

Each step is scored against the step before it at the same stage. The
baseline draws 130.3 mW at the clock tree stage and 128.3 mW routed, so
routing starts once the clock tree stage reads below 110 mW by the same
ratio, less 3 mW, about 109 mW, with setup and hold slack positive in both
modes and the builder's estimate of insertion and skew within the limits.
The clock tree check then judges the routed layout.
