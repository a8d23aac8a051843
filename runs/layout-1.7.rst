.. ============================================================
.. layout-1.7.rst  First layout of the folded RTL
.. ============================================================

=============================
Run layout-1.7
=============================

The whole flow ran once from the folded RTL of release 1.7, with the
revision pairs held from the floorplan's first command and fixed after the
first global placement, and the settings of release 1.5 otherwise. It took
about four minutes from synthesis to the final GDS on eight threads. The
same inputs gave the layout that the sign-off runs of release 1.7 rebuild
(final DEF sha256 8a733bc8...).

Flow figures
------------

The table compares the flow's own figures with release 1.5's layout, which
release 1.6 kept.

=============================  ==============  ==============
Figure                         Release 1.5     Release 1.7
=============================  ==============  ==============
Synthesized cells              98,375          98,796
Setup slack, placement         +0.532 ns       +0.529 ns
Setup slack, clock tree        +0.249 ns       +0.326 ns
Hold buffers of the tree step  886             781
Setup slack, final             +0.305 ns       +0.286 ns
Hold slack, final              +0.084 ns       +0.096 ns
Global route overflow          1 track         5 tracks
Router violations              0               0
Standard cells placed          112,937         114,873
Standard-cell area             1,637,530 um2   1,647,950 um2
Utilization, with spares       62.39%          62.63%
Spare groups, cells            106, 2,046      104, 2,016
=============================  ==============  ==============

The revision pairs stand 3.4 to 6.7 um from the gates they feed, centre to
centre, and ``count_ready`` is a scan flop on the main reset tree; the
sixteen chains hold 10,126 scan flops, one more than release 1.5. The
project's spare, scan, outline, gating, pair and slack checks passed, and
the power check gave 109.2 mW of standard cells at full load::

    window      from_ns      to_ns   cells_mW   clock_mW    sram_mW    share    limit
    idle       112985.3   114985.3      5.487      4.300      0.003     5.0%      15%
    data       119342.7   127450.9     25.097      7.450      0.003    23.0%      45%
    full       127547.0   131617.1    109.200     20.300     63.800   100.0%

Sign-off timing, power and drop
-------------------------------

``signoff run --only slack,electrical,clocks,power,ir`` on this layout
passed every item of the five checks (SIGNOFF PARTIAL, since the others
were not run)::

    PASS  electrical   19 of 19 items passed, 198 s
    PASS  slack        39 of 39 items passed, 199 s
    PASS  power        4 of 4 items passed, 310 s
    PASS  clocks       16 of 16 items passed, 392 s
    PASS  ir           2 of 2 items passed, 639 s

Its worst ``func`` setup path at the slow corner is +0.168 ns, from
``u_gain_table.tap[2].entries[372]`` to ``u_regs.access_read_data[12]``,
the read-back of a gain-table entry into the bit that now also carries
``count_ready``. Release 1.6's worst path, into bit 19, had +0.341 ns. Hold
at the fast corner is +0.082 ns, shift setup at the slow corner +2.266 ns,
the standard cells draw 108.9 mW of the 172.7 mW at full load (limit 110.0
mW), the clock skew is 0.410 ns and the static drop 0.177%. Every figure
meets its limit, so the layout went to the whole sign-off as it stands.
