.. ============================================================
.. design_review.rst  Findings of the plan's design reviews
.. ============================================================

==========================
Elmvale-DPD design review
==========================

1 Scope
=======

The plan was reviewed twice before the RTL. Each review worked concrete cases
through the plan and reported only faults that it could show with a failing
case. The first covered ordinary operation, limits and mode changes, and the
budgets. The second covered resets of one domain, ownership of the working
table, the SRAM read fallback and the modem and security handshakes. The fixes
are part of the block specification and the interface specification.

2 Findings
==========

The table below lists every finding, its severity, the fix and the testbench
run or layout run that covers it. Runs are named as the testbench selects them
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Error target was the shaper sample, which is never captured. A PA compressing bin 15 by 0.9 toggled between 1.111 and 1.0 on every pass.
     - high
     - Error against the captured predistorted output ``z`` (indirect learning)
     - ``pass`` (second pass on a compressive PA model)
   * - DR-2
     - Error from the frozen active table overshot after 2 samples in one bin and saturated after 10.
     - high
     - Error uses ``W`` after every earlier update, no overlap across samples
     - ``pass`` (table compared bit for bit)
   * - DR-3
     - Store load or commit during a pass mixed sets, and a pass during a capture met a write on a single-port bank.
     - high
     - Every pass starts from the active tables. Loads, commits, ring writes to ``W`` and captures are refused during a pass, and a pass start during a capture.
     - ``collisions``
   * - DR-4
     - A reset of one domain lost, repeated or invented a register access.
     - high
     - Four-phase handshake, held registers without reset, cut-off accesses reported failed
     - ``reset_ring``, ``reset_main``
   * - DR-5
     - The ring node had nowhere to hold an access while the main domain was in reset.
     - high
     - One access in flight, busy and refused statuses, host retry rule
     - ``reset_main``
   * - DR-6
     - A delay below ``TAPS-1`` read feedback from before the capture.
     - medium
     - Pass runs from ``max(0, TAPS-1-d)`` to ``4095-d``, ``d`` at most 255
     - ``delay`` (d = 0 and 255)
   * - DR-7
     - An address register cleared inside the SRAM's hold window wrote set 7 word 3 into set 0.
     - medium
     - SRAM inputs from registers without reset
     - ``reset_main`` (other sets unchanged), structure check of SRAM inputs
   * - DR-8
     - The upright coefficient SRAM could not reach the power grid.
     - medium
     - Macro unturned by the west edge, pins facing the core
     - placed-design macros and grid checks
   * - DR-9
     - 0.6 ns of SRAM read margin, consumed by skew within the global limit.
     - medium
     - SRAM and its read registers on one gate and leaf, local skew at most 0.2 ns
     - slow-corner read slack of the seven SRAMs
   * - DR-10
     - 10 to 14% of flops ungated against the 90% target.
     - medium
     - Row-read registers gated by the lanes' enables, mapper and shaper by the frame enable
     - gating-coverage script
   * - DR-11
     - A ring reset 1 ns before the main domain's write edge presented a partly cleared address.
     - high
     - Held command, address and data have no reset, and both resets are asserted synchronously, so an access completes exactly or not at all
     - ``reset_ring``, ``reset_both``
   * - DR-12
     - A pass started while a commit waited for the end of a frame published a half-trained table.
     - high
     - ``W`` is held from the acceptance of a load, save or commit until it ends
     - ``collisions``
   * - DR-13
     - A main reset asserted 0.3 ns before an edge wrote a stored set at address 0 or gave the SRAM a runt clock.
     - medium
     - Main reset asserted and released through the synchronizer, so SRAM inputs and gate enables change only at clock edges
     - ``reset_main``, recovery and removal timing
   * - DR-14
     - A two-cycle SRAM read still captured after one cycle, and its multicycle exception hid the miss.
     - medium
     - The fallback must also stop the shared clock gate between launch and capture, with an assertion on the SRAM clock
     - not built. Reads are single-cycle
   * - DR-15
     - A word left over from an aborted frame became the first word of the next frame, for the modem and the security block.
     - medium
     - Sources withdraw pending words when ``modem_busy`` falls, the mapper empties its buffers at every start, and the security block receives ``modem_busy``
     - ``underrun``
   * - DR-16
     - A main reset looked like a normal end of frame, and a start strobe in the reset's tail was lost.
     - medium
     - ``modem_busy`` and ``modem_error`` are high in reset, ``modem_error`` stays high until the next accepted start
     - ``reset_main``

3 ECO 1 review: clipped-sample counter
======================================

The plan of ECO 1, which adds the ``CLIP_COUNT`` register to the routed
layout of release 1.0 for release 1.1, was worked through against the
requirements, the block and interface specifications of release 1.0, the
mapper and lane RTL, and the netlists, placement and sign-off record of
release 1.0 (run ``signoff-full3``). Edges are counted as in the plan, with
``S`` the edge that samples a start strobe, ``F`` the edge at which
``modem_busy`` falls and ``R1`` the first edge after a main reset releases.

3.1 Findings
------------

The table below lists the findings. E-1 to E-5 came from an earlier reading
of the change and are answered by the present text of the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Frames back to back. The tail of one frame and the clear of the next meet, and a live count that lasts a few cycles cannot be read by a ring access of about 420 ns.
     - medium
     - Count held in ``CLIP_COUNT`` from ``F+11`` to the next load. A word shared with a start at ``F`` counts in the earlier frame.
     - back-to-back bench case
   * - E-2
     - A stop at all ones that no frame reaches is dead logic, with uncovered branches and surviving mutants.
     - low
     - No stop. The longest frame gives at most 9,665,248 samples, below 2^24 - 1.
     - bound derived in the interface specification, coverage and mutant checks
   * - E-3
     - Copying whole fan-in cones would rebuild every lane's sum and the read-back multiplexer, the two worst paths of release 1.0.
     - high
     - Only the logic between named tie points and the new or changed registers is added
     - ECO record, cell counts and worst paths before and after
   * - E-4
     - A ``[frozen]`` placement table that excepts only new cells fails on every swept or resized cell of release 1.0.
     - high
     - Swept and resized cells are excepted by name, each with a reason
     - frozen check of the ECO sign-off
   * - E-5
     - A clk flop stitched into the ring node's chain makes an asynchronous hop in shift.
     - high
     - New flops join clk chains only, never chain 15
     - crossings check, scan shift simulation
   * - E-6
     - At TAPS = 4 the word at ``F+10`` cannot clip, so the planned cases pass with the load at ``F+10``, ``F+11`` or ``F+12`` alike.
     - medium
     - Starts at ``F`` and ``F+1`` with a clipping first word, a clip at ``F+9``, main resets in the tail and at ``F+11``
     - back-to-back and reset bench cases, mutant check
   * - E-7
     - No document changes. The count's window, its load edge, a read against the load and the loss of an ended frame's count in a main reset are not specified.
     - medium
     - ``CLIP_COUNT``, the new ``ID``, a collisions row and a reset row in the specifications, and the new unit in the unit and gating tables
     - ``CLIP_COUNT`` bench cases, written from the interface specification
   * - E-8
     - The tied "shared select" does not exist. Each word's saturation is cloned into two groups of ``o21ai_1`` inputs, and bit 11 has no select.
     - high
     - Each lane's tie chosen by proof against ``saturated_i`` and ``saturated_q``, else built from the sum's top five bits
     - equivalence check of the ECO netlist, bench runs on the netlists
   * - E-9
     - A gate in series at ``access_read_data[23]`` takes 0.12 to 0.23 ns at the slow corner against 0.141 ns of slack.
     - high
     - New term ORed in at an input of the final stage that is off the worst path, or at an earlier branch
     - setup check of the ECO sign-off, ECO record of bits 23 and 3
   * - E-10
     - The memory-return select is tied for nothing. The address is held through the access and is never 0x0036 or 0x0000 on a memory return.
     - low
     - Tie point dropped
     - equivalence check of the ECO netlist
   * - E-11
     - A branch of about 2 mm on the x1 ``modem_busy`` register loads the ``modem_busy`` port path.
     - low
     - One buffer beside the register feeds the new branch
     - port budget check of the ECO sign-off, ECO record
   * - E-12
     - Reset, scan enable and test enable of the new cells have no tie points, and half of the scan enable nets of release 1.0 are at the fanout limit of 8.
     - medium
     - Named tie points and one new buffer for each group of new flops
     - fanout and shift timing of the ECO sign-off, scan shift and four-state simulations
   * - E-13
     - New cells have no place and their nets no repair. Flags, count and ``modem_busy`` cross about 2 mm, and the flag path is as long as the second worst path of release 1.0.
     - high
     - Regions for the flags and the counter, repeaters and setup repair on the new nets
     - slew, capacitance, fanout and setup of the ECO sign-off, ECO record
   * - E-14
     - Two new gates each clock 24 flops directly against a fanout limit of 8, and the counter is clocked ahead of the lane flags by the depth of the existing subtrees.
     - high
     - A local tree under each new gate, flags on existing leaves of the DAC gates, hold repair on every new path
     - clock, slew and hold checks of the ECO sign-off, clock-tree slew measurement
   * - E-15
     - The plan gives the ECO no sign-off configuration. Clock tree, placement and equivalence checks fail without the exceptions and netlist that it needs.
     - high
     - A plan section for the configuration, with ``[frozen]`` start, keep and exceptions, the patched synthesis and goals on cell and net changes
     - ECO sign-off run, ECO record

3.2 Failing cases
-----------------

**E-1.** When the next start is sampled at ``F``, the tail of the ending
frame and the clear for the next one meet, and a running total that is
visible for only a few cycles cannot be read by a ring access, which takes
about 420 ns. The plan keeps the running total internal and loads
``CLIP_COUNT`` at ``F+11``. The value then stands for at least 250 cycles
(2.0 us), because a frame lasts at least 250 cycles from ``S`` to ``F`` (the
SFD alone is 248). The word at ``F+10`` that such a start shares is counted
in the earlier frame. Severity medium. Covered by the back-to-back bench
case.

**E-2.** A stop at all ones that no frame can reach is dead logic, whose
branches stay uncovered and whose mutants survive. The longest frame that
the registers allow (``PRE_LEN`` 4095, ``STS_CFG.length`` 255, ``DATA_LEN``
4095) lasts 1,208,153 cycles, and the count window of a frame holds at most
1,208,156 words of eight samples, 9,665,248 in all, below 2^24 - 1. The
counter therefore has no stop. Severity low. Covered by the bound derived
in the interface specification and by the coverage and mutant checks.

**E-3.** Copying the whole fan-in cones of the new and changed registers
would rebuild every lane's sum and the register read-back multiplexer,
which hold the two worst setup paths of release 1.0. Only the logic
between named tie points and the new or changed registers is added.
Severity high. Covered by the ECO record, with its cell counts and worst
paths before and after.

**E-4.** A ``[frozen]`` placement table that excepts only the new cells
fails on every cell of release 1.0 that the ECO sweeps or resizes. Those
cells are excepted by name, each with a reason. Severity high. Covered by
the frozen check of the ECO sign-off.

**E-5.** A clk flop stitched into chain 15, which holds the ring node,
makes a hop between asynchronous clocks in shift. New flops join clk chains
only. Severity high. Covered by the crossings check and the scan shift
simulation.

**E-6.** At TAPS = 4 the word loaded at ``F+10`` holds one non-zero product,
tap 3 of lane 0 on sample ``8(F+1)+5``. That sample is ``h[15]`` times the
frame's last chip, so its magnitude is at most 512, the result at most
1024, and the word never clips. The latest word in which a frame's own
samples can clip is the one at ``F+9``. The planned drain-tail case
therefore passes with the load at ``F+10``, ``F+11`` or ``F+12``, and so
does the back-to-back case unless the next start is sampled at ``F`` or
``F+1``. The load edge and the rule for the shared word then go untested,
and a mutant that moves the load by one cycle survives. Severity medium.
The back-to-back case must run starts at ``F`` and at ``F+1`` in which the
next frame's first word clips. With ``TAP0`` to ``TAP7`` at 511, a gain of
-2.0 in bin 0 of every tap and a first chip of +1, every lane gets a sample
of 511 in that word, and lanes 2 to 7 clip. The drain-tail case puts its
clip in the word at ``F+9``, and the reset case adds a main reset between
``F+1`` and ``F+10`` and one at ``F+11``. These cases fit in the two runs
that the limit of twelve leaves. Covered by the back-to-back and reset
bench cases and by the mutant check.

**E-7.** The plan changes what the registers show but names no change to
the interface specification or the block specification, which describe
release 1.0. The register map lacks ``CLIP_COUNT`` and the new ``ID`` value.
The count's window (the DAC words loaded after the previous load up to
``F+10``), its load at ``F+11``, the word shared with a start at ``F`` and
the loss in a main reset of the count of a frame that had already ended
are stated nowhere. The phrase "the last completed frame" is wrong for a
read performed from ``F+1`` to ``F+11``, which returns the frame before. A
ring read can meet the load on one register, and the edge at which an
access is performed cannot be seen at the ports, so the collisions table
needs a row saying that such a read returns the whole previous or the whole
new count. Severity medium. The plan must list these changes to the
interface specification (sections 3.1 and 4) and to the reset table of the
block specification (section 7.3), and add ``dpd_clip_counter`` to the
block specification's unit and clock-gating tables. Covered by the
``CLIP_COUNT`` bench cases, which are written from the interface
specification.

**E-8.** The plan ties each lane's flag to the shared select inputs of the
final cells of DAC bits 0 to 10. The synthesized netlist of release 1.0 has
no such net. In lane 0, bits 0 to 10 of ``dac_i`` end in ``o21ai_1`` cells
whose saturation inputs come from two cloned pairs of nets (bits 0, 1, 4,
5, 6 and 10 on one pair, bits 2, 3, 7, 8 and 9 on the other), built from
``a22oi`` and ``or2`` cells that also carry the sum. Bit 11 is an ``xnor2``
of two adder nets with no select, because it equals the sum's bit 25
whether or not the word saturates. The routed netlist adds an inverter pair
after each final cell. Synthesis constrains such inputs only where they
decide the output, so a flag read from them is right only where a proof
says so. Severity high. Each lane's tie must be chosen by proof. The
equivalence checker proves the chosen expression over nets of release 1.0
equal to ``saturated_i`` or ``saturated_q`` of the patched RTL, and where no
expression of the final cells' inputs holds, the flag is built from adder
nets proven equal to the sum's bits 25 to 21. The ECO record lists the nets
used in each lane. Covered by the project's equivalence check of the ECO
netlist and by the bench case of a word at 2047 or -2048 without clipping,
run on the netlists.

**E-9.** The plan puts one gate in series at the D input of each changed
``access_read_data`` bit. In release 1.0 the worst setup path of ``func``
at the slow corner ends at ``access_read_data[23]`` with +0.141 ns, from
``u_gain_table`` through the read-back multiplexer, and
``access_read_data[3]`` is third with +0.332 ns. At the slow corner the
library's ``or2_1``, ``a21o_1`` and ``mux2_1`` take 0.12 to 0.23 ns from a
data input with 0.1 ns of input slew into 1 to 23 fF, which uses up the
slack of bit 23 before the wire and the 5% derate are counted. Severity
high. Because 0x0036 reads 0 in release 1.0, the new term only has to be
ORed into the old value. It can enter the final ``o21ai_1`` at an input
that is off the worst path, for instance by ANDing ``B1`` with the inverted
term when the late input is ``A1`` or ``A2``, or join an earlier branch of
the multiplexer.
The two ``ID`` bits are changed the same way, bit 0 forced low and bit 1
high at 0x0000. The ECO record gives the slack of ``access_read_data[23]``
and ``access_read_data[3]`` before and after. Covered by the setup check of
the ECO sign-off and by the ECO record.

**E-10.** The plan ties the memory-return select of the read-data register.
The address is held from before the request until the access ends, and a
memory return only occurs for ``CAP_DATA`` (0x0039) and ``STORE_DATA_LO``
(0x003B), so the decodes of 0x0036 and 0x0000 already exclude it. The tie
only adds a load to the net that enables the read-data clock gate.
Severity low. The tie point is dropped. Covered by the equivalence check of
the ECO netlist.

**E-11.** The ``modem_busy`` register is an ``sdfrbpq_1`` at the west edge
(x of about 107 um), and it already drives five loads, the path to the
``modem_busy`` port among them. A branch to a counter about 2 mm east adds its wire to the
port path, which has an output budget of 3.6 ns. Severity low. One buffer
placed beside the register feeds the new branch, so the port path sees one
input more. The ECO record gives the slack of the ``modem_busy`` port before
and after. Covered by the port budget check of the ECO sign-off.

**E-12.** Each of the 61 new flops needs its reset from the synchronized
main reset and its scan enable from ``scan_en``, and each new gate needs
its test enable. The plan names none of these nets among its tie points. In
the layout of release 1.0, 1,147 of the 2,215 nets that feed scan enables
and 900 of the 2,520 that feed resets already have 8 or more loads, the
kit's fanout limit, and in shift the reset's worst path is +0.716 ns
through some 33 buffers in series. Severity medium. These nets are named as
tie points, and each group of new flops gets one new buffer fed from a net
with room. The ECO record lists the nets used and the shift slack of the
reset. Covered by the fanout check and the shift timing of the ECO
sign-off, the scan shift simulation and the four-state reset simulation.

**E-13.** The plan places new cells without a region and repairs only hold.
On the die of 2,604 by 1,860 um the DAC registers sit at x of about
2,555 um, lane 0's final saturation cells at about 836 um, the read-data
registers at about 445 um and the ``modem_busy`` register at about 107 um.
Wherever the counter is placed, eight flag nets or 24 count nets run about
2 mm, as does ``modem_busy``. The flag path from lane 0's final cells to a
flop on its DAC gate is as long as the path of release 1.0 that ranks
second at +0.308 ns, whose last ``buf_1`` drives 172 fF over about 1.35 mm,
with an OR gate more. Unbuffered, these nets break the slew and capacitance
limits at the slow corner. Severity high. Each flag is placed beside its
lane's DAC registers, the popcount, ``clip_total`` and the tail timer in a
region at the east edge at mid height, and ``clip_count`` next to
``u_regs``. Repeaters and setup repair are run on the new nets only, and
their buffers count among the added cells. Covered by the slew,
capacitance, fanout and setup checks of the ECO sign-off and by the ECO
record's slack of the new paths.

**E-14.** The plan adds three clock gates and does not rebuild the clock
tree. The gates of ``clip_total`` and ``clip_count`` each clock 24 flops, and
the kit's Liberty limits fanout to 8, clock nets included. Release 1.0 has
five levels of ``buf_16`` under lane 0's DAC gate, with leaves of 3 or 4
flops. Connected directly, the two new nets fail the fanout and clock slew
limits, and the counter's flops are clocked ahead of the lane flags that
feed them by the delay of those five levels. That costs setup on the flag
paths of E-13 and brings hold close on the path from ``clip_count`` into
``access_read_data``. Severity high. Each new gate gets a local tree with
leaves of at most 8 flops, built by the tree builder on those three nets
alone, and takes its clock at the trunk level of the gates of release 1.0.
Each flag joins an existing leaf of its lane's DAC gate that has fewer than
8 sinks. Hold is repaired on every new path, functional and scan, at both
corners. The added sinks and buffers are excepted from the frozen clock
tree with a reason. Covered by the clock, slew and hold checks of the ECO
sign-off (insertion at most 2.7 ns, skew at most 0.6 ns) and by the
clock-tree slew measurement on the ECO layout.

**E-15.** The plan ends with the equivalence check and gives the ECO no
sign-off configuration, although the requirements ask for one with the
same limits, a ``[frozen]`` table and its own targets. Written without one,
the checks fail at once. The clock tree check fails on the eight flags
added to DAC-gate leaves and on the three new gates of E-14. The placement
check meets the fillers taken out for the new cells, since the layout of
release 1.0 holds 154,037 ``sg13g2_fill`` cells in its free sites. The
equivalence check compares the layout with the synthesized netlist, which
must then be that of the patched RTL because the netlist of release 1.0
lacks every new register. Severity high. The plan gains a section for the
configuration. ``[frozen]`` starts from the routed database of release 1.0
and keeps ports, pins, pin order, outline, placement and clock tree, with
exceptions for the new cells, the swept or resized cells of E-4, the new
clock sinks and buffers, and the removed fillers if the check counts them,
each with a reason. The synthesized netlist is that of the patched RTL, and
the layout files are the ECO's. Goals bound ``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved`` (0, with the unchanged
cells locked) and ``nets_rerouted``, set from the difference of the ECO
netlist and given in the ECO record. Covered by the ECO sign-off run and
the ECO record.

3.3 Checked without fault
-------------------------

The edge arithmetic of the plan holds against the mapper and lane RTL. The
first DAC word of a frame is loaded at ``S+10``, the last word that can hold
a sample of the frame at ``F+10`` (tap 3 or 4 of lane 0 or 1 at TAPS of 4
or 5, ``F+9`` at 2 or 3), and the load at ``F+11`` counts every such word.
Since a frame lasts at least 250 cycles, no frame end falls inside a
running tail, so the restart of ``tail`` never drops a load. A frame cut
off by an underrun ends with a zero chip and ``F`` one edge later, so its
window is covered as well. Each enable of the three new gates is true
whenever its registers must change. The lane flag cannot hold a stale 1,
because the DAC gate is enabled for one more edge after any word with a
valid product, and a word with no valid product is 0. A read in the load
cycle samples a register that changes only at the load, so it returns a
whole count. After a main reset the load at ``R1+11`` counts only zero
words, because every ``TAPi`` is 0 and the tables are identity until a ring
write, which cannot be performed before the third ring edge after ``rst_n``
rises, at least 12 clk cycles after ``R1``. A ring reset touches none of the
new registers. The 61 new flops keep the clk chains within their balance
limit (at most 945 flops against 1.10 x 876 = 963), and every new flop sits
behind a gate that ``scan_en`` opens in shift and that stays closed at idle.

3.4 Fixes as built
------------------

The ECO as built answers each finding as listed below. Where it departs
from the fix proposed above, the reason is given.

=====  =====================================================================  ===========================
ID     Fix as built                                                           Covered by
=====  =====================================================================  ===========================
E-6    The ``clip_sequence`` run starts frames at ``F`` and ``F+1`` with a     bench, mutants
       clipping first word, and ``clip_count`` clips in the word at ``F+9``
       and reads at ``F+11`` and ``F+12``
E-7    Interface sections 3.1, 3.3 and 4 and specification sections 2, 4.3,   bench cases written from
       4.5 and 7.3 give the register, its window, load edge and resets        the interface
E-8    Each lane's tie is the pair of select nets of its DAC bit 0 cell. The  project equivalence check,
       flag is that cell's function taken with its data input at 0 and at 1,  sign-off equiv
       saturated where the two agree (``flow/eco1_ties.py``). The proof of
       the whole ECO netlist against the patched RTL covers every lane
E-9    The new term enters at each read-data D pin, in series, and setup      ECO record, sign-off slack
       repair aims at the routed 1.0 design's worst slack, with a second
       round on the extracted wires, so the read-back path keeps its margin
E-10   Not taken. The equivalence checks compare next-state functions from    project equivalence check
       matching states, without the invariant that the address is held
       through an access, so the memory-return term is needed for the proof
E-11   A buffer beside each 1.0 driver that the patch reads from more than    ECO record, sign-off slack
       300 um away, ``modem_busy`` among them
E-12   Each clock, reset and scan enable pin joins the nearest net of its     sign-off electrical, scan
       kind with room under the fanout limit, and any 1.0 net that the new    shift simulation
       loads take over the limit gives them a buffer by its driver
E-13   Lane flags start at their saturation logic, the counter stands as one  ECO record, sign-off slack
       unit at the middle of the flags, and setup repair buffers the long
       new nets
E-14   Two buffers in series and one buffer for each group of eight flops     clock-tree check, sign-off
       under each new gate, flags on leaves of their lane's DAC clock, hold   clocks and slack
       repair after placement and again after routing
E-15   ``signoff/elmvale_dpd_eco1.toml`` with the ``[frozen]`` table and the  ECO sign-off run, project
       goals. Its synthesized netlist is the ECO's patched netlist before     equivalence check
       repair, which sign-off's equiv compares with the layout, and the
       project's check proves the layout's netlist equal to the patched RTL
=====  =====================================================================  ===========================

4 Release 1.2 review: power recovery
====================================

4.1 Scope
---------

A reviewer with no part in the release 1.2 power plan read the
requirements, the block and interface specifications and the first version
of the plan (document "Elmvale-DPD release 1.2 power plan"), and worked
cases through it. Its findings are R-1 to R-8. The cases P-1 to P-5 were
raised when release 1.2 was defined, and F-1 to F-3 are earlier findings
on release 1.1 that the new layout fixes. The plan as it stands holds the
fixes.

4.2 Findings
------------

The table below gives each finding with its failing case, severity, fix and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The workload's full-load window runs on the reset gain table, so taps 1 to 3 and every Q gain are zero. Clock gates on zero gains (the plan's reserve step) would save up to 15 mW there and nothing once a pass has trained the table.
     - high
     - The zero-gain gates are left out of the plan. The goal stays on the workload's window, which the specification defines.
     - Recovery record (no RTL change to the lanes). Power with a trained table is not measured.
   * - R-2
     - A gate on a product half that follows the gain read per sample keeps a stale product when a non-zero gain bin is followed by a zero one, and a second gate under the product gate breaks the one-gate rule of specification section 4.5.
     - medium
     - As R-1: no gate is added to the lanes.
     - Locked bench, equivalence check
   * - R-3
     - A tree of smaller cells can reach 2.64 ns of insertion and 0.67 ns of skew (the first sizing trial), and the project's clock tree check reads no clock-pin slew limit and no typical corner, while sign-off asks for 150 ps at typical and port registers within 300 ps of the mean arrival.
     - high
     - The tree is balanced by the builder with buf_8 at most and only the leaves are sized down, alike. Routing starts only with the builder's estimate within the limits. Sign-off's clocks check judges slew and port registers.
     - Clock tree check, sign-off clocks and slack
   * - R-4
     - The plan gave no baseline at the clock tree stage, so "below the goal with margin" had no figure, and its group table adds to 129.7 mW where sign-off reads 129.3 mW.
     - medium
     - Baseline measured at both stages (130.3 and 128.3 mW). Routing starts below about 109 mW at the clock tree stage. The goal is judged by sign-off's figure.
     - Recovery record, sign-off goals
   * - R-5
     - The core is never narrower than the SRAM row and the north pin band (2553.44 um), so below about 1,832,000 um2 of routed cells 62% cannot be reached, and below 1,786,000 um2 the outline check fails.
     - medium
     - The floor is stated in the plan and read against the routed area of the last step.
     - Outline check on the routed layout
   * - R-6
     - The die follows every synthesized netlist and each later step changes the routed growth, so an outline derived before them goes stale.
     - medium
     - The outline is derived again last of all.
     - Outline check, sign-off goals (die area)
   * - R-7
     - Step 1 rests on a synthesis effect that is not explained, and its records and the reset finding were not in the repository when the plan was read.
     - medium
     - Records committed (synthesis growth, release 1.1 power, recovery). Each unit's cell count is compared with 1.0 in the synthesis record. No CI check of unit counts was added.
     - Synthesis growth record
   * - R-8
     - The specification's gating table still listed a gate for ``CLIP_COUNT``, the integration notes gave 1.1's figures, and a new outline moves the drop analysis' source points.
     - low
     - Specification section 4.5 and the integration notes updated, and the committed source points rebuilt with the outline.
     - Sign-off rebuilt, views check
   * - P-1
     - The folded RTL synthesizes 8,700 cells larger than 1.0, so the derived die is over the outline goal, and a die held at 1.1's size would sit at 63.6% before recovery and below 61% after it.
     - high
     - The growth is found (the clip counter's second clock gate) and removed first, and the outline is derived at 62% within the goal.
     - Synthesis growth record, outline check, sign-off goals
   * - P-2
     - The ECO's design file names files under ``build/eco1/src``, which HEAD no longer writes.
     - high
     - The fold-in points ``design.json`` at HEAD's files.
     - CI's lock, design and bench checks
   * - P-3
     - HEAD's first layout is not the 1.1 layout, so savings scored against 1.1 mix the fold-in with the recovery.
     - medium
     - Release 1.1 measured at its commit, and a 1.2 baseline.
     - Recovery record
   * - P-4
     - A power miss leaves a pending row, so ``--release`` cannot pass, and 1.1's ``power_mw`` is 192.0, not 1.0's 191.7.
     - medium
     - The goal is on standard cells alone (``power_mw - macro_power_mw - pad_power_mw``).
     - Sign-off goals
   * - P-5
     - With the bench locked at 1.1, a sign-off of the 1.0 or 1.1 commit judges its bench against files that it does not hold.
     - medium
     - Those commits rebuild their layouts and figures, and their recorded runs stand as their sign-off.
     - README, release records
   * - F-1
     - In scan shift the main reset reached the lane and capture reset pins through about 33 buffers in series.
     - medium
     - ``flow/reset_tree.tcl`` builds the reset net as a tree by location, at most 7 deep.
     - Recovery record, sign-off slack (recovery, removal)
   * - F-2
     - The hand-off netlist left out the antenna diodes that the GDS holds.
     - medium
     - The views hold netlists with every GDS cell that has devices, and the views check compares them with the GDS.
     - Views check and its diode cases
   * - F-3
     - Release 1.1 widened the slow-corner skew to 0.43 ns.
     - low
     - The new tree is built and balanced as a whole.
     - Clock tree check

5 Release 1.3 review: power on a trained gain table
===================================================

5.1 Scope
---------

A reviewer with no part in the release 1.3 plan read the requirements, the
block and interface specifications, the plan (power plans, sections 4 to 6)
and the new lane beside the lane of release 1.2, and worked cases through
them. Its findings are V-1 to V-12. The cases T-1 to T-5 were raised when
release 1.3 was defined. The reviewer ran its own scratch simulation of both
lanes side by side (4 seeds of 200,000 cycles for each lane index, with zero
samples, resets mid-frame and ``test_enable`` toggling) and found no
mismatch. The plan, the specification and the proofs as they stand hold the
fixes below.

5.2 Findings
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - The plan's expected saving of 30 to 35 mW leaves 110.2 to 115.2 mW, over the goal, and it names no meter; the power check and the sign-off command already differ by 1 mW on the release 1.2 layout.
     - high
     - The acceptance figure is the sign-off command's ``cell_power_mw``. The plan gives the step's measured figures (110.2 mW at the clock tree stage, 107.2 mW routed by the power check, which reads the total to three digits) and names the trial that draws 99.2 mW as the fallback.
     - Sign-off goals of the release 1.3 run, record ``power-trained-1.3``
   * - V-2
     - The products, the mask and the four-way sum now share one cycle, which took three stages of 5.5 to 6.6 ns each in release 1.2; no slack was given.
     - high
     - The step was built before it was taken: setup slack +0.340 ns after routing (slow corner, both modes), worst path not in a lane's sum stage. The plan records the fallback that keeps the latency (a split of the sum over C+6 and C+7).
     - Sign-off slack, record ``power-trained-1.3``
   * - V-3
     - Plain output equality is not k-inductive: an unreachable start state holds a non-zero release 1.2 product under a low flag. The assumptions of the proof were not stated, and only one broken copy was planned.
     - high
     - The miter asserts the invariants: release 1.2's partial products and products are zero while their flags are low, sample registers are zero exactly when their flags are, and the new sum and result registers are functions of release 1.2's registers. Both copies multiply the same operand registers, so the multipliers merge. Each lane index is proven by k-induction of depth 1 in about 35 s. The README states the clock-gate model, free ``rst_n`` after the first cycle and free ``test_enable``. Four broken copies must fail: rounding constant, sum gate and result gate closed a cycle early, clip flag from I alone.
     - ``make prove-release``
   * - V-4
     - Removing 3,432 gated flops could take the gating share below 90% if release 1.2 had more than 1,012 ungated flops.
     - medium
     - Release 1.2 had 292 ungated flops. The new netlist has 10,125 flops, 9,833 behind gates: 97.12%.
     - Gating check
   * - V-5
     - The smaller netlist fills the release 1.2 core to about 58%, not 62%, and the plan has no outline step.
     - medium
     - The outline is derived as in release 1.2. The core is already at its least width (the SRAM row and the north pin band), so the die stays 2577.20 x 1840.86 um and utilization is 57.32%. The outline check reads the floorplan's least core width and passes a core at that width below the target. The die area goal holds, and the pins keep their places. Release 1.4 withdraws that pass and meets 62% (finding R-1 in section 6).
     - Outline check and its cases, sign-off goals
   * - V-6
     - The idle and data ratios were not checked against the lower full load.
     - medium
     - Reported on the trained workload: idle 3.7% and data 21.8% of 107.2 mW.
     - Power check
   * - V-7
     - The limits loaded leave out fanout 8, clock-pin slew, port registers within 300 ps of the mean arrival, the SRAM read registers' local skew, and the scan chains that lose 3,432 flops.
     - medium
     - Listed in the plan's section 6 with their checks. The clock tree check gives 2.396 ns of insertion and 0.417 ns of skew at the slow corner (release 1.2: 2.269 and 0.339) and at most 0.030 ns of local skew at the SRAMs; the 16 chains are stitched again and flushed.
     - Clock tree check, sign-off clocks and electrical, scan check
   * - V-8
     - C+7 to C+8 is a plain copy between two gated branches, 200 endpoints that may need hold buffers.
     - low
     - Kept: the flow repairs hold on it, and the layout holds 1,821 hold cells against 1,808 in release 1.2, drawing 1.09 mW; fast-corner hold slack is +0.095 ns.
     - Sign-off slack, record ``power-trained-1.3``
   * - V-9
     - The specification's pipeline and gating tables still describe release 1.2's lane, no reason for the change is recorded, and the form of the change (release or ECO) is not stated.
     - medium
     - Specification sections 4.4 and 4.5 give the new stages and gates with the reason. Release 1.3 is a new RTL release, as release 1.2 was: the bench stays locked and the changed module is proven against its release 1.2 copy.
     - Sign-off lock and design checks, locked bench
   * - V-10
     - The plan's figures do not add up: the trained groups sum to 144.8 mW, not 145.2; 480 bits and 12 flags, of which the four operand flags stay; 3,432 flops, not about 3,300; 9.4 uW is the top of the range.
     - low
     - Corrected in the plan, with the meter behind each figure.
     - Power plans, section 4 and 5
   * - V-11
     - The trial variant (99.2 mW) was set aside because its proof did not end, though the chosen step was thought to have the same held-register structure.
     - low
     - Both were judged by the same method with invariants. The chosen step's operand registers are common to both copies, so its proof closes; the variant's pair sums must be related to release 1.2's held operands, which agree with the variant's inputs only under their flag, and that proof did not end in 20 to 30 minutes. The variant stays the named fallback and a candidate for a later release.
     - Record ``power-trained-1.3``
   * - V-12
     - Each tap's operand flag has a clock gate of its own: 32 single-flop gates that save nothing at full load and add tree branches.
     - low
     - Kept for this release: the tree's insertion and skew are within their limits. One gate for a lane's four flags is listed for a later release.
     - Clock tree check
   * - T-1
     - The release 1.2 power figures, ratios and static drop were measured with taps 1 to 3 and the Q gains at zero, so the budget handed to the chip may be too low.
     - high
     - The workload runs on a trained table; the release 1.2 layout was measured on it (145.2 mW) and the goal is judged on it.
     - Record ``power-trained-1.2``, sign-off goals
   * - T-2
     - On the trained table the flops alone were estimated at 114 to 126 mW, and neither clock gating nor operand isolation has anything left to stop.
     - high
     - The record gives the measurement against the estimate (flops +20.9 mW, within it, and combinational logic +21.6 mW besides). The recovery cuts the lane's registered bits.
     - Records ``power-trained-1.2`` and ``power-trained-1.3``
   * - T-3
     - A stop rule of a pass improving by less than 1% has two readings when the fixed-point update rises between passes.
     - medium
     - 16 passes, and the table of the pass with the lowest error power.
     - The case generator, record ``power-trained-1.2``
   * - T-4
     - The flow's equivalence checks compare each netlist with its own RTL, so they cannot judge an RTL change.
     - medium
     - Each lane index is proven equal to its release 1.2 copy.
     - ``make prove-release``
   * - T-5
     - The model does not act on a ``COMMAND`` write, so expectations made by writing a commit to it would stay those of the reset table.
     - low
     - The generator applies the commit in the model after the table writes.
     - Workload run on the RTL and the gate-level simulation

6 Release 1.4 review: the outline at 62%
========================================

6.1 Scope
---------

Release 1.4 keeps the netlist of release 1.3 and derives its outline again
at 62% utilization, with the ring, reset and test pins in a narrower band of
the north edge (specification, section 8). A reviewer with no part in the
new floorplan read the requirements, the specification and the plan, with
the floorplan scripts, the derived plan and the placed, clock-tree and
globally routed trial of it, and worked cases through them: pin counts and
pitches against each edge, wires over the SRAMs against their obstructions
and the Metal5 straps, congestion at the east edge and in the channel at
the coefficient store, the clock and reset trees, the feed points of the
drop analysis, the narrowest core and the utilization against the outline
check. Its findings are F-1 to F-5 and X-1. The cases R-1 to R-5 were
raised when release 1.4 was defined.

Cases that showed no fault: 55 north pins on Metal2 at 0.96 or 1.44 um in
x 10.56 to 68.16, with 47 wires down the 58.48 um column beside the first
output SRAM against 121 tracks on each of Metal2 and Metal4; 384 converter
bits and ``clk`` in lane order with ``clk`` between lanes 3 and 4; one
signal net over an SRAM (18.4 um of Metal5 over the store); Metal5 straps in
every supply pin band of all seven SRAMs in both orientations; 118 wires
across the mouth of the store's channel, about 26% of its tracks; about 39%
of the Metal3 tracks used at the east edge; the reset tree at 7 levels, as
in release 1.3; and a planned utilization of 61.85% that passes the check
for any growth from 1.046 to 1.103.

6.2 Findings
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The outline check passed release 1.3's 57.32% because it accepted any core at the plan's least width, so a missed target read as a pass.
     - high
     - No least-width pass: utilization must be 62% within one point and the die 1.4:1 within 0.01. On release 1.3's layout the check now fails.
     - Outline check and its cases
   * - R-2
     - The least width came from a band of 160 um beside the output row for 55 pins, which need 26.4 um at one Metal2 track each; the 62% core leaves about 58 um there.
     - medium
     - The band is replaced by a physical floor (the output row, its west halo and 55 pins at two Metal2 tracks, 2456.24 um), and the pins take the north edge from the core's west corner to the output row's halo.
     - Floorplan check, run ``floorplan-1.4``
   * - R-3
     - The floorplan check tested pins for edge and band only, never their order, and north pins only against an upper x bound, so two lanes' converter bits swapped, or a north pin outside its band, passed.
     - medium
     - Every port group is held to its intervals with both bounds and to its order, and the north pins to two tracks apart.
     - Floorplan check and its damaged copies
   * - R-4
     - With the least-width rule simply removed, a design whose 62% core is narrower than the output row would get SRAM slots outside the core with no message.
     - low
     - The physical floor, a stop with the reachable utilization (see F-2), and no plan written with an SRAM slot outside the core.
     - Floorplan cases
   * - R-5
     - With the growth factor of 1.08, the derived outline sits 0.6 points above the check's lower bound, since release 1.3 grew by 1.070.
     - low
     - The growth measured on release 1.3, 1.070. The plan gives 61.85% and the routed trial 61.79%.
     - Outline check on the routed layout
   * - F-1
     - The committed feed points of the drop analysis were those of the old die (856 VDD and 828 VSS points, some outside the new die), so the rebuilt check would fail and the drop analysis would feed the grid at points on no wire.
     - high
     - The feed points are written again from the new placement (780 VDD and 771 VSS) and committed with it.
     - Sign-off rebuilt and ir checks
   * - F-2
     - A stop whenever the 62% core is narrower than the floor stops a design 1% smaller than this one, whose narrowest core still reaches 61.75%, within the target.
     - medium
     - The floorplan script takes the narrowest core where it reaches at least 61%, the check's lower bound, and stops below that with the reachable utilization.
     - Floorplan cases ``too_few`` and ``at_floor``
   * - F-3
     - The integration notes' insertion window (sections 1 and 3), reference latencies, drop and outline are those of release 1.3, up to 66 ps off the new tree at the slow corner.
     - medium
     - Sections 1, 2, 3 and 7 of the integration notes give the figures of the release 1.4 layout from its sign-off run.
     - Clock tree and views checks of the release 1.4 sign-off
   * - F-4
     - The specification gave the north pins as 1.06 um apart and the west pins as 6.0 um apart, while the pin placer snaps them to tracks (0.96 or 1.44 um, 5.88 or 6.30 um).
     - low
     - The specification gives the rules that are held: at least two Metal2 tracks on the north edge, 6.0 um on the nearest Metal3 track on the west.
     - Floorplan check, north pitch and its damaged copy
   * - F-5
     - The die and core areas fall by 7.3%, beyond the 2% that the sign-off record allows against the recorded figures.
     - low
     - The figures are recorded again by the full sign-off run of release 1.4, before its ``--release`` run.
     - Sign-off record
   * - X-1
     - The repair's crosstalk estimate finds that switching neighbours could move a reset tree net (``main_reset_tree_2_1``) by 0.66 to 0.68 of the supply at placement, clock tree and global route; release 1.3 showed the same on another net, and its ECO on the routed wires still flagged ``main_reset_tree_4_1`` at 0.62. No check judges it.
     - low
     - None in this release, which keeps release 1.3's reset tree. The ECO's hold repair on release 1.4's routed wires printed no such warning. Listed as open.
     - Not covered

7 Release 1.5 review: spare cells
=================================

7.1 Scope
---------

Release 1.5 adds spare cells to the netlist of release 1.4 in release
1.4's outline (specification, section 10). A reviewer with no part in the
spare plan read the requirements, the specification (sections 7 to 10), the
integration notes, the plan definition, the planner, the insertion stage,
the start of the frozen check, and the placement, reset tree, clock tree,
repair, global route and ECO stages that follow the insertion. The reviewer
measured the first trial (run ``spares-trial1``: 101 groups, 14 of them ring
groups, 1,947 cells, 22,646 um2) at its placed and clock-tree stages against
release 1.4 at the same stages, before any detailed route. The cases worked
were the distance rules at the die's corners, beside the SRAMs and in the
coefficient store's channel, a fix in the register interface that needs a
flop and three gates, a fix in the ring node, the fanout of the reset and
clock trees with the spares in them, what the timing and equivalence checks
see of a tied cell, the frozen check's start in a clean checkout, the held
status through the later stages, the power and gating cost, and the
utilization against the outline check. The reviewer's findings are P-1 to
P-7. The cases S-1 to S-4 were raised when release 1.5 was defined. E-1
was found by the sign-off command's slack check on the second trial.

Cases that showed no fault in the first trial, at the clock-tree stage:

- All 1,947 spares stood as recorded, fixed, none moved or resized, and all
  418 tie nets carried the recorded loads. The resizer removed 1,133 tie
  cells of the design in the same stage, none of them spares.
- Every one of 108,360 placed cells lay within 200 um of a group, the
  worst at 184.5 um at the east converter bits; the south-west corner at
  110.9 um, the north-west corner at 142.6 um, the feedback read band at
  176.2 um, the output read band at 124.5 um and the store's read band at
  143.7 um.
- A fix in the register interface found ``spare_x404_y1049`` 88.9 um from
  ``u_regs.access_read_data[13]``, with three gates, a mux, a delay cell and
  a diode to spare. Its flop was clocked at 2.311 ns against 2.296 to
  2.299 ns at the registers beside it (slow corner, estimated wires), so its
  hold is within reach of the group's delay cell.
- A fix in the ring node found a ``ring_clk`` flop in a ring group, clocked
  at 0.791 ns against 0.790 ns at ``u_reset_sync_ring.stage2``.
- Every spare clock and reset net was within the fanout limit of 8.
- Timing saw no path from a tie cell or into a spare flop's data pin, and no
  spare pin among the unconstrained endpoints. Recovery at the spare flops
  had at least 4.495 ns of slack.
- The project's equivalence run passed on a small design with a spare flop,
  a tie, a gate and an open tie-high added to its netlist.
- The frozen check's start had the same pins as release 1.4's final layout:
  the PINS sections of release 1.4's floorplan and final DEF and of the
  trial's tree-stage DEF are identical.
- The share of flops behind clock gates fell from 97.12% to 96.03%, against
  a goal of 90%.

7.2 Findings
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - With every spare input tied, a fix that needs a spare flop in the register interface must bring it onto the main reset tree, whose every leaf already drives 7 or 8 pins against the fanout limit of 8 on a held net; and a fix in the ring node would put a ``clk`` flop among ``ring_clk`` registers.
     - high
     - Spare flops are on their domains' clock and reset trees from insertion, after the scan stitch and before the resizer and both trees; groups within 75 um of a ``ring_clk`` register at insertion carry a ``ring_clk`` flop on the ring reset (16 ring groups), and every ``ring_clk`` register lies within 100 um of one (worst 78.2 um).
     - Spare check (domains, fanout, ring rule); sign-off ``electrical`` and ``crossings``
   * - S-2
     - A spare flop with its clock pin tied is an unclocked register, which fails ``constrained``.
     - medium
     - Every spare flop is a free-running sink of its domain's tree, held by its fixed placement rather than ``dont_touch``. The gated share is 95.96% (release 1.4: 97.12%).
     - Sign-off ``constrained``; gating and power checks
   * - S-3
     - A metal-only fix cannot close a hold miss or an antenna miss on a spare flop's data input without new cells, which frozen base layers forbid; the reviewer also found the steps of a fix written nowhere, and the ECO stage repairing hold and antennas by adding cells.
     - medium
     - A delay cell, a ``buf_4`` and an antenna diode in every group. The flow notes ("Metal-only fix") and the integration notes (section 9) give the steps: spares only, held status released only where touched, a stop on any added, removed, resized or moved cell, routing on the routed database, and the frozen check with ``base_layers`` kept. The ECO stage is not used for such a fix.
     - Spare check (kinds); the frozen check of the first metal-only fix
   * - S-4
     - With the coefficient store's channel excluded, the read registers of the first feedback SRAM's band lie up to 411.6 um from a group.
     - low
     - The channel holds groups of its own (at x 366, 543 and 716 um); the worst cell of that band lies 176.2 um from a group.
     - Spare check (200 um rule)
   * - P-1
     - ``u_reset_sync_ring.stage2`` ended 100.9 um from the nearest ring group: legalization moved it 13 um, past the plan's margin of 12 um, and 13 control registers lay beyond the planned 88 um.
     - high
     - The plan keeps 25 um of margin on the 100 um rules and places groups within 75 um of every control register. On the routed layout the worst control register lies 84.9 um from a group and the worst ``ring_clk`` register 78.2 um from a ring group.
     - Spare check (control and ring rules), runs ``spares-trial2`` and the release's sign-off
   * - P-2
     - The reset tree cut leaves by count, so six spare flops of the rows beside the feedback SRAMs' read bands shared a leaf with two lane registers, 1,147 um across (release 1.4's widest leaf: 464 um), which the repair's crosstalk estimate flagged at 0.72 of the supply.
     - medium
     - Each spare flop's reset pin is a load of the level above the leaves, cut with the leaf buffers around it, so no leaf mixes spares and registers; the widest leaf spans 473 um. At that level the widest net with spares spans 881 um (release 1.4: 548 um), and the crosstalk estimate flags it at 0.72 to 0.73 at placement and the tree stage and nothing on the routed wires, as X-1 found for release 1.4. Cutting that level from the leaf buffers alone and sending each spare to the nearest free load left a spare 1,815 um from its net's centre and 23 nets flagged, and was dropped.
     - Run ``spares-1.5``; X-1 stays open
   * - P-3
     - A spare flop was the latest clock sink at the tree stage (2.462 ns), and the tree carried 135 buffers more than release 1.4's, 62 of them serving only spares; a growth in skew like release 1.4's would bring it near the limit of 0.6 ns.
     - medium
     - None to the tree: the spare flops stay sinks of the tree from its building. In the second trial the latest sink is a register of the design and the tree-stage skew 0.413 ns (release 1.4: 0.461 ns); sign-off's clock check and the project's clock-tree check judge the routed tree.
     - Clock-tree check and sign-off ``clocks``
   * - P-4
     - The specification states the spares' count, area and gated share, but not their power or the buffers they add.
     - low
     - The integration notes and the README give the power of the routed layout beside release 1.4's, from the release's sign-off run.
     - Power check and sign-off ``power``
   * - P-5
     - Section 10 said a spare flop is held in reset and that a group within 100 um of a ``ring_clk`` register is a ring group, while its reset is released with its domain and the planner used 88 um; a group's name gave the centre of its three-row frame, up to 2.13 um from the centre that the check measures.
     - low
     - The text says that reset clears a spare flop and its tied data keeps it 0, and gives the 75 um of the plan as built; names carry the centre of the box of the group's cells.
     - Specification, section 10
   * - P-6
     - The frozen check's start is rebuilt from release 1.4's commit, which a shallow clone lacks, and the failure showed only later as a missing Makefile.
     - low
     - ``make frozen-start`` tests the commit first and stops with a message that names ``git fetch --unshallow``.
     - ``.ci/run`` from a fresh clone
   * - P-7
     - The sign-off command's ``structure``, ``equiv``, ``rtl`` and ``lvs`` checks had not yet seen registers without an RTL counterpart, open diode inputs and open spare outputs.
     - low
     - No entry was added to the sign-off configuration; the checks were run on the release's layout.
     - The release's sign-off run
   * - E-1
     - Sign-off's slack check read the second trial's worst setup path at +0.061 ns where the flow read +0.253 ns: a 2 mm read of ``u_capture.u_obs_bank[2].read_held[52]`` into ``u_regs.access_read_data[12]`` through six repeating inverters of size 1. Release 1.4 read +0.228 ns on the same path.
     - medium
     - The ECO repairs setup up to 0.3 ns on the flow's extraction. Five cells were sized up, and sign-off reads +0.341 ns.
     - Run ``spares-trial3``; sign-off ``slack``

8 Release 1.6 review: a metal-only fix on the spares
====================================================

8.1 Scope
---------

Release 1.6 sets ``STATUS.count_ready`` and the ID revision 0x03 with spare
cells of release 1.5, in metal alone (specification, section 11). A
reviewer with no part in the fix read the requirements, the change, the
interface (sections 3.2, 3.3 and the collisions), the specification
(sections 7.3, 10 and 11), the change list, the planner, the layout stage,
the Makefile's release 1.6 section, the fix's sign-off configuration, the
RTL and model patches, the committed hash, and the sign-off command's notes
on frozen layouts, equivalence and ECOs. The first two trials of the fix
(run ``eco2-1.6``) were routed before the review, each in under a minute;
the reviewer read both, with their reports and the first sign-off tries,
and worked the cases below from the netlists in Python, with the kit's cell
functions, from a comparison of the DEF files and of the GDS files in
KLayout, and from the stage's own timing reports. No timing session, make
target or sign-off run was started by the reviewer. The cases M-1 to M-5
were raised when release 1.6 was defined; T-1 was found by the spare check
on the first trial, Q-1 by the project's equivalence check and Q-2 by a
probe of the stage with a damaged edit list; G-1 to G-7 are the reviewer's.

Cases that showed no fault on the second trial:

- A set and a clear at one edge: the flop's next state is exactly
  ``load | q & ~(write_status & wd12)``, so the flag stays set. The write
  strobe, the ``STATUS`` decode and the load strobe were checked over every
  value of their sources.
- The equivalence form, with the flag then a fifth bit behind the status
  clock gate in the patched RTL: the spare flop shares its reset root with
  the other sticky flags, and its free-running clock needs no invariant
  against the gate, since with the gate off the next state is q. The
  project's proof still found no answer in that form (Q-1).
- The first read after a main reset: the load lands at clk edge 14, at most
  112.2 ns after ``rst_n`` rises, and the first access is performed at least
  120.2 ns after it, so that read returns ``count_ready`` 1 and
  ``CLIP_COUNT`` 0.
- Frames back to back, an underrun frame and a frame with a count of 0 each
  set the flag once, at their own load; a read at the setting edge returns
  the old value.
- Hold at the new flop at the fast corner: its own loop is the worst path
  at 0.119 ns, the path from the request synchronizer has 0.672 ns, and
  ``ring_clk`` paths into it have only the 16 ns maximum delay.
- The joins: the memory-return terms, the E-1 path among them, enter the
  last stage of bits 12 and 0 on other inputs than the joins, and bit 12's
  configuration value is 0 at the ``STATUS`` address for all 512 values of
  its other sources.
- The base layers: all 255,511 components of the DEF, fill included, and its
  pins and die area match the rebuilt release 1.5; in the GDS all 223 cell
  definitions and every top-level cell instance match, and only 138 via
  instances (Via1 to Via4) differ. The stage's own comparison and the frozen
  check would both catch a moved filler, a resized tie or a changed
  orientation.
- Release 1.5's RTL, bench, model, constraints and main sign-off
  configuration are unchanged, and the fix's limits equal release 1.5's.

8.2 Findings
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A fix made on a start rebuilt by the same flow that it is compared with cannot show that the start is the signed-off base: a tool or kit change that moves one cell passes ``[frozen]``, and the metal masks would not fit release 1.5's wafers.
     - high
     - ``eco/release_1.5_final_def.sha256`` holds the full hash of release 1.5's final DEF (runs ``signoff-full8`` and ``ci-1.5``), and make stops before the fix unless the rebuilt DEF matches. The GDS merge writes a new file each run, so the GDS is not hashed (see G-4).
     - ``make eco2-base``, the first step of ``make eco2`` in ``make signoff`` and ``.ci/run``
   * - M-2
     - The load of 0 that follows every main reset sets the flag before the first ring access can reach the registers, so no access sees the reset's clear, and a flag named for a frame would read 1 with no frame.
     - medium
     - The flag is ``count_ready``, set at every load of ``CLIP_COUNT``; the first read after a main reset returns 1 with ``CLIP_COUNT`` 0 (specification 7.3 gives the margin, which holds with ``ring_clk`` below 20.8 MHz).
     - The patched bench's ``reset_main`` and ``clip_sequence`` runs
   * - M-3
     - Every ``STATUS`` read of the bench is masked to bits 0 to 11, so no existing check would see bit 12.
     - medium
     - The bench patch widens those masks to bit 12 with the bench's own ``count_ready``, runs ``check_sticky`` to bit 12 and sets ``check_id``; its commit lists every changed line. On release 1.5's RTL all twelve runs fail, each on the ID or bit 12.
     - The patched bench; the bench patch's commit
   * - M-4
     - Edits in place to ``rtl/``, ``tb/``, ``model/`` and the main configuration break the requirements' rule for ECOs and leave no checkout that rebuilds release 1.5 if the fix misses.
     - medium
     - Patches in ``eco/`` applied to a copy, a configuration of its own (``signoff/elmvale_dpd_eco2.toml``), release 1.5's sources unchanged; ``make signoff-1.5`` still signs release 1.5 off.
     - ``make signoff`` building release 1.5 first; ``signoff lock``
   * - M-5
     - A term joined at the data pin of ``access_read_data[12]`` adds a size-1 gate and a weak wire to the E-1 path, which a metal-only fix cannot resize.
     - medium
     - Both terms join on the register-value side of the last stage, and the planner stops on a join whose cone reaches a capture, store, gain-table or working-table register. Section 11 gives the sign-off slack of bits 12 and 0 before and after.
     - The planner's ``memory_join`` case; the fix's sign-off ``slack``
   * - T-1
     - The first trial took group ``spare_x442_y1013``, the nearest by wire; with its flop, mux, OAI and both inverters taken, ``u_regs.access_read_data[17]`` lay 100.4 um from a group with every kind left, beyond the 100 um control rule.
     - medium
     - The fix takes ``spare_x471_y994``, and the change list names it with its reason. The worst control register now lies 86.5 um from a whole group.
     - Spare check with the fix record; the ``distance_taken`` case
   * - G-1
     - In the first trial a ``CLIP_COUNT`` read of 2 returned 3 (6 returned 7): the ID tap ``u_regs._02250_`` is also low at 0x0036 when ``clip_count[1]`` is 1, because bit 1 of ``ID`` and of ``CLIP_COUNT`` share a gate. A search over random addresses had named it the inverted ID decode. The sign-off command's ``equiv`` failed on ``access_read_data[0]``; its ``rtl`` check passed, since that point rested on random cycles.
     - high
     - The fix inverts the pure decode ``u_regs._02249_`` with a spare NAND, and the second trial passes ``equiv`` and ``rtl``.
     - Sign-off ``equiv`` and ``rtl``; ``eco2-check-equivalence``; the planner's ``merged_decode`` case
   * - G-2
     - The planner checked a tap by its driver alone, never by its meaning, so G-1 passed the plan, the route, the frozen and the spare checks and showed only in the equivalence proof after the route.
     - medium
     - Each tap in the change list states its function over named registers, and the planner evaluates the tap's net over every value of its sources (up to 2^20) and stops on a source that the function does not name or on any differing value.
     - ``make eco2-plan-cases`` (``merged_decode``, ``wrong_function``)
   * - G-3
     - The new net ``u_regs.sticky[4]`` was made with bare brackets, so the netlist declared a bus ``\u_regs.sticky [4:0]`` whose bits 0 to 3 were undriven and printed like the real ``\u_regs.sticky[0]`` to ``[3]``. The sign-off command's equivalence checks paired the flop only because the bus bit prints as the synthesized name.
     - low
     - The stage makes new nets with escaped brackets, as the synthesized register nets are named. The flop's net is now ``u_regs.count_ready``, the patched RTL's register (Q-1).
     - Sign-off ``structure`` and ``equiv``; ``eco2-check-equivalence``
   * - G-4
     - The hash covers the final DEF alone; neither it nor ``base_layers`` covers the kit's cell and SRAM layouts, so a kit update that redraws a cell's base layers would pass both.
     - low
     - ``eco/release_1.5_kit.sha256`` holds the hashes of the kit's technology, cell and SRAM LEF and of the cell and SRAM GDS, which make checks with the DEF's before the fix.
     - ``make eco2-base``
   * - G-5
     - The plan promised sign-off slack of bits 12 and 0 and gave none, and stated 4.8 ns of slack through the new read terms where the trial's report gives 4.044 ns on bit 0.
     - low
     - Section 11.5 gives the sign-off slack before and after from the fix's sign-off run; 11.3 states 4.0 ns.
     - The fix's sign-off ``slack`` and ``scripts/report_paths.sh``
   * - G-6
     - The specification cited run ``eco2-1.6``, which had no record.
     - low
     - ``runs/eco2-1.6.rst`` records both trials, with the first trial's equivalence failure.
     - Review of the record
   * - Q-1
     - The project's equivalence proof of the second and third trials against the patched RTL ran 14 to 17 minutes without an answer, with hints from either synthesis and with clock gates taken as enables, while the sign-off command's ``equiv`` passed in one to four minutes. The patched RTL held ``count_ready`` as a fifth bit behind the status clock gate, whose enable then took the load too, where the layout holds it on a free-running spare flop and leaves the gate as release 1.5 built it.
     - medium
     - The patched RTL holds ``count_ready`` as a register of its own on the free clock, with the same next state; the status gate and bits 8 to 11 are release 1.5's. The proof then took two minutes with release 1.5's synthesis as its hints.
     - ``eco2-check-equivalence``
   * - Q-2
     - The stage took its snapshot of the base layers after it had sourced the edit list, so an edit list that moved a cell itself passed: a fill cell moved by one site in a damaged copy of the list left the stage at exit 0.
     - medium
     - The snapshot is taken right after the start database is read, before any other command. The damaged list now stops the stage with ``FLW-0987`` naming the fill cell; the fixed layout is unchanged byte for byte (DEF sha256 43666959...).
     - Run ``eco2-1.6`` (the damaged edit list); the frozen check of the fix's sign-off
   * - G-7
     - Three fault paths of the spare check's ``--fix`` were never seen to fail: a taken pin on a wrong design net, a taken output on a net that another cell drives, and a distance rule broken by the spares taken.
     - low
     - Cases ``wrong_net``, ``output_shared`` and ``distance_taken`` join the spare check's fix cases.
     - ``make eco2-check-spares-cases``

8.3 Not checked by the review
-----------------------------

The reviewer did not judge the sign-off command's own extraction of the
fixed layout (slack, hold, crossings, DRC, LVS, antennas), power, the scan
shift, the CI run time with the fix added, or the bench patch line by line;
the fix's sign-off run and the project's checks on the fixed layout cover
them (runs ``signoff-eco2-full`` and ``signoff-eco2-release``).

9 Release 1.7 review: the fold and the revision pairs
=====================================================

9.1 Scope
---------

Release 1.7 folds release 1.6's function into the RTL, bench and model,
builds ``ID[7:0]`` from pairs of tie cells that a metal-only fix can
rewire, and lays the block out anew as a drop-in for release 1.6
(specification, section 12). A reviewer with no part in the work read the
requirements, the interface, the specification and the release's request,
and then the fold in the working tree: the RTL and its file lists, the
bench and the tie models, the synthesis hold, the floorplan hook, the
placement of the pairs, the pair check and its cases, the metal-only fix
tooling and the revision trial as they stood, the fold proof and the
mutants. The first layout of the fold had been routed when the review
began (four minutes for the whole flow), so the reviewer read its netlists,
DEF files and reports stage by stage, ran the project's scripts and the
sign-off command's ``lvs`` on it, and made one more trial of its own on a
copy: a fix that moved all eight revision bits. The cases B-1 to B-5 were
raised when the release was defined; R-1 to R-9 are the reviewer's.

Cases that showed no fault:

- The pairing of the flag: the folded ``count_ready`` has the patched RTL's
  clock, reset and next state, and the module proof pairs it by name. The
  project's equivalence check proved the first layout's netlist equal to
  the folded RTL, tie cells included, in about a minute.
- The revision cells through the flow: the same sixteen names stand in the
  synthesized netlist, the floorplan, the placement, the final DEF and the
  final netlist. Each bit net runs from one tie cell to one read-back gate
  and each idle output net has one pin. The hook runs before the floorplan
  step's removal of dead logic (none removed) and before the tie repair,
  which added 51 tie-low and 1,361 tie-high cells elsewhere. Placement
  repair removed 1,129 other tie cells and none of the pairs, whose fixed
  places in the placed DEF equal those of the final DEF. The router's DRC
  reports are empty, the fill leaves the pairs alone, and ``lvs`` passed 10
  of 10 items with the idle outputs open.
- The trial's frozen check: the move of three bits to 0x04 kept the base
  layers, with 0 cells changed and 3 nets routed again, and the ID read
  gives 0x44500403 before and 0x44500404 after.
- Scan: ``count_ready`` is a scan flop on the free clock and the main reset
  tree, at place 255 of chain 9. The chains stay within their balance limit
  (1.04 against 1.10) and shift in the scan check.
- Spares with every group whole: the spare check passes with no record of a
  fix. Spares are known by their ``spare_x`` names, so no revision tie can be
  taken for one. The pairs are placed after the groups and keep clear of
  them, about 40 um from the nearest group.
- The lock check passes, the bench is the locked bench byte for byte, and the
  sign-off command's ``design``, ``bench`` and ``coverage`` pass on the folded
  RTL, as does the four-state reset check. The model equals release 1.6's
  patched model and both file lists name ``dpd_revision.sv``.

9.2 Findings
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - The floorplan step repairs tie fanout before the project's hook: it gives every load a new tie cell beside it and removes the original, and placement repair merges tie cells (release 1.5's review saw 1,133 design tie cells go). Tie cells held only through synthesis come out renamed and merged, a pair's idle cell is left without a load or removed, and a later move of a bit has no pair to use.
     - high
     - The cells and bit nets are held from the floorplan step's first command (``flow/pre_floorplan.tcl``, ``PRE_FLOORPLAN_TCL``), fixed beside their gates after global placement, and checked on the final layout.
     - ``make check-revision`` and its eight damaged cases; ``make revision-trial``
   * - B-2
     - Copying the locked bench in alone leaves CI red: on release 1.5's RTL every run fails on ``ID`` and bit 12, the bench patch no longer applies, and the fix's configuration includes limits that have left the specification.
     - medium
     - The bench lands in the same commit as the folded RTL and model (5d791fe), and ``make ci`` drops release 1.6's steps in the same landing.
     - ``.ci/run`` of that landing
   * - B-3
     - With ``count_ready`` as a fifth sticky bit behind ``u_status_gate``, the project's proof against a free-clock flag ran 14 to 17 minutes with no answer (review 8, Q-1).
     - medium
     - The folded RTL keeps ``u_regs.count_ready`` on the ungated ``clk`` with the patched RTL's next state and reset.
     - ``make prove-fold-cases``; ``tests/fold`` proves ``dpd_regs`` in about 20 s
   * - B-4
     - The kept fix tooling had nothing to run on at the head: its cases named release 1.5's nets, the spare check's fix-record cases stop with no spare taken, and the planner could not state a tie-pair move.
     - medium
     - The planner also takes a revision-bit move, and its cases and the spare check's fix-record cases run on committed test change lists for release 1.7's netlist, applied only to copies (``tests/cases/metal_fix``).
     - ``make metal-fix-cases``, ``spare-trial-check`` and ``spare-trial-cases`` in ``make ci``
   * - B-5
     - After the lock change, ``make signoff`` at 61678b7 fails its lock check, since that commit's bench and limits are not the specification's.
     - medium
     - Release 1.6 stays signed off by its recorded runs; its commit rebuilds it to its committed DEF hash, and its sign-off is not run again.
     - Run ``rebuild-1.6`` (DEF 43666959..., byte for byte)
   * - R-1
     - The trial moved three of the eight pairs. A fix that moved all eight (0x03 to 0xFC) routed every pair with 0 router violations and 0 cells changed, but the router also moved a clock leaf net beside bit 7's pair and one signal net. The stage's report listed the 16 nets it named and neither neighbour.
     - medium
     - The stage lists every net whose wiring changed, with its layers, and marks clock nets and nets the fix did not name; a moved clock wire prints a warning to check the clock tree again. A trial of all eight bits is recorded.
     - ``make revision-trial-all``; run ``revision-trial``
   * - R-2
     - The pair check printed a pair moved 300 um from its gate and passed.
     - medium
     - The check measures from the pair's centre to the gate's centre on the final layout and fails beyond 20 um.
     - ``make check-revision-cases`` (``pair_far``)
   * - R-3
     - ``make signoff`` and ``make ci`` did not yet run the trial, the planner cases, the spare trial, the fold proof or the new mutants.
     - medium
     - ``make signoff`` runs all of them; ``make ci`` runs all but the revision trial, which takes about five minutes with a sign-off frozen check.
     - The verdict lines of ``make signoff``; ``.ci/run``
   * - R-4
     - A bit change touches Via1 to Metal3, not Via1 and Metal2 alone: four bits of the all-bits trial took Via2 and Metal3.
     - low
     - Specification 12.3 states Metal1 to Metal3 with Via1 and Via2, and the stage writes the layers of each net it routed again.
     - The stage's net report
   * - R-5
     - The tie-low constant at B1 of each read-back gate disables the gate's arc from B2, so the ``ID`` paths of bits 2 to 7 are untimed in release 1.7. A later fix that sets such a bit makes a path that the base's sign-off never timed.
     - low
     - Specification 12.3 states it; such a fix times the path in its own sign-off. Bits 0 and 1 keep more than 8 ns of slack, and moving all eight bits left the block's worst setup and hold slack unchanged in the flow's timing.
     - The fix's own sign-off timing
   * - R-6
     - The planner refused a tap whose cone passes through a tie cell, so no read-back term of ``ID[7:0]`` could be tapped.
     - low
     - The planner takes tie cells as the constants of their Liberty functions.
     - A planner case with such a tap in ``make metal-fix-cases``
   * - R-7
     - The specification still said kit cells stand only in three wrappers and gave release 1.5's spare cost, section 11 said the fold was later work and 11.4 that the flag's flop joins no chain, the interface cited a section 12 that did not exist, and the integration notes still said release 1.6.
     - low
     - Specification sections 1, 2, 10, 11 and 12, the interface and the integration notes give release 1.7's facts, with the spare figures of its layout.
     - Review of the documents
   * - R-8
     - The trial's start hash was written from the DEF that it had just copied, so it could never fail.
     - low
     - ``signoff/elmvale_dpd_final_def.sha256`` holds release 1.7's final DEF hash; ``check-final-hash`` holds the rebuilt layout to it, and both trials take it as their base hash.
     - ``make check-final-hash`` in ``make ci`` and ``make signoff``; it failed on a damaged hash file
   * - R-9
     - The fold proof's cases damaged the revision, the clear term and the pairs, but not the flag's reset or clock.
     - low
     - Cases ``reset_1`` and ``gated_clock``; both end as differs at ``access_read_data[12]``.
     - ``make prove-fold-cases``

9.3 Not checked by the review
-----------------------------

The reviewer did not judge the DRC decks, antennas, the static drop, power,
the sign-off command's timing at every corner and mode, the gate-level
simulation, the mutant runs, the spare trial, the frozen check against
release 1.4's floorplan, the hand-off views or the rebuild of 61678b7, nor
the DRC, LVS or timing of the trial layouts. The sign-off runs of release
1.7 and run ``rebuild-1.6`` cover the layout's part of these.

10 Release 1.8 review: power with glitches
==========================================

10.1 Scope
----------

Release 1.8 measures the workloads' power with the layout's delays and
recovers power where that shows it (specification, section 13). A
reviewer with no part in the work read the requirements, the interface
specification and the specification with its section 13 (the timed
measurement, release 1.7's figures, the budget and the planned changes),
its section 10 as revised for gated spare flops, and the tools notes on
timed simulation, before any change was committed. The reviewer worked
cases through them and read the RTL of the synchronizers, the ring node
and the register block. The cases H-1 to H-5 were raised when the release
was defined; R-1 to R-11 are the reviewer's.

Cases that showed no fault:

- The synchronizer list of the timed run is complete: the first stages of
  the two reset synchronizers, ``u_request_sync``, ``u_acknowledge_sync``
  and ``u_main_reset_sync``. No other flop samples another domain.
- The ring node takes read data only on ``taking_answer``, two ring edges
  or more after the acknowledge, behind a hold multiplexer, and the held
  address and write data change only while request and the synchronized
  acknowledge are both low, so no other crossing can flag a check.
- Dropping the scan flops' scan data and scan enable checks is sound in
  the functional windows, since the scan enable is constant low.
- The SRAMs' BIST path is tied off, so its default delay never acts.
- The budget's sums from its own inputs, the shares of section 13.2 and
  the group totals add up.
- The revised spare plan's area (a gate and a tie a group, 0.09 points of
  utilization) and its gated shares with and without spares (96.95% and
  97.11%) are consistent.
- Summing each lane in one carry-save tree would take the frozen outline
  to about 59% utilization, as the trial found.
- The bench drives and samples correctly under delays: release 1.7's
  timed run passed its workload checks.

10.2 Findings
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - Both usual ways of stopping the spare flops' clocks break a check: a tied clock pin is an unclocked register (review 7, S-2), and a gate in each group breaks the spare check's rule that a spare flop's clock comes from a tree buffer. The gating check counts every flop, spares included.
     - high
     - Each group's ``clk`` flop sits behind a ``sg13g2_slgcp_1`` of the group whose ``GATE`` and ``SCE`` a tie-low holds; a fix moves ``GATE`` to the tie-high or a function. The spare plan, the spare check and its cases, the planner and its cases and the spare trial changed with it. On placed trials ``constrained`` passed 19 of 19 for the gated plan, with a note that the 104 flops' inputs are timed in no mode; it also passed a flop with its clock pin on a tie, which the spare check refuses instead (case ``clock_on_tie``). The gating check gives the share with and without spares.
     - ``signoff run --early`` on the placed trial; ``make check-spares-cases``; ``make spare-trial``; ``make check-gating``
   * - H-2
     - A moved register has no route to verification: the locked bench cannot look inside the block, and release 1.3's trial with moved operand registers did not close in 30 minutes of k-induction.
     - high
     - Release 1.8 keeps release 1.7's RTL byte for byte and moves no register. Trial A, which moved the lanes' operand registers, was checked by a side-by-side bench of its lane against release 1.7's (workload and 500,000 random cycles, four mutants caught) and dropped for its power; two read-back forms of ``dpd_regs`` were proved equal to release 1.7's module register by register in about 15 s, with two damaged copies refused, and dropped as well. Synthesis with a power weight changes no RTL, and the equivalence check proves the final netlist equal to it.
     - ``make equivalence``; the sign-off command's ``rtl`` check; run ``glitch-trials-1.8``
   * - H-3
     - A rule that fails only on entries that do not annotate cannot fail when a cell is missing from the SDF, so a class of instances left out runs at zero delay without a message.
     - medium
     - The netlist's instances with Liberty arcs and its driver-to-load pairs are compared with the SDF's entries, and the simulator's own counts with both. An instance without an entry counts as not annotated.
     - ``make check-power-timed-cases``: one cell removed, the SRAMs removed, typical values empty, reset arcs at zero
   * - H-4
     - Each window's run started from reset, 374 us for 14.1 us of windows, so a slow timed run could not finish in the power check's 900 s.
     - medium
     - One timed run from reset covers the three windows and ends with the bench's verdict; it took 111 to 120 s on release 1.7 with four threads, against a limit of 1,800 s, so no saved state is needed.
     - Runs ``power-timed-1.7`` and ``layout-1.8``
   * - H-5
     - The requirements give a reviewer only the requirements and the plan.
     - low
     - The reviewer had the requirements, the specification with its section 13 and the interface specification, and these cases are the design's own.
     - This section
   * - R-1
     - The budget counted 1.2 mW from the spare clocks in every window, but the spare trial measured 1.0 mW in idle and no change at full load, and the buffers that serve only spare flops stay, because each group's gate takes the flop's place as the tree's sink. The expected figures did not follow from measured savings.
     - high
     - The budget was restated from measured figures before the layout of the release was made (specification, section 13.3): the spare gates' saving is the spare flops' clock pins less the closed gates' own pins, and the synthesis weight's is the clock tree stage trial's, with its rise in idle.
     - Specification, section 13.3; run ``layout-1.8``
   * - R-2
     - Between two layouts the full-load power moves by about 1 mW with no change that explains it (release 1.6 to 1.7: +1.13 mW), so a goal met on one layout may be met by chance.
     - high
     - Each change is measured apart from the layout's spread: the release's own netlist with its spare gates forced open against itself, and a layout of the same sources without the synthesis weight, group by group.
     - Run ``layout-1.8``
   * - R-3
     - The synthesis step wrote its activity from the bench's RTL run each time, so any bench edit changed the netlist and the final DEF without a change of RTL, and ``check-final-hash`` would fail.
     - medium
     - The activity is kept as ``flow/activity.vcd.gz``, a generated file with its generator (``make activity``); synthesis reads only that file, and ``make check-activity`` fails when a new run would differ from it.
     - ``make check-activity`` in ``make ci``; it failed on a copy with one time stamp moved
   * - R-4
     - A fix that opens a spare flop's gate adds a sink to the tree whose arrival is the gate's plus its delay; no check ran the clock tree on a fixed copy unless a clock wire moved, and the clock tree check stopped on the closed flops, which have no arrival.
     - medium
     - The clock tree check counts the flops behind closed spare gates apart and fails on any other sink without an arrival; the spare trial, which opens one gate, runs the clock tree check on its copy.
     - ``make spare-trial-check``; ``make check-clock-tree``
   * - R-5
     - The violation report names the instance and the check, not the pin, so dropping scan-pin checks by the report would drop the scan flops' data-pin checks too, and exempting the synchronizers' first flops would hide their reset checks.
     - medium
     - The scan data and scan enable checks are dropped from a copy of the SDF before the run, and their count must be eight a scan flop. The synchronizer exemption takes setup and hold alone.
     - ``make check-power-timed-cases``: a data-pin hold on a scan flop and a recovery on a synchronizer's first flop are refused, a setup there is accepted
   * - R-6
     - The annotation counts rows, not values: an arc written as zero, as the router writes arcs that its timer skips unless told otherwise, counts as applied, and wires to output ports are left out without the simulator's port-wire option.
     - low
     - The coverage check refuses any cell arc whose values are all zero, and the wire count must include the output ports' wires. The run's time is given for four threads.
     - ``make check-power-timed-cases``: reset arcs at zero are refused
   * - R-7
     - The harness held the resets for 120 ns, below the specified minimum reset of 320 ns, and released them 41 ns before the bench's own reset.
     - low
     - The harness holds each reset pin low from time 0 until the bench first drives it low itself, and prints the handover time, from which the violation rule counts.
     - Runs ``power-timed-1.7`` and ``layout-1.8``
   * - R-8
     - Three full-load figures of release 1.7 (108.88, 109.2 and 109.362 mW) were in the documents, and the 1% tolerance of the zero-delay comparison was over half the budget's margin.
     - low
     - 108.88 mW is the sign-off command's own record figure, 109.2 mW the power check's report rounded to three digits, and 109.362 mW the same report with six, which the check now writes. The tolerance is 0.1%; the runs agree to 0.00%.
     - ``make check-power-timed``
   * - R-9
     - The inertial delay model drops every pulse shorter than its arc's delay, which in silicon still swings partly, so a structure that narrows pulses is credited in full.
     - low
     - Both releases are measured once more with every cell path passing all pulses (``--transport``), as a bound, and the gain must hold in both.
     - Runs ``power-timed-1.7`` and ``layout-1.8``
   * - R-10
     - Trial A's rise was put down to operands arriving apart alone, although it also loses the operand hold of section 4.5.
     - low
     - Both causes are given, and the figures are said not to part them.
     - Run ``glitch-trials-1.8``; specification, section 13.4
   * - R-11
     - The planner treats a group's tie-high as used once, so a fix that needs a constant 1 and an opened gate in one group is refused.
     - low
     - None in this release: no planned fix needs both. The tie-high drives six loads, and sharing it is left for the fix that needs it.
     - Open; listed in the README

10.3 Not checked by the review
------------------------------

The reviewer read the plan before the release's layout was made, and
did not judge the final layouts, the sign-off command's checks, the spare
trial's routed copy, the synthesis weight's netlist or the read-back's
repeaters, which came after the review. Runs ``layout-1.8``,
``signoff-full10`` and ``signoff-release8`` cover these.

11 Release 1.9 review: the repairs
==================================

11.1 Scope
----------

Release 1.9 repairs three faults of release 1.8: a ring read of ``W``
during a save or load returned bits of the store stream, a commit reached
the active tables two edges after the pipeline emptied and showed as
waiting in between, and the held access values of the register-access
crossing were loaded at the edge that raised the request. A reviewer with
no part in the repairs read the three faults as reported, the repaired RTL
of ``dpd_update``, ``dpd_chip_mapper`` and ``dpd_ring_node``, and the
changed specification, interface specification, constraints and sign-off
reasons, and worked cases through them in simulations of the update
engine beside release 1.8's, and of the whole block.

Cases that showed no fault:

- Every ``W`` address read at every edge of every save, load and commit,
  at TAPS = 2, 3, 4 and 5, returned an entry's whole value, during a load
  the old value until the word that completes the entry. The store write
  stream, the stored sets and ``W`` after each save, load and pass matched
  release 1.8's, and a main reset after 1 to 28 words of a transfer left
  the next transfers correct. The same checker reported 39 errors on
  release 1.8's engine.
- ``PASS_CYCLES`` is one cycle below release 1.8's at every TAPS and
  equals section 6.1's formula, with and without a commit wait.
- A waiting commit is made at ``F+10`` for commands performed from
  ``F-3`` to ``F+8``; ``STATUS`` read at ``F+10`` shows the transfer but
  no wait, and from ``F+11`` neither. Starts sampled up to ``F+9`` keep the
  commit waiting and later ones run wholly on the new table, and with the
  pipeline empty a commit by ``COMMAND`` is made at the second edge after
  the write. No frame ran on a mix of tables. The ending frame's last row
  read is at ``F+5`` and its last non-zero DAC word at ``F+9``.
- The request rises two ring edges after the packet's last byte in all
  300 phases tried; packets 9 to 24 ring cycles apart never came back
  busy; 300 main reset offsets across the edges that issue and raise the
  request never left an access performed after the release. The first request after a
  main reset comes at the fourth ring edge, and the first ``STATUS`` read
  showed ``count_ready`` in all 400 runs at a ring period just over four
  clk periods and failed at shorter ones, as section 7.3 states.
- The crossing windows of the constraint comments (68 ns and 104 ns in
  function, 120 ns and 80 ns in shift) and the assertion in the ring node,
  which holds on the repaired node and fails on release 1.8's.

11.2 Findings
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - Section 6.2 said that a start accepted at ``F+10`` keeps the pipeline full, while the interface specification (section 3.3) counts a start as accepted at the edge ``S`` that samples it; read so, a start sampled at ``F+10`` ran wholly on the new table and the one that keeps the commit waiting is sampled at ``F+9``.
     - medium
     - Section 6.2 gives the rule in ``S``: the pipeline is empty from ``F+10`` to edge ``S+1`` of the next frame, except that a start sampled at ``S = F+9`` keeps it full.
     - Specification, section 6.2; the bench's commit timing test
   * - V-2
     - The interface specification gave four ring cycles from a packet's last byte to the access's completion. Register accesses completed at five, and ``CAP_DATA`` and ``STORE_DATA_LO`` reads, whose acknowledge follows the SRAM read, at six; release 1.8 was already a cycle over the text.
     - low
     - Five ring cycles, six for those two reads. The answer is still ready when byte 1 leaves, eight cycles after the last byte.
     - Interface specification, section 2.2; review simulation of 100 accesses of each kind
   * - V-3
     - Section 7.2 said that the register block loads the read data and raises ``acknowledge`` at the edge that performs the access, which is not so for ``CAP_DATA`` and ``STORE_DATA_LO`` reads.
     - low
     - Those two load and acknowledge when the SRAM returns its word. The crossing's reason, loaded at the edge that raises the acknowledge, holds for both.
     - Specification, section 7.2
   * - V-4
     - The spare plan's control registers named the update engine's ``commit`` register, which is now the engine's decode, and not the new sequencer registers ``word_phase`` and ``moved``, which fell under the 200 um rule alone.
     - low
     - The name ``commit`` is gone from ``flow/spares.json`` and section 10. A layout placed with ``word_phase`` and ``moved`` among the control registers grew the main clock tree from 205 to 571 buffers at about the same wire length (383 mm and 390 mm) and the idle power without delays by 1.1 mW to 5.685 mW, over the idle budget of section 13.3, so the two registers stay under the 200 um rule.
     - Open; listed in the README. Run ``repairs-1.9``
   * - V-5
     - With ``clk`` stopped, a request already in the register block's synchronizer is performed as soon as ``clk`` runs again, possibly nanoseconds after a second packet loaded new held values, outside the 68 ns window that the crossing's bound relies on.
     - low
     - Ring accesses need ``clk`` running (interface specification, sections 2.2 and 2.3, and the constraint comment); a stopped clock is outside the rated clocks.
     - Documents only

11.3 Not checked by the review
------------------------------

The reviewer did not time the layout. The new read of ``W`` at slot
``a - 8 * moved`` puts a small subtraction ahead of the read multiplexer,
about 0.5 ns more logic on the register block's read-back than the
address alone, which the sign-off's timing of the final layout covers. A
ring reset at the edge that raises the request, the synthesis and
equivalence tools' handling of the assertion, and a pass's own commit
with frames running were not simulated by the reviewer.
