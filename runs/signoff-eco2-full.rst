.. ============================================================
.. signoff-eco2-full.rst  make signoff of release 1.6 from a clean checkout
.. ============================================================

=================
signoff-eco2-full
=================

Setup
=====

``make signoff THREADS=8`` in a fresh clone of commit 61678b7, with an
empty build folder. It built release 1.5's layout from synthesis to the
final GDS, checked its final DEF against the committed hash of the signed-off
layout and the kit's LEF and GDS against theirs, wrote the patched copy
(whose model wrote the thirteen bench case entries byte for byte), made the
fix (``eco2.tcl`` took 14 s on eight threads), and ran the whole sign-off
command on ``signoff/elmvale_dpd_eco2.toml`` with ``--record`` and ``-j 8``
beside the project's checks on the fixed layout, three jobs at a time. It
took 60 minutes, 55 of them after the flow, DRC most of it. The recorded
figures are in ``runs/signoff.csv`` under ``elmvale_dpd_eco2``.

::

    6_final.def: OK
    lef/sg13g2_tech.lef: OK
    lef/sg13g2_stdcell.lef: OK
    lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef: OK
    gds/sg13g2_stdcell.gds: OK
    gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds: OK
    eco2-src: the patched model writes the 13 bench case entries byte for byte
    group spare_x471_y994 at [471.12, 994.14], 8 spares, 9 new nets
    436669594656811ae41b36e0171d17c129af9b010648c2341c3a6d6d0667038c  6_final.def

Result
======

The sign-off command ended in SIGNOFF PASS with 31 checks passed, and every
project check passed. The frozen check found no change of the base layers,
ports, pin shapes, pin order or outline against release 1.5's final layout,
with 0 cells added, removed, resized or moved and 21 nets routed again (at
most 25).

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  placement    3 of 3 items passed, 131 s
    PASS  crossings    7 of 7 items passed, 168 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  antenna      1 of 1 items passed, 188 s
    PASS  macros       7 of 7 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 351 s
    PASS  electrical   19 of 19 items passed, 352 s
    PASS  corners      12 of 12 items passed, 353 s
    PASS  slack        39 of 39 items passed, 354 s
    PASS  frozen       5 of 5 items passed, 443 s
    PASS  coverage     4 of 4 items passed, 465 s
    PASS  gatesim      24 of 24 items passed, 531 s
    PASS  power        4 of 4 items passed, 551 s
    PASS  clocks       16 of 16 items passed, 572 s
    PASS  constrained  19 of 19 items passed, 572 s
    PASS  exceptions   3 of 3 items passed, 573 s
    PASS  sdc          21 of 21 items passed, 574 s
    PASS  routing      6 of 6 items passed, 688 s
    PASS  ir           2 of 2 items passed, 906 s
    PASS  rtl          7 of 7 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  lvs          10 of 10 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 3233 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd_eco2: 31 passed; not applicable: levels, faults, record

The project checks, with the run time of each:

::

    eco2-mutants                 PASS    781 s
    eco2-check-power             PASS    108 s
    eco2-check-check-scan        PASS      1 s
    eco2-check-check-clock-tree  PASS    136 s
    eco2-check-equivalence       PASS     62 s
    eco2-check-check-views       PASS    198 s
    eco2-check-reset-x           PASS      0 s
    eco2-check-check-outline     PASS      3 s
    eco2-check-check-tm2         PASS      3 s
    eco2-check-check-gating      PASS      1 s
    eco2-check-floorplan         PASS     27 s
    eco2-check-check-slack       PASS      0 s
    eco2-check-spares            PASS      7 s
    eco2-check-spares-cases      PASS    115 s
    eco2-plan-cases              PASS     20 s
    check-unit-cells             PASS      1 s
    check-outline-cases          PASS      1 s
    check-floorplan-cases        PASS      1 s
    eco2-check-check-antenna     PASS   1477 s
    signoff-eco2-record          PASS   3326 s

The spare check with the fix record read::

    placement          2046 spare cells in the layout, 2046 in the record, 0 moved
    taken pins         8 spares taken in 1 group (spare_x471_y994), 26 of 26 pins on the nets of the fix record
    ties               2545 spare inputs on tie cells of their group, at most 6 on one tie net (limit 6)
    radius_um          worst 184.1 um, u_lane[2].u_unit.dac_i[2]$_DFF_PP0_ to spare_x2415_y1323, 110891 cells, limit 200.0, 105 groups left
    control_radius_um  worst 86.5 um, u_regs.access_read_data[5]$_DFF_P_ to spare_x442_y1013, 1146 cells, limit 100.0, 105 groups left
    ring_radius_um     worst 78.2 um, u_ring_node.u_main_reset_sync.stage1$_DFF_PP0_ to spare_x25_y1325, 244 cells, limit 100.0, 16 groups left
    SPARES PASS

Figures against release 1.5
===========================

The table compares this run with run ``signoff-full8`` of release 1.5. The
slack of the joined bits and the new flop was read from each run's database
and parasitics with ``scripts/report_paths.sh`` and ``PATHS_ENDPOINTS``.

======================================  ====================  ====================
Figure                                  Release 1.5           Release 1.6
======================================  ====================  ====================
Setup, func, slow                       +0.341 ns             +0.341 ns
Setup, shift, slow                      +3.162 ns             +3.139 ns
Hold, fast, both modes                  +0.080 ns             +0.080 ns
``access_read_data[12]``, setup, slow   +0.350 ns             +0.350 ns
``access_read_data[12]``, hold, fast    +0.340 ns             +0.340 ns
``access_read_data[0]``, setup, slow    +0.764 ns             +0.765 ns
``access_read_data[0]``, hold, fast     +0.369 ns             +0.385 ns
New flop data, setup slow, hold fast    --                    +4.710, +0.118 ns
Insertion, slow (tree check)            1.974 to 2.335 ns     2.335 ns at most
Skew, slow and fast (tree check)        0.360, 0.133 ns       0.360, 0.133 ns
Clock-pin slew, typical                 81.7 ps               81.7 ps
Standard-cell power, full load          107.75 mW             107.75 mW
Full-load power with the SRAMs          171.56 mW             171.56 mW
Idle and data share (power check)       4.9%, 22.8%           4.9%, 22.8%
Drop, VDD and VSS                       0.103%, 0.083%        0.103%, 0.083%
Gated flops                             95.96%                95.96%
Utilization                             62.39%                62.39%
Placed cells                            112,937               112,937
Spares taken, left                      0, 2,046              8, 2,038
Nets routed again (frozen check)        --                    21
Router violations, DRC, LVS             0, pass, pass         0, pass, pass
======================================  ====================  ====================

Shift setup is 23 ps lower. Its worst path is the same in both runs, the
ring address into ``access_read_data[19]`` under its maximum delay, and
only two of its stages changed: the address decode inverters
``rebuffer14416`` and ``rebuffer14417`` are 12 and 9 ps slower. Their nets
were not routed again, so the change is in their extracted load, most
likely the coupling to the fix's new wires; this was not traced further.
The other figures of the block are release 1.5's. Not run here: the ``--release`` bars, which run
``signoff-eco2-release`` applies to the same checkout.
