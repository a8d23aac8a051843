.. ============================================================
.. eco2-1.6.rst  Trials of release 1.6's metal-only fix
.. ============================================================

========
eco2-1.6
========

Setup
=====

Release 1.5's layout rebuilt by ``make final`` on eight threads in an empty
build folder, from the commits of this release, whose layout sources are
those of commit 2606e24. Its final DEF had the hash of the signed-off layout
(sha256 0947bb80f553...64b, runs ``signoff-full8`` and ``ci-1.5``). Each
trial of the fix was made by ``make eco2`` on it, eight threads, and read
with the stage's own reports (the flow's extraction) and with parts of the
sign-off command on the fix's configuration, each with an ``--out`` of its
own.

===========  ========================  ===================================================
Trial        Group                     Change
===========  ========================  ===================================================
1            ``spare_x442_y1013``      Seven spares; the ID term from ``u_regs._02250_``,
                                       taken for the inverted ID decode
2            ``spare_x471_y994``       Eight spares; the ID term from the positive decode
                                       ``u_regs._02249_``, inverted by a spare NAND
3            ``spare_x471_y994``       Trial 2 with the new flop's net named with escaped
                                       brackets and every tap checked by its function
4            ``spare_x471_y994``       Trial 3 with the flag a register of its own on the
                                       free clock in the patched RTL, and the flop's net
                                       named after it
===========  ========================  ===================================================

Trial 1
=======

The stage took 17 s. Flow timing was unchanged but for the fix's own
paths, no router violation and no antenna violation was left, and the
stage's base-layer comparison found all 255,511 cells as they were. Two
checks failed:

- The spare check with the fix record: with the group's flop, mux, OAI and
  both inverters taken, ``u_regs.access_read_data[17]`` lay 100.4 um from a
  group with every kind left, beyond the 100 um control rule.
- The sign-off command's ``equiv`` (build folder ``eco2_try1``)::

      FAIL  equiv        5 of 6 items passed, 418 s
              fail registers: 1 of 10133 registers' next states differ from
              the synthesised netlist: u_regs.access_read_data[0]

  ``u_regs._02250_`` is ``~(id_select | clip_count[1] & clip_count_select)``:
  bit 1 of ``ID`` and of ``CLIP_COUNT`` share the gate, so a ``CLIP_COUNT``
  read with bit 1 set returned bit 0 as 1. A search on random register
  values had named the net the inverted ID decode, because no random address
  was ``CLIP_COUNT``'s. The ``rtl`` check of the same run passed, since the
  point rested on random cycles there. ``structure`` and ``frozen`` passed.

Trial 2
=======

The fix moved to ``spare_x471_y994`` and took the positive ID decode. The
stage took 22 s and routed 20 nets again. Sign-off's lock, design,
structure, bench (sixteen items on the patched bench), ``equiv``, frozen
(base layers, ports, pins, pin order and outline, 0 changes) and ``rtl``
passed (build folder ``eco2_try2``); ``coverage`` and ``mutants`` passed on
the patched copy (``eco2_mut1``), whose 53 drawn mutants held none on the
patch's lines. The spare check passed with the record, the worst control
register 86.5 um from a whole group. The frozen check counted 21 rerouted
nets: the 20 of the fix and ``u_regs._00070_``, a neighbour that the router
moved.

The review (design review, section 8) read trials 1 and 2. Its findings
G-2 to G-4 changed the planner and the stage: every tap's function is now
checked over all values of its sources, the kit's files are hashed with the
base DEF, and the flop's net ``u_regs.sticky[4]``, which the netlist had
written as bit 4 of a bus ``\u_regs.sticky``, is named with escaped
brackets.

Trial 3
=======

The layout is trial 2's but for the net's name (DEF sha256 56451865...). The
planner proved each of the five taps over every value of its sources, and
stopped on each of the damaged change lists of ``make eco2-plan-cases``.
Sign-off's structure, crossings, ``equiv``, slack, clocks, electrical and
frozen checks passed (build folder ``eco2_try3``):

::

    PASS  equiv        6 of 6 items passed, 216 s
    PASS  slack        39 of 39 items passed, 216 s
    figures: period_ns=8.0128 setup_slack_ns=0.34132 hold_slack_ns=0.080477

==================================  ==========  ==========  ==========
Figure                              Release     Trial 2     Trial 3
                                    1.5
==================================  ==========  ==========  ==========
Setup, func, flow (ns)              +0.305      +0.305      +0.305
Hold, flow (ns)                     +0.084      +0.084      +0.084
Setup, func, sign-off (ns)          +0.341      --          +0.341
Hold, fast, sign-off (ns)           +0.080      --          +0.080
``access_read_data[12]``, sign-off  +0.350      --          +0.350
``access_read_data[0]``, sign-off   +0.764      --          +0.765
New flop data, hold fast, sign-off  --          --          +0.118
Nets routed again                   --          20          20
Router violations                   0           0           0
Cells changed                       --          0           0
==================================  ==========  ==========  ==========

Trial 4
=======

The project's equivalence proof (``tools/equivalence.sh``) of trials 2
and 3 against the patched RTL found no answer: runs with the patched RTL's
synthesis and with release 1.5's as hints, and one with clock gates taken
as enables, were stopped after 14 to 17 minutes each, where release 1.5's
own proof takes one. The patched RTL then held ``count_ready`` as a fifth
bit behind the status clock gate, whose enable took the load as well,
while the layout holds it on a free-running spare flop and keeps release
1.5's gate. With the flag a register of its own on the free clock, same
next state, and release 1.5's synthesis as hints, the proof of a netlist
with the new name ended in under two minutes:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0; ...

The layout of trial 4 differs from trial 3 only by net names (DEF sha256
43666959...). Its sign-off is run ``signoff-eco2-full``.

Checks seen to fail
===================

The hash step of ``make eco2`` on a copy of the hash file with its first
digit changed::

    6_final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

The planner on the damaged change lists of ``make eco2-plan-cases``: each
of five stopped with its own message, the first trial's ID tap among them::

    eco2_plan: tap id_select: u_regs._02250_ is reached from
    u_clip_counter.clip_count[1]$_DFFE_PP0P_, which its function does not name

The stage on a copy of trial 4's edit list with one more line, which moves
the fill cell ``FILLER_0_101`` by one site. As committed at 61678b7 the
stage took its base-layer snapshot after sourcing the edit list and ended
at exit 0 (design review, Q-2). With the snapshot taken right after the
start database is read it stops::

    [ERROR FLW-0987] ECO 2 changed the base layers: 1 cells, {FILLER_0_101
    from sg13g2_fill_8 58560 11340 R0 PLACED to sg13g2_fill_8 59040 11340
    R0 PLACED}

and the undamaged stage writes the same fixed DEF as before (sha256
43666959...).

Not run in these trials: power, drop, DRC, LVS, the strict antenna check,
the views, the scan shift and gate-level simulation; the fix's full
sign-off runs them.
