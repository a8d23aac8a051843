.. ============================================================
.. rtl-freeze.rst  RTL freeze of the TAPS = 4 block
.. ============================================================

==========
RTL freeze
==========

Declaration
===========

The RTL is frozen at commit 7b8d6bc. The fourteen files of
``rtl/files.f`` at that commit are the source of the layout of the whole
sign-off run ``signoff-full2``. One change followed, for a lint warning,
and is described below.

From here on, a change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

State at freeze
===============

The figures below come from run ``signoff-full2`` on this RTL.

=========================================  ===================================
Item                                       Result
=========================================  ===================================
Bench, ten runs                            All pass, bit-exact with the
                                           reference model
Coverage of lines and branches             All 473 counted points reached, 2
                                           points of the scan reset bypass
                                           excluded with their reason
Mutants                                    Pass, three survivors, listed
                                           below
Equivalence of final netlist and RTL       Sign-off's rtl check passes with
                                           the scan enable low, 2,125 of
                                           42,688 points on random cycles
=========================================  ===================================

Mutant survivors
================

No stimulus at the top's ports makes any of the three survivors change an
output, so each is answered by an equivalence proof of the mutated module
against the frozen one, from reset, with every output compared in every
cycle (``make prove-mutants``, described in ``tests/mutants/README.rst``).

======  =================================  ===================================
Number  Mutant                             Proof
======  =================================  ===================================
93      ``u_update.fetch_out`` inverted    Proven for ``dpd_update`` with
        as the condition that loads the    ``test_enable`` low, in 4 s. The
        output read row and pick           capture's three-cycle read return
                                           and the refusal of host capture
                                           reads during a pass are assumed,
                                           not proven
98      A lane's ``product_held`` stuck    Proven for ``dpd_lane``, every
        at 1                               input free, in 1 s
107     A lane's ``carry_nonzero`` flag    Proven for ``dpd_lane``, every
        loses its reset                    input free, in 15 minutes
======  =================================  ===================================

Change after freeze
===================

Verilator's lint pass (``--lint-only -Wall``) on the frozen RTL gave one
warning, PINCONNECTEMPTY at the top's mapper instance, because the mapper's
``start_accepted`` output had no load and was left open. The register also
feeds the mapper's own frame event, so it stays, now as a signal inside
the mapper, and the port and the empty connection are gone. The lint pass
is then clean. This is the only change to ``rtl/`` after the freeze.

The synthesized netlist keeps every register and differs only in the
numbering of some of the mapper's nets. A trial run of the whole flow on
eight threads with the change gave the following, against the frozen
layout.

===================================  ==============  ==============
Figure, flow's own final report      Frozen RTL      Lint fix
===================================  ==============  ==============
Setup slack, slow corner             +0.187 ns       +0.228 ns
Hold slack                           +0.083 ns       +0.083 ns
Cells                                113,018         113,003
Router violations                    0               0
Die                                  2603.66 x       2603.66 x
                                     1859.76 um      1859.76 um
===================================  ==============  ==============

Known and left as they are
==========================

With no word offered, ``modem_ready`` is high every other cycle, because a
raised ready is counted as a word in flight. The specification states this
in section 3.5.
