.. ============================================================
.. partial-lane-strips.rst  Whole lanes held to east strips
.. ============================================================

=====================
partial-lane-strips
=====================

Setup
=====

As ``partial-open``, with cells named by module, and each lane's cells held
by an inclusive region to its band of the east edge, from the die centre to
the core's east edge (1.3 mm by 171 um a lane).

Paths
=====

Setup slack fell to -3.152 ns (TNS -382.348 ns). The worst paths ran from the
shaper's sample register ``u_pulse_shaper.samples`` to the bin and zero-flag
registers and clock-gate enables of every lane (-3.15 ns in lane 7, -2.9 ns in
lanes 0 and 1), and inside the lanes from the operand registers to the
partial products (-2.55 ns in lane 0).

Diagnosis and fix
=================

The regions spread each lane along its whole strip and moved the gain table
and the shaper west, so the samples crossed 1.3 mm in the cycle that also
computes the bin. The whole-lane regions were dropped. Only the converter
registers of each lane are now held to its band (``partial-converter-bands``).
A lane laid out as a strip would need a transport register between the
shaper's sample register and the lanes' bin stage.
