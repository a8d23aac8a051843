.. ============================================================
.. integration.rst  Elmvale-DPD integration notes
.. ============================================================

===============================
Elmvale-DPD integration notes
===============================

1 Block
=======

``elmvale_dpd`` is delivered as one hardened block for IHP SG13G2 with the
views in the table below, which ``make views`` builds. This is release 1.9.

Release 1.9 is a new full-layer base with release 1.8's register map and
``ID`` (0x44500403), and the same LEF outline, ports, pin shapes and places
and pin order, those of release 1.4. It repairs three faults of release
1.8: a ring read of ``W`` during a save or load returns the entry's whole
value, a commit loads the active tables at ``F+10`` and does not show as
waiting there, and the ring node raises its request a ring cycle after the
held access values (specification, sections 6 and 7.2). A chip that placed
release 1.8 takes release 1.9 in its place without moving anything, with a
new mask set on every layer, and times the block again with release 1.9's
Liberty views, SPEF and netlist. Firmware that reads ``PASS_CYCLES`` sees
one cycle less a pass, and a ring access completes a ring cycle later,
well before its answer leaves the node.

Release 1.8 is the previous full-layer base with release 1.7's function, RTL,
register map and ``ID`` (0x44500403), and the same LEF outline, ports, pin
shapes and places and pin order, those of release 1.4. A chip that placed
release 1.7 takes release 1.8 in its place without moving anything, with a
new mask set on every layer, and times the block again with release 1.8's
Liberty views, SPEF and netlist; the clock tree, its insertion delays and
the clock reference pins of the hand-off SDC are new. Synthesis weighed
power on the workload's activity, so the gates differ while every register
keeps its name. The spare flop on ``clk`` of each spare group now sits
behind a clock gate of its group, held closed by a tie-low: a later
metal-only fix that takes such a flop moves the gate's enable to the
group's tie-high or to its own logic, and the flop then joins the clock
tree's sinks. The power of section 2 is given both without and with the
layout's delays.

Release 1.7 is an earlier full-layer base. It has release 1.6's function,
register map and ``ID`` (0x44500403), with the function now in its own RTL,
and it is laid out anew: every layer of the GDS changes against release
1.6, while the LEF outline, the ports, the pin shapes and places and the
pin order stay those of release 1.4, as in releases 1.5 and 1.6. A chip
that placed release 1.6 takes release 1.7 in its place without moving
anything, with a new mask set, and times the block again with release
1.7's Liberty views, SPEF and netlist; the clock tree, its insertion delays
and the clock reference pins of the hand-off SDC are new. The revision
field ``ID[7:0]`` is set in metal at eight pairs of tie cells (section 9),
and every spare group is whole again.

Release 1.6 is release 1.5 with a metal-only fix on its spare cells
(section 9): ``STATUS`` bit 12, ``count_ready``, and ID revision 0x03. It
changes metal and via layers only, and keeps release 1.5's LEF, so a chip
that placed release 1.5 keeps it in place, takes new metal masks, and times
the block again with release 1.6's Liberty, SPEF and netlist. The clock tree,
its insertion delays and the clock reference pins of the hand-off SDC are
release 1.5's.

Release 1.5 is release 1.4 with spare cells in its base layers (section 9).
It keeps the LEF outline, the place of every pin, the ports, their order,
the function, the register map and the port budgets of release 1.4, so a
chip that placed release 1.4 takes release 1.5 in its place without moving
anything. Its netlists, Liberty models, SPEF and GDS are new, and the chip
times the block again with them: the tree, the repair and the clock
reference pin of the hand-off SDC have changed. Release 1.4 changed the
LEF outline and every pin place of release 1.3, so a chip that placed
release 1.3 must place release 1.5 again. Every power figure is measured on
the workload with a trained gain table (its taps 1 to 3 and Q gains
non-zero), as in releases 1.3 and 1.4; the figures that release 1.2
published were measured on the reset table. The table below lists what
changes for the chip.

=================================  ========================  ========================  ========================  ========================
Figure                             Release 1.4               Release 1.5               Release 1.6               Release 1.7
=================================  ========================  ========================  ========================  ========================
Die (um)                           2481.95 x 1772.82         2481.95 x 1772.82         2481.95 x 1772.82         2481.95 x 1772.82
Pin places                         all new (section 1)       those of release 1.4      those of release 1.5      those of release 1.6
Layers changed                     all                       all                       metal and vias            all
Spare cells                        --                        2,046 in 106 groups       2,038 free, 8 taken       2,016 in 104 groups
clk insertion delay, slow (ns)     1.965 to 2.330            1.974 to 2.335            as release 1.5            2.027 to 2.393
clk insertion delay, fast (ns)     0.787 to 0.945            0.792 to 0.925            as release 1.5            0.806 to 0.948
clk reference pin of the SDC       ``u_gain_table``          ``u_regs.u_tap[2]``       as release 1.5            ``u_regs.u_tap[1]``
                                   ``.sample[0]``            ``.value[3]``                                       ``.value[0]``
                                   ``.row[20]``
Full-load power, trained (mW)      170.0                     172.0                     172.0                     173.0
Standard cells of that, trained    106.2                     108.2                     108.2                     109.2
=================================  ========================  ========================  ========================  ========================

Earlier releases are listed in the release history.

=========  ====================================================
View       Content
=========  ====================================================
GDS        Layout with fill cells, TopMetal2 left empty
LEF        Abstract with pins on Metal2 to Metal5 and supply
           straps on TopMetal1
Liberty    Timing models at the slow and the fast corner, each
           written in a session with that corner alone
Netlist    Final Verilog netlist with the scan chains stitched,
           without supplies for timing and with VDD and VSS
           for LVS
SPEF       Extracted parasitics at each corner
SDC        Constraints of the modes ``func`` and ``shift``
=========  ====================================================

Both netlists hold every cell of the GDS that has devices, the antenna
diodes that routing added among them, and leave out only the plain fill
cells, whose subcircuits in the kit's CDL are empty. ``make check-views``
compares each netlist with the GDS top cell, instance by instance.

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

==========  ================================================  ==============  ==============
Clock       Reference pin                                     Slow            Fast
==========  ================================================  ==============  ==============
clk         ``u_regs.u_tap[1].value[0]`` clock pin            2.01 to 2.22    0.80 to 0.89
                                                              ns              ns
ring_clk    ``u_ring_node.access_address[14]`` clock pin      0.64 to 0.71    0.25 to 0.28
                                                              ns              ns
==========  ================================================  ==============  ==============

The procedure picks the pin nearest the mean arrival at both corners, so
the hand-off files are written from a session with both corners loaded. In
a session of one corner it picks by that corner alone, another pin. The
sign-off command times one corner a session, and in release 1.7 it counted
the ``clk`` budgets from ``u_lane[5].u_unit.result_q[3]`` at the slow
corner and ``u_lane[1].u_unit.tap[0].delay2_sample[0]`` at the fast one,
and the ``ring_clk`` budgets from ``u_ring_node.stage_data[8][7]`` and
``u_ring_node.stage_valid[4]``. Its worst ``func`` setup slack at the fast
corner is 3.060 ns, where the hand-off files give 3.144 ns with the
layout's own parasitics; at the slow corner 0.168 ns against 0.287 ns. The
sign-off command also extracts its own parasitics, so the share of these
differences that the pick causes was not measured. In release 1.5 the
fast-corner figures were 3.245 and 3.152 ns.

``make check-views`` reads every view back as a chip would. It places the
block from its LEF and both Liberty models in a test top and checks the
pin edges and supply layers, times the netlist with each corner's SPEF
and each mode's hand-off SDC against the layout's own slack timed with the
same constraints (within 5 ps), and matches the GDS top cell and outline to
the LEF.

The die is a 1.4:1 rectangle of 2481.95 by 1772.82 um at TAPS = 4, derived
in section 7. The table below gives the pins' places, in um from the die's
lower left corner. Each group keeps the edge and order of release 1.1
(block specification, section 8), and every pin has moved from its place
in release 1.3: the die is smaller, and the north pins now stand between
the core's west corner and the output SRAM row.

=====================================  =====  =======  ========================
Ports                                  Edge   Layer    Place
=====================================  =====  =======  ========================
``obs_q``, ``obs_i``, ``dac_q``,       east   Metal3   x = 2481.59, y = 274.26
``dac_i``                                              to 1498.56
``clk``                                east   Metal3   x = 2481.59, y = 886.62
``sec_data``, ``sec_ready``,           west   Metal3   x = 0.36, y = 1073.94 to
``sec_valid``, ``modem_data``,                         1230.18
``modem_error``, ``modem_busy``,
``modem_ready``, ``modem_valid``,
``modem_start``
``rst_n``, ``ring_clk``,               north  Metal2   y = 1772.46, x = 10.56
``ring_rst_n``, ring ports,                            to 68.16, at least 0.96
``test_mode``, ``scan_en``,                            apart
``scan_in``, ``scan_out``
=====================================  =====  =======  ========================

The LEF gives every pin's shape.

2 Power
=======

The block's supply pins are its TopMetal1 straps, 3.0 um wide and vertical,
with VDD and VSS alternating 37.8 um apart. The block draws nothing on
TopMetal2. The chip's TopMetal2 straps must run east to west across the block
at 75.6 um for each net, with VDD 13.6 um above the block's lower edge and VSS
half a pitch above, and must be joined to the block's straps at every
crossing of the same net. The block's static drop was analysed with exactly
these feed points, at the full-load power below, by the sign-off command:
0.157% (1.88 mV) on VDD and 0.075% (0.90 mV) on VSS in release 1.8, against 0.177% and
0.088% in release 1.7. The 3% limit per rail applies to the block alone, so
the chip's own drop down to the feed points must be budgeted separately.

The table gives the block's power in its three workloads, in release 1.9,
both without and with the layout's delays. The zero-delay figures come
from the project's power check, which simulates the workload on the final
netlist without delays and evaluates each window with the extracted
parasitics at the typical corner (1.20 V, 25 C). The timed figures come
from one simulation of the same workload with the final layout's delays
at that corner, which counts every transition of logic that settles
through several values in a cycle (block specification, section 13). The
workload's frame runs on a trained gain table. The windows are those that
the workload run prints, in ns from its start. All are estimates, and the
timed ones also rest on the simulator's inertial delay model, which drops a
pulse shorter than the delay of the gate or wire that carries it.

=========================  =====================  ===========  ===========  ==========
Workload                   Window (ns)            Cells, zero  Cells,       SRAMs (mW)
                                                  delay (mW)   timed (mW)
=========================  =====================  ===========  ===========  ==========
Idle, clock on, no frame   112,985 to 114,985     4.544        4.541        0.003
Data part of a frame       119,343 to 127,451     23.833       29.550       0.003
Full load, STS and         127,547 to 131,617     106.650      136.802      63.809
capture on
=========================  =====================  ===========  ===========  ==========

Timed, idle is 3.3% and the data part 21.6% of the full load (zero-delay:
4.3% and 22.3%). Release 1.8 drew 4.921, 29.698 and 136.629 mW timed and
4.924, 24.208 and 107.536 mW without delays, and release 1.7 5.487, 30.779
and 139.455 mW timed and 5.490, 25.105 and 109.362 mW without, so a chip
budget that took release 1.7's zero-delay figures should add about 30 mW
at full load for glitches. The spare flops on ``clk`` sit behind closed
gates from release 1.8, which saves 0.96 mW in every workload.

The sign-off command's own power check, over the same full-load window,
gave 170.8 mW, of which 63.8 mW in the SRAMs and 107.04 mW in standard
cells (release 1.7: 172.7 and 108.88 mW).

3 Clocks and resets
===================

``clk`` comes from the DAC clock divided by eight and enters at the middle of
the east edge. The block's insertion delay is at most 2.7 ns, so that its
registers stay aligned with the DAC interface and the receive baseband, which
share the divider. ``ring_clk`` is the register ring's clock and is
asynchronous to ``clk``.

The chip balances ``clk`` against the DAC interface and the receive
baseband with the insertion delay window below, from the clock-tree check
with extracted parasitics in run ``signoff-full11`` of release 1.9. It is
the same in both modes. The tree is built from a trunk of three
``sg13g2_buf_16``, with ``sg13g2_buf_4`` at the leaves, and reaches 9,909
sinks, the registers and clock gates of the design and the 109 spare
groups' clock gates. The 109 spare flops behind those closed gates have no
clock arrival and are left out of the window. Release 1.8's window was
2.060 to 2.348 ns at the slow corner, skew 0.288 ns, and 0.815 to 0.931 ns
at the fast corner, skew 0.116 ns.

=======  ==============================  ===============================  ==========
Corner   Least insertion delay (ns)      Greatest insertion delay (ns)    Skew (ns)
=======  ==============================  ===============================  ==========
Slow     1.923                           2.231                            0.308
Fast     0.774                           0.887                            0.114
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
rules of the interface specification (section 2.3). Ring accesses to this
node need ``clk`` running.

6 Test
======

In scan shift, ``test_mode`` and ``scan_en`` are high and both clocks run at
up to 25 MHz. Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 hold the ``clk`` domain and chain 15 the ring node on
``ring_clk``. The spare flops are in no chain; their state is never read.
From release 1.7 the ``count_ready`` flag is a scan flop of chain 9.

7 Area and outline
==================

The outline is sized before layout from the synthesized netlist, so that
the routed standard cells and the seven SRAMs fill 62% of the core, with
the die at 1.4:1. ``flow/floorplan.py`` makes these steps and writes them
to the plan it hands to the floorplan. The growth in step 3 is that of the
routed layout of release 1.3 (1,614,479 um2 over 1,508,605 um2).

====  ==========================================  =====================
Step  Quantity                                    Value
====  ==========================================  =====================
1     Synthesized standard-cell area, 98,368      1,358,823 um2
      cells
2     Scan swap, each flop's area replaced by     +149,782 um2
      its scan twin's
3     Clock tree, repair and hold buffers and     x 1.070, 1,614,207 um2
      taps
4     SRAM area, 7 x 784.48 x 191.34 um           1,050,717 um2
5     Core area, (3 + 4) / 0.62                   4,298,265 um2
6     Core height from (w + 2 x 9.60) =           1747.72 um, rounded
      1.4 (h + 2 x 11.34) and w h = core area     up to 463 rows of
                                                  3.78 um, 1750.14 um
7     Die height, core height + 2 x 11.34 um      1772.82 um
8     Die width, 1.4 x die height                 2481.95 um
9     Core width, whole sites of 0.48 um within   2461.92 um, 5129
      the die width less 2 x 9.60 um              sites
10    Narrowest core, the output row, its halo    2456.24 um, which
      and 55 north pins at 0.96 um,               does not bind
      3 x 784.48 + 2 x 20 + 10 + 52.8
11    Core area as built, 2461.92 x 1750.14 um    4,308,705 um2
====  ==========================================  =====================

Where the 62% core is narrower than the narrowest core of step 10, the
script takes the narrowest core if it still reaches 61%, and otherwise
stops with the utilization that it reaches.

The routed layouts measure as in the table below, read from their final
DEF by ``scripts/check_outline.py`` with fill cells left out. Each row
names the sign-off run whose layout was measured. The standard cells
include the taps, and from release 1.5 the spares. Every release has the
seven SRAMs (1,050,717 um2) and a die aspect of 1.4000.

=======  =====================  ==================  ==============  ========  ==============  ===========
Release  Run                    Die (um)            Die area (um2)  Standard  Cell area       Utilization
                                                                    cells     (um2)
=======  =====================  ==================  ==============  ========  ==============  ===========
1.0      ``signoff-full3``      2603.66 x 1859.76   4,842,183       112,996   1,897,690       62.11%
1.1      ``signoff-eco1-full``  2603.66 x 1859.76   4,842,183       113,370   1,905,327       62.28%
1.2      ``signoff-full4``      2577.20 x 1840.86   4,744,264       111,888   1,815,634       61.64%
1.3      ``signoff-full5``      2577.20 x 1840.86   4,744,264       111,132   1,614,479       57.32%
1.4      ``signoff-full6``      2481.95 x 1772.82   4,400,051       110,498   1,611,668       61.79%
1.5      ``signoff-full8``      2481.95 x 1772.82   4,400,051       112,937   1,637,529       62.39%
1.6      ``signoff-eco2-full``  2481.95 x 1772.82   4,400,051       112,937   1,637,529       62.39%
1.7      ``signoff-full9``      2481.95 x 1772.82   4,400,051       114,873   1,647,954       62.63%
1.8      ``signoff-full10``     2481.95 x 1772.82   4,400,051       114,234   1,644,986       62.56%
1.9      ``signoff-full11``     2481.95 x 1772.82   4,400,051       114,890   1,652,320       62.73%
=======  =====================  ==================  ==============  ========  ==============  ===========

Release 1.4 holds the netlist of release 1.3 in a die 7.3% smaller, and
release 1.5 adds 2,046 spare cells (23,845 um2) in the same die; without
them its utilization is 61.84%. Release 1.6 changes metal and vias alone,
so its cells and figures are release 1.5's. Release 1.7 is laid out again
in the same die from the folded RTL, with 2,016 spare cells (23,653 um2) in
104 groups, and places 1,936 more standard cells than release 1.5; without
the spares its utilization is 62.08%. Release 1.8 keeps the die, with
2,221 spare cells (27,514 um2) in 105 groups, the clock gates among them,
and 1,258 repeaters on long wires; without the spares its utilization is
61.93%. Release 1.9 keeps the die from its floorplan on, with 2,309 spare
cells (28,740 um2) in 109 groups; without the spares its utilization is
62.07%. The outline check holds
utilization to 62% within one point and the die to 1.4:1, and the die area
stays within its goal, which from release 1.5 is release 1.4's die, at
most 4,400,100 um2.


8 Left to the chip
==================

The following were not checked at the block and stay with the chip.

* Metal density and fill. The block carries fill cells but no metal fill,
  and its DRC ran without the kit's density rules.
* Glitch power beyond the simulator's inertial model. From release 1.8
  the power is given with the layout's delays too (section 2), but a pulse
  shorter than a gate's delay is dropped; with every cell passing all
  pulses the full load would be at most about 239 mW.
* Power on other gain tables. The workload's table is the one that the
  block's update reaches on the bench's power-amplifier model; a chip's own
  amplifier trains another table, whose gains switch the lanes' products
  differently.
* The chip's supply drop down to the feed points of section 2, and its
  TopMetal2 straps.
* Hold and setup of the ports against the chip's own logic, which the
  hand-off SDC budgets from the block's side alone.
* The chip's own checks of the metal and via layers that a metal-only fix
  changes. Release 1.6 was the first such fix, on release 1.5's spares
  (runs ``signoff-eco2-full`` and ``signoff-eco2-release``).

Release 1.7 carries the metal-only fix procedure itself (block
specification, sections 10 and 12.3), and release 1.8 keeps it, with the
spare flops' gates. ``make metal-fix`` takes a change list and the sha256 of
the start layout's final DEF, stops on any other start, wires spare cells
or moves revision bits on a copy of the routed database, and stops on any
cell added, removed, resized or moved. The committed hash of release 1.8's
final DEF is its start. The procedure was run on copies of release 1.8's
layout in run ``signoff-full10`` as in the table below.

=============================  ==============================  =================================  ==================
Trial                          Change                          Result                             Runs
=============================  ==============================  =================================  ==================
``make revision-trial``        ``ID[7:0]`` from 0x03 to 0x04,  Frozen check passed, no cell       ``signoff-full10``
                               bits 0, 1 and 2, no spare       changed, 5 nets routed again,
                                                               ``ID`` read 0x44500404
``make revision-trial-all``    ``ID[7:0]`` from 0x03 to 0xFC,  Frozen check passed, no cell       ``signoff-full10``
                               all eight bits, no spare        changed, 11 nets routed again, no
                                                               clock wire moved, ``ID`` read
                                                               0x445004FC
``make spare-trial``           Four spares, the clock gate     Spare check with the fix record,   ``signoff-full10``
                               and the tie-high of one group,  its cases and the clock tree
                               with the function unchanged     check on the copy passed
=============================  ==============================  =================================  ==================

Release 1.7's trials, on release 1.7's layout, are recorded in run
``signoff-full9``.

The revision trials' layouts were held to the frozen, pair, spare, clock
tree and ``ID`` checks and the spare trial's to the spare and clock tree
checks, none to DRC, LVS or sign-off timing. A fix made with the
procedure is therefore a release of its own, with its own sign-off, which
also times the ``ID`` read path of any revision bit that it sets to 1
(block specification, section 12.3). The chip then takes the fix's
netlist, Liberty, SPEF and GDS together, with new metal and via masks
alone.


9 Spare cells and metal-only fixes
==================================

Release 1.5 carries spare cells in its base layers (block specification,
section 10), so that a functional fix found after the chip's base masks are
made can be wired in metal alone. It keeps the LEF outline and every pin
place of release 1.4, so a chip that placed release 1.4 takes release 1.5 in
its place without moving anything, and times it again with the new Liberty
views and parasitics. The RTL, the ports and their timing budgets are those
of release 1.4. The netlists hold the spare cells beside the design's; the
LVS netlist and the GDS hold them alike.

The spares stand in groups of 19 cells (two NAND2, two NOR2, two
inverters, XOR2, MUX2, AOI21, OAI21, ``buf_4``, a delay cell, an antenna
diode, a flop with reset, a tie-high, and four tie-low cells), and near the
ring node 21, with a second flop on ``ring_clk`` and its tie-low. Every spare input is tied
low within its group, every spare output is open, and each spare flop is a
sink of its domain's clock tree and reset tree, in no scan chain. Each is
named ``spare_x<X>_y<Y>_<kind>_<n>``, with the group's centre in um. Every
standard cell lies within 200 um of a group, and every control register
(ring node, register block, mapper, update sequencer, capture control)
within 100 um.

From release 1.8 each group also holds a clock gate (``sg13g2_slgcp_1``) and a
fifth tie-low, and the group's ``clk`` flop takes its clock from that gate,
whose enable the tie-low holds closed, so the flop's clock pin is still in
idle and in shift. The ring flops stay on the ring tree. Release 1.8's
placement gives 105 groups, 16 of them near the ring node.

The picture below shows the groups over release 1.8's final layout, with the
groups in blue, the ring groups in red, the control registers in yellow and
each group's 100 um reach in green.

.. image:: images/elmvale_dpd_spares.png
   :width: 480

A fix is a release of its own, made as follows (flow notes, "Metal-only fix"):

* The fix's logic is mapped onto spares of the groups nearest the changed
  registers. Their inputs are taken off the ties and joined to the fix's
  nets, their outputs to the loads; a spare flop's clock and reset pins stay
  on the trees where they are. From release 1.8 a fix that takes a ``clk``
  flop also moves its group's gate enable from the tie-low to the group's
  tie-high, or to a net of its own logic, and the flop then joins the clock
  tree's sinks, so the fix's sign-off checks the tree again.
* The fix's own hold misses are closed with the groups' delay cells and
  buffers, and its antenna misses with the groups' diodes or by jumpers. No
  cell is added, removed, resized or moved, and the fill cells stay.
* Only the spares and tree nets that the fix touches lose their held status.
* The fix is routed on the release's routed database, and must pass the
  sign-off command's frozen check with the base layers kept, against the
  release's final layout.

For the chip, such a release changes only metal and via masks. The chip
then takes the fix's netlist, Liberty, SPEF and GDS together, and times and
checks the block again; its LEF outline and pins stay those of release 1.4.

Release 1.6 is the first such fix. It changes metal and via layers only
against release 1.5: every cell, fill and ties included, keeps its master,
place and orientation, and the LEF is release 1.5's, so a chip that placed
release 1.5 keeps it in place and takes new metal masks. The chip times the
block again with release 1.6's Liberty views, SPEF and netlist. What
firmware sees changes as follows (interface, sections 3.2 and 3.3):

* ``STATUS`` bit 12, ``count_ready``, is set at every load of
  ``CLIP_COUNT``, 11 edges after each fall of ``modem_busy``, and cleared by
  writing 1 to it. The first read after a main reset returns it as 1 with
  ``CLIP_COUNT`` 0, so firmware clears it before the first frame.
* ``ID`` reads 0x44500403 at ``TAPS`` = 4 (revision 0x03).

The fix takes eight spares of group ``spare_x471_y994``: both inverters,
both NAND2, one NOR2, the OAI21, the MUX2 and the flop (block
specification, section 11). The other 105 groups are untouched, and every
standard cell is still within 200 um of a whole group and every control
register within 100 um, so the next fix finds the same reach.

Release 1.7 builds on release 1.6's function with every group whole: 104
groups, 20 of them ring groups, placed anew by the plan. Its revision field
needs no spare: each bit of ``ID[7:0]`` has a tie-high and a tie-low cell,
abutted and fixed within 20 um of the read-back gate that the bit feeds,
with the bit's net on the cell of its value. A later fix changes a bit by
moving that net to the other cell of the pair, in Metal1 to Metal3 and
Via1 and Via2 beside the pair (block specification, section 12.3). The
project's revision trial, which sets the revision to 0x04 on a copy of the
routed database, keeps every cell and passes the frozen check with the base
layers kept.
