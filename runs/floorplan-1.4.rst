.. ============================================================
.. floorplan-1.4.rst  Release 1.4 outline at 62% utilization
.. ============================================================

=============
floorplan-1.4
=============

Setup
=====

The netlist of release 1.3 in an outline derived at 62%, built by ``make
cts`` and the flow's global route on eight threads at commit 2025ef1, then
by ``make final``. The congestion map is that of ``make congestion`` on the
tree stage. Release 1.3's figures are those of its clean build (commit
65aa7b5).

Release 1.3's core was held 96 um wider than 62% asked by a band of 160 um
of north edge kept for the 55 ring, reset and test pins. The floorplan now
derives the core at 62% with the growth measured on release 1.3 (1.070) and
lets the north pins take the edge from the core's west corner to the output
row's halo, 58.48 um, which at two Metal2 tracks a pin needs 52.8 um.

Three ways to place the north pins were open. The band at the west end of
the output row was tried first, since it keeps every SRAM slot, halo and
read band of release 1.3 and needs no new pin layer. It routed globally with
one track of overflow, at the gain table and not near the pins, so the other
two were not tried: splitting the band into the gaps between output SRAMs
would have widened the row by about 50 um and put the ring wires beside
the SRAM read bands, and moving the row or the store would have changed the
data flow that the floorplan is built on. A band over the SRAM row on
TopMetal1 was not considered further.

Results
=======

==========================================  ===============  ===============
Figure                                      Release 1.3      Trial
==========================================  ===============  ===============
Die (um)                                    2577.20 x        2481.95 x
                                            1840.86          1772.82
Core (um)                                   2557.44 x        2461.92 x
                                            1818.18          1750.14
Setup, placed (ns)                          +0.528           +0.535
Setup, clock tree (ns)                      +0.371           +0.342
Setup, global route (ns)                    +0.47            +0.34
Global-route overflow (tracks)              2                1
Global-route wire length (um)               9,276,249        8,997,314
Routed wire length (um)                     7,371,821        7,086,913
Setup, routed before ECO (ns)               +0.339           -0.290
Setup, final (ns)                           +0.340           +0.247
Hold, final, fast corner (ns)               +0.095           +0.095
Router violations, route and ECO            0                0
Standard cells, taps included               111,132          110,498
Utilization, routed, without fill           57.32%           61.79%
==========================================  ===============  ===============

The north pins lie on Metal2 at x 10.56 to 68.16, 0.96 or 1.44 um apart. In
the congestion map the north-west corner and the column beside the first
output SRAM stay below half their tracks, and the mouth of the store's
channel, where the feedback SRAM's wires from under the store turn north,
reaches about 70% in a few cells. The one overflowing edge is at the gain
table (x 1231 um, y 1058 um), one track over on Metal2.

The routed design missed setup by 0.290 ns at one endpoint,
``u_regs.access_read_data[12]``, which the ECO mended by sizing one cell
(+0.173 ns there, +0.247 ns worst). The ECO also repaired hold at 28
endpoints (worst -0.008 ns) with 776 buffers, where release 1.3 took 529
for 20 endpoints.

The outline check, without its least-width pass, fails release 1.3's
routed layout, as it must::

    utilization        57.32%  (target 62.0 +/- 1.0)
    die aspect         1.4000  (target 1.4 +/- 0.01)
    OUTLINE FAIL utilization 57.32% is off 62.0 +/- 1.0

and passes the trial at 61.79%.

Not checked here: the sign-off command, power and drop, which the release
run gives.
