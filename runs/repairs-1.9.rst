.. ============================================================
.. repairs-1.9.rst  Repairs of release 1.9 and their layout
.. ============================================================

===========
repairs-1.9
===========

Faults
======

Three faults of release 1.8 were repaired in the RTL (commit f6655f8): a
ring read of ``W`` during a save or load returned bits of the store
stream, a commit loaded the active tables at ``F+12`` and showed as
waiting at ``F+11``, and the ring node loaded the held command, address
and write data at the edge that raised the request. The bench's new tests
(commit d1547bf) were run on both RTLs in builds of their own:

=================  ===========  ===========
Run                Release 1.8  Repaired
=================  ===========  ===========
workload           pass         pass
pass               FAIL         pass
delay              FAIL         pass
collisions         FAIL         pass
reset_main         pass         pass
reset_ring         pass         pass
reset_both         pass         pass
underrun           FAIL         pass
saturation         FAIL         pass
store              FAIL         pass
clip_count         FAIL         pass
clip_sequence      FAIL         pass
w_reads, TAPS = 2  --           pass, 3.8 s
=================  ===========  ===========

The twelve runs took 25.4 s together on the repaired RTL. The ring node's
new assertion, added to a copy of release 1.8's ring node, stopped the
``store`` run at its first access::

    [1280000] %Error: dpd_ring_node.sv:191: Assertion failed in elmvale_dpd_tb.dut.u_ring_node.held_before_request: 'assert' failed.

Area and outline
================

The first form of the ``W`` repair wrote each store word from a 24:1
multiplexer over the table and loaded every entry in place. Synthesized
areas, with the SRAMs, are compared below (the same synthesis and
activity):

=========================================  ============  ==========
RTL                                        Area, um2     Against 1.8
=========================================  ============  ==========
Release 1.8                                2,411,481.3   --
Commit and crossing repairs alone          2,413,963.7   +2,482.4
With a 24:1 store-word multiplexer         2,430,283.9   +18,802.6
With block moves and a 128-bit load hold   2,427,965.6   +16,484.3
With block moves, bottom block loaded      2,415,780.1   +4,298.8
in place (taken)
=========================================  ============  ==========

The floorplan sized the die from the synthesized area, and the first form
took a die of 2492.53 x 1780.38 um, two rows taller than release 1.4's
outline and over the die area limit; its routed cells (1,662,310 um2)
would have filled 62.97% of the kept core. The floorplan now keeps
release 1.4's die (commit c3df741), and the form taken plans 62.1%.

The workload's port activity moved with the ring answers, so the activity
file was written again; synthesis gave the same netlist from it.

Layout
======

``make final`` at eight threads, in the order the runs were made:

===========================  =========  =========  =======  ===========  ==========
Layout                       Setup      Hold       Cells    Utilization  Router
===========================  =========  =========  =======  ===========  ==========
24:1 form, sized die         +0.304 ns  +0.090 ns  115,582  62.43%       0
Block moves, kept die        +0.306 ns  +0.080 ns  114,890  62.73%       0
With the spare plan of V-4   +0.300 ns  +0.088 ns  115,079  62.87%       0
===========================  =========  =========  =======  ===========  ==========

On the second, the timed power check gave 136.802 mW at full load, 29.550
mW for data and 4.541 mW in idle, and 106.650, 23.833 and 4.544 mW without
delays; release 1.8 drew 136.629, 29.698 and 4.921 mW. The sign-off
command's layout checks (placement, grid, antenna, frozen, macros, slack,
routing), the clock tree, scan, spare, revision, gating, floorplan and
TopMetal2 checks and the equivalence run passed on it.

The third placed the spare groups for the review's finding V-4, which
names the new sequencer registers ``word_phase`` and ``moved`` among the
spare plan's control registers. Its main clock tree took 571 buffers
against the second's 205, at about the same wire length (390 mm and 383
mm), and without delays it drew 5.685 mW in idle and 108.113 mW at full
load, over the idle budget of 5.4 mW. The names were taken out again, and
the flow rebuilt the second layout byte for byte (final DEF sha256
3b797b97...6dad77). It is the release's layout.

Not done
========

The spare trial and the planner's cases named release 1.8's cells and
were renamed on the third layout (commit 015832a), and the trial's group
again on the release's layout (commit 3bbd7e4): of the three groups
nearer by wire, none kept every control register within 100 um of a whole
group, and ``spare_x414_y1004``, fourth, leaves the worst at 92.1 um. Why
the spare groups' places moved the clock tree's buffer count so far was
not found. The fold proof
against release 1.6 and its mutants no longer apply to the RTL and were
not run. The figures of the release's layout are those of run
``signoff-full11``.
