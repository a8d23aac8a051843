.. ============================================================
.. spares-1.5.rst  Release 1.5 spare-cell trials
.. ============================================================

==========
spares-1.5
==========

Setup
=====

The netlist of release 1.4 in its outline, with the spare groups of the
specification (section 10) inserted after the scan stitch. Each trial was
built by ``make place``, ``make cts``, the flow's global route and, for
trials 2 and 3, ``make final``, on eight threads (four for trial 3), in a
build that started from release 1.4's synthesis and floorplan. The plan's
review (design review, section 7) read trial 1 at the placed and tree
stages, before any detailed route.

=================  =========  ====================================================
Trial              Commit     Change
=================  =========  ====================================================
spares-trial1      e2408cc    First plan: lattice of 175 um, 12 um of margin on
                              the 100 um rules, spare flops' resets cut into the
                              leaves with the registers
reset variant      --         Trial 2's plan with the level above the reset
                              leaves cut from the leaf buffers alone and each
                              spare sent to the nearest group with a free load
                              (working copy, not committed)
spares-trial2      713c5da    25 um of margin, spare flops' resets one level
                              above the leaves, cut with the leaf buffers;
                              names from the box of each group's cells
spares-trial3      2606e24    Trial 2 with the ECO repairing setup up to 0.3 ns
=================  =========  ====================================================

Results
=======

=======================================  ==============  ==============  ==============  ==============
Figure                                   Release 1.4     Trial 1         Trial 2         Trial 3
=======================================  ==============  ==============  ==============  ==============
Groups (ring groups)                     --              101 (14)        106 (16)        106 (16)
Spare cells, area                        --              1,947,          2,046,          2,046,
                                                         22,646 um2      23,845 um2      23,845 um2
Setup, placed (ns)                       +0.535          +0.530          +0.532          +0.532
Setup, clock tree (ns)                   +0.342          +0.369          +0.249          +0.249
Skew at the tree stage, slow (ns)        0.461           0.466           0.413           0.413
Global-route overflow (tracks)           1               1               1               1
Global-route wire length (um)            8,997,314       --              9,098,827       9,098,827
Routed wire length (um)                  7,086,913       --              7,181,169       7,181,169
Setup, routed before ECO (ns)            -0.290          --              -0.269          -0.269
Setup, final, flow (ns)                  +0.247          --              +0.253          +0.305
Setup, final, sign-off (ns)              +0.228          --              +0.061          +0.341
Hold, final, fast corner (ns)            +0.095          --              +0.084          +0.084
Hold buffers of the ECO                  776             --              801             801
Router violations, route and ECO         0               --              0               0
Worst distance, 200 um rule (um)         --              184.5 (tree)    184.1           184.1
Worst distance, control rule (um)        --              100.9 (tree)    84.9            84.9
Worst distance, ring rule (um)           --              100.9 (tree)    78.2            78.2
Utilization with spares, without         61.79%          61.96% (tree)   62.39%, 61.84%  62.39%, 61.84%
=======================================  ==============  ==============  ==============  ==============

Trial 1. Legalization moved the ring reset synchronizer's second stage
13 um, past the 12 um margin, so it ended 100.9 um from the nearest ring
group, and 13 control registers lay beyond the planned 88 um. The reset
tree cut six spare flops of the rows beside the feedback SRAMs' read bands
into one leaf with two lane registers, 1,147 um across; the repair's
crosstalk estimate flagged that net at 0.72 of the supply at placement. A
spare flop was the latest clock sink at the tree stage (2.462 ns).

Reset variant. Cut from the leaf buffers alone, the level above the leaves
had its free loads far from many spares: the farthest spare reset lay
1,815 um from the centre of the net that it joined, the tree took 16 repeaters where trial 2 took 3,
and the crosstalk estimate flagged 23 nets at placement. It was dropped.

Trial 2. No leaf mixes spares and registers; the largest leaf spans 473 um
(release 1.4: 464 um). The spares share the level above the leaves with
the leaf buffers around them, where the widest net with spares spans
881 um (release 1.4's widest at that level: 548 um). The crosstalk estimate
flags ``main_reset_tree_2_1`` at 0.72 and 0.73 of the supply at placement
and the tree stage, ``main_reset_tree_2_2`` at 0.65 at global route, and
nothing on the routed wires, as for release 1.4 (finding X-1). The latest
clock sink at the tree stage is a register of the design again. Sign-off's
slack, timing and structure checks on this layout (``signoff run --only
structure,frozen,electrical,clocks,slack,constrained``) all passed, with
setup at +0.061 ns on ``u_regs.access_read_data[12]`` from
``u_capture.u_obs_bank[2].read_held[52]``: a 2 mm path through six
repeating inverters of size 1 that the flow read at +0.253 ns.

Trial 3. With the ECO repairing setup up to 0.3 ns on its own extraction,
five cells on that path were sized up and sign-off's ``slack`` check reads
+0.341 ns, now at ``u_regs.access_read_data[19]``; hold is unchanged.

Not checked here: the whole sign-off, power, drop, DRC and LVS, which the
release runs give.
