.. ============================================================
.. synthesis-growth.rst  Synthesis of the folded 1.1 RTL
.. ============================================================

=================
synthesis-growth
=================

Setup
=====

The 1.1 RTL, folded into the source at commit e13e944, synthesized to
107,057 cells and 2,612,206 um2 (slow corner, before scan), against 98,356
cells and 2,538,331 um2 for the 1.0 RTL of commit d397ccc. Each trial below
is one run of ``tools/synth.tcl`` on four threads with one change, reading
the same constraints, with ``report_estimate`` added to list the operators
that synthesis built whole. Cells are counted by the first level of the
instance path.

Where the cells went
====================

The table below compares the 1.0 RTL with the folded 1.1 RTL by unit.

==================  =======  =======  ======
Unit                    1.0      1.1  Change
==================  =======  =======  ======
``u_lane[0..7]``     56,257   64,752  +8,495
``u_update``         13,051   13,290    +239
``u_clip_counter``        0      188    +188
``u_gain_table``     13,806   13,689    -117
``u_regs``            4,549    4,479     -70
Other units          10,693   10,659     -34
Total                98,356  107,057  +8,701
==================  =======  =======  ======

The lanes grew from +298 cells (lane 0) to +1,323 (lane 3). Their 128 tap
products of 12 by 6 bits were built as rows of AND gates (3,126 um2 each in
the estimate) where the 1.0 RTL had radix-4 digits (2,645 um2). The lane
RTL's own change, the clipped flag, is not the cause: with the flag tied
low the growth stays.

Trials
======

The table below gives each trial's cell count.

============================================================  =======
Trial                                                         Cells
============================================================  =======
1.0 RTL                                                        98,356
1.0 RTL, ID revision 0x02 alone                                98,352
1.0 RTL, a 24-bit read-back of another register at 0x0036      98,324
1.1 RTL                                                       107,057
1.1 RTL, seed 1                                               106,943
1.1 RTL, four tries                                           106,892
1.1 RTL, high effort                                          105,610
1.1 RTL, area goal                                            107,069
1.1 RTL, power goal / power weight 0.3                        107,338 / 108,226
1.1 RTL, operator forms of the 1.0 run                        107,057
1.1 RTL, synthesis derate 1.05 / 1.07 in place of 1.10        107,090 / 106,926
1.1 RTL, wire figures 0.8 / 0.95 times the default            106,720 / 106,551
1.0 RTL, wire figures 1.05 / 1.2 times the default             98,407 / 99,037
1.1 RTL, lane flags tied low                                  106,700
1.1 RTL, CLIP_COUNT not read                                   98,398
1.1 RTL, counter without clock gates                           98,362
1.1 RTL, counter with the total's and count's gates            106,749
1.1 RTL, counter with the frame-end gate alone                 98,274
1.1 RTL, counter without the count's gate                      98,325
1.1 RTL, counter without the total's gate                      98,576
1.1 RTL, count register on the total's gate with a hold       106,698
1.1 RTL, count register on the free clock with a load enable   98,542
============================================================  =======

No setting of synthesis moves the products back, and the operator forms of
the 1.0 run are not taken up. The growth appears exactly when the count
register and the running total each sit behind a clock gate of their own,
and goes with either gate. Why the gates steer the product forms of other
units was not found out.

Fix
===

The count register of ``dpd_clip_counter`` now loads ``total_next`` by an
enable on the free-running clock (commit 72ae399). Its 24 flops are clocked
on every edge, about 0.13 mW at full load, and the gated share of flops
stays at 98%. The locked bench, coverage and the mutants passed on the
change (``signoff run --only lock,design,bench,mutants,coverage``), with the
three known survivors. Synthesis gives 98,542 cells, within 250 of the 1.0
RTL in every unit but the counter, and the products are radix-4 digits
again. The layout of this source derives a die of 2603.66 x 1859.76 um
(4,842,184 um2), inside the outline goal (run ``power-recovery``, step 1).
