.. ============================================================
.. power-full.rst  Power and static drop at full load
.. ============================================================

==========
power-full
==========

Cause
=====

The sign-off configuration had no power window, so the power check
averaged the workload run from its first cycle. That run spends most of
its 82.9 us on register set-up, the pass and idle time, and run
``signoff-full2`` reported 18.2 mW. The static drop analysis takes its
current from that figure, so the drop of 0.040% on VDD and 0.061% on VSS
rested on about a seventh of the full-load current that the project's
power check measures (129.3 mW of standard cells alone).

Fix
===

The configuration now sets the power window to the workload run's
``full_start_ns`` and ``full_end_ns`` figures, the frame part with STS
and capture on, which is the worst of the three workloads. The drop
analysis gives every instance its own power from that window, the seven
SRAMs included: their power comes from the SRAM's typical Liberty with
the activity of their pins, and it is placed on the SRAM instances in
the grid. No SRAM current is left out, so none was added by hand.

Run
===

``signoff run --only power,ir`` with ``-j 3`` on the layout of commit
2e86b47 (the one of ``signoff-full2``), at commit 9528e9b with the new
window. Both checks passed, in 5 and 12 minutes. The window ran from
46,297.3 to 50,367.4 ns, 4.07 us of the run.

::

    PASS  power        4 of 4 items passed, 302 s
            note: activity is counted from 46297.3 to 50367.4 ns of the run's 82914.1
    PASS  ir           2 of 2 items passed, 708 s
    figures: power_mw=191.66

The table compares the run with ``signoff-full2``. Power is at the
typical corner, the command's default.

==========================  ================  ================
Figure                      signoff-full2     power-full
==========================  ================  ================
Window                      whole run         full load
Total power                 18.2 mW           191.7 mW
Standard cells              18.1 mW           128.9 mW
SRAMs                       0.15 mW           62.7 mW
Clock network               9.7 mW            56.3 mW
Worst static drop, VDD      0.48 mV, 0.040%   1.66 mV, 0.138%
Worst static drop, VSS      0.74 mV, 0.061%   1.29 mV, 0.108%
==========================  ================  ================

The drop grew with the current and stays far inside the 3% limit on both
rails, so the grid was left as it is.
