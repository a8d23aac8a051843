.. ============================================================
.. power-1.1.rst  Full-load power of release 1.1 by part
.. ============================================================

=========
power-1.1
=========

Setup
=====

The release 1.1 layout was rebuilt in a clean clone of commit 834095e by
``make final`` and ``make eco1`` (DEF hash 64f90457, as in run
``eco1-layout``), and its power check ran with the ECO's bench. The power
breakdown (``scripts/power_breakdown.py``) then read that layout's netlist,
DEF and typical-corner SPEF with the SAIF of the workload's full-load window
(4,070 ns). Its total, 192.42 mW, is 0.22% above the power check's 192.0 mW,
which the check rounds to three digits; every group agrees within 0.13%.
Sign-off read 192.01 mW in run ``signoff-eco1-full``, 129.26 mW of it in
standard cells. The breakdown was seen to fail on a SAIF cut to 40% of its
lines (activity for 45,616 of 114,055 nets) and on a wrong scope.

Groups
======

The table below gives the standard-cell groups.

=============  ===========  ============  ========
Group          Internal mW  Switching mW  Total mW
=============  ===========  ============  ========
Clock               38.56         18.34      56.90
Sequential          54.57          3.71      58.29
Combinational        3.77         10.70      14.48
Cells               96.90         32.75     129.68
SRAMs               62.74          0.00      62.75
=============  ===========  ============  ========

Units
=====

The table below gives the design's units and the cells that the flow added,
SRAMs left out.

=========================  ======  ========
Unit                       Cells   Total mW
=========================  ======  ========
Clock tree leaf buffers     2,226     35.19
Clock tree upper buffers    873     19.83
Capture (cells)             2,812     10.18
Lanes 0 to 7               53,378     43.44
Pulse shaper                4,394      5.09
Gain table                 10,944      4.34
Repair buffers             18,042      8.29
Hold buffers                1,562      0.90
Chip mapper                 1,085      1.10
Other units                18,054      1.30
=========================  ======  ========

Lanes and capture are mostly their flops' clock pins: the lanes clock 6,382
flops in the window, of which 1,450 change value.

Clock tree
==========

The tree of ``clk`` holds 3,403 cells down to its sinks: 3 trunk buffers,
310 clock gates and 3,090 buffers, 2,960 of them ``sg13g2_buf_16``. The
table below sums it by part.

============  =====  ========  =======  ===========  ============  ========
Part          Cells  Input pF  Wire pF  Internal mW  Switching mW  Total mW
============  =====  ========  =======  ===========  ============  ========
Leaf cells    2,077                           25.06          7.37     32.44
Cells above   1,326                           13.43         10.92     24.35
Clock gates     311     1.57     1.32          0.95          0.77      1.72
Whole tree    3,403    53.63    56.34         38.49         18.29     56.78
============  =====  ========  =======  ===========  ============  ========

The leaves drive 13,320 sinks, 6.4 each on average and 8 at most, and
2,060 of them are ``buf_16``. The widest levels are 11 (737 ``buf_16``,
16.3 mW) and 12 (1,761 ``buf_16``, 26.0 mW). Gated clocks toggle 64% as
often as the port in the window.

Flops
=====

Of 13,557 flops, 9,159 are clocked in the window and 2,452 of those change
value. The 6,707 that are clocked and hold their value take 35.7 mW, 35.2 mW
of it at their clock pins. In each lane about 600 of 800 clocked flops hold
their value: the products, partial products and operands of taps 1 to 3 and
the Q halves, whose gains the workload's table leaves at zero. The gain
table clocks 768 flops that hold, the capture 580.

Flow-added cells outside the trees take 9.77 mW: 13,650 ``buf_1`` (4.57
mW), 4,134 ``inv_1`` (2.37 mW), 1,277 ``buf_2`` (1.13 mW) and 634
``dlygate4sd3_1`` (0.68 mW) among them.
