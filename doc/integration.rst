.. ============================================================
.. integration.rst  Elmvale-DPD integration notes
.. ============================================================

===============================
Elmvale-DPD integration notes
===============================

1 Block
=======

``elmvale_dpd`` is delivered as one hardened block for IHP SG13G2 with the
views in the table below. ``make views`` builds those of release 1.0, and
``make eco1-views`` those of release 1.1.

Release 1.1 adds the register ``CLIP_COUNT`` (interface specification,
section 3.3) and changes ``ID[7:0]`` to 0x02. It reached the routed layout
of release 1.0 as a functional ECO, so ports, pins, outline, floorplan,
supply grid and clock tree are those of release 1.0, and the 1.1 LEF
differs from the 1.0 LEF only in the antenna figures of some pins. The
power, clock and port figures below are those of release 1.1. What 1.1
changes for the chip is listed below. The new flops moved the mean clock
arrival, so the 1.1 hand-off SDC counts ``clk`` port delays from another
register's clock pin than the 1.0 SDC does, and the chip must take the SDC,
netlist, Liberty and SPEF of one release together.

=================================  ===================  ===================
Figure                             Release 1.0          Release 1.1
=================================  ===================  ===================
``ID``                             0x44500401           0x44500402
Register ``CLIP_COUNT`` at 0x0036  absent               count of the last
                                                        frame
clk insertion delay, slow (ns)     1.855 to 2.102       1.749 to 2.177
clk insertion delay, fast (ns)     0.779 to 0.879       0.748 to 0.958
clk reference pin of the SDC       ``u_gain_table``     ``u_capture``
                                   ``.sample[2]``       ``.u_out_bank[0]``
                                   ``.row[11]``         ``.write_data[0]``
Full-load power (mW)               192.0                192.0
Placed cells                       112,996              113,370
=================================  ===================  ===================

=========  ====================================================
View       Content
=========  ====================================================
GDS        Layout with fill cells, TopMetal2 left empty
LEF        Abstract with pins on Metal2 to Metal5 and supply
           straps on TopMetal1
Liberty    Timing models at the slow and the fast corner, each
           written in a session with that corner alone
Netlist    Final Verilog netlist with the scan chains stitched
SPEF       Extracted parasitics at each corner
SDC        Constraints of the modes ``func`` and ``shift``
=========  ====================================================

The netlist holds every logic cell but none of the physical-only cells
(taps, fill and the eight antenna diodes that routing added), which the
GDS and the SPEF do contain. A chip-level LVS must take the diodes from
the GDS.

The hand-off SDC files are written by ``flow/views_sdc.tcl`` from the
project's mode constraints and stand alone. The project's constraints
count each port delay from the mean clock arrival at the block's
registers, found on the layout by a procedure of the sign-off command.
The hand-off files replace that procedure by its result, a register
clock pin for each clock, given as ``-reference_pin``. A pin rather than
a number is given because the arrival differs by corner, as the table
below shows, and one number would misjudge hold at the other corner by up
to 1 ns. With the Liberty model alone, the port delays count from the
clock port plus this latency.

==========  ============================================  ==============  ==============
Clock       Reference pin                                 Slow            Fast
==========  ============================================  ==============  ==============
clk         ``u_capture.u_out_bank[0].write_data[0]``     1.94 to 2.14    0.81 to 0.90
            clock pin                                     ns              ns
ring_clk    ``u_ring_node.access_address[4]`` clock pin   0.57 to 0.63    0.25 to 0.27
                                                          ns              ns
==========  ============================================  ==============  ==============

``make check-views`` reads every view back as a chip would. It places the
block from its LEF and both Liberty models in a test top and checks the
pin edges and supply layers, times the netlist with each corner's SPEF
and each mode's hand-off SDC against the layout's own slack (within 5 ps),
and matches the GDS top cell and outline to the LEF.

The die is a 1.4:1 rectangle of 2603.66 by 1859.76 um at TAPS = 4, derived
in section 7. Converter
ports are on the east edge, modem and security ports on the west edge, and
the ring, reset and test ports on the north edge, west of the output-capture
SRAM row.

2 Power
=======

The block's supply pins are its TopMetal1 straps, 3.0 um wide and vertical,
with VDD and VSS alternating 37.8 um apart. The block draws nothing on
TopMetal2. The chip's TopMetal2 straps must run east to west across the block
at 75.6 um for each net, with VDD 13.6 um above the block's lower edge and VSS
half a pitch above, and must be joined to the block's straps at every
crossing of the same net. The block's static drop was analysed with exactly
these feed points, at the full-load power below. It was 0.14% on VDD and
0.11% on VSS. The 3% limit per rail applies to the block alone, so the
chip's own drop down to the feed points must be budgeted separately.

The table gives the block's power in its three workloads. The figures
come from the project's power check in run ``signoff-eco1-full`` on the
layout of release 1.1, which
simulates the workload on the final netlist and evaluates each window
with the extracted parasitics at the typical corner (1.20 V, 25 C). The windows
are those that the workload run prints, in ns from its start. Glitches
are not counted, since the simulation has no cell delays.

=========================  ===================  ==========  ==========  ==========
Workload                   Window (ns)          Cells (mW)  SRAMs (mW)  Total (mW)
=========================  ===================  ==========  ==========  ==========
Idle, clock on, no frame   31,734 to 33,734     4.47        0.00        4.47
Data part of a frame       38,093 to 46,201     30.60       0.00        30.60
Full load, STS and         46,297 to 50,367     129.30      62.70       192.00
capture on
=========================  ===================  ==========  ==========  ==========

The sign-off command's own power check, over the same full-load window,
gave 191.7 mW, of which 62.7 mW in the SRAMs.

3 Clocks and resets
===================

``clk`` comes from the DAC clock divided by eight and enters at the middle of
the east edge. The block's insertion delay is at most 2.7 ns, so that its
registers stay aligned with the DAC interface and the receive baseband, which
share the divider. ``ring_clk`` is the register ring's clock and is
asynchronous to ``clk``.

The chip balances ``clk`` against the DAC interface and the receive
baseband with the insertion delay window below, from the clock-tree check
with extracted parasitics in run ``signoff-eco1-full`` on the layout of
release 1.1. It is the same in both modes. The ECO widened the window of
release 1.0 (1.855 to 2.102 ns slow, 0.779 to 0.879 ns fast) at both ends.
The counter's flops, under new clock gates, are the earliest, and lane 0's
flag, on a copy of a DAC leaf buffer, the latest.

=======  ==============================  ===============================  ==========
Corner   Least insertion delay (ns)      Greatest insertion delay (ns)    Skew (ns)
=======  ==============================  ===============================  ==========
Slow     1.749                           2.177                            0.428
Fast     0.748                           0.958                            0.210
=======  ==============================  ===============================  ==========

``rst_n`` and ``ring_rst_n`` are independent, asynchronous and active low.
Each must be held low for at least 320 ns with both clocks running.

4 Modem and security block
==========================

``modem_busy`` must also be routed to the security block. When it falls, the
modem and the security block withdraw any word that was not taken, so that no
word of an aborted frame reaches the next one. ``modem_busy`` and
``modem_error`` are high during a main reset, and ``modem_error`` stays high
until the next start is accepted, so a frame cut off by a reset reads as
failed.

5 Register ring
===============

The block is one node of the daisy-chained ring with the node address 0x10.
Every byte passes it with a delay of 16 ring cycles. A host follows the retry
rules of the interface specification (section 2.3).

6 Test
======

In scan shift, ``test_mode`` and ``scan_en`` are high and both clocks run at
up to 25 MHz. Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 hold the ``clk`` domain and chain 15 the ring node on
``ring_clk``.

7 Area and outline
==================

The outline is sized before layout from the synthesized netlist, so that
the routed standard cells and the seven SRAMs fill 62% of the core, with
the die at 1.4:1. ``flow/floorplan.py`` makes these steps and writes them
to the plan it hands to the floorplan.

====  ==========================================  =====================
Step  Quantity                                    Value
====  ==========================================  =====================
1     Synthesized standard-cell area, 98,349      1,487,614 um2
      cells
2     Scan swap, each flop's area replaced by     +195,955 um2
      its scan twin's
3     Clock tree, repair and hold buffers and     x 1.12, 1,885,598 um2
      taps, the growth measured on the routed
      layout
4     SRAM area, 7 x 784.48 x 191.34 um           1,050,717 um2
5     Core area, (3 + 4) / 0.62                   4,735,991 um2
6     Core height from (w + 2 x 9.60) =           1834.78 um, rounded
      1.4 (h + 2 x 11.34) and w h = core area     up to 486 rows of
                                                  3.78 um, 1837.08 um
7     Die height, core height + 2 x 11.34 um      1859.76 um
8     Die width, 1.4 x die height                 2603.66 um
9     Core width, whole sites of 0.48 um within   2583.84 um, 5383
      the die width less 2 x 9.60 um              sites
10    Core area as built, 2583.84 x 1837.08 um    4,746,721 um2
====  ==========================================  =====================

The routed layouts of release 1.0 (run ``signoff-full3``) and release 1.1
(run ``signoff-eco1-full``) measure as follows, read from their DEF by
``scripts/check_outline.py`` with fill cells left out.

==========================================  ==============  ==============
Quantity                                    Release 1.0     Release 1.1
==========================================  ==============  ==============
Standard cells, taps included               112,996         113,370
Standard-cell area                          1,897,690 um2   1,905,327 um2
SRAM area                                   1,050,717 um2   1,050,717 um2
Utilization, cells and SRAMs over core      62.11%          62.28%
Die aspect                                  1.4000          1.4000
==========================================  ==============  ==============

The routed standard-cell area of release 1.0 is 0.6% above the planned
1,885,598 um2, and the ECO of release 1.1 added 0.4% to it.


8 Left to the chip
==================

The following were not checked at the block and stay with the chip.

* Metal density and fill. The block carries fill cells but no metal fill,
  and its DRC ran without the kit's density rules.
* Glitch power. The power figures come from a simulation without cell
  delays.
* The chip's supply drop down to the feed points of section 2, and its
  TopMetal2 straps.
* Hold and setup of the ports against the chip's own logic, which the
  hand-off SDC budgets from the block's side alone.
