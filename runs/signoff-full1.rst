.. ============================================================
.. signoff-full1.rst  First whole sign-off run of the routed block
.. ============================================================

==============
signoff-full1
==============

Setup
=====

The whole sign-off command on the routed design of TAPS = 4 (the
``route-port-buffers`` layout), at commit 552584f, with ``-j 8``. It took 75
minutes, most of it in DRC.

Result
======

The verdict was SIGNOFF FAIL, with 29 checks passed. Two failed.

::

    FAIL  electrical   18 of 19 items passed, 452 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, scan_in[15]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for elmvale_dpd: run once with --record, and commit it

The main figures of the run are listed below.

==========================  ==============
Figure                      Value
==========================  ==============
Setup slack, slow, func     +0.401 ns
Hold slack, fast            +0.081 ns
Clock latency               2.04 ns
Clock skew                  0.23 ns
Placed cells                111,770
Utilization                 59.95%
Router violations           0
Static IR drop              0.03%
Workload power              18.3 mW
Symbol latency, spread      8, 0 cycles
==========================  ==============

Diagnosis and next step
=======================

The two unbuffered ports were mended in the flow by buffering every input
port, and the flow's own check of that layout passed electrical, but no whole
run has been made on it yet. The record row needs a run with ``--record``.
Utilization came out at 59.95% against 62%, because the growth that the
floorplan allowed for the tree and repair (18%) was larger than what the
layout used. The outline must be sized again from the routed cell area.

Not run on this layout: the project's clock-tree, power-ratio and scan-shift
scripts. The outline and TopMetal2 scripts were run (utilization fails,
TopMetal2 passes with no shape on the layer).
