.. ============================================================
.. route-closure.rst  Clock tree, routing and ECO of the full RTL
.. ============================================================

===============
Route closure
===============

Setup
=====

The complete RTL at TAPS = 4, from the placement of
``read-repeaters-taps4`` through the clock tree, global and detailed
routing, the ECO and the final report. Slack is setup at the slow corner
and hold at the fast one, in function and in shift. Before routing it is
timed on estimated wires, after it on extracted parasitics, with
capacitance 12% above nominal at the slow corner and 12% below at the
fast one. Clock latencies are the earliest and latest arrival at the
registers of ``clk``, with the 5% derates, so their spread holds the
derates' share as well. Cells exclude fill.

Clock tree
==========

``cts-clock-nets``: a trunk of five ``sg13g2_buf_16``, 400 um apart, and
one call of the tree builder on the trunk's end, the 308 gated nets and
``ring_clk``. The builder balanced no tree against another, and the
gated trees ranged from 0.39 to 0.91 ns. At the slow corner ``clk``
arrived between 1.631 and 3.180 ns, 1.549 ns of spread; at the fast one
between 0.795 and 1.602 ns.

``cts-gated-first``: the gated trees built first, and the top tree after
them, which the builder then balanced against the latency behind each
gate. Before repair the slow corner read 2.013 to 2.606 ns and the fast
one 1.007 to 1.376 ns. The SRAMs' clock pins were the earliest sinks,
about 0.25 ns ahead of their own read registers.

``cts-sram-delay``: one or two ``sg13g2_buf_2`` in front of each SRAM's
clock pin, by the measured lead, and a trunk of two buffers. Slow 2.239
to 2.830 ns. The second trunk buffer alone took 0.59 ns to drive 1,300 um.

``cts-upper-layers``: three trunk buffers, 660 um apart, and the upper
clock levels priced and routed on Metal4 and Metal5. Slow 2.327 to
2.832 ns, 0.505 ns of spread.

``cts-buffers-only``: the first routed design showed clock buffers
driving up to 56 pins, against the kit's limit of 8. The flow splits
each clock inverter into one for each load once the tree hook has run,
so the hook now builds of buffers alone.

Routing
=======

Global routing of ``cts-upper-layers`` overflowed at every layer
adjustment tried, and its tightest spot lay at the east end of the
coefficient store, in the 80 um channel between the store and the
westmost feedback SRAM, whose pins face the store. The update engine's
logic filled that channel and the pocket west of the feedback row, and
its nets ran round the store along the die edge.

=====================  ========  =========  =========================
Run                    Metal2    Overflow   Tightest spot (um)
                       Metal3    (tracks)
                       upper
=====================  ========  =========  =========================
``grt-0.65``           0.65      2,125      store's east end
                       0.50
                       0.15
``grt-0.3``            0.30      302        763 to 792, 259 to 288
                       0.25
                       0.10
``grt-0.1``            0.10      109        763 to 792, 216 to 245
                       0.10
                       0.05
``store-channel``      0.65      8,942      die edge beside the store
                       0.50
                       0.15
``store-room``         0.65      2,795      die edge beside the store
                       0.50
                       0.15
``store-pocket``       0.65      2,295      centre, spread
                       0.50
                       0.15
``store-pocket``       0.40      2          936 to 965, 662 to 691
                       0.30
                       0.10
=====================  ========  =========  =========================

``store-channel`` widened the channel by 40 um, which only drew more
logic into it. ``store-room`` put a soft blockage over the added 40 um,
and ``store-pocket`` a second one over the pocket west of the feedback
row. The flow keeps both and routes at 0.40, 0.30 and 0.10. Detailed
routing then took 10 s and ended with no violation.

ECO and final design
====================

``route-first``: the ECO found hold at -0.011 ns and mended it to +0.080
ns with 1,860 nets routed again and no router violation. It also showed
the split clock inverters and a load limit of 6.4e-14 pF on every SRAM
output, a unit slip in the SRAM's Liberty that no wire meets.

``route-port-buffers``: sign-off's electrical check found ``ring_rst_n``
and ``scan_in[15]`` meeting logic unbuffered. The tree stage now gives
every input but the clocks a buffer of its own. Sign-off's slack,
electrical and clocks checks passed, at +0.215 ns setup and +0.070 ns
hold. Its clock figures were a mean latency of 2.042 ns, a skew of
0.277 ns, a port skew of 0.112 ns and a clock slew of 40.5 ps.

``scan-cut``: ``scripts/check_floorplan.py`` found chain 9 ending on a
register that takes held data from the ring clock. A chain no longer
ends right after any register fed from the other clock or a reset pin.
The ECO now aims at 0.05 ns of hold, since sign-off read hold 15 ps
below the flow, and took hold from +0.031 to +0.047 ns.

=========================  ==========  ==========  ==========  =========
Stage of ``scan-cut``      Setup (ns)  Hold fast   Hold slow   Cells
=========================  ==========  ==========  ==========  =========
Placement                  +0.533      -0.234      -0.567      106,118
Clock tree and repair      +0.427      +0.100      +0.113      110,043
Routed, before the ECO     +0.399      +0.031      +0.265      111,919
Final                      +0.399      +0.047      +0.265      111,919
=========================  ==========  ==========  ==========  =========

Shift hold equals function hold at both corners. The final design has no
router violation, no antenna violation and no broken limit but the SRAM
outputs' (sign-off holds those to the constraints), and the equivalence check proved
its netlist equal to the RTL in about a minute.

=========================  ================  ================
``clk`` after routing      Slow              Fast
=========================  ================  ================
Latency (ns)               1.783 to 2.176    0.734 to 0.932
Spread (ns)                0.393             0.198
``ring_clk`` latency (ns)  0.572 to 0.646    0.240 to 0.277
=========================  ================  ================

``growth-1.12``: the tree, repair and hold buffers added 12% to the
cell area, not the 18% that the floorplan had allowed, and the routed
design filled 60% of the core against the specification's 62%. With the
outline grown by 12% the die is 2603.66 x 1859.76 um and the routed
design, without fill, fills 62.1% of it (2,948,479 um2 with the SRAMs).
It routed with no router violation and 8 gcell edges over their
adjusted capacity, all with free tracks, and the equivalence check proved its netlist
equal to the RTL.

=========================  ==========  ==========  ==========  =========
Stage of ``growth-1.12``   Setup (ns)  Hold fast   Hold slow   Cells
=========================  ==========  ==========  ==========  =========
Clock tree and repair      +0.403      +0.100      +0.190      109,587
Routed, before the ECO     +0.187      -0.020      +0.282      113,018
Final                      +0.187      +0.083      +0.282      113,018
=========================  ==========  ==========  ==========  =========

``clk`` arrived between 1.763 and 2.201 ns at the slow corner (0.438 ns
of spread) and between 0.740 and 0.924 ns at the fast one (0.184 ns).

Run times on 8 threads: clock tree 1 min 53 s, global routing 33 s,
detailed routing 10 s, ECO under a minute, final report and GDS 30 s;
the whole flow from the RTL about 6 minutes.
