.. ============================================================
.. eco1-layout.rst  The ECO 1 stage on the routed 1.0 layout
.. ============================================================

===========
eco1-layout
===========

Setup
=====

``make final`` and then ``make eco1`` on eight threads in a fresh clone of
commit 834095e. ``make final`` rebuilt the release 1.0 layout exactly (its
DEF hashes equal to the release run's), and ``make eco1`` applied the
patches to a copy, synthesized the patched RTL and the patch logic, and ran
``flow/eco1.tcl`` on the routed 1.0 database. The layout stage itself took
34 s, the final report and GDS of the variant about a minute more.

Result
======

The patch logic, synthesized for a 4 ns clock, has 255 cells: 61 flops,
three clock gates and 191 logic cells. The ECO added them and 119 more.

===========================================  =====
Cells added                                  Count
===========================================  =====
Patch logic                                  191
Counter flops and lane flags                 61
Counter clock gates                          3
Clock buffers under the new gates            13
Copies of DAC leaf buffers for lane flags    6
Buffers beside far 1.0 drivers               5
Driver copies for full 1.0 nets              5
Repair buffers                               32
Hold cells on the new scan hops              58
Total                                        374
===========================================  =====

Nothing was removed. Repair sized up 24 cells of release 1.0, three of
which the legalizer moved by one site: the register
``u_gain_table.tap[1].entries[263]`` at the start of the read-back path
into ``access_read_data[23]``, and two buffers of the main reset's tree that
new flops joined. 621 nets were routed again, and the router left no
violation. One routed round of repair ran, for 15 slew and capacitance
misses on the long ``CLIP_COUNT`` nets to the read-back, and left none.

The table gives the flow's own timing of the routed design before and
after, with extracted parasitics. Sign-off reads setup about 0.09 ns lower.

================  ==========  ==========
Figure (ns)       1.0         ECO 1
================  ==========  ==========
Setup, func       0.228       0.273
Hold, func        0.083       0.083
Setup, shift      0.677       0.564
Hold, shift       0.083       0.083
================  ==========  ==========

Cause and fix
=============

Trial builds of the stage on the same database decided its form.

* With every new cell at the mean of all its connections, the counter
  spread between the lanes on the east edge and the read-back on the west.
  Repair added 661 buffers and still missed setup by 1.18 ns. With the
  counter as one unit at the middle of the eight flags it added 546, and
  with each flag at its saturation logic instead of among its lane's DAC
  registers, 144. A flag among the DAC registers had left 2.7 ns of
  wire delay on its D net.
* A flag that joined its lane's DAC gate output, where no leaf had room,
  slowed that net to a slew of 1.19 ns, which reached every DAC register of
  the lane. Flags now join leaves, or a copy of a leaf buffer. One flag on
  a distant leaf had a clock slew of 177 ps against 150 ps, and a copy
  beside it cured that.
* Setup repair sized 40 1.0 cells down, which cost a ``u_update`` path
  0.13 ns. Repair now only sizes up and buffers, moves no 1.0 cell and
  leaves logic and clock tree alone.
* With one buffer under each new clock gate, the counter's flops were
  clocked 0.19 ns ahead of the earliest 1.0 flops, and the skew read
  0.44 ns. Two buffers more in series brought it to 0.36 ns.
* ``modem_busy``'s register holds the complement, since the kit's flops
  only reset to 0. The first patch read it as it stood, and sign-off's
  equivalence check found ``busy_seen`` and ``tail`` wrong. The patch now
  inverts it.
* New cells named with bare brackets left sign-off's extraction reading
  209 nets as partly unrouted. They now take the database's spelling.
* A buffer on a 1.0 net with eight loads is itself a ninth: the new loads
  take a copy of the driver instead.
* The long ``CLIP_COUNT`` nets read 362 fF against 300 fF until design-rule
  repair joined the stage.

Not checked in this run
=======================

The sign-off command and the project checks were run on this layout in
part only (frozen, electrical, slack, clocks, parasitics, power,
equivalence). The whole sign-off of the same commit is run
``signoff-eco1-full``.
