.. ============================================================
.. ir-estimate.rst  Static drop of the placed grid
.. ============================================================

=============
ir-estimate
=============

Setup
=====

The placed design of ``read-repeaters-taps4`` at the typical corner, with
wires estimated from placement, no clock tree, and every input toggling at
0.2 per cycle, which gave 269 mW (148 mW internal, 121 mW switching). The
grid was fed only at the 880 points a net of
``signoff/elmvale_dpd.sources.toml``, where the chip's TopMetal2 straps,
75.6 um apart for each net, cross the block's TopMetal1 straps.

Result
======

=====  ==============  ==================  ==========
Net    Worst drop      Average drop        Limit
=====  ==============  ==================  ==========
VDD    24.6 mV, 2.05%  0.49 mV             3%
VSS    22.8 mV, 1.90%  0.47 mV             3%
=====  ==============  ==================  ==========

Both nets are in one piece. The grid holds the 3% limit at this estimate
with a third of it to spare, at the kit's stock strap pitch. The sign-off
figure will come from the bench's workload on the routed netlist, with the
clock tree, so this run only checks that the feed pitch is not too sparse.
