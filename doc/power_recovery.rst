.. ============================================================
.. power_recovery.rst  Standard-cell power plans of releases 1.2 and 1.3
.. ============================================================

==========================================
Elmvale-DPD power plans, releases 1.2, 1.3
==========================================

Sections 1 to 3 are the plan of release 1.2, measured on the workload with
the reset gain table. Sections 4 to 6 are the plan of release 1.3, measured
on the workload with a trained gain table.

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

4 Release 1.3 starting point
============================

From release 1.3 the workload's frame runs on a trained gain table: the
table that the model's own update reaches from the reset table over 16
passes on the workload's frame, the one with the lowest error power (the
bench cases' notes give the rule). Its taps 1 to 3 and its Q gains are no
longer zero, and every bin reads a different row.

Release 1.2's layout (commit ed44dd2), scored on that workload by the power
check and by ``scripts/power_breakdown.py`` (run record ``power-trained-1.2``),
draws 145.2 mW in standard cells at full load by the power check, against
102.3 mW on the reset table; the sign-off command, whose figure is the one
that the goal judges, reads 144.2 mW. The power check reads the total to
three digits, so its figure can differ by 0.5 mW from the sum of the groups
below (144.8 mW). The table below splits the change.

=================================  ===========  ===========  =======
Full load, standard cells, mW      Reset table  Trained      Change
=================================  ===========  ===========  =======
Sequential                               58.3         79.2     +20.9
Combinational                            14.2         35.8     +21.6
Clock                                    29.8         29.8       0.0
Lanes 0 to 7                             43.0         76.0     +33.0
Gain table                                4.3          9.8      +5.5
Capture (cells)                          10.4         11.6      +1.2
Repair and hold buffers                   8.9         11.1      +2.2
=================================  ===========  ===========  =======

The estimate from the release 1.2 records, 114 to 126 mW from the flops
alone, holds for the flops (+20.9 mW): of 9,183 clocked flops 7,995 now
change, against 2,453 on the reset table (the 1.2 breakdown in that run). It leaves out the
multipliers of taps 1 to 3 and the Q halves and the row-read multiplexers,
whose switching adds as much again. No sample of the full-load window is
zero and the gain rows change in most cycles, so neither clock gating nor
operand isolation has anything left to stop there.

Each lane holds 770 to 881 flops, and all but about 40 change in about one
cycle of two. By pipeline boundary, lane 3 (no carried taps) holds:

=====  ==================================================  =========  ====
Edge   Content                                             Bits       mW
=====  ==================================================  =========  ====
C+3    sample delay of four taps, bin                      56         0.46
C+4    second sample delay                                 52         0.42
C+5    operands: sample and gain {Q, I} of four taps       144        1.27
C+6    partial products of the high and low six gain bits  288 + 8    2.46
C+7    products                                            192 + 4    1.83
C+8    DAC word, clip flag, active flag                    26         0.24
=====  ==================================================  =========  ====

Lanes 0 to 2 also carry the taps that read the previous cycle's samples
(111 bits and 0.91 mW in lane 0).

The C+6 and C+7 boundaries hold 480 bits to carry what ends as 32 bits
(the rounded I and Q sums), because the multiply and the sum are spread
over three cycles.

5 Release 1.3 step
==================

One RTL step, in ``dpd_lane`` alone, with its ports and their timing
unchanged:

* C+5 keeps the operands, loaded as before only while the sample is not
  zero, and a flag per tap that they hold a valid sample.
* C+6 holds the rounded sums: the four products of each of I and Q, formed
  from the gain's high and low six bits as before, are masked by their flag,
  summed with the rounding constant, and bits 25 to 10 kept (32 bits).
* C+7 holds the saturated I and Q words and the clip flag (25 bits).
* C+8 holds the DAC word and flag as before.

Each of C+6, C+7 and C+8 has one gate, open while its input stage holds a
valid value and for one cycle after, so that it loads zero; the latency of
8 cycles, the saturation rule and the clip flag are unchanged. Per lane, the
480 bits and 8 flags of C+6 and C+7 (the partial product and product flags;
the four operand flags stay, each on a gate of its own) become 57 bits and
2 flags, 429 flops fewer, 3,432 in the block.

=============================  ==============================  =====================================
Expected saving                Limits loaded                   Check
=============================  ==============================  =====================================
3,432 fewer flops that change  Setup at C+6: the multiply and  Locked bench (bit-exact DAC words,
in most cycles, at 8 to 9 uW   the four-way sum in one cycle   latency 8, spread 0); proof of the
each, and the clock tree's     (release 1.2 had 1.2 to 2.3 ns  lane against its release 1.2 copy for
leaves for them: 30 to 35 mW.  of slack on each of the three   each lane index; unit cell table; the
Built as a trial before it     stages); hold on the copy from  power check at the clock tree stage
was taken: 110.2 mW at the     C+7 to C+8; gating share of     and routed; sign-off's slack, clocks,
clock tree stage and 107.2 mW  90%; insertion 2.7 ns and skew  electrical, gating and goals; clock
routed by the power check      0.6 ns; fanout 8; clock-pin     tree check (local skew at the SRAMs);
(145.2 mW for release 1.2)     slew; port registers within     scan check (chains stitched again
                               300 ps of the mean arrival;     after 3,432 flops leave them);
                               local skew at the SRAMs; the    outline check
                               16 scan chains; outline and
                               utilization
=============================  ==============================  =====================================

The step adds no gate level to any clock path, so the insertion cap is
loaded only through the tree that is built again for fewer sinks. If the
merged stage had missed setup, the fallback that keeps the latency of 8 is
to sum the high and low partial products over the taps at C+6 and combine,
round and saturate them at C+7, at about 48 more flops per lane.

A variant that forms the pair sums at C+5 straight from the row-read
registers, without operand registers, was built as a trial: 99.2 mW routed
against 107.2 mW for the step above (run record ``power-trained-1.3``), and
it is the fallback if the step's routed figure misses the goal. Its
operands are held on zero samples in release 1.2 but not in the variant, so
the proof against release 1.2 has to equate multipliers on registers that
agree only while their flag is set, and k-induction did not end in 20 to
30 minutes of solver time. It is left for a later release.

Considered and left out: clock gates on zero gains (nothing is zero on a
trained table), and moving the gain table's row register to C+5 to drop the
lanes' gain operands (it changes the gain table's timing against a commit
and the ports' timing of two units, so neither unit could be proven against
its release 1.2 copy alone).

6 Release 1.3 checks
====================

* The locked bench on the RTL, the gate-level simulation and the mutants of
  the sign-off command.
* ``make prove-release``: the lane of each index proven equal to its release
  1.2 copy in every cycle from reset (``tests/release_proofs``), and a copy
  with its rounding constant changed seen to fail.
* ``make check-unit-cells`` with the table written again from the new
  netlist: only the lanes move.
* The clock tree stage (``make power-cts``) and the routed layout scored on
  the trained workload. Release 1.2's layout reads 3.0 mW less routed than
  at the clock tree stage on this workload (148.2 and 145.2 mW), so routing
  starts once the clock tree stage reads at most about 112 mW, with setup
  and hold slack positive in both modes. The step read 110.2 mW there.
* The outline check, with the floorplan's least core width: the core may
  sit at the width of the SRAM row and the north pin band, below 62%.
* ``make signoff`` and the ``--release`` run; the acceptance figure is the
  sign-off command's ``cell_power_mw``.
