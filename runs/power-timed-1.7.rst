.. ============================================================
.. power-timed-1.7.rst  Release 1.7's power with glitches counted
.. ============================================================

================
power-timed-1.7
================

Setup
=====

Release 1.7's final layout, rebuilt by ``make final`` from commit 174247a
to its committed DEF hash (8a733bc8...a389), measured with the scripts of
commit 1d8c29f: the power check into its own folder, the router's SDF of
the final DEF and SPEF, ``scripts/check_power_timed.py`` and
``tests/power/timed_cases.py``, on four threads each.

The first runs of the timed check taught three things that the check now
holds to. With ``-sdf typ:`` on an SDF of min and max values alone, every
value was empty and the run was without delays, while the simulator still
reported full coverage (it wrote ``empty selected delval components
1664703``), so the SDF is written with typical values and the check holds
the empty fields to the file's ``()`` fields. Without a held reset, nearly
all of the netlist's nets were unknown until the bench's first reset at
160.9 ns: 95,589 of 105,145 at 100 ns in a clock tree stage run, whose DAC
outputs were still unknown at the bench's first check after that reset.
On a clock tree stage netlist, the scan flops' scan data checks fired 676
times in the full-load window, on data that is not selected.

Results
=======

The check read::

    delays      6_final_typ.sdf, typical values, 112538 of 112545 timed instances fully annotated (7 SRAMs without their BIST clock path), 286211 wires
    pulses      inertial
    timed run   116 s from reset through the three windows, limit 1800 s
    checks      81008 scan-pin checks of scan flops left to static timing
    violations  221 before the bench's first reset at 160.9 ns, 0 on synchronizer first stages, 0 others

    window     zero_mW  check_mW   diff  timed_mW  glitch zero_share timed_share  limit
    idle         5.490     5.490 +0.00%     5.487   -0.0%       5.0%        3.9%    15%
    data        25.105    25.105 +0.00%    30.779   18.4%      23.0%       22.1%    45%
    full       109.362   109.362 +0.00%   139.455   21.6%     100.0%      100.0%
    TIMED POWER PASS

The breakdown by group is specification section 13.2's. The zero-delay
dump, cut by ``scripts/vcd_activity.py``, gave the simulator's own SAIF of
each window toggle for toggle (13,999,485 transitions at full load); the
timed run made 24,424,910. The damaged copies read::

    clean              accepted  as required
    one_cell_missing   refused   as required
    srams_missing      refused   as required
    typical_empty      refused   as required
    reset_arcs_zero    refused   as required
    scan_flop_d_hold       refused   as required
    synchronizer_recovery  refused   as required
    synchronizer_setup     accepted  as required
    timed_cases: PASS

With every cell path passing all pulses (``--transport``, wires still
inertial), the same layout gave 245.060 mW at full load, 49.009 mW in the
data window and 5.487 mW in idle, 154.5 mW of it in the lanes. That run took
336 s. It bounds what the inertial model leaves out; the release's figures
are the inertial ones.
