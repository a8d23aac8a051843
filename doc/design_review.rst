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
