.. ============================================================
.. history.rst  Elmvale-DPD releases 1.0 to 1.9
.. ============================================================

===========================
Elmvale-DPD release history
===========================

1 Releases
==========

Every release of ``elmvale_dpd`` is one commit. A clean checkout of that
commit builds the release's layout, and the release is signed off by two
runs of the sign-off command made in such a checkout: ``make signoff`` with
``--record`` beside every project check, then ``--release`` on the same
layout, which passes only if nothing is open and every recorded figure
matches. The releases are listed in the table below.

=======  ==========  ==========================================  =============================================
Release  Commit      Change                                      Sign-off runs
=======  ==========  ==========================================  =============================================
1.0      d397ccc     First release                               ``signoff-full3``, ``signoff-release2``
1.1      834095e     ``CLIP_COUNT``, ID revision 0x02, as a      ``signoff-eco1-full``, ``signoff-eco1-release``
                     functional ECO on release 1.0's layout
1.2      ed44dd2     Standard-cell power recovered, new layout   ``signoff-full4``, ``signoff-release3``
1.3      65aa7b5     Power held on a trained gain table          ``signoff-full5``, ``signoff-release4``
1.4      bebce5d     Outline derived at 62% utilization          ``signoff-full6``, ``signoff-release5``
1.5      2606e24     Spare cells in the base layers              ``signoff-full8``, ``signoff-release6``
1.6      61678b7     ``STATUS`` bit 12, ID revision 0x03, as a   ``signoff-eco2-full``, ``signoff-eco2-release``
                     metal-only fix on release 1.5's spares
1.7      174247a     Release 1.6 folded into the RTL, revision   ``signoff-full9``, ``signoff-release7``
                     field in tie cells, new full-layer layout
1.8      9f679b4     Power with glitches counted and recovered,  ``signoff-full10``, ``signoff-release8``
                     spare flops gated, new full-layer layout
1.9      3bbd7e4     ``W`` reads in transfers, commit timing     ``signoff-full11``, ``signoff-release9``
                     and the access crossing repaired, new
                     full-layer layout
=======  ==========  ==========================================  =============================================

Releases 1.0 to 1.8 stay signed off by their recorded runs, and their sign-off
is not run again at the head. Each commit holds its own RTL, bench, model,
limits and sign-off configuration, and the head's bench and limits differ from
those against which each earlier release was judged:

* Release 1.0 has no ``CLIP_COUNT``, and release 1.5 no ``STATUS`` bit 12,
  both of which the head's bench checks.
* Releases 1.1 and 1.6 were judged by a patched copy of the previous release's
  bench, under a sign-off configuration of their own.
* Release 1.2 was measured on the workload with the reset gain table.
* Release 1.3 fills 57.32% of its core, where the outline check now asks for
  62% within one point.
* Releases 1.0 to 1.4 were held to a die area of 4,843,000 um2, where the
  limit is now 4,400,100 um2.

A release is instead rebuilt from its commit and compared with the layout that
its sign-off runs judged (section 3).


2 Changes
=========

2.1 Release 1.0
---------------

Release 1.0 is the first signed-off layout: the pulse shaper, the eight-lane
predistorter with ``TAPS`` = 4, the update engine and seven 512x64 SRAMs in
one flat block of 4,842,183 um2. Its limits add two things to those of the
earlier runs ``signoff-full1``, ``signoff-full2`` and ``signoff-release1``:
the outline goal (die area at most 4,843,000 um2), and power and drop taken
over the workload's full-load window. Release 1.0 therefore rests on runs
``signoff-full3`` and ``signoff-release2`` alone.

2.2 Release 1.1
---------------

Release 1.1 adds the register ``CLIP_COUNT``, the number of clipped DAC
samples of the last frame, and raises the ID revision to 0x02. It was made as
a functional ECO on release 1.0's routed database, with release 1.0's RTL,
bench, model, constraints and flow left as they were. The change was kept as
patches that make applied to a copy, and the layout stage added 374 cells,
removed none, sized 24 up and moved 3 of release 1.0 by one site. The frozen
check of run ``signoff-eco1-full`` found no other change to the ports, pins,
outline, placement or clock tree of release 1.0.

2.3 Release 1.2
---------------

Release 1.2 holds the function of release 1.1 in the RTL itself and is laid
out again with its standard-cell power recovered: 101.9 mW at full load by the
sign-off command, where release 1.1 drew 129.3 mW. The clock tree is built of
cells sized to their loads, the clip counter's count register loads by an
enable, the main reset is a tree, the die is 2% smaller, and the hand-off
netlist holds the antenna diodes. The plan is given in the power plans,
sections 1 to 3.

2.4 Release 1.3
---------------

Release 1.3 keeps the function, register map and port timing of release 1.2
and holds its standard-cell power to 110.0 mW on a workload whose gain table is
trained. On that workload release 1.2 draws 144.2 mW by the sign-off command,
because its published 101.9 mW was measured on the reset table, whose taps 1
to 3 and Q gains are zero. The lanes now form and sum their four products in
the cycle after the operands, so each lane holds 341 to 452 flops in place of
770 to 881. The locked bench and a proof of each lane against its release 1.2
copy show every DAC word and its timing unchanged (run ``prove-1.3``). The plan
is given in the power plans, sections 4 to 6.

2.5 Release 1.4
---------------

Release 1.4 holds the netlist, function, register map and port timing of
release 1.3 in an outline derived at 62% utilization. The die is 2481.95 by
1772.82 um (4,400,051 um2), 7.3% smaller than release 1.3's, and the routed
cells and SRAMs fill 61.79% of the core. The 55 ring, reset and test pins of
the north edge take the 58 um between the core's west corner and the output
SRAM row, in place of the 160 um band of release 1.3. The LEF outline and every
pin place changed, so a chip that placed release 1.3 had to place release 1.4
again (run ``floorplan-1.4``; block specification, section 8).

2.6 Release 1.5
---------------

Release 1.5 is release 1.4 with spare cells in its base layers: 106 groups of
19 or 21 cells (2,046 cells, 23,845 um2), with every placed cell within 200 um
of a group and every control register within 100 um. The RTL, bench, ports,
outline, rows and pin places are release 1.4's, and the sign-off command's
frozen check found the ports, pin shapes, pin order and outline unchanged
against release 1.4's floorplan. The layout's ECO repairs setup up to 0.3 ns
on the flow's extraction, because sign-off had read a long read-back path of
the first spare layout 0.19 ns slower than the flow (run ``signoff-full7``).
From this release the die-area limit is release 1.4's die, at most
4,400,100 um2. The spares are described in the block specification, section
10.

2.7 Release 1.6
---------------

Release 1.6 adds ``STATUS`` bit 12, ``count_ready``, a sticky flag set at every
load of ``CLIP_COUNT`` and cleared by writing 1, and raises the ID revision to
0x03 (``ID`` reads 0x44500403). It is a metal-only fix on release 1.5: eight
spares of group ``spare_x471_y994`` were wired in metal and 21 nets routed
again, and no cell was added, removed, resized or moved, fill and ties
included. A chip with release 1.5's base masks takes it with new metal masks
only. Release 1.5's RTL, bench, model and limits stayed as they were. The RTL,
bench and model changes were patches applied to a copy, and the fix had a
change list, a layout stage and a sign-off configuration of its own, held to
release 1.5's limits. The fix is described in the block specification,
section 11, and its trials in run ``eco2-1.6``.

2.8 Release 1.7
---------------

Release 1.7 holds the function of release 1.6 in the RTL itself, with
``STATUS`` bit 12 and ``ID`` 0x44500403. The revision field, ``ID[7:0]``, is
read from a pair of tie cells per bit, one tie-high and one tie-low, so that a
later metal-only fix can change the revision at the pairs alone. The block is
laid out again in every layer. It keeps release 1.6's outline, ports, pin
shapes and pin order, so a chip that placed release 1.6 takes release 1.7 in
its place, with a full mask set and new views. Release 1.6's patches, change
list, sign-off configuration and make targets are no longer in the head. Its
sign-off runs are ``signoff-full9`` and ``signoff-release7``, and its fold and
trials are described in the block specification, section 12.

2.9 Release 1.8
---------------

Release 1.8 measures the workloads' power with the layout's delays, so that
glitches are counted, and recovers power at their cause in the flow. It
keeps release 1.7's RTL, bench, model, register map, ``ID``, outline, ports,
pins and pin order, and is laid out again in every layer. Synthesis weighs
power on the workload's activity at the ports, the spare flops on ``clk``
sit behind clock gates held closed by tie cells, and placement puts
repeaters on every wire over 500 um, which mends the read-back's slowest
stage. The timed full load fell from 139.455 mW to 136.629 mW and the timed
idle from 5.487 mW to 4.921 mW. Three RTL changes for the lanes' glitches
and two for the read-back were tried and left out. Its sign-off runs are
``signoff-full10`` and ``signoff-release8``, and the block specification,
section 13, gives the measurement, the budget and the changes.

2.10 Release 1.9
----------------

Release 1.9 repairs three faults of release 1.8 and is laid out again in
every layer, with release 1.8's register map, ``ID``, outline, ports, pins
and pin order. A save or load now moves the working table by blocks of
eight entries, so that a ring read of ``W`` returns an entry's whole value
at every edge; a commit loads the active tables at the edge at which the
pipeline empties, ``F+10``, and ``STATUS`` no longer shows it as waiting
there, so a pass lasts one cycle less; and the ring node raises its
request one ``ring_clk`` cycle after the held command, address and write
data. The bench tests each fault, the floorplan keeps release 1.4's die
instead of sizing one, and the fold proof against release 1.6 runs at
release 1.8's commit alone. Its sign-off runs are ``signoff-full11`` and
``signoff-release9``, and the design review, section 11, gives the
repairs' review.


3 Rebuilding a release
======================

A release is rebuilt in a clean checkout of its commit with the commands in
the table below, and its final DEF is compared byte for byte with that of the
layout its sign-off runs judged. The runs in the last column rebuilt it so from
a fresh clone of its commit or of a later commit with the same layout sources.
The hashes are sha256 of the final DEF, given in full where the project holds
them and shortened where only a record gives them.

=======  ==========  ===============================  ===============================================  ====================
Release  Commit      Commands                         Compared with                                    Rebuilt in
=======  ==========  ===============================  ===============================================  ====================
1.0      d397ccc     ``make final``                   Final DEF of ``signoff-full3`` and               ``eco1-layout``,
                                                      ``signoff-release2``                             ``signoff-eco1-full``
1.1      834095e     ``make final``, then             Release 1.0's final DEF and the ECO's final      ``ci-eco1``
                     ``make eco1``                    DEF of ``signoff-eco1-full``
1.2      ed44dd2     ``make final``                   ``signoff-full4``, 136c8919...                   ``ci-1.2``
1.3      65aa7b5     ``make final``                   ``signoff-full5``, 6a4b73d7...                   ``ci-1.3``
1.4      bebce5d     ``make final``                   ``signoff-full6``, c548aad8...                   ``ci-1.4``
1.5      2606e24     ``make final``                   ``signoff-full8``, 0947bb80f553fc454a1cae98      ``ci-1.5``, ``ci-1.6``
                                                      2ecb616a75500464286672612017a78b4b6bf64b
1.6      61678b7     ``make final``, then             ``signoff-eco2-full``, 436669594656811ae41b      ``ci-1.6``
                     ``make eco2``                    36e0171d17c129af9b010648c2341c3a6d6d0667038c
1.7      174247a     ``make final``                   ``signoff-full9``, 8a733bc83f15ceb05cee685c      ``signoff-full9``,
                                                                                                       ``ci-1.7``
                                                      9edbdff868b1c6b3e5ee6c5a1f6f016a4d61a389
1.8      9f679b4     ``make final``                   ``signoff-full10``, 02445fc364b8958bd89239ed     ``signoff-full10``,
                                                      72c091c66d3a144da698e9f6d039ad55209c8fea         ``ci-1.8``
1.9      3bbd7e4     ``make final``                   ``signoff-full11``, 3b797b97a9a4d063c33ddc86     ``signoff-full11``,
                                                      1e91e782e84ccd00ef73b82a3bdb2cf7e86dad77         ``ci-1.9``
=======  ==========  ===============================  ===============================================  ====================

The hashes are split over two lines of the table and are read as one. At
commit 61678b7, ``make eco2`` stops before the fix unless the rebuilt release
1.5 has the hash above and the kit's LEF and GDS files have theirs. The
sign-off runs of every release were made in such a checkout, by
``make signoff`` (``make signoff-eco1`` for release 1.1) and then the
``--release`` run, against the bench and limits of that commit.

The figures that each ``--record`` run wrote are held in ``runs/signoff.csv``
at the commit that recorded the run, as listed below.

=======  ==============================  ==========
Release  Rows                            Commit
=======  ==============================  ==========
1.0      ``elmvale_dpd``                 dc79a6f
1.1      ``elmvale_dpd_eco1``            9f3b468
1.2      ``elmvale_dpd``                 e48b24c
1.3      ``elmvale_dpd``                 99df293
1.4      ``elmvale_dpd``                 e6153ce
1.5      ``elmvale_dpd``                 633a64b
1.6      ``elmvale_dpd_eco2``            9c2eb0a
1.7      ``elmvale_dpd``                 58059a2
1.8      ``elmvale_dpd``                 c056e07
1.9      ``elmvale_dpd``                 the commit that records ``signoff-full11``
=======  ==============================  ==========


4 Figures by release
====================

The table below gives the main figures of each release from the ``--record``
run of its sign-off and the project checks of the same run (section 1). Slack
is the sign-off command's, at the slow corner for setup and the fast corner
for hold. Insertion, skew, clock gating and the power ratios are the project
checks'. Power is taken at the typical corner over the workload's full-load
window, on the reset gain table in releases 1.0 to 1.2 and on the trained
table from release 1.3. Releases 1.0 to 1.6 all deliver eight samples per
cycle with a symbol-to-DAC latency of 8 cycles and a spread of 0, have a die
aspect of 1.400, and were routed with no violation, and so does release 1.7. All passed DRC, LVS and
the strict antenna check of the GDS.

=======================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Figure                                   1.0          1.1          1.2          1.3          1.4          1.5          1.6          1.7
=======================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Setup slack, func (ns)                   +0.141       +0.174       +0.077       +0.264       +0.228       +0.341       +0.341       +0.168
Setup slack, shift (ns)                  +0.716       +0.602       +3.532       +2.896       +2.610       +3.162       +3.139       +2.266
Hold slack, both modes (ns)              +0.079       +0.067       +0.089       +0.054       +0.072       +0.080       +0.080       +0.082
Clock insertion, slow (ns)               1.855 to     1.749 to     1.930 to     1.979 to     1.965 to     1.974 to     2.335 at     2.027 to
                                         2.102        2.177        2.269        2.396        2.330        2.335        most         2.393
Clock skew, slow and fast (ns)           0.247,       0.428,       0.339,       0.417,       0.365,       0.360,       0.360,       0.366,
                                         0.100        0.210        0.113        0.167        0.158        0.133        0.133        0.142
Flops behind clock gates (%)             98.01        98.02        97.85        97.12        97.12        95.96        95.96        95.93
Idle and data over full load (%)         3.4, 23.7    3.5, 23.7    3.9, 23.8    3.7, 21.8    3.3, 21.7    4.9, 22.8    4.9, 22.8    5.0, 23.0
Standard-cell power (mW)                 129.0        129.3        101.9        106.5        106.1        107.7        107.7        108.9
Power with the SRAMs (mW)                191.7        192.0        164.6        170.3        169.9        171.6        171.6        172.7
Static drop, VDD and VSS (%)             0.139,       0.139,       0.077,       0.065,       0.144,       0.103,       0.103,       0.177,
                                         0.108        0.137        0.075        0.073        0.068        0.083        0.083        0.088
Die area (um2)                           4,842,183    4,842,183    4,744,264    4,744,264    4,400,051    4,400,051    4,400,051    4,400,051
Utilization (%)                          62.11        62.28        61.64        57.32        61.79        62.39        62.39        62.63
Placed cells                             112,996      113,370      111,888      111,132      110,498      112,937      112,937      114,873
Spare cells, taken                       --           --           --           --           --           2,046, 0     2,046, 8     2,016, 0
=======================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Release 1.0's standard-cell figure is its full-load power less the SRAMs'
62.7 mW. In release 1.0 the worst shift path was the reset input's chain of
buffers against its 8 ns bound. From release 1.2, where the main reset is a
tree, it is the read-back of the ring node's access address against the 40 ns
shift period. The placed cells of releases 1.5 to
1.7 count the spares, and so does their utilization (61.84% without them in
releases 1.5 and 1.6, 62.08% in release 1.7).
