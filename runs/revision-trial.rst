.. ============================================================
.. revision-trial.rst  ID revision moved in metal on release 1.7
.. ============================================================

==============
revision-trial
==============

Setup
=====

Release 1.7's final layout as ``make final`` built it from the sources of
commit d631d3d, with the revision pairs of ``u_regs.u_revision`` placed,
fixed and held (ID 0x44500403). ``make revision-trial`` copied its final
database, DEF, netlist, SPEF and spare record into ``taps4_trial/start``
with the DEF's sha256 (8a733bc83f15ceb0...a389), and made the change list
``revision_0x04.json`` (``revision_value`` 0x04) there with the metal-only
fix alone, on four threads. The planner expanded the value into three
moves, each of which takes no spare.

The moves are listed in the following table.

=====  ==================  ===================  ===================  ======================
Bit    Bit net             From                 To                   Load
=====  ==================  ===================  ===================  ======================
0      ``u_regs._00221_``  ``u_bit0_high``      ``u_bit0_low``       ``u_regs._05313_/B1``
1      ``u_regs._00226_``  ``u_bit1_high``      ``u_bit1_low``       ``u_regs._05334_/B1``
2      ``u_regs._00227_``  ``u_bit2_low``       ``u_bit2_high``      ``u_regs._05354_/B1``
=====  ==================  ===================  ===================  ======================

Results
=======

The stage took 16 to 22 s in four runs, routed the three bit nets and
the three idle nets of their pairs again, and left no router violation. Its
base-layer comparison read::

    [INFO FLW-0988] Base layers unchanged: 256591 cells, none added, removed, resized or moved.

The sign-off command's frozen check on ``signoff/elmvale_dpd_trial.toml``
(``--only frozen``, start ``taps4_trial/start/6_final.def``, keeping
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``)
passed, and its figures met the trial's goals::

    PASS  frozen       5 of 5 items passed, 136 s
    frozen check pass; cells_added 0 (max 0), cells_removed 0 (max 0), cells_resized 0 (max 0),
    cells_moved 0 (max 0), nets_rerouted 3 (max 10)

The sign-off command counts the three bit nets. The idle nets carry one pin
and no wire before and after, so they are not counted. The pair check found
all eight pairs side by side and fixed at revision 0x04. The spare check
with the fix record passed, found each bit on the cell of the record, and
its 11 cases gave the expected verdicts. The ``ID`` register, read over the
ring from the netlists in a gate-level simulation with the kit's cell
models, gave the values below. The whole target took 5 min 2 s.

The figures before and after the trial are given in the following table.

==================================  ==============  ==============
Figure                              Start           Trial
==================================  ==============  ==============
``ID`` read over the ring           0x44500403      0x44500404
Setup, func, flow (ns)              +0.286          +0.286
Hold, flow (ns)                     +0.096          +0.096
Setup, shift, flow (ns)             +2.437          +2.437
Antenna violations                  0               0
Router violations                   --              0
``u_regs._00221_`` length (um)      3.1             5.6
``u_regs._00226_`` length (um)      2.9             6.5
``u_regs._00227_`` length (um)      5.6             3.9
Cells changed (frozen check)        --              0
Nets routed again (frozen check)    --              3
DEF sha256                          8a733bc8...     9a9910b4...
==================================  ==============  ==============

Failures
========

``--only frozen,goals`` in the first run ended in ``SIGNOFF FAIL``: the
goals of the limits file (die area and the bench's throughput and latency)
need figures that only a whole run measures, so the goals check gave an
error on each. The target now runs the frozen check alone and holds its
figures to the trial configuration's own goals.

Each check of the procedure was seen to fail on a bad input:

- The planner on a hash file of another DEF (planner case ``wrong_base``).
- The stage on a copy of the spare trial's edits with one more line, which
  moves ``FILLER_0_101`` by one site::

      [ERROR FLW-0987] The metal fix changed the base layers: 1 cells, {FILLER_0_101 from
      sg13g2_fill_8 {58560 11340} R0 PLACED to sg13g2_fill_8 {59040 11340} R0 PLACED}

- The stage on a copy of this trial's edits that releases
  ``u_bit2_high`` first::

      [ERROR FLW-0991] Metal fix: u_regs.u_revision.u_bit2_high of revision bit 2 is not held.

- The ID read of the trial's netlist with 0x44500403 expected::

      ID FAIL read 0x44500404, expected 0x44500403

- The goal reading on copies of the report with ``nets_rerouted`` 30, and
  with the frozen check failed and one cell moved: exit 1 on both.
- The spare check's revision rule on a copy of the trial's DEF with bit 0
  moved back (spare case ``revision_undone``).

Not checked
===========

The trial layout was held to the frozen check alone. Equivalence with an
RTL of revision 0x04, timing at sign-off's extraction, DRC and LVS of its
GDS were not run. The ``ID`` read is a zero-delay simulation of one access
after reset.

Every pair (0xFC)
=================

The trial above moves three of the eight pairs and never routes to the idle
pins of bits 3 to 7. ``make revision-trial-all`` makes the change list
``revision_0xfc.json`` (``revision_value`` 0xFC) on its own copy in
``taps4_trial_all/start``, whose DEF the planner held to
``signoff/elmvale_dpd_final_def.sha256`` (8a733bc8...). The planner expanded
the value into eight moves: bits 0 and 1 to their low cells, bits 2 to 7 to
their high cells. The stage now compares the wire of every net in the
fixed database with the start and writes each changed net to
``metal_fix_wires.txt``, with its use, whether the fix named it, its length
before and after, the layers of its new wire and the layers of the shapes
that were taken up or added. Nets on the clock tree or on a register's
clock pin are marked as clock nets, and a moved clock wire raises FLW-0995.

The stage took 22 s on four threads, routed every pair with no router
violation and left every cell as it was. Besides the eight bit nets the
router moved two neighbours. One of them is the clock leaf
``clknet_leaf_137_clk_trunk_032703``, which took a Metal2 jog (x 409.92 to
410.40 um, y 1071.42 to 1073.10 um) over bit 7's pair. The summary and five
of the report's ten rows read::

    [INFO FLW-0994] Wires of 10 nets changed (8 named by the fix, 2 beside them, 1 clock) on Via1, Metal2, Via2, Metal3.
    [WARNING FLW-0995] The fix moved the wires of clock net clknet_leaf_137_clk_trunk_032703, so the clock tree
    must be checked again on the fixed layout.

    net                               use    fix       before_um  after_um  layers                   changed
    _0618_                            signal neighbour      38.1      40.2  Via1,Metal2,Via2,Metal3  Metal2,Via2,Metal3
    clknet_leaf_137_clk_trunk_032703  clock  neighbour      80.3      81.2  Via1,Metal2,Via2,Metal3  Metal2
    u_regs._00221_                    signal named           3.1       5.6  Via1,Metal2,Via2,Metal3  Via1,Metal2,Via2,Metal3
    u_regs._00226_                    signal named           2.9       6.5  Via1,Metal2              Via1,Metal2
    u_regs._00232_                    signal named           6.6       6.5  Via1,Metal2              Via1,Metal2,Via2,Metal3

The new wires of bits 1, 2, 5 and 7 use Via1 and Metal2 alone, and those of
bits 0, 3, 4 and 6 also Via2 and Metal3. Bit 7 left its Via2 and Metal3
shapes, so its change reaches Metal3 as well. A comparison of the routed
sections of the two DEF files found the same ten nets. The eight idle nets
change their pins but carry no wire before or after, so they are not
listed.

The frozen check passed, and its count of rerouted nets reached the trial
configuration's limit of 10 exactly::

    PASS  frozen       5 of 5 items passed, 120 s
    frozen check pass; cells_added 0 (max 0), cells_removed 0 (max 0), cells_resized 0 (max 0),
    cells_moved 0 (max 0), nets_rerouted 10 (max 10)
    revision check: PASS: 8 pairs side by side and fixed, revision 0xFC
    ID PASS read 0x445004fc

Because a clock wire moved, the target ran the clock tree check on the
fixed copy with the parasitics that the fix variant extracts from it
(``6_final_slow.spef`` and ``6_final_fast.spef``). It passed at both
corners in both modes (``4 passed, 0 failed``, 139 s). The same check on
the start copy gave the same figures to the picosecond. The whole target
took 5 min 27 s.

The figures of the start and the fixed copy are given in the following
table.

==================================  ==============  ==============
Figure                              Start           0xFC
==================================  ==============  ==============
``ID`` read over the ring           0x44500403      0x445004FC
Setup, func, flow (ns)              +0.286          +0.286
Hold, flow (ns)                     +0.096          +0.096
Setup, shift, flow (ns)             +2.437          +2.437
Antenna violations                  0               0
Router violations                   --              0
Nets with a changed wire (stage)    --              10 (1 clock)
Nets routed again (frozen check)    --              10
Clock insertion, slow (ns)          2.393           2.393
Clock skew, slow / fast (ns)        0.366 / 0.142   0.366 / 0.142
Local skew, slow (ns)               0.114           0.114
DEF sha256                          8a733bc8...     3d43a696...
==================================  ==============  ==============

The 0x04 trial was run again with the new stage. Its wire report lists the
three bit nets alone, none beside them and no clock net, and its fixed DEF
has the same sha256 (9a9910b4...) as before. The stage took 24 s, the
frozen check 128 s and the whole target 4 min 57 s.

Not checked
-----------

The 0xFC copy was held to the frozen check, the pair check, the ``ID`` read
and the clock tree check. Its DRC, LVS and sign-off timing were not run, so
the read-back arcs that bits 2 to 7 enable are timed only by the flow's
timing of the fixed copy. A fix that moves every bit used the whole margin
of the trial configuration's ``nets_rerouted`` goal, which was 10 in these
runs. The goal was then raised to 20, so that as many neighbours again
can move, and the trials run under it in the sign-off runs of release 1.7.
