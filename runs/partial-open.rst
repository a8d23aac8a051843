.. ============================================================
.. partial-open.rst  First placement of the RTL, no guidance
.. ============================================================

==============
partial-open
==============

Setup
=====

The RTL as it stood, with stand-ins for the chip mapper and the capture
unit, which were not yet written, synthesized flat at TAPS = 4 and placed
through the flow with no placement guidance. The stand-in capture reads its
SRAMs straight into the register and update logic, so its paths say nothing
of the real unit. Figures are those of the placed design at the slow corner
with ideal clocks.

Paths
=====

Beside the stand-in's SRAM reads (-1.446 ns), the worst real path ran from
the ring node's held address ``u_ring_node.access_address`` through the
register read mux into ``u_regs.access_read_data`` at -1.009 ns. The update
engine's write-back into the working table ``u_update.u_w_entry`` followed
at -0.927 ns.

Diagnosis and fix
=================

The read-mux path crosses from ring_clk to clk and was held to the crossing
bound of one clk period (8 ns). The address is held from a ring cycle before
the request until the access ends, and ``dpd_regs`` reads it only after two
edges of its synchronizer, so the bound was raised to two clk periods
(16 ns) in both modes. The write-back path improved by itself once the
netlist kept module paths in its cell names (``partial-converter-bands``).
