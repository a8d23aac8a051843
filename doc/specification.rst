.. ============================================================
.. specification.rst  Elmvale-DPD block specification
.. ============================================================

=====================================
Elmvale-DPD block specification
=====================================

1 Design
========

Elmvale-DPD is the transmit front end of a UWB HRP secure-ranging transceiver.
It maps coded PHR/PSDU bits from the modem and STS bits from the security block
into ternary chips, shapes four chips per cycle into eight real samples per
cycle, predistorts every sample with a LUT memory polynomial, and drives eight
complex 12-bit samples per cycle to the DAC interface. Between frames it fits
new gain tables from captured output and observation-receiver feedback.

The block is one flat level, ``elmvale_dpd``, in IHP SG13G2 with the kit's
standard cells and seven single-port SRAMs ``RM_IHPSG13_1P_512x64_c2_bm_bist``.
It runs at 124.8 MHz (8.0128 ns) at the slow corner (1.08 V, 125 C).
The sizing parameter is ``TAPS``, the number of memory taps per lane, accepted
from 2 to 5. Its value is set once from the first synthesis, to the value whose
placed cell count comes nearest 110,000.

Every port and register is specified in the Elmvale-DPD interface
specification. This document gives the function, the timing of the data path,
the update algorithm, the resets, the floorplan and the clocking.

Release 1.1 adds a count of the DAC samples that the predistorter saturates,
read as ``CLIP_COUNT``. What release 1.1 adds to a table is marked (1.1), and
what release 1.2 changes (1.2).

Release 1.6 is a metal-only fix of release 1.5. It adds the sticky flag
``STATUS.count_ready``, set at every load of ``CLIP_COUNT``, and raises the
revision in ``ID[7:0]`` to 0x03. What it adds or changes in a table is
marked (1.6).

Release 1.7 carries release 1.6's function in its own RTL and is laid out
anew as a drop-in for release 1.6, with the same outline, ports and pins.
Its revision field ``ID[7:0]`` is set in metal at pairs of tie cells, so a
later metal-only fix can change it without spare cells (section 12).

2 Units
=======

The block contains the units in the table below. Each is one module in one
file. Kit cells appear only inside the three wrappers and the revision
field.

=====================  ========  ==============================================================
Module                 Clock     Function
=====================  ========  ==============================================================
``elmvale_dpd``        both      Top level, instances and port wiring only
``dpd_ring_node``      ring_clk  Ring packet decode, forwarding, register-access handshake
``dpd_regs``           clk       Control and status registers, command decode, refusal rules
``dpd_chip_mapper``    clk       Frame sequencer, four ternary chips per cycle
``dpd_pulse_shaper``   clk       Polyphase interpolate-by-two FIR, eight samples per cycle
``dpd_gain_table``     clk       Active gain tables in flops, eight row-read ports
``dpd_lane`` (x8)      clk       Bin, operand isolation, products, sum, round, saturate
``dpd_clip_counter``   clk       Clipped DAC samples of a frame, ``CLIP_COUNT`` and its load strobe (1.6)
``dpd_capture``        clk       Output and feedback capture banks, write pipelines
``dpd_update``         clk       Working table, alignment, error, LMS update, transfers
``dpd_coef_store``     clk       Coefficient-set SRAM and set addressing
``dpd_sram_512x64``    clk       SRAM wrapper, BIST pins tied off, A_DLY high, mask full
``dpd_clock_gate``     any       Clock-gate wrapper around ``sg13g2_slgcp_1``
``dpd_sync``           any       Two-flop synchronizer
``dpd_reset_sync``     any       Reset synchronizer with test bypass
``dpd_revision``       --        ``ID[7:0]`` from eight pairs of tie cells (1.7)
=====================  ========  ==============================================================

3 Frame format
==============

3.1 Chips
---------

A chip is -1, 0 or +1. The mapper emits four chips per clk cycle. Chip
``4t + i`` of the frame is chip ``i`` of cycle ``t``, and chip 0 is the
earliest. Before and after a frame every chip is 0.

A frame is sent in the order below. The STS sits after the SFD or after the
data, as ``STS_CFG.position`` selects, and is left out when ``STS_CFG.length``
is 0. Any part with a length of 0 is left out.

=========  ===================================  ============================
Part       Length in cycles                     Source
=========  ===================================  ============================
Preamble   ``31 * PRE_LEN``                     preamble code registers
SFD        ``31 * 8``                           ``SFD_CFG``
STS        ``128 * STS_CFG.length``             security block, 4 bits a cycle
Data       ``256 * DATA_LEN``                   modem, 16 bits a word
=========  ===================================  ============================

3.2 Preamble and SFD
--------------------

The preamble code has 31 ternary chips. Code chip ``i`` is +1 where bit ``i``
of ``PRE_CODE_POS`` is set, else -1 where bit ``i`` of ``PRE_CODE_NEG`` is
set, else 0. A preamble symbol lasts 31 cycles. In its cycle ``i`` the four
chips are (code chip ``i``, 0, 0, 0), which is a spreading factor of 4.

The SFD is 8 symbols of the same shape. SFD symbol ``k`` is the preamble
symbol multiplied by the value coded in bits ``2k+1:2k`` of ``SFD_CFG``
(``01`` is +1, ``11`` is -1, ``00`` and ``10`` are 0).

3.3 Data
--------

Each modem word carries eight symbols, taken from bit 0 upwards. Symbol ``j``
of a word uses the two coded bits ``g0 = bit 2j`` (burst half) and
``g1 = bit 2j+1`` (polarity). A data symbol lasts 32 cycles, in two halves of
16 cycles, and holds one burst of 16 non-zero chips (4 cycles) in the half
that ``g0`` selects, at the hop position ``h`` (0 to 3) that the scrambler
gives. The burst occupies cycles ``16*g0 + 4*h`` to ``16*g0 + 4*h + 3`` of the
symbol. All other chips of the symbol are 0.

The scrambler is a 15-bit Fibonacci LFSR with the polynomial
``x^15 + x^14 + 1``. It is loaded from ``SCRAMBLER_SEED`` at the start of the
data part. One step computes ``o = s[14] xor s[13]``, shifts ``s`` left by
one and puts ``o`` into ``s[0]``, and ``o`` is the step's output. Each data
symbol takes 18 steps at its start. Outputs ``o0`` and ``o1`` give
``h = 2*o1 + o0``, and outputs ``o2`` to ``o17`` give the scrambling bits
``r0`` to ``r15`` of the burst chips in time order. Burst chip ``q`` is +1
when ``g1 xor r_q`` is 0 and -1 otherwise. A seed of 0 keeps every ``r`` and
``h`` at 0.

3.4 STS
-------

Every STS cycle takes one 4-bit STS word from the security block. Chip ``i``
of the cycle is +1 when bit ``i`` of the word is 0 and -1 when it is 1, so
every STS chip is non-zero. The STS is the block's full-load workload.

3.5 Start, end and underrun
---------------------------

A frame starts on a ``modem_start`` strobe sampled high by its input register
at clk edge ``S`` while ``modem_busy`` is low. ``modem_busy`` rises at edge
``S+1``. The mapper's chip register holds the first chip of the frame from
edge ``S+2``, so the time from the strobe to the first chip is fixed. A strobe
while ``modem_busy`` is high is ignored. The frame configuration registers are
copied at edge ``S+1`` and a frame uses those copies to its end.

The mapper holds the modem word being sent and one more, and four STS words.
It requests words with ``modem_ready`` and ``sec_ready`` from ``S+1`` on,
whenever it has room and the frame still needs that many words, so during
the preamble it takes one modem word and up to four STS words. Both ready outputs and both valid inputs are
registered, so a ready raised at one edge can still bring a word two edges
later, and room is counted with that word in flight. With one free place
and no word offered, ``modem_ready`` is therefore high every other cycle. A word is needed in the cycle in which its first chip
enters the chip register, and a word transferred at the edge just before
that one is still in time. If it has not arrived, the frame is cut off: from
that cycle every chip is 0, both buffers are emptied, ``modem_error`` rises,
and ``modem_busy`` falls one cycle later. The underrun also sets
``STATUS.modem_underrun`` or ``STATUS.sts_underrun``. A part whose first chip
is cut off raises no capture trigger.

``modem_busy`` falls at the edge after the one at which the last chip of the
frame enters the chip register. ``modem_ready`` and ``sec_ready`` are low
whenever ``modem_busy`` is low, and words are accepted only while
``modem_busy`` is high. Both sources must withdraw a word that is still
pending when ``modem_busy`` falls, so that no word of an aborted frame is sent
in the next one. The security block therefore receives ``modem_busy`` as well
(integration notes). The mapper empties both buffers at every start.

``modem_error`` is high from the start of a reset, from an underrun, and
until the next start is accepted, at which it falls at ``S+1``. A frame cut
off by a main reset therefore reads as failed at the modem.

4 Data path
===========

4.1 Pulse shaper
----------------

The shaper interpolates the chips by two with the sixteen taps ``h[0..15]``
(registers ``TAP0`` to ``TAP15``, 10-bit two's complement, one LSB is
``2^-11``). With ``c[k]`` the chips, the outputs are

* ``x[2k]   = sat12( sum over i = 0..7 of h[2i]   * c[k-i] )``
* ``x[2k+1] = sat12( sum over i = 0..7 of h[2i+1] * c[k-i] )``

in units of ``2^-11``, so ``x`` is Q1.11. ``sat12`` saturates to -2048 and
2047. No rounding is needed. Sample ``8t + j`` of the frame is computed from
the chips of cycle ``t`` and the seven chips before them, and lane ``j`` takes
it. A tap change takes effect at once and should be made between frames.

4.2 Bin
-------

The bin of a real sample ``x`` (an integer from -2048 to 2047) is
``min(15, (x*x) >> 18)``. The bin of a complex sample is
``min(15, (xi*xi + xq*xq) >> 18)``. Both equal ``min(15, floor(16*|v|^2))``
for the Q1.11 value ``v``.

4.3 Predistorter
----------------

The active tables ``G_m[b]`` (tap ``m`` from 0 to ``TAPS-1``, bin ``b`` from
0 to 15) are complex Q2.10, 12 bits for I and 12 for Q. Lane ``j`` at cycle
``t`` computes sample ``n = 8t + j`` as

* ``acc = sum over m of x[n-m] * G_m[ bin(x[n-m]) ]``, exact, for I and Q
* ``z[n] = sat12( (acc + 512) >> 10 )``, for I and Q

where ``>>`` is an arithmetic shift, so ``z`` is rounded half up and is Q1.11.
Samples before the frame are 0. ``dac_i[12j+11:12j]`` and ``dac_q[12j+11:12j]``
carry ``z[8t+j]``. From release 1.1 each lane also loads a flag with its DAC
word, set when ``sat12`` saturated the word's I or Q result, and the flags
feed ``CLIP_COUNT`` (interface specification, section 3.3).

After reset every ``G_0[b]`` is 1.0 (``0x400`` in I, 0 in Q) and every other
entry is 0, so the block passes the shaper's samples unchanged.

4.4 Pipeline and latency
------------------------

The pipeline below is counted from the edge ``C`` at which the chip register
first holds a chip. No stage stalls, and no FIFO sits between the chip
register and the DAC ports.

=====  ==========  =========================================================
Edge   Unit        Register loaded
=====  ==========  =========================================================
C      mapper      chip register, four ternary chips
C+1    shaper      signed tap terms
C+2    shaper      sample register, eight Q1.11 samples
C+3    lane        bin, zero flag, sample delay line
C+4    gain table  row read by bin for each of the eight samples
C+5    lane        gain and sample transport to the lanes, operands held on zero
C+6    lane        products summed and rounded, bits 25 to 10 of each sum (1.3)
C+7    lane        saturated I and Q words and clip flag (1.3)
C+8    lane        DAC output register
=====  ==========  =========================================================

Up to release 1.2, C+6 held the partial products of the gain's high and low
six bits, C+7 the products, and C+8 the sum, rounding and saturation. From
release 1.3 the products are formed and summed in the cycle after the
operands, in the same form and with the same rounding, so every DAC word
and clip flag and their timing are unchanged (power plan, section 5).

The symbol-to-DAC latency is 8 cycles for every symbol of every frame, below
the limit of 13. The first sample of a frame reaches the DAC ports at edge
``S+10``. Clock gates and operand isolation never change an output sample or
its timing.

4.5 Clock gating and isolation
------------------------------

Clock gates are instantiated in the RTL (``dpd_clock_gate``). Every register
passes at most one gate, and enables of different grains are combined in
logic ahead of the gate. The grains are listed below.

=========================  ===================================================
Group                      Enable
=========================  ===================================================
mapper and shaper          frame active, or the shaper still holds a non-zero chip
lane stages, by tap        stage input or stage content non-zero
lane sum, result, DAC      previous stage valid, or own content valid (1.3)
row-read registers         enables of the lanes that they feed
gain table                 commit (one group a tap)
working table              one group an entry (update, ring write, transfers)
capture banks              capture armed, writing or read
update engine              pass or transfer in progress
registers                  write strobe of the register
``STATUS`` sticky flags    set condition of a flag of bits 8 to 11, or a write
                           to ``STATUS``
``STATUS.count_ready``     none, it runs on the free clock like the spare flop
                           that holds it (1.6)
lane clip flag             shared with its lane's DAC word (1.1)
frame end timer            ``modem_busy`` changed, or timer running (1.1)
running clip count         count load, or any lane flag set (1.1)
``CLIP_COUNT``             none, it loads by an enable on the free clock (1.2)
=========================  ===================================================

A stage whose input and content are both zero keeps its clock off, which
cannot change its value. A multiplier whose sample is zero keeps its operand
registers and its product is masked to zero, so the sum is unchanged. From
release 1.3 each lane's rounded sums, saturated words and DAC word each have
one gate, open while the stage before holds a valid value and for one cycle
after, so that the stage loads the zero result once and then holds it. At
least 90% of the flops sit behind a gate.

5 Capture
=========

The capture records 512 consecutive cycles, or 4,096 samples, of the DAC
output ``z`` and of the observation feedback ``f``. Row ``r`` holds the DAC
word presented from edge ``K + r`` and the ``obs_i`` and ``obs_q`` word sampled
at edge ``K + r``, where ``K`` is the capture's start edge.

A write to ``CAPTURE`` arms a capture with a trigger and an offset. The
trigger is the first chip of the frame, of the SFD, of the data or of the STS
entering the chip register at edge ``C_t``, at the first such part whose
first chip enters the chip register at least one edge after the ``CAPTURE``
write is performed. That part may belong to the frame in progress. The capture then starts at ``K = C_t + 8 + CAPTURE.offset``, which
places row 0 on the DAC word computed from the trigger chip when the offset
is 0. A capture that runs past the end of a frame records zeros.

Each bank is three SRAMs at one address per row. Sample ``i`` of a row sits
in bits ``24i+23:24i`` of the 192-bit row, with I in the low 12 bits, and
SRAM ``k`` of the bank holds bits ``64k+63:64k``. The output bank holds
``z`` and the feedback bank holds ``f``.

6 Update engine
===============

6.1 Pass
--------

A pass fits the postdistorter, held in the working table ``W``, to the last
completed capture by indirect learning. The inputs are the captured ``z`` and
``f`` (4,096 samples each), the complex Q2.10 scale ``c`` (``UPDATE_SCALE``),
the sample delay ``d`` from 0 to 255 and the step exponent ``k`` from 0 to 15
(``UPDATE_CFG``). Every operation is exact unless a rounding or saturation is
written.

1. Start. ``W`` is loaded from the active tables in one cycle.
2. Alignment and scale. For ``j`` from ``-d`` to ``4095-d``,
   ``pi = ci*fi[j+d] - cq*fq[j+d]``, ``pq = ci*fq[j+d] + cq*fi[j+d]`` and
   ``y[j] = sat12((p + 512) >> 10)`` for I and Q.
3. Error. For ``n`` from ``n0 = max(0, TAPS-1-d)`` to ``4095-d`` in order,
   ``acc = sum over m of y[n-m] * W_m[bin(y[n-m])]`` as a complex product
   (``ai = yi*wi - yq*wq``, ``aq = yi*wq + yq*wi``),
   ``zh = sat12((acc + 512) >> 10)`` and ``e = sat12(z[n] - zh)``.
4. Update. For each tap ``m`` of sample ``n``, with ``u = y[n-m]`` and
   ``b = bin(u)``, ``gi = ei*ui + eq*uq``, ``gq = eq*ui - ei*uq``
   (``e`` times the conjugate of ``u``),
   ``inc = (g + 2^(11+k)) >> (12+k)`` and
   ``W_m[b] = sat12(W_m[b] + inc)`` for I and Q.

The error of sample ``n`` uses ``W`` after every update of the samples
before it, which makes the pass a true LMS pass. Within one sample the taps
update different tables, so their order does not matter. The read, add,
saturate and write-back of an entry complete in one cycle.

The engine reads both banks one row at a time, computes ``y`` two samples
ahead of the error on one shared complex multiplier, and does not start the
error of sample ``n+1`` until every update of sample ``n`` is written. Each
sample takes ``P = 2*TAPS + 8`` cycles. Before the first sample, ``TAPS + 2``
steps of the same length fill the history of ``y``. With
``N = 4096 - d - n0`` samples, a pass lasts

``PASS_CYCLES = (N + TAPS + 2) * (2*TAPS + 8) + 6*TAPS + 1 + Wc``

cycles, counted while ``STATUS.pass_running`` is high, where ``6*TAPS + 1``
covers the save and the commit and ``Wc`` is the number of cycles that the
commit waits for the pipeline to empty. At TAPS = 4 and d = 0 that is 65,609
cycles (0.53 ms) with no wait. The pass copies ``k``, ``d``, ``c`` and the set at
its start, so register writes during a pass apply to the next one.

6.2 Save and commit
-------------------

When the last sample is done, the engine writes ``W`` into the store set that
``UPDATE_CFG.set`` selects and then commits it. A commit is a one-cycle copy
of ``W`` into the active tables, made at the first edge at which the
transmit pipeline is empty. Edges are counted as in section 3.5. The
pipeline is empty from edge ``F+10``, 10 cycles after ``modem_busy`` falls,
to edge ``S+1`` of the next frame, except that a start sampled at
``S = F+9`` keeps it full. A commit made at edge ``S+1`` of a frame or before
applies to the whole frame, since the frame's first row read comes later. A pass's commit
is made at the edge after the save's last word, and a commit by ``COMMAND``
at the second edge after the write is performed, if the pipeline is empty
there. Otherwise the commit waits with ``STATUS.commit_waiting`` set. Frames
may run during a pass, because a pass never touches the active tables
before its commit.

A save or load moves ``W`` by blocks of eight entries, three store words
each, and writes every entry whole. A ring read of ``W`` therefore returns
an entry's whole value at every edge, and during a load the old value until
the store word that completes the entry arrives.

6.3 Store
---------

The store keeps 16 coefficient sets in one SRAM. Set ``s`` occupies words
``32s`` to ``32s+31``. Its entries are numbered ``e = 16m + b`` and form a bit
stream with entry ``e`` in bits ``24e+23:24e`` (I in the low 12 bits). Word
``32s + w`` holds stream bits ``64w+63:64w``. A set takes ``6*TAPS`` words, and
the rest of its region is not written.

6.4 Ownership and refusal
-------------------------

``W`` is held from the acceptance of a pass, load, save or commit until that
operation ends. The capture banks are held by a pass, and by an armed or
writing capture. A request that meets a held resource is refused: it does
nothing and sets ``STATUS.refused``. The rules are listed in the interface
specification (section on collisions). They keep a frame from seeing a mixed
table, a pass from meeting a capture write on a single-port bank, and a
waiting commit from publishing a half-trained table.

6.5 SRAM access timing
----------------------

Every SRAM input pin is driven by registers without reset, directly or
through one gate of them (the read enable), so it changes only at clock
edges. Read data is registered at the edge after the SRAM's read
edge, by registers on the same clock gate and leaf branch as the SRAM's clock
pin. The slow-corner clock-to-output of 6.4 to 6.7 ns leaves about 0.6 ns
after derate, setup and uncertainty, so the local skew between an SRAM and its
read registers must stay at or below 0.2 ns.

If the read slack at placement were below 0.3 ns, reads would become
two-cycle. Holding the address and enable for two cycles is not enough,
because the SRAM starts another read at the second edge and its output changes
again one cycle before the capture. A two-cycle read must therefore also stop
the shared clock gate for the cycle between launch and capture, and the
testbench assertion that backs the multicycle path must check that no SRAM
clock edge falls between them. The present design reads in one cycle.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are listed below. No clock is generated inside the block, and gated
clocks belong to their source.

============  ======================  ===========  ============================
Clock port    Mode func               Mode shift   Domain
============  ======================  ===========  ============================
``clk``       124.8 MHz (8.0128 ns)   25 MHz       everything but the ring node
``ring_clk``  19.2 MHz (52.083 ns)    25 MHz       ring node
============  ======================  ===========  ============================

``ring_clk`` is asynchronous to ``clk``. Insertion delay of ``clk`` is at most
2.7 ns and skew at most 0.6 ns at the slow corner.

7.2 Register-access crossing
----------------------------

A register access crosses from the ring node to ``dpd_regs`` by a four-phase
handshake. The ring node loads the held command, address and write data, and
raises ``request`` one ``ring_clk`` cycle later. ``dpd_regs`` sees ``request``
through a two-flop synchronizer, performs the access once, loads the held
read data and raises ``acknowledge``, at the same edge or, for a ``CAP_DATA``
or ``STORE_DATA_LO`` read, when the SRAM returns its word. The ring node sees ``acknowledge`` through its own
synchronizer, takes the read data and drops ``request``, and ``dpd_regs``
drops ``acknowledge`` in turn. The ring node issues a request only while its
synchronized ``acknowledge`` is low.

The held command, address, write data and read data have no reset. They
change only while no access is in flight, so a reset of either domain can
never present a partly cleared access to the other. A ring reset drops
``request``, after which ``dpd_regs`` drops ``acknowledge``. A main reset
clears ``acknowledge`` and the main side of the handshake. The ring node also
samples ``rst_n`` through a two-flop synchronizer as a main-reset indicator.

7.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low and independent. Each enters a
reset synchronizer clocked by its own domain, so both the assertion and the
release of the internal reset are synchronous. The internal reset asserts at
the second edge after the pin falls and releases at the second edge after it
rises. The main domain therefore keeps its SRAM inputs, clock-gate enables
and address counters consistent at every edge, and a reset cannot write a
stored word with a partly cleared address. In test mode the pins drive the
internal resets directly.

Each reset must be held low for at least 320 ns with both clocks running. That
covers three cycles of the other clock, the two synchronizers and the
withdrawal of a request described below.

==============  ===============================================================
Reset           Effect
==============  ===============================================================
``rst_n``       Main domain to its reset state. Active tables to identity,
                registers to their reset values, ``modem_ready`` and
                ``sec_ready`` low, ``modem_busy`` and ``modem_error`` high.
                SRAM contents are kept, but a capture or set write in progress
                is cut off and leaves that region undefined. The ring node
                answers accesses with status refused, and an access in flight
                is reported failed. The running clip count and
                ``CLIP_COUNT`` to 0 (1.1). ``STATUS.count_ready`` to 0, set
                again by the load of 0 that follows the release (1.6).
``ring_rst_n``  Ring node to its reset state. ``ring_out_valid`` low, packets
                in the node lost. An access already seen by the main domain
                completes there exactly as requested. Otherwise it is not
                performed. The running clip count and ``CLIP_COUNT`` are
                kept (1.1), and so is ``STATUS.count_ready`` (1.6).
==============  ===============================================================

``modem_busy`` falls at the first edge after the main reset releases, and a
strobe sampled at that edge or later starts a frame, as at the edge ``F`` of
a frame's end. The DAC ports are 0 from the second
edge after ``rst_n`` falls until the first frame. After a main reset, a packet
whose last byte arrives at the third ring edge after ``rst_n`` rises or later
is performed, since the ring node's indicator needs two ring edges. After a
ring reset, a packet may start at the third ring edge after ``ring_rst_n``
rises.

From release 1.6 the first ``STATUS`` read after a main reset returns
``count_ready`` as 1, because the load of 0 comes before any access. The
internal reset releases at the second clk edge after ``rst_n`` rises,
``modem_busy`` falls at the third and ``CLIP_COUNT`` loads 11 edges later, at
most 14 clk cycles (112.2 ns) after the rise. The ring node raises its first
request at its fourth ring edge after the rise or later, at least 156.2 ns
after it. ``dpd_regs`` performs the request at the third clk edge after it
rises, behind its two-flop synchronizer, so at least 172.3 ns after the rise.
The load therefore leads the first access by at least seven clk cycles. The
margin holds while ``clk`` runs and the ring clock period exceeds four clk
periods, that is with ``ring_clk`` below 31.2 MHz. A read performed while
``clk`` is held after the release, before the load, returns the reset
value 0; the bench reads it so.

An access in flight when the main reset asserts is reported failed, never
performed later. The ring node reports failed whenever the indicator shows a
main reset between issuing the request and sending the status byte, and then
drops ``request``. The indicator needs at most three ring cycles and the drop
one more, 4 x 52.1 ns, so the request is gone before the main domain leaves
a reset of 320 ns.

7.4 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are low. In ``shift`` both are
high, every clock gate of the design passes its clock (the gate's test
enable is ``scan_en``; the spare groups' gates stay closed, section 10), the
reset synchronizers are bypassed by the reset pins, and 16
scan chains shift at 25 MHz. Each chain holds one clock domain, and the ring
node has a chain of its own. The chains are stitched in the layout, and the
scan ports are declared in the RTL with the outputs tied low.

8 Floorplan
===========

The die is a 1.4:1 rectangle. Utilization is standard-cell area plus SRAM
area over the core, measured on the routed design without fill, and must be
62%. The outline is derived from the synthesized area in the flow's floorplan
script, with the growth of the clock tree, repair and hold buffers measured on
the previous routed release, and in the integration notes (section 7).

The output-capture SRAMs form a row along the north edge and the feedback
SRAMs a row along the south edge, both flush with the east end, with their
pins facing the core. The coefficient SRAM lies unturned against the west
edge, just north of the south row, with its pins facing the core. Between the
rows the logic runs west to east: ring node and registers in the north-west
corner, mapper and shaper at the west, then the update engine, then the gain
table at the die centre, then the eight lanes as east-west strips whose output
registers line the east edge beside their DAC pins. The 384 converter bits
enter on the east edge between the two rows. The modem and security ports are
on the west edge, and the ring, reset and test ports on the north edge, west of
the SRAM row.

The table below gives the plan at TAPS = 4 (release 1.4), in um from the
die's lower left corner.

======================  ==============================================
Item                    Place
======================  ==============================================
Die                     2481.95 x 1772.82
Core                    x 10.08 to 2472.00, y 11.34 to 1761.48
Output row (R0)         x 78.56, 883.04 and 1687.52, y 1570.14, 20 apart
Feedback row (MX)       The same x, y 11.34
Coefficient store (MX)  x 10.08, y 321.30, 118.62 above the feedback row
Pin halo                40 on an SRAM's pin edge, 10 on its other edges
Read band               30 beyond the pin halo, in windows of 49
Converter bits          East edge, y 272.68 to 1500.14, lane 0 at the
                        north, clk at y 886.41 between lanes 3 and 4
Modem and security      West edge, 6.0 apart on the nearest Metal3
                        track, centred in y 552.64 to 1751.48
Ring, reset and test    North edge, x 10.08 to 68.56, 55 pins on Metal2
                        at least 0.96 (two tracks) apart
======================  ==============================================

Every port group keeps its order along its edge. On the east edge the lanes
run from 0 at the north to 7, each with ``dac_i``, ``dac_q``, ``obs_i`` and
``obs_q`` of its 12 bits from the top bit down. The west edge holds, from
north to south, ``modem_start``, ``modem_valid``, ``modem_ready``,
``modem_busy``, ``modem_error``, ``modem_data`` from bit 0, ``sec_valid``,
``sec_ready`` and ``sec_data`` from bit 0. The north edge holds, from west
to east, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out``, each bus from bit 0.

The north pins take the edge from the core's west corner to the output row's
side halo. They need two Metal2 tracks a pin, so the narrowest core that the
plan allows is the output row, its west halo and 55 x 0.96 um, 2456.24 um in
all. Where the 62% core would be narrower, the floorplan script takes the
narrowest core if that still reaches 61%, the lower bound of the outline
target, and otherwise stops with the utilization that the narrowest core
reaches. The ring ports have 20 ns of budget, so their length up the edge
costs no timing.

The power grid uses Metal1 rails, Metal5 straps across the SRAM supply pins,
and TopMetal1 straps that carry the block's supply pins. TopMetal2 belongs to
the chip and carries nothing of the block. The block is fed where the chip's
TopMetal2 straps cross its TopMetal1 straps, and static IR drop stays within
3% per rail.

The clock enters on the east edge at mid height. A trunk on upper metal takes
it to the die centre, and a balanced tree with one clock-gate level fans out
from there. Each SRAM's clock pin and its read registers share one gate and
one leaf branch.

9 Power
=======

Three workloads are defined on the routed netlist, for standard-cell power.

=========  ====================================================  ===========
Workload   Activity                                              Limit
=========  ====================================================  ===========
Idle       clock running, no frame, no capture, no pass          15% of full
Data       PHR/PSDU part of a frame, capture off                 45% of full
Full load  STS part of a frame, both capture banks writing       reference
=========  ====================================================  ===========

The testbench's full-load run holds all three windows and prints their start
and end times as figures.

10 Spare cells
==============

From release 1.5 the base layers carry spare cells, so that a functional fix
found after the base masks are made can be wired in metal alone. Release 1.5 is
the netlist of release 1.4 with the spares added in the layout: the RTL, the
outline, the rows, the ports and the pin places are release 1.4's. From
release 1.8 the ``clk`` flop of each group sits behind a clock gate of its
group, which is closed until a fix takes the flop.

Groups
------

A spare group holds the cells below in three rows of at most 30 um. The logic
takes two rows, and the third holds the clock gate and its tie cell. A group
near the ring node also holds a second flop, on the ring clock, in its third
row.

==========================  =====  =================================================
Cell                        Count  Use in a fix
==========================  =====  =================================================
``sg13g2_nand2_1``          2      Gating, decode
``sg13g2_nor2_1``           2      Gating, decode
``sg13g2_inv_1``            2      Polarity; with a NAND or NOR, AND and OR
``sg13g2_xor2_1``           1      Compare, toggle
``sg13g2_mux2_1``           1      Select, hold or load of a register
``sg13g2_a21oi_1``          1      Set and clear terms of a next-state function
``sg13g2_o21ai_1``          1      Set and clear terms of a next-state function
``sg13g2_buf_4``            1      A long or loaded net of a fix
``sg13g2_dlygate4sd3_1``    1      Hold of a fix's flop input, without a new cell
``sg13g2_antennanp``        1      Antenna diode of a fix's long net
``sg13g2_dfrbp_1``          1      State on ``clk``, with reset
``sg13g2_slgcp_1``          1      Clock gate of the ``clk`` flop, opened by a fix
``sg13g2_tiehi``            1      A constant 1 for a fix, or the enable of the
                                   clock gate; output open
``sg13g2_tielo``            5      Ties of the group's inputs, six loads each; the
                                   fifth holds the clock gate's ``GATE`` and ``SCE``
``sg13g2_dfrbp_1`` (ring)   1      State on ``ring_clk``, with reset (ring groups),
                                   data input on the fifth tie
==========================  =====  =================================================

A group takes 67.20 um of row (254.0 um2); a ring group 81.12 um (306.6 um2).
A group is a ring group where a ``ring_clk`` register lies within 75 um of it
when the groups are placed (100 um less the plan's margin).
The mix follows the fixes that the control logic would need: a next-state term
of a state machine or a register (NAND, NOR, AOI, OAI, MUX), a new state bit
(the flop), a decode (XOR, inverters), and the means to close a fix's own hold
and antenna misses without a new cell (the delay cell and the diode).

Each spare is named ``spare_x<X>_y<Y>_<kind>_<n>``, where X and Y are the
group's centre in whole um, so that a fix finds the groups near a point by
name: for example ``spare_x543_y592_nand2_1``.

Ties, clocks and resets
-----------------------

- Every logic input, every flop's data input and the clock gate's ``GATE``
  and ``SCE`` are tied low through a ``sg13g2_tielo`` of the group, at most six
  loads a tie cell. No input floats, but the diode's, which has no gate. Every
  output is open, the tie cells' and the clock gate's aside.
- The clock gate's clock pin is a sink of the main ``clk`` tree, and its gated
  clock drives the clock pin of the group's ``clk`` flop and nothing else. A
  ring flop's clock pin is a free-running sink of the ``ring_clk`` tree.
- Each spare flop's reset pin is on its domain's reset tree from insertion. A
  ``clk`` flop's reset pin is a load of the main reset tree one level above
  the leaves, among the leaf buffers around it, so that it shares no leaf with
  the design's registers and a strong buffer drives it; a ring flop's is a load
  of the ring reset net. Reset clears a spare flop, and with its data tied low
  it stays 0.
- The spares are made after the scan chains are stitched and before the
  resizer, the reset tree and the clock tree are built, so both trees count
  them within the fanout limit of 8, and the tree builder takes the spare clock
  gates as clock gates like the design's own.
- The spare flops are plain ``sg13g2_dfrbp_1``, in no scan chain, and nothing
  reads their state. The clock gate's ``SCE`` is tied low rather than on
  ``scan_en`` as the design's gates are (section 7.4), so the spare clock stays
  off in shift mode too.
- Every spare is placed fixed. The logic cells, the ties and the tie nets are
  also held against repair. The flops and the clock gates are held by their
  placement alone, since the tree builder stops on a held sink.

Clock gates
-----------

The gate is the kit's integrated clock gate, the cell of the RTL's clock-gate
wrapper. Its pins are connected as listed below.

=========  ======================================  =====================================
Pin        Untaken                                 After a fix takes the flop
=========  ======================================  =====================================
``CLK``    A leaf of the ``clk`` tree              Unchanged
``GATE``   The group's fifth tie-low               The group's tie-high, or the enable
                                                   net that the fix names
``SCE``    The group's fifth tie-low               Unchanged
``GCLK``   Clock pin of the group's ``clk`` flop   Unchanged
=========  ======================================  =====================================

Each group has a gate of its own, placed in the group, for these reasons:

- Area. On release 1.7's placement, 104 gates and the 84 ties added with
  them took 3,817 um2, 0.09 points of utilization. They fill the third row that the plan already keeps
  for every group, so the groups keep their places. The centre of a group
  without a ring flop moves up by half a row, and its name with it.
- Clock tree. The gate takes the flop's place as a sink of the main tree, and
  drives the flop at most 19 um away with no buffer between them, so the tree
  is built as before. The gate adds one clock level to its flop alone, as
  every RTL gate does to its registers, and the insertion delay and skew of
  the main clock stay within 2.7 ns and 0.6 ns (release 1.8's figures below).
- A gate shared by several groups would reach flops up to 350 um apart and
  need a tree of its own behind it, whose delay and skew the builder would
  have to balance. Opening it would clock the flops of every group behind it,
  and a fix would have to reach a gate outside its own group.
- The enable is within the group. A fix moves ``GATE`` to the tie-high of the
  same group, or to a net of its own logic, which lies within the group's
  reach.

The timer carries the tie's 0 through a closed gate, so the flop behind it
has a constant clock: it has no clock arrival and is timed in no mode. The
sign-off command's constrained check passes on this and lists the flops'
reset pins as timed in no mode. Clock latency and skew are taken over the
registers that the clock reaches, which leaves these flops out. Once a fix
opens the gate, the flop is a clocked register like any other, and a gate
opened by a net of the fix's logic is timed by its clock gating check.

The ring flops stay ungated. A spare flop's clock pin costs about 6.9 uW at
124.8 MHz, so 20 ring flops at 19.2 MHz cost about 0.02 mW. Gates would
save little of that and add a cell and a clock level a ring flop to the ring tree.

Places
------

Distances are Manhattan, from a cell's centre to the centre of a group (the
centre of the box of its cells).

- Every placed standard cell lies within 200 um of a group.
- Every control register lies within 100 um of a group: the registers and clock
  gates of the ring node, the reset synchronizers, the register block, the chip
  mapper, the update engine's sequencer (``state``, ``cycle``, ``warmup``,
  ``sample``, ``word``, ``returned``, the pass configuration and counters,
  ``capture_read_*``, ``table_address``, ``expect_obs`` and the engine's
  gates) and the capture control (``counting``, ``delay``,
  ``trigger``, ``waiting``, ``row``, the read and write handshake flags and the
  control gate). A fix is likeliest there. The combinational cells of these
  units carry no name of their own and are held to the 200 um rule.
- Every ``ring_clk`` register lies within 100 um of a ring group, so that a fix
  in the ring node finds a flop of its own domain and needs no synchronizer.

The flow finds rows, SRAMs, halos and regions by query, and places the groups
in four steps:

1. A staggered lattice: rows 175 um apart, places 350 um apart along a row and
   shifted by 175 um on alternate rows, so that every point of the core lies
   within 175 um of a lattice place. This tiles the core with the diamonds that
   a Manhattan radius draws, and needs half the groups of a square grid of the
   same radius.
2. Each lattice place moves to the nearest free place for a group: three rows
   of 30 um that are clear, by two tracks, of SRAMs, their halos, the read bands
   and the converter regions. A lattice place that falls on an SRAM row moves to
   the rows beside it; the coefficient store's channel, between the store and
   the feedback row, takes groups of its own.
3. Where a moved place leaves part of the placeable area beyond 190 um of every
   group, a group is added; lattice groups that serve no area that another group
   does not already serve within 190 um are dropped.
4. Groups are added where a control register lies beyond 75 um of every group,
   each at the free place that brings most such registers within reach.

The plan keeps 10 um of margin on the 200 um rule and 25 um on the 100 um
rules, for the moves of legalization and repair: legalization moved the ring
reset synchronizer's second stage 13 um, past a margin of 12 um. No cell is exempt from a
rule; the spare check names any cell where one would have to be.

Cost
----

In release 1.5 the plan gives 106 groups, 16 of them ring groups: 2,046
cells, 23,845 um2, and 122 spare flops (106 on ``clk`` and 16 on
``ring_clk``), each a clock sink and a reset sink. The spares add 0.55
points to the utilization (62.39% with them, 61.84% without), which the
outline check judges as the sum. The flops lower the share of flops behind
clock gates from 97.1% to 96.0%, and the spares cost 1.6 mW of standard-cell
power at full load: the spare flops' clock pins and the clock buffers that
serve them (integration notes, section 2; run ``signoff-full8``).

Release 1.7's placement gives the plan 104 groups, 20 of them ring groups:
2,016 cells, 23,653 um2, and 124 spare flops (104 on ``clk`` and 20 on
``ring_clk``). The utilization is 62.63% with the spares and 62.08%
without, and 95.9% of the flops are behind clock gates (section 12.5).

Release 1.8's placement gives the plan 105 groups, 16 of them ring
groups: 2,221 cells and 27,514 um2 with the gates, and 121 spare flops (105
on ``clk``, each behind its gate, and 16 on ``ring_clk``). The table below
gives the figures that the gates change, with release 1.7's.

=====================================  ==============  ============  ============
Figure                                 Limit           Release 1.7   Release 1.8
=====================================  ==============  ============  ============
Flops behind clock gates, all          90% at least    95.9%         96.98%
Flops behind clock gates, no spares    --              97.1%         97.11%
Utilization with the spares            62% +/- 1       62.63%        62.56%
Utilization without the spares         --              62.08%        61.93%
``clk`` insertion, slow corner         2.7 ns at most  2.027 to      2.060 to
                                                       2.393 ns      2.348 ns
``clk`` skew, slow and fast corner     0.6 ns at most  0.366,        0.288,
                                                       0.142 ns      0.116 ns
=====================================  ==============  ============  ============

On the release's own netlist with the 105 gates forced open, the
zero-delay power rose by 0.962 mW in idle and 0.963 mW at full load: that
is the gates' saving on one clock tree (section 13.7). The gated share
counts every flop, the 121 spares among them, and the 90% rule applies to
it; the share without the spares is given for comparison with the design's
own gating (section 4.5). The clock figures leave out the 105 flops behind
closed gates, which no clock reaches. On a trial of release 1.7's netlist
with the gates, idle fell from 5.487 mW to 4.477 mW and full load stayed at
109.2 mW, while the rebuilt tree's own part rose by 0.2 mW.

Metal-only fix
--------------

A fix takes the spares nearest its logic, disconnects their inputs from the
ties, and wires them in metal on the routed database. It closes its own hold
with the groups' delay cells and buffers, and its antennas with the groups'
diodes or by jumpers, releases the held status of only the spares and tree
nets that it touches, and stops on any added or moved cell. Its layout must
pass the sign-off command's frozen check with the base layers kept. From
release 1.7 the procedure is ``make metal-fix``, which takes the fix's
change list and the hash of the start layout as arguments and also moves
revision bits between the cells of their pairs (section 12.3). The
integration notes (section 9) and the flow notes give the steps.

From release 1.8 a fix that takes a ``clk`` spare flop also opens its gate.
The planner moves the gate's ``GATE`` from the tie-low to the output of the
group's ``sg13g2_tiehi``, on a new net named ``<gate>_enable``, or to the net
that the change list gives as the flop's ``enable``, and keeps ``SCE`` on its
tie. It stops where the gate is not closed by a tie-low, where the group has
no tie-high left, or where an enable is given for a cell behind no gate. The
fix record lists the gate, and the tie-high where it is used, as taken
spares. The spare check then holds ``GATE`` of the taken flop's gate off the
tie-low and every other gate closed. A gate opened by a net is clocked only
while that net is high, so the fix's own logic must hold it high wherever the
flop has to load.

11 Release 1.6 on the spares
============================

Release 1.6 is the first metal-only fix. It adds ``STATUS.count_ready`` and
the ID revision 0x03 (section 1, interface sections 3.2 and 3.3) with eight
spare cells of release 1.5, without a cell added, removed, resized or moved,
so that wafers with release 1.5's base masks take it with new metal masks
only. Its start is release 1.5's routed database as this checkout rebuilds
it, and make checks the full hash of that database's final DEF against the
hash of the signed-off layout before the fix is made. The change is kept as
the requirements ask of an ECO: the RTL, bench and model changes are patches
that make applies to a copy, and the layout change is the scripted stage
``make eco2`` with its change list ``flow/eco2.json``. These files stand at
commit 61678b7, which rebuilds the fixed layout to its signed-off DEF
(section 12.8). Release 1.7 folds the change into the RTL (section 12),
so this section is the record of the fix as it was made.

11.1 Function in gates
----------------------

The patched RTL gives the new flag the next state below, where ``load`` is
the clip counter's load strobe, ``write_status`` a performed write to
``STATUS`` and ``wd12`` bit 12 of the held write data.

    count_ready' = load | count_ready & ~(write_status & wd12)

The release 1.5 netlist holds every term as a net of its own, so no decode is
built from spare gates; only the ID decode is inverted by one. The fix taps
the nets in the first table below and wires the spares as the second
describes. Before it makes the fix, the stage proves each tapped net equal
to the term that the change list states for it, over every value of the
registers that reach the net (up to 2^20 values), and stops on any other
source.

======================  ========================  ================================  ======
Term                    Net of release 1.5        Driver                            Loads
======================  ========================  ================================  ======
``wd12``                ``_03980_``               ``access_write_data[12]`` flop    4 to 5
``~write_status``       ``u_regs._01071_``        ``sg13g2_nand2_1``                5 to 6
``~load``               ``u_clip_counter._030_``  ``sg13g2_inv_1``                  6 to 7
``STATUS`` selected     ``u_regs._01069_``        ``sg13g2_inv_1``                  5 to 6
``ID`` selected         ``u_regs._02249_``        ``sg13g2_and3_1``                 5 to 7
======================  ========================  ================================  ======

The spares taken all belong to group ``spare_x471_y994``, the group with
every needed kind and the least wire to the taps and joins (about 1,150 um
summed from the group's centre). The change list names it, with its reason:
the group next by wire, ``spare_x442_y1013``, is the only group within
100 um of ``u_regs.access_read_data[17]``, so taking it would leave that
register 100.4 um from a group with every kind left, beyond the control rule
of section 10 (run ``eco2-1.6``, trial 1).

==================  =====================================================
Spare               Connection
==================  =====================================================
``inv_0``           ``wd12`` inverted
``nor2_0``          ``clear = ~(~write_status | ~wd12)``
``o21ai_0``         ``~(~load & (~count_ready | clear))``, the next state
``flop_0``          ``count_ready``, net ``u_regs.count_ready``. Its Q_N
                    feeds ``o21ai_0``; clock and reset as placed.
``mux2_0``          Read value bit 12: ``count_ready`` when ``STATUS`` is
                    selected, the configuration registers' bit 12 otherwise
``nand2_0``         ``ID`` selected, inverted (both inputs on the decode)
``nand2_1``         Read value bit 0 and ``ID`` not selected, low true
``inv_1``           Read value bit 0 with ``ID[0]`` = 1
==================  =====================================================

Left in the group are ``nor2_1``, ``xor2_0``, ``a21oi_0``, ``buf_0``,
``dly_0``, ``diode_0``, ``tiehi_0`` and the ties. The fix takes every load of
``tielo_0``, whose output stays on its own net with no load.

The flop is release 1.5's free-running ``clk`` spare of the group, already a
sink of the main clock tree and a load of the main reset tree one level above
the leaves (section 10), so the fix changes neither tree. A set and a clear
at the same edge leave the flag set, because the load term is an OR after the
clear.

11.2 Joins with the read-back
-----------------------------

The read-back into ``access_read_data`` holds the block's longest register
paths, and bit 12 is the endpoint of review finding E-1 of release 1.5: a
2 mm read from a feedback bank that the ECO of release 1.5 closed by sizing
cells, which a metal-only fix cannot do. Both new terms therefore join on the
register-value side of the last stage, away from the memory-return path and
from the gain and working-table reads.

- Bit 12. The last stage is ``a21o`` (register value and not memory return,
  or the memory-return term). The register value comes from a ``nand3b`` whose
  inverted input ``A_N`` carries bit 12 of the configuration registers
  (``u_regs._03599_``). The fix moves that input to the mux. The configuration
  value is 0 whenever ``STATUS`` is selected, because each of its terms is
  gated by its own address, so the mux equals an OR of the new term. The
  equivalence checks prove it.
- Bit 0. The register value comes from a ``nand3`` whose input ``B``
  (``u_regs._03959_``) is the inverted OR of the configuration registers'
  bit 0. The fix ANDs it with ``ID`` not selected, so that the ID address
  reads 1. The netlist has no net that is the inverted ID decode alone: the
  nets that look so merge it with a ``CLIP_COUNT`` bit, as bit 1 of both
  registers shares a gate. The fix therefore inverts the positive decode
  with a spare NAND (run ``eco2-1.6``, trial 1).

The stage checks that the cone of each joined net reaches no capture, store,
gain-table or working-table register before it makes the fix.

11.3 Route and timing
---------------------

The fix routes 20 nets again: its 9 new nets, the 5 tapped nets, the 2
joined nets and the group's 4 tie nets, whose loads it takes. The table gives
the routed length of each, with the pins that it joins after the fix (run
``signoff-eco2-full``, the layout stage's report).

================================  =====  =========  ==========================================
Net                               Pins   Length     Between
================================  =====  =========  ==========================================
``_03980_``                       6      371.5 um   Ring node register, its loads and ``inv_0``
``eco2_read_value_12``            2      299.3 um   ``mux2_0`` and the ``nand3b`` of bit 12
``u_regs._02249_``                8      183.3 um   ``ID`` decode, its loads and ``nand2_0``
``eco2_read_value_0``             2      163.9 um   ``inv_1`` and the ``nand3`` of bit 0
``u_regs._03959_``                2      151.7 um   Bit 0's configuration value and ``nand2_1``
``u_regs._01071_``                7      123.2 um   Write strobe, its loads and ``nor2_0``
``u_regs._01069_``                7      117.6 um   ``STATUS`` decode, its loads and ``mux2_0``
``u_clip_counter._030_``          8      99.3 um    Load strobe, its loads and ``o21ai_0``
``u_regs._03599_``                2      27.9 um    Bit 12's configuration value and ``mux2_0``
``spare_x471_y994_tielo_3_net``   3      24.0 um    Tie of ``buf_0`` and ``dly_0``
``eco2_count_ready_next``         2      18.5 um    ``o21ai_0`` and the flop's data pin
``spare_x471_y994_tielo_1_net``   5      17.5 um    Tie of ``xor2_0`` and ``nor2_1``
``spare_x471_y994_tielo_2_net``   4      15.4 um    Tie of ``a21oi_0``
``u_regs.count_ready``            2      12.7 um    Flop Q and ``mux2_0``
``eco2_read_value_0_n``           2      9.4 um     ``nand2_1`` and ``inv_1``
``eco2_write_data_12_n``          2      7.8 um     ``inv_0`` and ``nor2_0``
``eco2_count_ready_clear``        2      7.1 um     ``nor2_0`` and ``o21ai_0``
``eco2_count_ready_n``            2      6.0 um     Flop Q_N and ``o21ai_0``
``eco2_id_select_n``              2      5.9 um     ``nand2_0`` and ``nand2_1``
``spare_x471_y994_tielo_0_net``   1      0.0 um     ``tielo_0`` alone, every load taken
================================  =====  =========  ==========================================

The router also moved the wires of one neighbour, ``u_regs._00070_``, so the
frozen check counts 21 nets routed again.

Slack of the changed endpoints with the flow's extraction follows. Setup
is at the slow corner, hold at both.

=================================  ========  ========  ==========  ==========
Endpoint                           Layout    Setup     Hold slow   Hold fast
=================================  ========  ========  ==========  ==========
``access_read_data[12]``           1.5       0.541 ns  1.052 ns    0.356 ns
``access_read_data[12]``           1.6       0.542 ns  1.052 ns    0.356 ns
``access_read_data[0]``            1.5       0.871 ns  1.081 ns    0.374 ns
``access_read_data[0]``            1.6       0.872 ns  1.109 ns    0.389 ns
``flop_0`` data                    1.6       4.697 ns  0.366 ns    0.119 ns
=================================  ========  ========  ==========  ==========

The paths through the new read terms keep at least 4.0 ns of setup slack,
so bits 12 and 0 stay limited by their memory-return paths, which the fix
leaves alone.
The sign-off command's extraction reads those paths slower than the flow;
11.5 gives its slack of the two bits. The new flop's data input keeps
0.119 ns of hold at the fast corner, so the group's delay cell is not
needed. No antenna rule is broken, so the diode is not needed either.

11.4 Scan and test
------------------

In release 1.6 the spare flop is no scan flop and joins no chain. The flop and its
next-state gates (``inv_0``, ``nor2_0``, ``o21ai_0``) are therefore not
scan-tested: a stuck-at fault there is found by no scan pattern, and the
``mux2_0`` input ``A1`` that the flop drives is controlled only through the
functional reset. The read-back gates (``mux2_0``, ``nand2_0``, ``nand2_1``, ``inv_1``) lie
between scan flops, as the logic that they join does, so scan capture can
reach them; the project runs no test-pattern generation, so their coverage
is not measured. The function of all eight cells is tested by the bench on
the patched RTL, by sixteen mutants of the patch's lines, and by the
equivalence proofs of the fixed netlist. In release 1.7 the flag's flop is
an ordinary scan flop of the block (section 12.4).

11.5 Sign-off of the fix
------------------------

The fix has its own sign-off configuration, ``signoff/elmvale_dpd_eco2.toml``,
with the specification's limits of release 1.5 unchanged, the patched copy as
its design, the patched RTL's synthesis as the equivalence reference, and a
frozen check whose start is release 1.5's final layout and which keeps the
base layers, the ports, the pin shapes, the pin order and the outline. Its
goals hold the added, removed, resized and moved cells to 0, and the nets
routed again to 25: the fix's 20 and a few neighbours that the router may
move (21 in run ``signoff-eco2-full``).

The sign-off command's own extraction gives the slack below at the two
joined bits and at the new flop, before the fix (run ``signoff-full8``) and
after it (run ``signoff-eco2-full``), read with ``scripts/report_paths.sh``.

=================================  ========  ==========  ==========
Endpoint                           Layout    Setup slow  Hold fast
=================================  ========  ==========  ==========
``access_read_data[12]``           1.5       0.350 ns    0.340 ns
``access_read_data[12]``           1.6       0.350 ns    0.340 ns
``access_read_data[0]``            1.5       0.764 ns    0.369 ns
``access_read_data[0]``            1.6       0.765 ns    0.385 ns
``flop_0`` data                    1.6       4.710 ns    0.118 ns
=================================  ========  ==========  ==========

Bit 12 keeps the slack that the ECO of release 1.5 gave the E-1 path, and
the block's worst setup path stays the read-back of a gain-table entry into
``access_read_data[19]`` at 0.341 ns, as in release 1.5.

12 Release 1.7, the new base
============================

Release 1.7 is the next full-layer base. It carries release 1.6's function
in its own RTL, bench and model and is laid out anew from that RTL, as a
drop-in for release 1.6: the outline, the ports, the pin shapes and the pin
order are release 1.4's, as in releases 1.5 and 1.6, and every other layer
is new. Every spare group of section 10 is whole again, and the revision
field is built so that a later metal-only fix changes it in metal alone.

12.1 Function
-------------

``STATUS.count_ready`` and ``ID`` behave as in release 1.6 (interface
sections 3.2 and 3.3), and ``ID`` reads 0x44500403 at TAPS = 4. The flag is
the register ``u_regs.count_ready`` on the ungated ``clk`` with the next
state of section 11.1 and the main reset, as in release 1.6's patched RTL.
Behind the status clock gate, as a fifth sticky bit, the proof against the
patched RTL found no answer in 14 to 17 minutes (design review, Q-1).

``tests/fold/prove.sh`` proves the folded RTL equal to release 1.6's patched
RTL at TAPS = 4, which it rebuilds from commit 61678b7: every RTL file but
``dpd_regs.sv`` and ``dpd_revision.sv`` must match byte for byte, and
``dpd_regs`` is proved register by register, ``count_ready`` included, in
about 20 s. The revision is read as its value, 0x03, with each bit taken
from one cell of its pair. The proof fails on a copy with revision 0x04 and
on one whose clear wins over the set (``make prove-fold-cases``). It holds
for the RTL of releases 1.7 and 1.8 and runs at commit 9f679b4.

12.2 Revision field
-------------------

``ID[7:0]`` comes from ``dpd_revision``, which holds for each bit a
``sg13g2_tiehi`` ``u_regs.u_revision.u_bit<n>_high`` and a ``sg13g2_tielo``
``u_regs.u_revision.u_bit<n>_low``. The bit's net leaves the cell of its
value, and the other cell's output is left open. Synthesis keeps the
sixteen cells and does not fold the revision into the read-back logic, so
each bit is one input of one read-back gate.

The flow's floorplan step repairs tie fanout before the project's floorplan
hook runs: it gives every load a tie cell of its own and removes the
original, and placement repair merges tie cells. The pairs are therefore
held from the floorplan step's first command (``flow/pre_floorplan.tcl``),
cells and bit nets alike, and keep their names to the final layout. After
the first global placement ``flow/revision.tcl`` abuts each pair, high then
low, on the free sites nearest the gate its bit feeds, and fixes it. The
table below gives the pairs on the final layout, with the distance from the
pair's centre to the gate's centre (``make check-revision``, which fails
beyond 20 um).

===  =====  ========================  ==============  ========
Bit  Value  Read-back gate and pin    Bit net         Distance
===  =====  ========================  ==============  ========
0    1      ``u_regs._05313_/B1``     ``_00221_``     3.4 um
1    1      ``u_regs._05334_/B1``     ``_00226_``     4.7 um
2    0      ``u_regs._05354_/B1``     ``_00227_``     3.8 um
3    0      ``u_regs._05374_/B1``     ``_00228_``     4.7 um
4    0      ``u_regs._05377_/B1``     ``_00229_``     4.7 um
5    0      ``u_regs._05396_/B1``     ``_00230_``     4.7 um
6    0      ``u_regs._05418_/B1``     ``_00231_``     3.4 um
7    0      ``u_regs._05441_/B1``     ``_00232_``     6.7 um
===  =====  ========================  ==============  ========

Each gate is a read-back gate of ``u_regs`` whose output reaches
``access_read_data[n]``. The check also finds each pair side by side and
fixed, with its bit on one cell, and fails on eight damaged copies of the
layout but the clean one (``make check-revision-cases``).

12.3 Changing a revision bit
----------------------------

A metal-only fix changes a bit by moving its net from the output pin of one
cell of the pair to the other's, 1.92 um away, and nothing else. The tie
cells' pins are on Metal1, so the change touches Metal1 at the two pins,
Via1 and Metal2 near the pair, and for some bits Via2 and Metal3, where the
router takes the new segment up a layer. The router may move a wire of a
neighbouring net beside the pair; in a trial that moved all eight bits, a
clock leaf net and one signal net moved, so a fix that moves a clock wire
is checked again with the clock tree check. No spare cell is used.

The read-back gates see a constant at B1, so static timing disables the
gate's arc from B2 for every bit at 0 and finds no path through those
gates into ``ID``: the paths of bits 2 to 7 are untimed in release 1.7, and
a later fix that sets one of them times that path in its own sign-off.
The paths of bits 0 and 1 keep more than 8 ns of setup slack.

12.4 Scan and reset
-------------------

``u_regs.count_ready`` is an ordinary register of the block. It becomes a
scan flop (``sg13g2_sdfrbpq_1``) in the scan swap, joins chain 9 in the
stitch, and takes its reset from the main reset tree. The sixteen chains
hold 10,126 scan flops, one more than release 1.6's 10,125, and
``make check-scan`` shifts all sixteen. Release 1.6's spare flop and its
next-state gates, which no chain reached (section 11.4), are spares again.

12.5 Layout
-----------

The whole flow runs from the folded RTL with the settings of release 1.5.
The spare plan of section 10 holds with every group untaken. The main
configuration's frozen check keeps the ports, the pin shapes, the pin order
and the outline against release 1.4's floorplan, as in release 1.5. The
table below gives the sign-off figures against release 1.6's.

=====================================  ==============  ==================  ==================
Figure                                 Limit           Release 1.6         Release 1.7
=====================================  ==============  ==================  ==================
Setup slack, ``func``, slow corner     0 or more       +0.341 ns           +0.168 ns
Setup slack, ``shift``, slow corner    0 or more       +3.139 ns           +2.266 ns
Hold slack, fast corner                0 or more       +0.080 ns           +0.082 ns
``clk`` insertion, slow corner         2.7 ns at most  1.974 to 2.335 ns   2.027 to 2.393 ns
``clk`` skew, slow and fast corner     0.6 ns at most  0.360, 0.133 ns     0.366, 0.142 ns
Clock-pin slew, typical corner         150 ps at most  --                  87 ps
Standard-cell power, full load         110.0 mW        107.75 mW           108.88 mW
Idle and data share of it              15%, 45%        4.9%, 22.8%         5.0%, 23.0%
Flops behind clock gates               90% at least    96.0%               95.9%
Static drop, VDD and VSS               3% each         0.103%, 0.083%      0.177%, 0.088%
Samples per cycle, latency, spread     8, 13, 0        8, 8, 0             8, 8, 0
Utilization with the spares            62% +/- 1       62.39%              62.63%
Die area                               4,400,100 um2   4,400,051 um2       4,400,051 um2
Placed standard cells                  --              112,937             114,873
Scan flops in the chains               --              10,125              10,126
Spare cells untaken                    --              2,038 of 2,046      2,016 of 2,016
DRC, LVS, antennas, TopMetal2          clean           clean               clean
=====================================  ==============  ==================  ==================

The worst ``func`` setup path is the read-back of a gain-table entry
(``u_gain_table.tap[2].entries[372]``) into ``u_regs.access_read_data[12]``,
the bit that now also carries ``count_ready``; in release 1.6 it was the
same read-back into bit 19. The setup margin is 0.173 ns smaller and still
positive at every corner and in both modes. The new placement took 1,936
more standard cells than release 1.5's (98,796 synthesized against 98,375,
and more repair buffers), and 1.13 mW more standard-cell power, within the
limit. The drop on VDD rose to 0.177%, far below 3%.

12.6 Revision trials
--------------------

Two trials change the revision on copies of the routed database with the
metal-only fix procedure alone (``make revision-trial`` and
``revision-trial-all``, flow notes "Metal-only fix", run
``revision-trial``). Each starts only from a layout whose final DEF has the
committed hash (``signoff/elmvale_dpd_final_def.sha256``), release 1.7's at
its commit, and both run in ``make signoff``. The table below gives their
results on release 1.7; on release 1.8 they moved the same bits with 5 and
11 nets routed again and read ``ID`` 0x44500404 and 0x445004FC (run
``signoff-full10``).

==================================  ==================  ==================
Figure                              0x03 to 0x04        0x03 to 0xFC
==================================  ==================  ==================
Bits moved                          0, 1, 2             all eight
Spare cells taken                   0                   0
Cells added, removed, resized,      0                   0
moved (stage and frozen check)
Nets routed again (frozen check)    3                   10
Neighbours moved by the router      none                2, one a clock leaf
``ID`` read over the ring           0x44500404          0x445004FC
==================================  ==================  ==================

Both pass the sign-off command's frozen check with the base layers, ports,
pins, pin order and outline kept (``signoff/elmvale_dpd_trial.toml``, at
most 20 nets routed again), the pair check at the new value, and a
gate-level read of ``ID`` over the ring from the fixed netlist. The 0x04
trial also passes the spare check with its fix record and its cases. Where
a clock wire moves, as in the trial of all eight bits, the clock tree check
runs on the fixed copy with its own parasitics; it gave the start's
insertion delay and skew to the picosecond. A fix of the revision is still
a release of its own, with its own sign-off: the trials show that the
procedure needs neither a spare nor a base-layer change.

12.7 Sign-off
-------------

Release 1.7 is signed off by run ``signoff-full9``, ``make signoff`` from a
clean checkout of the release's commit, which ended in SIGNOFF PASS with
every project check passing, the revision trials among them, and by run
``signoff-release7``, ``--release`` on the same checkout. The final DEF's
full sha256 is committed as ``signoff/elmvale_dpd_final_def.sha256``
(8a733bc8...), the start of a later metal-only fix, and ``make
check-final-hash`` holds every rebuild to it. ``.ci/run`` from a fresh
clone rebuilds the layout to the same hash (run ``ci-1.7``).

12.8 Release 1.6 at its commit
------------------------------

Release 1.6's change list, patches, base hashes, sign-off configuration and
make targets have left the head. Release 1.6 stays signed off by runs
``signoff-eco2-full`` and ``signoff-eco2-release``, and is not signed off
again, since the specification's bench and limits have changed since. A
checkout of commit 61678b7 rebuilds it with ``make final`` and
``make eco2`` to its committed DEF hash (43666959...), byte for byte (run
``rebuild-1.6``). Releases 1.0 to 1.5 are kept the same way, each by its own
commit (release history).

13 Release 1.8, power with glitches
===================================

Release 1.8 measures the standard-cell power of the three workloads with
cell and wire delays, so that every extra transition of logic that settles
through several values in a cycle is counted, and recovers power where that
measurement and the spare clocks show it. Its function, ports, register map
and ``ID`` are release 1.7's, and its layout is a new base that drops in for
release 1.7.

13.1 Timed power
----------------

The power figures of section 9 come from a netlist simulation without
delays, in which every net changes at most once a cycle. ``make
check-power-timed`` runs the workload on the final netlist with the layout's
delays instead. The router writes the SDF of the final DEF and its SPEF at
the power corner (typical, 1.20 V, 25 C), and the simulator annotates the
kit's cell and SRAM models with its typical values: cell arcs, conditional
arcs, wire delays to every load pin and output port, and timing checks.
Delays are inertial, so a pulse shorter than the delay of the arc that
drives it is not counted (tools notes, "Timed simulation").

The run is refused unless every instance whose Liberty cell has timing arcs
has its SDF entry and is fully annotated, and every driver-to-load wire of
the netlist has its delay. The only exceptions are each SRAM's BIST clock
path to its read data, which no Liberty arc matches and which never fires,
and the wires to the five antenna diodes that the routed DEF holds and the
netlist leaves out. The checks compare three counts: the netlist and the
Liberty, the SDF, and the simulator's own annotation summary, so that an
instance missing from the SDF fails as well as one that the simulator
cannot match. The damaged cases of ``tests/power/timed_cases.py`` (one
cell removed, the SRAMs removed, the typical values left empty) must each
be refused.

One run from reset covers the three windows and ends with the bench's
verdict, which must be a pass, as in the zero-delay run. Every flop starts
from a random value. The nets of a timed netlist take their first values
only after their drivers' delays, so a reset pin that is unknown at time 0
turns flops unknown, and loops through clock-gate enables hold that until
the bench's first reset. The harness therefore holds both resets from time
0 to 120 ns, ahead of the bench's own first reset at 160.9 ns. Timing checks
report violations without changing values. A violation after 120 ns fails
the run, except on the first flop of each of the five synchronizers, which
samples another clock or a reset pin by design. The scan flops' checks on
their scan data and scan enable pins are left out of the run, because these
pins select nothing while ``scan_en`` is low, and static timing covers them
in the shift mode.

The same netlist and windows run without delays in a second simulation
beside the timed one, and their power must lie within 1% of the power
check's, so that the two figures differ in the delays alone. Both runs dump
the block's own nets over the windows, and ``scripts/vcd_activity.py`` cuts
each window's toggle counts into the SAIF form that the power analysis
reads; on release 1.7 it gave the simulator's own SAIF of each window net
for net. The breakdown by group follows the power breakdown's units, with
the clock tree and the clock gates apart.

All these figures are estimates at the typical corner under the
simulator's inertial delay model, with the SRAMs left out as in section 9.

13.2 Release 1.7 with glitches counted
--------------------------------------

The table below gives release 1.7's final layout, rebuilt from commit
174247a to its committed DEF hash, measured both ways (run
``power-timed-1.7``). The glitch share is the part of the timed figure that
the zero-delay run does not see.

=========  ==========  ==========  ============  ============  ============
Window     Zero-delay  Timed       Glitch share  Zero share    Timed share
=========  ==========  ==========  ============  ============  ============
Idle       5.490 mW    5.487 mW    0.0%          5.0%          3.9%
Data       25.105 mW   30.779 mW   18.4%         23.0%         22.1%
Full load  109.362 mW  139.455 mW  21.6%         100%          100%
=========  ==========  ==========  ============  ============  ============

The breakdown of full load by group follows. The lanes' products and sums
hold 22.6 mW of the 30.1 mW of glitch power, and the cells that timing
repair remapped or added inside the lanes another 3.7 mW. The shaper's tap
sums and the gain table's row reads follow.

===============================  ==========  ==========  ==========
Group, full load                 Zero-delay  Timed       Glitches
===============================  ==========  ==========  ==========
Lanes                            46.511 mW   69.079 mW   22.568 mW
Gain table                       10.833 mW   11.947 mW   1.114 mW
Shaper                           4.978 mW    7.554 mW    2.576 mW
Mapper                           1.061 mW    1.101 mW    0.040 mW
Update engine                    0.084 mW    0.081 mW    0
Capture                          11.253 mW   11.259 mW   0.006 mW
Registers                        0.431 mW    0.431 mW    0
Clock tree and gates             20.301 mW   20.301 mW   0
Spares                           0.706 mW    0.706 mW    0
Flow buffers and remapped cells  13.206 mW   16.997 mW   3.791 mW
Total                            109.363 mW  139.456 mW  30.093 mW
===============================  ==========  ==========  ==========

Idle has no glitches: only the clock tree, the clock gates and the flops
that the free clock reaches move. Of its 5.49 mW, the 104 spare flops on
``clk`` take 1.7 mW: 0.72 mW at their clock pins, 0.50 mW in the 88 tree
buffers that serve only them and 0.48 mW in buffers shared with the design.

13.3 Budget
-----------

Release 1.8 must reach the figures below, measured as in section 13.1 on
its own final layout, against release 1.7's.

==============================  ==============  ==============  ===========
Figure                          Release 1.7     Expected 1.8    Budget 1.8
==============================  ==============  ==============  ===========
Timed power, full load          139.455 mW      136.4 mW        137.5 mW
Timed power, idle               5.487 mW        5.1 mW          5.4 mW
Zero-delay power, full load     109.362 mW      107.8 mW        110.0 mW
Idle and data share, timed      3.9%, 22.1%                     15%, 45%
==============================  ==============  ==============  ===========

The expected figures add measured savings to release 1.7's. The synthesis
weight of section 13.4 took 2.6 mW off the timed full load and 1.0 mW off
the zero-delay one on a clock tree stage trial, and added 0.6 mW to idle
through a larger clock tree above the leaves, seen on the trial and on a
final layout alike. The spare gates took 1.0 mW off idle on release 1.7's
netlist. At full load they save the 104 spare flops' clock pins, 0.72 mW,
less the closed gates' own clock pins, 0.19 mW; the tree buffers that
serve the spares stay, since each gate takes its flop's place as a sink.
The budget leaves 1.1 mW at full load and 0.3 mW in idle for the spread of
a new placement, and both stay below release 1.7's figures.

13.4 Changes
------------

Two changes recover power, and both keep every register, port and cycle
of release 1.7. The RTL is release 1.7's.

Synthesis weighs power. The lanes' multipliers and sums are the largest
source of glitches, and their structure is synthesis's choice. Synthesis
now gives power the weight of area and judges it on the workload's own
activity at the block's ports, which ``make activity`` writes from the RTL
run of the bench's workload into ``flow/activity.vcd.gz`` (tools notes,
"Synthesis"). It runs the design on that activity, estimates glitches and
picks gates and structures by what switches. On a trial of release 1.7's
RTL at the clock tree stage, the timed full load fell from 141.283 mW to
138.713 mW, 3.0 mW of it in the lanes, with 0.004% more area, so the
outline and its 62% utilization stand (run ``glitch-trials-1.8``). The
kept file makes the layout depend on the RTL and that file alone, and
``make check-activity`` fails when a new run of the bench would differ
from it.

The spare flops on ``clk`` sit behind clock gates whose enable a tie-low
cell holds off (section 10). A fix that takes a spare flop moves its gate's
enable to a tie-high cell or to a function, and the flop then joins the
tree's sinks behind its gate.

Three RTL changes were tried first and left out (run
``glitch-trials-1.8``):

- Registering each tap's products at C+5, in place of its sample and gain,
  raised the timed full load at the clock tree stage from 141.283 mW to
  146.329 mW, with 28.7 mW of glitches in the lanes against 21.7 mW. The
  multipliers then take the gain from the gain table's row registers
  across the die and the sample from the lane's own delay line, so the
  operands arrive at different times, and the row registers change with
  any lane's bin, so a multiplier whose sample is zero no longer holds its
  gain still. The figures do not part the two causes.
- Summing the four taps' masked products in one carry-save tree took 11%
  of the synthesized cells away. The frozen outline would then hold the
  design at about 59% utilization, below the target's 61%, so the
  floorplan step refused it and it was not measured further.
- Two forms of the read-back's choice of a gain-table entry (section 13.5)
  moved the synthesized area by 3.3% and by nothing, and neither mended
  the read-back's slowest stage.

13.5 Worst paths and the read-back
----------------------------------

Release 1.7's worst ``func`` path ran from a gain-table entry to
``u_regs.access_read_data[12]``, and the next two ended in the same
read-back. Its largest stage was a ``sg13g2_nor4_1`` of the read-back's
choice of an entry, driving 56.8 fF in 1.855 ns. On the new base without a
change for it, the read-back was again the worst path (0.301 ns), with an
``sg13g2_o21ai_1`` driving 102 fF in 1.629 ns and a ``sg13g2_nor2_1``
driving 114 fF in 1.598 ns. The choice gathers 64 entries of 24 bits from
four taps spread over a millimetre, and its last gates drive wires across
the die to the register. They are minimum gates because the path kept
slack, so no timing repair touched them.

Placement repair now puts repeaters on every wire over 500 um ahead of its
timing repair (``flow/place_repair.tcl``). On the release's layout no
stage of the read-back takes more than 0.80 ns, its slack rose to 0.564 ns,
and the eight worst paths are the lanes' rounded sums, from 0.300 ns. The
repeaters cost 1,258 cells and 1.4 mW of timed full load against the same
sources without them (run ``layout-1.8``). Two RTL forms of the choice
were proved equal to release 1.7's module and left out: one ORed the
sources under their own selects in place of the priority chain, which
moved the synthesized area by 3.3% and the outline with it; the other
chose within each tap first, which kept the area and left the slowest
stage at 1.6 ns.

13.6 Verification
-----------------

The RTL, bench and model are release 1.7's byte for byte, so the bench, the
mutants and the fold proof stand unchanged. Synthesis with the power
weight keeps every register by name and polarity, and the equivalence
check proves the final netlist equal to the RTL. The spare gates are
checked by the spare check and its damaged cases, by the spare trial on a
copy of the routed database, which opens one gate and passes the spare,
clock tree and frozen checks, and by the sign-off command's
``constrained`` check. The frozen check of the spare trial counts one
added cell, although the trial's DEF and netlist hold the same cells as
its start, and that count is left open (run ``signoff-full10``). The timed power check and its damaged SDF copies
run in ``make signoff``.

13.7 Power of release 1.8
-------------------------

The release's final layout was measured as in section 13.1 (run
``layout-1.8``). The table below gives both methods against release 1.7
and the budget.

==========================  ==============  ==============  ==========
Figure                      Release 1.7     Release 1.8     Budget 1.8
==========================  ==============  ==============  ==========
Timed, full load            139.455 mW      136.629 mW      137.5 mW
Timed, data                 30.779 mW       29.698 mW
Timed, idle                 5.487 mW        4.921 mW        5.4 mW
Zero-delay, full load       109.362 mW      107.536 mW      110.0 mW
Zero-delay, data            25.105 mW       24.208 mW
Zero-delay, idle            5.490 mW        4.924 mW
Glitch share, full load     21.6%           21.3%
Shares, timed               3.9%, 22.1%     3.6%, 21.7%     15%, 45%
Shares, zero-delay          5.0%, 23.0%     4.6%, 22.5%     15%, 45%
==========================  ==============  ==============  ==========

Each change was also measured apart from the spread between layouts. On
the release's own netlist with its 105 spare gates forced open, the
zero-delay power rose by 0.962 mW in idle and 0.963 mW at full load, which
is the gates' saving on one tree. Two layouts that differ in the synthesis
weight alone gave 136.074 mW and 138.456 mW of timed full load (2.4 mW) and
4.687 mW and 4.473 mW of idle. The repeaters of section 13.5 cost 1.4 mW at
full load. The breakdown by group follows.

===============================  ==========  ==========  ==========  ==========
Group, full load                 1.7 zero    1.7 timed   1.8 zero    1.8 timed
===============================  ==========  ==========  ==========  ==========
Lanes                            46.511 mW   69.079 mW   46.456 mW   68.751 mW
Gain table                       10.833 mW   11.947 mW   9.382 mW    10.733 mW
Shaper                           4.978 mW    7.554 mW    4.946 mW    7.481 mW
Mapper                           1.061 mW    1.101 mW    1.070 mW    1.116 mW
Update engine                    0.084 mW    0.081 mW    0.038 mW    0.035 mW
Capture                          11.253 mW   11.259 mW   10.396 mW   10.401 mW
Registers                        0.431 mW    0.431 mW    0.435 mW    0.435 mW
Clock tree and gates             20.301 mW   20.301 mW   20.390 mW   20.390 mW
Spares                           0.706 mW    0.706 mW    0.209 mW    0.209 mW
Flow buffers and remapped cells  13.206 mW   16.997 mW   14.215 mW   17.078 mW
Total                            109.363 mW  139.456 mW  107.538 mW  136.629 mW
===============================  ==========  ==========  ==========  ==========

With every cell path passing all pulses, as a bound on what the inertial
model leaves out, release 1.7 gave 245.060 mW at full load and release 1.8
239.187 mW, so the release's gain holds under both models. All these
figures are estimates at the typical corner.

13.8 Sign-off
-------------

Release 1.8 is commit 9f679b4. Run ``signoff-full10``, ``make signoff``
from a clean checkout of that commit, ended in SIGNOFF PASS with every
project check passing, the timed power check and its damaged copies, the
activity check, the revision trials and the spare trial among them, and
run ``signoff-release8`` ran ``--release`` on the same checkout. The final
DEF's sha256 is committed as ``signoff/elmvale_dpd_final_def.sha256``
(02445fc3...8fea), the start of a later metal-only fix, and ``make
check-final-hash`` holds every rebuild to it. The table below gives the
sign-off's figures against release 1.7's.

=================================  ==============  ===============  ===============
Figure                             Limit           Release 1.7      Release 1.8
=================================  ==============  ===============  ===============
Setup slack, func and shift, slow  0 at least      0.168, 2.266 ns  0.404, 3.418 ns
Hold slack, fast                   0 at least      0.082 ns         0.091 ns
``clk`` insertion, slow            2.7 ns at most  2.393 ns         2.348 ns
``clk`` skew, slow and fast        0.6 ns at most  0.366, 0.142 ns  0.288, 0.116 ns
Static drop, VDD and VSS           3% each         0.177, 0.088%    0.157, 0.075%
Utilization                        62% +/- 1       62.63%           62.56%
Placed standard cells              --              114,873          114,234
Synthesized cells                  --              98,789           99,012
=================================  ==============  ===============  ===============

The ten worst setup paths of the ``func`` mode all end in the lanes'
rounded sums, from 0.404 ns, and their largest stage takes 0.485 ns; the
read-back is not among them. 396 of the ``rtl`` check's 32,584 compare
points rest on random cycles (402 of 32,581 in release 1.7).
