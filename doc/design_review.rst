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

======  ========================================  ========  ==============================================  ==========================
ID      Failing case                              Severity  Fix                                             Covered by
======  ========================================  ========  ==============================================  ==========================
DR-1    Error target was the shaper sample,       high      Error against the captured predistorted         ``pass`` (second pass on a
        which is never captured. A PA                       output ``z`` (indirect learning)                compressive PA model)
        compressing bin 15 by 0.9 toggled
        between 1.111 and 1.0 on every pass.
DR-2    Error from the frozen active table        high      Error uses ``W`` after every earlier update,    ``pass`` (table compared
        overshot after 2 samples in one bin                 no overlap across samples                       bit for bit)
        and saturated after 10.
DR-3    Store load or commit during a pass        high      Every pass starts from the active tables.       ``collisions``
        mixed sets, and a pass during a                     Loads, commits, ring writes to ``W`` and
        capture met a write on a                            captures are refused during a pass, and a
        single-port bank.                                   pass start during a capture.
DR-4    A reset of one domain lost, repeated      high      Four-phase handshake, held registers without    ``reset_ring``,
        or invented a register access.                      reset, cut-off accesses reported failed         ``reset_main``
DR-5    The ring node had nowhere to hold an      high      One access in flight, busy and refused          ``reset_main``
        access while the main domain was in                 statuses, host retry rule
        reset.
DR-6    A delay below ``TAPS-1`` read feedback    medium    Pass runs from ``max(0, TAPS-1-d)`` to          ``delay`` (d = 0 and 255)
        from before the capture.                            ``4095-d``, ``d`` at most 255
DR-7    An address register cleared inside the    medium    SRAM inputs from registers without reset        ``reset_main`` (other sets
        SRAM's hold window wrote set 7 word 3                                                               unchanged), structure
        into set 0.                                                                                         check of SRAM inputs
DR-8    The upright coefficient SRAM could not    medium    Macro unturned by the west edge, pins facing    placed-design macros and
        reach the power grid.                               the core                                        grid checks
DR-9    0.6 ns of SRAM read margin, consumed      medium    SRAM and its read registers on one gate and     slow-corner read slack of
        by skew within the global limit.                    leaf, local skew at most 0.2 ns                 the seven SRAMs
DR-10   10 to 14% of flops ungated against the    medium    Row-read registers gated by the lanes' enables, gating-coverage script
        90% target.                                         mapper and shaper by the frame enable
DR-11   A ring reset 1 ns before the main         high      Held command, address and data have no reset,   ``reset_ring``,
        domain's write edge presented a                     and both resets are asserted synchronously,     ``reset_both``
        partly cleared address.                             so an access completes exactly or not at all
DR-12   A pass started while a commit waited      high      ``W`` is held from the acceptance of a load,    ``collisions``
        for the end of a frame published a                  save or commit until it ends
        half-trained table.
DR-13   A main reset asserted 0.3 ns before an    medium    Main reset asserted and released through the    ``reset_main``, recovery
        edge wrote a stored set at address 0                synchronizer, so SRAM inputs and gate enables   and removal timing
        or gave the SRAM a runt clock.                      change only at clock edges
DR-14   A two-cycle SRAM read still captured      medium    The fallback must also stop the shared clock    not built. Reads are
        after one cycle, and its multicycle                 gate between launch and capture, with an        single-cycle
        exception hid the miss.                             assertion on the SRAM clock
DR-15   A word left over from an aborted frame    medium    Sources withdraw pending words when             ``underrun``
        became the first word of the next                   ``modem_busy`` falls, the mapper empties its
        frame, for the modem and the security               buffers at every start, and the security
        block.                                              block receives ``modem_busy``
DR-16   A main reset looked like a normal end     medium    ``modem_busy`` and ``modem_error`` are high     ``reset_main``
        of frame, and a start strobe in the                 in reset, ``modem_error`` stays high until
        reset's tail was lost.                              the next accepted start
======  ========================================  ========  ==============================================  ==========================
