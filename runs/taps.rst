.. ============================================================
.. taps.rst  Cell counts of the full RTL against TAPS
.. ============================================================

======
taps
======

The complete RTL synthesized at each TAPS, and placed through the final
flow of ``read-repeaters-taps4`` at 3, 4 and 5. Placed cells count every
instance of the placed DEF, the SRAMs included, before the clock tree.

=====  ===========  ===============  =========  ============  ==========  ===============
TAPS   Synthesized  Without buffers  Registers  Placed cells  Setup (ns)  Die (um)
=====  ===========  ===============  =========  ============  ==========  ===============
2      56,519       53,274           8,381      not placed
3      78,067       73,363           10,924     84,676        +0.536      2577.2 x 1840.86
4      98,356       92,446           13,503     106,766       +0.532      2646.0 x 1890.0
5      120,686      113,606          16,120     131,277       +0.530      2825.93 x 2018.52
=====  ===========  ===============  =========  ============  ==========  ===============

TAPS = 4 comes nearest the planned 110,000 placed cells. The clock tree and
hold repair will add a few thousand. At TAPS = 3 the die is held by the
width of the SRAM rows, and its planned utilization falls to 57%.
