.. ============================================================
.. signoff-full2.rst  Whole sign-off run of the grown outline
.. ============================================================

==============
signoff-full2
==============

Setup
=====

The whole sign-off command, with ``--record`` and ``-j 8``, on the routed
design of TAPS = 4 from the ``growth-1.12`` layout (outline grown by 12%,
every input port buffered), at commit 2e86b47. The RTL is the frozen RTL of
commit 7b8d6bc. It took 67 minutes, 55 of them in DRC.

Result
======

The verdict was SIGNOFF PASS, with 30 checks passed and four not
applicable. The record check wrote 23 figures to ``runs/signoff.csv``.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  bench        14 of 14 items passed, 113 s
    PASS  crossings    7 of 7 items passed, 188 s
    PASS  antenna      1 of 1 items passed, 206 s
    PASS  placement    3 of 3 items passed, 269 s
    PASS  grid         7 of 7 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  macros       7 of 7 items passed, 339 s
    PASS  coverage     4 of 4 items passed, 374 s
    PASS  parasitics   3 of 3 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 394 s
    PASS  corners      12 of 12 items passed, 397 s
    PASS  slack        39 of 39 items passed, 397 s
    PASS  clocks       16 of 16 items passed, 655 s
    PASS  exceptions   3 of 3 items passed, 655 s
    PASS  constrained  19 of 19 items passed, 655 s
    PASS  sdc          21 of 21 items passed, 665 s
    PASS  power        4 of 4 items passed, 714 s
    PASS  gatesim      20 of 20 items passed, 716 s
    PASS  routing      6 of 6 items passed, 814 s
    PASS  lvs          10 of 10 items passed, 1194 s
    PASS  ir           2 of 2 items passed, 1241 s
    PASS  mutants      2 of 2 items passed, 1378 s
    PASS  rtl          7 of 7 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 4018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elmvale_dpd: 30 passed; not applicable: frozen, levels, faults, record

Notes that the run printed, in short:

* DRC ran the kit's deck without its density rules, which the block's
  configuration leaves at the default. The block carries no metal fill.
  The SRAMs are the kit's black boxes and are not checked inside.
* The equivalence of RTL and final netlist holds with ``scan_en`` low, and
  2,125 of 42,688 compare points rest on 20,000 random cycles rather than
  a proof.
* Power comes from a run without cell delays, so glitch power is left out.
* ``rst_n`` and ``ring_rst_n`` are timed by ``set_max_delay`` alone.
* Three mutants survive, 93, 98 and 107, all in control logic. They are
  listed in the RTL freeze record.

Figures
=======

==========================================  ==================
Figure                                      Value
==========================================  ==================
Setup slack, func, slow corner              +0.166 ns
Setup slack, shift, slow corner             +0.744 ns
Hold slack, fast corner                     +0.083 ns
Hold slack, slow corner                     +0.286 ns
Clock arrival at registers, clk, slow       2.051 ns mean
Port register skew, clk, slow               0.113 ns
Clock slew, typical corner                  44.7 ps
Placed cells, fill left out                 113,011
Cell area                                   1,897,763 um2
Core and die                                2583.84 x 1837.08,
                                            2603.66 x 1859.76 um
Static IR drop, VDD and VSS                 0.040%, 0.061%
Workload power                              18.2 mW
Symbol latency, spread                      8, 0 cycles
==========================================  ==================

Project checks on the same layout
=================================

The project's own checks ran on the same routed outputs (``6_final``),
each through its make target.

==============================  ==========================================  =======
Check                           Result                                      Verdict
==============================  ==========================================  =======
Outline                         62.12% utilization, die aspect 1.4000       pass
TopMetal2 spacing               No shape on TopMetal2                       pass
Clock gating                    13,228 of 13,496 flops behind 308 gates,    pass
                                98.01%
Clock tree, extracted           Insertion 2.097 ns slow and 0.880 ns fast,  pass
                                skew 0.240 ns and 0.101 ns, in both modes
Scan shift, routed netlist      16 chains, lengths 244 to 884               pass
Power ratios, routed netlist    Idle 3.4%, data 23.7% of full load          pass
and typical SPEF                (4.46, 30.60 and 129.30 mW of cells)
Strict antenna, final GDS       No gate reported in any category, 25        pass
                                minutes on four threads
==============================  ==========================================  =======

Diagnosis and next step
=======================

Every item of the limits is met on this layout, and ``signoff/pending`` is
empty. The remaining weaknesses are those listed in the notes above.
