.. ============================================================
.. power-trained-1.2.rst  Release 1.2 layout on the trained workload
.. ============================================================

=================
power-trained-1.2
=================

Setup
=====

The workload case was written again by ``python3 model/make_cases.py`` at
commit 14964ab, with its frame on a trained gain table. The release 1.2
layout is that of commit ed44dd2, built by ``make final`` in a clean clone
(the layout that run ``signoff-full4`` signed off). A checkout of ed44dd2
with the new workload case copied in scored it:

* the power check, ``scripts/check_power.py`` on ``6_final.v``, ``6_final.def``
  and ``6_final.spef``, three workloads at the typical corner;
* ``scripts/power_breakdown.py`` on the same netlist and parasitics with
  the check's full-load SAIF, and with the SAIF of run ``signoff-full4``'s
  own power check for the reset table;
* ``signoff run signoff/elmvale_dpd.toml --only power,ir,goals`` with its own
  output folder;
* ``make power-cts`` on the same checkout, for the clock tree stage.

Trained table
=============

Each of the 16 passes ran the workload's frame with its capture on the STS,
predistorted by the table of the pass before, then one update pass (step
exponent 2, delay 3, scale 1.0) that commits. The error power of each pass,
the sum of ``e`` squared over its 4,093 samples, is below. The fixed-point
update rises and falls between passes and does not settle; pass 9 has the
lowest error power and its table is the one the workload loads.

=====  ============  =====  ============
Pass   Error power   Pass   Error power
=====  ============  =====  ============
1           594,305  9           228,896
2           280,959  10          279,029
3           283,852  11          272,785
4           262,135  12          279,272
5           231,550  13          286,565
6           243,880  14          278,633
7           242,034  15          281,141
8           252,719  16          277,780
=====  ============  =====  ============

The table below gives the range of each tap's entries in the table taken
(Q2.10, 1024 is 1.0) and how many of its 16 entries differ from the reset
table. Bins 12 to 15 keep their reset values: the feedback of the STS never
reaches them.

=====  ================  ===============  ==========
Tap    I                 Q                Changed
=====  ================  ===============  ==========
0      1,010 to 1,084    -72 to 6         12 of 16
1      -22 to 12         -20 to 14        12 of 16
2      -17 to 6          -15 to 17        12 of 16
3      -15 to 2          -6 to 15         12 of 16
=====  ================  ===============  ==========

Workload run
============

``setup.hex`` of the workload writes the 64 entries into ``W`` and then a
commit. The bench passes all 16 runs on the RTL with the new case
(``signoff run --only lock,bench``, 48 s for all runs): every DAC word
bit-exact with the model, 8 samples per cycle, latency 8 with spread 0, and
the capture read back. The workload run lasts 20,646 cycles (165.4 us,
within its watchdog of 200 us). Its idle window opens at 112,985 ns.

The commit is accepted while no frame runs, so the pipeline is empty and it
is performed at once: ``transfer_running`` is high for two cycles, the
update engine's commit state and the copy itself (specification, sections
6.2 and 6.4). The bench's register write returns after the ring access is
acknowledged, and the idle window opens 1,000 ns (124 cycles) after the
table's last write returns. After the frame, the run reads ``STATUS`` and
requires bits 11 to 0 to show only ``capture_valid``, so no refusal and no
transfer are left.

Power
=====

Three workloads, standard cells at the typical corner, by the power check:

===========  ===============  ===============  ======
Workload     Reset table      Trained table    Limit
===========  ===============  ===============  ======
Full load    102.3 mW         145.2 mW
Data         24.3 mW (23.8%)  32.7 mW (22.5%)  45%
Idle         4.0 mW (3.9%)    4.0 mW (2.7%)    15%
===========  ===============  ===============  ======

The sign-off command reads 144.16 mW of standard-cell power (goal 110.0 mW,
failed) against 101.87 mW in run ``signoff-full4``. At the clock tree stage
the same source reads 148.2 mW on the trained workload.

By group, full load:

=============  ===========  =============
Group          Reset table  Trained table
=============  ===========  =============
Sequential     58.3         79.2
Combinational  14.2         35.8
Clock          29.8         29.8
=============  ===========  =============

By unit, full load, SRAMs left out (63.8 mW on the trained table):

======================  ===========  =============
Unit                    Reset table  Trained table
======================  ===========  =============
Lanes 0 to 7            43.0         76.0
Clock tree leaves       16.7         16.7
Clock tree above        11.6         11.6
Capture (cells)         10.4         11.6
Gain table              4.3          9.8
Pulse shaper            5.1          5.1
Repair buffers          8.0          10.1
Hold buffers            0.9          1.1
Chip mapper             1.1          1.1
======================  ===========  =============

The clock tree of ``clk`` takes 29.7 mW in both, by level 0.03 (1), 0.04
(2), 0.08 (3), 0.19 (4), 0.33 (5), 0.69 (6), 1.33 (7), 1.88 (8), 3.59 (9),
7.25 (10), 10.15 (11), 4.00 (12) and 0.12 mW (13) on the trained table.
Gated clocks toggle 64% as often as the port, as before.

Flops clocked in the full-load window, and flops that change on each
table:

==================  =======  =======  ==============  ================
Unit                Flops    Clocked  Changing reset  Changing trained
==================  =======  =======  ==============  ================
Gain table          2,304    768      0               752
Capture             1,255    1,255    676             835
Lane 0              881      881      206             838
Lane 1              844      844      195             804
Lane 2              807      807      184             769
Lanes 3 to 7        3,850    3,850    865             3,670
Pulse shaper        318      318      279             279
Chip mapper         274      175      48              48
Ring node           242      242      0               0
Other               2,782    43       0               0
All                 13,557   9,183    2,453           7,995
==================  =======  =======  ==============  ================

On the trained table 1,188 clocked flops hold, 420 of them the capture's
SRAM read registers, against 6,730 on the reset table.

Static drop at the full-load power, sign-off's ``ir`` check: VDD 0.0848%
(1.02 mV), VSS 0.0877% (1.05 mV), against 0.0768% and 0.0749% in run
``signoff-full4``; limit 3% per rail.

Against the estimate
====================

The estimate from the release 1.2 records put the trained block at 114 to
126 mW from the flops alone. The flops rose by 20.9 mW, within it. The
combinational logic rose by 21.6 mW as well: the multipliers of taps 1 to 3
and of the Q halves, and the row-read multiplexers, switch on a trained
table. The block is 35.2 mW over its goal, more than the clock tree and
buffer reserve of the release 1.2 plan could give, so release 1.3 needs the
recovery of the power plan, sections 4 to 6: fewer registered bits in the
lanes.
