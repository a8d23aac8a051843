.. ============================================================
.. partial-taps.rst  Cell counts against TAPS
.. ============================================================

===============
partial-taps
===============

Setup
=====

The RTL with the real chip mapper and a stand-in for the capture unit,
synthesized at TAPS = 2, 3, 4 and 5, and placed at TAPS = 3 and 4
(``partial-taps3``, ``partial-taps4``), with the converter-register bands.

Cell counts
===========

=====  ============  ===============  =========  ============
TAPS   Synthesized   Without buffers  Registers  Placed cells
=====  ============  ===============  =========  ============
2      56,434        52,677           7,732      not placed
3      78,056        72,838           10,275     85,720
4      107,298       101,093          12,854     116,431
5      121,413       113,072          15,471     not placed
=====  ============  ===============  =========  ============

Placed cells count every instance of the placed DEF, the seven SRAMs
included, before the clock tree. TAPS = 4 lies nearest the 110,000 of the
plan; the real capture unit and the tree will add a few thousand more.

Paths at TAPS = 4
=================

By module, the worst setup endpoints were ``u_regs`` (-1.051 ns) and
``u_update`` (-1.009 ns), both fed by the stand-in capture's SRAM reads, then
``u_lane[0].u_unit.dac_i`` at -0.242 ns: lane 0's logic sat in the west
(centre x = 722 um) while its DAC registers are held to the east edge.
``u_coef_store`` (+0.013 ns) and ``u_gain_table`` (+0.189 ns) followed; every
other lane met with 0.14 ns or more.
