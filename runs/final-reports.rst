.. ============================================================
.. final-reports.rst  Report excerpts of the final layout
.. ============================================================

===============
Final reports
===============

Short excerpts of the flow's and the project checks' reports on the final
layout of commit 2e86b47, the layout that run ``signoff-full2`` signed off.
The reports themselves stay in the build folder.

Flow timing of the final layout
===============================

The flow's own timing of ``6_final``, on extracted parasitics, with both
modes loaded. Its setup slack is 21 ps above the sign-off figure, which
times one corner at a time. The cell count includes the seven SRAMs.

::

    stage            6_final
    setup_wns        0.187
    setup_tns        0.000
    hold_wns         0.083
    hold_tns         0.000
    slow_hold_wns    0.282
    shift_hold_wns   0.083
    shift_hold_tns   0.000
    shift_slow_hold  0.282
    cells            113018

ECO stage
=========

The scripted ECO on the routed database mended the hold misses that
routing left and ended with no router violation.

::

    figure           routed        eco
    setup             0.187      0.187
    hold             -0.020      0.083
    shift_hold       -0.020      0.083
    limits            0.000      0.000
    antennas          0.000      0.000

Router violations after detailed routing: 0 lines in ``5_route_drc.rpt``.

Clock tree, extracted parasitics
================================

::

    mode   corner   insertion_ns    skew_ns     local_ns
    func   fast            0.880      0.101        0.028
    func   slow            2.097      0.240        0.058
    shift  fast            0.880      0.101        0.028
    shift  slow            2.097      0.240        0.058
    4 passed, 0 failed

Scan chains
===========

::

    chain  0  length  884  64 bits out after 884 cycles
    chain  1  length  884  64 bits out after 884 cycles
    chain  2  length  884  64 bits out after 884 cycles
    chain  3  length  884  64 bits out after 884 cycles
    chain  4  length  884  64 bits out after 884 cycles
    chain  5  length  884  64 bits out after 884 cycles
    chain  6  length  884  64 bits out after 884 cycles
    chain  7  length  884  64 bits out after 884 cycles
    chain  8  length  884  64 bits out after 884 cycles
    chain  9  length  884  64 bits out after 884 cycles
    chain 10  length  884  64 bits out after 884 cycles
    chain 11  length  884  64 bits out after 884 cycles
    chain 12  length  884  64 bits out after 884 cycles
    chain 13  length  884  64 bits out after 884 cycles
    chain 14  length  876  64 bits out after 876 cycles
    chain 15  length  244  64 bits out after 244 cycles
    16 passed, 0 failed
    SCAN PASS

Power ratios
============

::

    window      from_ns      to_ns   cells_mW   clock_mW    sram_mW    share    limit
    idle        31734.3    33734.3      4.457      4.100      0.003     3.4%      15%
    data        38093.1    46201.2     30.597     15.200      0.003    23.7%      45%
    full        46297.3    50367.4    129.300     56.600     62.700   100.0%         
    POWER PASS

Strict antenna check
====================

Every category of the kit's antenna deck, with a diode counted only from
the layer that joins it, reported nothing. The last line was::

    ANTENNA STRICT PASS no gate over the allowance, 0 gates within it
