.. ============================================================
.. ci-fresh.rst  Continuous integration from a fresh checkout
.. ============================================================

==========
ci-fresh
==========

Setup
=====

``.ci/run`` in a fresh clone of commit c3da344, with an empty build folder
and an empty ``HOME``, on eight threads. It rebuilds the whole layout from
the committed files.

Result
======

It passed in 16 minutes 50 seconds of wall time. Every step of ``make ci``
passed.

============================================  ==============================
Step                                          Result
============================================  ==============================
Sign-off lock, design, bench, coverage,       PASS, 5 checks, mutants in
mutants                                       247 s
Flow to the final layout                      0 router violations after
                                              routing and after the ECO
Early constraint checks on the placed DEF     PASS, 4 checks
Floorplan check                               PASS, each part also rejects
                                              a damaged copy
Scan shift of the routed netlist              SCAN PASS, 16 chains
Slack check                                   pass
Equivalence of final netlist and RTL          EQUIVALENT, with ``scan_en``
                                              low
Sign-off layout checks                        PASS, 10 checks, setup
                                              +0.166 ns, hold +0.083 ns
============================================  ==============================

The final netlist and the flow's final timing report of this run are
identical, byte for byte, to those of the build that run ``signoff-full2``
judged, so the flow repeats exactly at a pinned thread count.
