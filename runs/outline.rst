.. ============================================================
.. outline.rst  Area and outline of the TAPS = 4 block
.. ============================================================

=========
Outline
=========

Setup
=====

The outline of the present layout, as ``flow/floorplan.py`` derived it from
the synthesized netlist of the frozen RTL (commit 7b8d6bc) with the growth
of 1.12 that run ``growth-1.12`` set, and as the routed layout measures.
The plan's own record of these steps is the ``derivation`` entry of
``floorplan.json`` in the plan folder of the build.

Derivation
==========

====  ==========================================  =====================
Step  Quantity                                    Value
====  ==========================================  =====================
1     Synthesized standard-cell area, 98,349      1,487,614 um2
      cells
2     Scan swap, each flop's area replaced by     +195,955 um2
      its scan twin's
3     Clock tree, repair and hold buffers and     x 1.12, 1,885,598 um2
      taps, the growth measured on the routed
      layout
4     SRAM area, 7 x 784.48 x 191.34 um           1,050,717 um2
5     Core area, (3 + 4) / 0.62                   4,735,991 um2
6     Core height from (w + 2 x 9.60) =           1834.78 um, rounded
      1.4 (h + 2 x 11.34) and w h = core area     up to 486 rows of
                                                  3.78 um, 1837.08 um
7     Die height, core height + 2 x 11.34 um      1859.76 um
8     Die width, 1.4 x die height                 2603.66 um
9     Core width, whole sites of 0.48 um within   2583.84 um, 5383
      the die width less 2 x 9.60 um              sites
10    Core area as built, 2583.84 x 1837.08 um    4,746,721 um2
====  ==========================================  =====================

Measured
========

The routed layout of run ``signoff-full2``, read from its DEF by
``scripts/check_outline.py`` with fill cells left out, and by the sign-off
command's placement check, which gave the same cell count and areas.

==========================================  ==================
Quantity                                    Routed
==========================================  ==================
Standard cells, taps included               113,011
Standard-cell area                          1,897,763 um2
SRAM area                                   1,050,717 um2
Utilization, cells and SRAMs over core      62.12%
Die aspect                                  1.4000
==========================================  ==================

Result
======

The routed standard-cell area is 0.6% above the planned 1,885,598 um2, so
utilization came out at 62.12% against the target of 62%, and the die is
1.4:1 to four digits.
