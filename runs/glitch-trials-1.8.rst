.. ============================================================
.. glitch-trials-1.8.rst  Clock tree stage trials of glitch recovery
.. ============================================================

==================
glitch-trials-1.8
==================

Setup
=====

Each trial took the flow through clock tree synthesis on four threads in
a build folder of its own and ran ``make power-cts-timed``: the timed and
zero-delay workload runs of specification section 13.1 on the clock tree
stage's netlist, with wires estimated from the placement. Release 1.7's
own clock tree stage, from the rebuild of commit 174247a, is the base.
All four share the harness, the checks and the breakdown of the final
power check, so they compare with each other; they do not compare with
final-layout figures, whose wires are extracted.

The trials were, in order:

- A, ``rtl/dpd_lane.sv`` with each tap's two products registered at C+5 in
  place of its sample and gain, and the sum stage reading the registered
  products. The bench's twelve runs passed, and a side-by-side bench of
  the lane against release 1.7's, on the workload's recorded lane inputs
  and 500,000 random cycles, found every output equal and caught four
  mutants of the change.
- B, ``rtl/dpd_lane.sv`` with the sample masked in place of the product and
  the four taps' products and the rounding constant summed in one
  expression, for one carry-save tree a lane.
- C, release 1.7's RTL, synthesized with power at the weight of area on
  the workload's activity at the ports (``synthesize -power 1`` after
  ``read_activity``).

Results
=======

The trials are compared in the table below (timed and zero-delay power
of the full-load window, and idle).

=====  ==========  ==========  ==========  ==========  ==========  =================
Trial  Cells, CTS  Zero full   Timed full  Lanes      Idle timed  Outcome
                               load        timed
=====  ==========  ==========  ==========  ==========  ==========  =================
1.7    112,495     111.995 mW  141.283 mW  69.275 mW   5.830 mW    base
A      106,523     113.741 mW  146.329 mW  79.909 mW   5.787 mW    worse, dropped
B      --          --          --          --          --          not placed
C      110,794     110.991 mW  138.713 mW  66.322 mW   6.458 mW    taken
=====  ==========  ==========  ==========  ==========  ==========  =================

A raised the lanes' glitch power from 21.7 mW to 28.7 mW. Its multipliers
take the gain from the gain table's row registers, which lie across the
die, and the sample from the lane's own delay line, so the operands arrive
at different times and each product settles twice. The registered
operands of release 1.7 sit in the lane and start together. A also loses
release 1.7's operand hold: the row registers change with any lane's bin,
so a multiplier whose sample is zero still sees its gain operand move. The
figures do not part the two causes. The timing-repair cells inside the
lanes fell from 17.1 mW to 11.4 mW, not enough to make up for it.

B synthesized to 87,878 cells against release 1.7's 98,796 (11% fewer),
and the floorplan step refused it::

    floorplan: the core of 2403.84 um at 62% is narrower than the 2456.24 um that the
    output row, its halo and 55 north pins need; the least core reaches 59.22%

The outline of release 1.4 stays, so B would leave the block near 59%
utilization, below the target's 61%.

C cut the lanes' timed power by 3.0 mW and the timed full load by 2.6 mW,
with 223 more synthesized cells. Its idle rose by 0.63 mW: the clock tree
above the leaves took 246 more buffers (1,287 against 1,041), 4.640 mW
against 3.919 mW in the zero-delay idle window, while the leaves and gates
stayed. Synthesis chose 843 two-drive flops against 357, with the same
clock-pin capacitance (2.78 fF against 2.77 fF).

The final layouts of C and of the release are compared in run
``layout-1.8``.
