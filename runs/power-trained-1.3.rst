.. ============================================================
.. power-trained-1.3.rst  Release 1.3 power step on the trained workload
.. ============================================================

=================
power-trained-1.3
=================

Setup
=====

Each layout below was built by ``make final`` on eight threads from the
source named, with the trained workload case of commit 14964ab, and scored
by the power check at the clock tree stage (``make power-cts``, wires
estimated from the placement) and routed (``make check-power``). Timing is
the flow's report of the final stage, slow-corner setup and fast-corner
hold over both modes. The breakdowns come from ``scripts/power_breakdown.py``
with the check's full-load SAIF.

* Release 1.2: commit ed44dd2 (run ``power-trained-1.2``).
* Step: the lane of commit 5a37912, built first in a clone of 14964ab with
  that lane, then at 5a37912 itself; both builds gave the same timing and
  power.
* Trial: a lane that forms the pair sums of taps 0 and 1 and of taps 2
  and 3 at C+5 straight from the row-read registers and the sample delay,
  with no operand registers, then the rounded sums at C+6, the saturated
  words at C+7 and the DAC word at C+8. Built in a clone of 14964ab.

Results
=======

Standard-cell power at full load, typical corner, SRAMs left out:

==============  =========  ==========  ======  =====  ==========  =======  ======
Layout          Cells      Clock tree  Routed  Clock  Flops       Setup    Hold
                (synth.)   stage mW    mW      mW     clocked     ns       ns
==============  =========  ==========  ======  =====  ==========  =======  ======
Release 1.2     98,542     148.2       145.2   29.8   9,183       +0.077   +0.089
Step, 5a37912   98,375     110.2       107.2   19.6   5,751       +0.340   +0.095
Trial           91,042     103.2       99.2    17.7   --          +0.186   +0.086
==============  =========  ==========  ======  =====  ==========  =======  ======

Release 1.2's slack is that of run ``signoff-full4``. The step's idle and
data workloads are 3.96 mW (3.7%) and 23.40 mW (21.8%) of its full load;
the trial's 3.27 mW (3.3%) and 22.40 mW (22.6%).

The step by unit, routed, full load, mW:

=======================  ===========  ======
Unit                     Release 1.2  Step
=======================  ===========  ======
Lanes 0 to 7             76.0         47.7
Clock tree               29.8         19.6
Gain table               9.8          10.3
Capture (cells)          11.6         11.3
Pulse shaper             5.1          5.1
Repair buffers           10.1         9.1
=======================  ===========  ======

Each lane holds 341 flops (lane 3; 452 in lane 0 with its carried taps)
against 770, and 310 of them change in the window. The sequential group
falls from 79.2 to 49.0 mW and the clock group from 29.8 to 19.6 mW, as the
clock tree's leaves drive 9,888 sinks against 13,320. The combinational
group rises from 35.8 to 38.3 mW: the four products and their sum now
switch in one cycle, and synthesis built the lanes with about as many
cells as before (6,932 in lane 3 against 6,983).

The plan expected 30 to 35 mW from about 3,300 flops and the clock tree's
leaves; the step saved 38.0 mW routed.

Proofs
======

``make prove-release`` at commit 5a37912: every lane index 0 to 7 proven
equal to the release 1.2 lane in every cycle from reset, k-induction of
depth 1 on smtbmc with z3, 29 to 42 s each and 1 min 51 s in all on three
jobs; the lane with its rounding constant changed fails in 2 s, on a
bounded run from reset. With Yices in place of z3 the lane proofs passed in
111 to 481 s except lane 1, which had not ended after 25 minutes and was
stopped; z3 is kept.

For the trial's lane the same method did not close: its pair sums must be
related to release 1.2's operand registers, which hold an earlier sample
while their flag is low, so the solver has to equate multipliers whose
inputs agree only while the flag is set. k-induction of depth 3 on z3 had
not ended after 30 minutes, depth 1 on z3 and on Yices after 20 minutes,
and the pair-sum invariant alone on Yices after 15 minutes; each was
stopped.
The trial is therefore not taken, although it draws 8 mW less.

Unit cells
==========

The step's synthesized netlist (98,375 cells) against the table of release
1.2 (98,542): every unit within 3.5% (the top level's own cells -3.5%, the
gain table +2.6%, the lanes -1.9% to +2.1%). The table was written again
from the new netlist.

Outline
=======

The step's routed cell area (1,614,479 um2 without fill) and the SRAMs fill
57.32% of the core. The die keeps the outline of release 1.2 (2577.20 x
1840.86 um), whose core is as narrow as the SRAM row and the north pin band
allow: 2557.44 um against a least width of 2553.44 um. A die sized for 62%
would need a core about 90 um narrower, so the pins of the north band
would have to leave their edge.
