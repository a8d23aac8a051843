.. ============================================================
.. interface.rst  Elmvale-DPD ports, ring packets and registers
.. ============================================================

==============================
Elmvale-DPD interface
==============================

1 Ports
=======

Every data port is registered inside the block with no logic between the pin
and the register. The ports are listed below by interface.

=====================  ===  =====  =====  ========  ==============================================
Port                   Dir  Width  Edge   Clock     Function
=====================  ===  =====  =====  ========  ==============================================
``clk``                in   1      east             Main clock, the DAC clock divided by eight
``rst_n``              in   1      north            Main reset, active low
``modem_start``        in   1      west   clk       Frame start strobe
``modem_valid``        in   1      west   clk       Coded-bit word valid
``modem_ready``        out  1      west   clk       Coded-bit word ready
``modem_data``         in   16     west   clk       Coded PHR/PSDU bits, bit 0 first
``modem_busy``         out  1      west   clk       Frame in progress, or main reset
``modem_error``        out  1      west   clk       Last frame cut off by underrun or reset
``sec_valid``          in   1      west   clk       STS word valid
``sec_ready``          out  1      west   clk       STS word ready
``sec_data``           in   4      west   clk       STS bits, bit 0 first
``dac_i``, ``dac_q``   out  96     east   clk       Eight 12-bit samples, earliest in bits 11:0
``obs_i``, ``obs_q``   in   96     east   clk       Eight 12-bit feedback samples, same order
``ring_clk``           in   1      north            Ring clock
``ring_rst_n``         in   1      north            Ring reset, active low
``ring_in_valid``      in   1      north  ring_clk  Ring byte valid from the previous node
``ring_in_data``       in   8      north  ring_clk  Ring byte from the previous node
``ring_out_valid``     out  1      north  ring_clk  Ring byte valid to the next node
``ring_out_data``      out  8      north  ring_clk  Ring byte to the next node
``test_mode``          in   1      north            Test mode, low in function
``scan_en``            in   1      north            Scan shift enable, low in function
``scan_in``            in   16     north            Scan chain inputs
``scan_out``           out  16     north            Scan chain outputs
=====================  ===  =====  =====  ========  ==============================================

Samples are Q1.11 two's complement. ``dac_i[12j+11:12j]`` and
``dac_q[12j+11:12j]`` carry sample ``8t+j`` of cycle ``t``, and ``obs_i`` and
``obs_q`` follow the same order.

A modem or STS word is transferred at a clk edge at which both valid and ready
are high. The sources must hold a word and its valid until it is taken, and
withdraw it when ``modem_busy`` falls. The frame timing, the underrun rule and
the meaning of ``modem_busy`` and ``modem_error`` are given in the block
specification, section 3.5.

2 Ring packets
==============

2.1 Format
----------

The register ring carries packets of eight bytes, one byte per ``ring_clk``
cycle with ``ring_in_valid`` high. The first valid byte after a cycle without
valid starts a packet, and each further run of eight valid bytes starts
another, so packets may follow back to back. A packet cut short is forwarded
as it came and never performed.

======  ====================================================================
Byte    Content
======  ====================================================================
0       Node address. This block answers the address ``RING_NODE`` (a
        parameter of the top, 0x10 by default).
1       Command and status, below
2       Register address, bits 7:0
3       Register address, bits 15:8
4 to 7  Data, bits 7:0 first. Write data from the host, read data in the
        answer.
======  ====================================================================

The command and status byte is laid out as below.

======  ===========  ========================================================
Bits    Field        Meaning
======  ===========  ========================================================
1:0     op           1 write, 2 read. 0 and 3 are no operation.
2       answered     Set by the node that answers. An answered packet is
                     only forwarded.
3       reserved     Forwarded unchanged
7:4     status       0 done, 1 busy, 2 refused, 3 failed
======  ===========  ========================================================

2.2 Forwarding and answers
--------------------------

The node forwards every byte, valid included, exactly 16 ``ring_clk`` cycles
after it arrives. A packet that is addressed to this node, has op 1 or 2 and is
not yet answered is answered in place. Byte 1 leaves with ``answered`` set and
the status, and bytes 4 to 7 leave with the read data of a read, or unchanged
for a write. All other packets leave unchanged.

The node holds one access in flight. The status is decided as follows.

=========  ===================================================================
Status     Case
=========  ===================================================================
refused    The main domain was in reset when the packet's last byte arrived.
           Nothing is performed.
busy       The previous access had not finished its handshake. Nothing is
           performed.
failed     A main reset was seen between the request and the status byte, or
           the access had not completed by then (``clk`` stopped). Nothing is
           performed, or what was performed has been cleared by that
           reset. An access that failed because ``clk`` stopped can still be
           performed once ``clk`` runs again, and another packet sent to this
           node while ``clk`` stays stopped can be performed in its place.
done       The access was performed exactly once. A request that the
           register rules refuse counts as performed, and its refusal
           shows in ``STATUS.refused``.
=========  ===================================================================

With ``clk`` running, an access completes in at most five ring cycles after
the packet's last byte, six for a ``CAP_DATA`` or ``STORE_DATA_LO`` read, so
the answer is always ready when byte 1 leaves. An answer other than done
leaves bytes 4 to 7 unchanged.

2.3 Host rules
--------------

A host resends a packet that comes back busy, refused or failed. Packets to
this node that start at least 24 ring cycles apart never come back busy. After
a refused answer the host waits at least 1 us before the retry. A packet that
does not come back at all was lost in a ring reset, and the host resends it.
Registers must be set up again after a main reset, because the reset returns
them to their reset values. Ring accesses to this node need ``clk`` running.

3 Registers
===========

Registers are 32 bits wide at 16-bit word addresses. Reads of unused bits and
unused addresses return 0, and writes to them are ignored. RW registers are
read back as written in their defined fields. A write to a command register
acts at once and reads back as 0.

3.1 Register map
----------------

The map is listed below. Reset values are for the defined fields.

==========  ==================  ====  ===========  =========================================
Address     Name                Type  Reset        Fields
==========  ==================  ====  ===========  =========================================
0x0000      ``ID``              RO    0x44500003   [31:16] 0x4450, [11:8] TAPS, [7:0] 0x03 (1.6)
                                      | TAPS<<8
0x0010      ``PRE_LEN``         RW    0x040        [11:0] preamble symbols
0x0011      ``PRE_CODE_POS``    RW    0            [30:0] code chips equal to +1
0x0012      ``PRE_CODE_NEG``    RW    0            [30:0] code chips equal to -1
0x0013      ``SFD_CFG``         RW    0            [15:0] eight 2-bit SFD symbols, first in 1:0
0x0014      ``DATA_LEN``        RW    0            [11:0] modem words in the data part
0x0015      ``SCRAMBLER_SEED``  RW    0x0001       [14:0] LFSR seed
0x0016      ``STS_CFG``         RW    0            [7:0] length in 128-cycle units,
                                                   [8] position, 0 after SFD, 1 after data
0x0020+i    ``TAPi``            RW    0            [9:0] shaper tap i, i from 0 to 15
0x0030      ``CAPTURE``         CMD                [1:0] trigger, 0 frame, 1 SFD, 2 data, 3 STS,
                                                   [31:16] offset in cycles
0x0031      ``UPDATE_CFG``      RW    0            [3:0] k, [15:8] d, [19:16] set
0x0032      ``UPDATE_SCALE``    RW    0x00000400   [11:0] c I, [27:16] c Q, Q2.10
0x0033      ``COMMAND``         CMD                [3:0] 1 pass, 2 commit, 3 load, 4 save,
                                                   [11:8] set for load and save
0x0034      ``STATUS``          RO,   see 3.2      see 3.2
                                W1C
0x0035      ``PASS_CYCLES``     RO    0            [31:0] clk cycles of the last pass,
                                                   counted from 0 while a pass runs
0x0036      ``CLIP_COUNT``      RO    0            [23:0] clipped DAC samples of a frame, see 3.3 (1.1)
0x0038      ``CAP_ADDR``        RW    0            [11:0] sample index, [12] bank, 0 output, 1 feedback
0x0039      ``CAP_DATA``        RO    0            [23:0] captured sample, I in [11:0]
0x003A      ``STORE_ADDR``      RW    0            [8:0] store word
0x003B      ``STORE_DATA_LO``   RO    0            [31:0] store word bits 31:0
0x003C      ``STORE_DATA_HI``   RO    0            [31:0] store word bits 63:32
0x1000+a    ``W``               RW    identity     [23:0] working entry, I in [11:0], a = 16m + b
0x2000+a    ``G``               RO    identity     [23:0] active entry, I in [11:0], a = 16m + b
==========  ==================  ====  ===========  =========================================

Release 1.1 adds ``CLIP_COUNT`` and changes the revision in ``ID[7:0]``
from 0x01 to 0x02, so ``ID`` reads 0x44500402 at TAPS = 4. Table rows that
release 1.1 adds or changes are marked (1.1).

Release 1.6 adds the sticky flag ``STATUS.count_ready`` and changes the
revision in ``ID[7:0]`` from 0x02 to 0x03, so ``ID`` reads 0x44500403 at
TAPS = 4. Table rows that release 1.6 adds or changes are marked (1.6).

Release 1.7 keeps release 1.6's function and register map. Its ``ID[7:0]``
is set in metal at eight pairs of tie cells (specification section 12), so a
later metal-only fix can change the revision without spare cells. It reads
0x03 as in release 1.6.

Fields of ``UPDATE_SCALE`` and of table entries are two's complement. In the
tables, ``a`` runs from 0 to ``16*TAPS - 1``, and addresses beyond are unused.
``d`` above 255 is not possible, since the field has 8 bits.

A read of ``CAP_DATA`` reads the capture SRAM at ``CAP_ADDR``. A read of
``STORE_DATA_LO`` reads the store SRAM at ``STORE_ADDR`` and keeps the upper
half for a following read of ``STORE_DATA_HI``.

3.2 Status
----------

``STATUS`` holds the states and sticky flags below. A sticky flag is cleared by
writing 1 to it.

====  ====================  ======  ===========================================
Bit   Name                  Kind    Meaning
====  ====================  ======  ===========================================
0     ``frame_active``      state   ``modem_busy``
1     ``capture_armed``     state   Capture armed, waiting for its trigger
2     ``capture_writing``   state   From the trigger to the last row written
3     ``capture_valid``     state   A completed capture is in the banks
4     ``pass_running``      state   Pass in progress, up to its commit
5     ``transfer_running``  state   Load, save or commit in progress, a pass's
                                    own save and commit and a commit's wait
                                    included
6     ``commit_waiting``    state   Commit waiting for the pipeline to empty
8     ``refused``           sticky  A command, write or read was refused
9     ``modem_underrun``    sticky  A frame was cut off for a missing modem word
10    ``sts_underrun``      sticky  A frame was cut off for a missing STS word
11    ``pass_done``         sticky  A pass ended with its commit
12    ``count_ready``       sticky  ``CLIP_COUNT`` loaded, see 3.3 (1.6)
====  ====================  ======  ===========================================

``capture_valid`` is cleared by reset and when a capture is armed, and set when
one completes. A load, save or commit that does not wait ends before the next
access is performed. A read performed at the edge at which a commit is made
returns ``transfer_running`` 1 and ``commit_waiting`` 0.

``count_ready`` tells firmware that polls ``STATUS`` that a frame has left the
block and that ``CLIP_COUNT`` holds its count. It shows a frame that started
and ended between two polls, which ``frame_active`` cannot.

3.3 Clipped-sample count
------------------------

``CLIP_COUNT`` holds the number of DAC samples of a frame whose I or Q result
was saturated by ``sat12`` (block specification, section 4.3), summed over
the eight lanes.

A sample ``z[n]`` is clipped when the rounded sum of its I or Q result lies
outside -2048 to 2047, so that ``sat12`` replaces it. A sample clipped in both
I and Q counts once, and the count grows by at most 8 a cycle. The count
follows the saturation, never the output value, because ``z`` can equal 2047
or -2048 as an exact result, which does not count.

Edges are counted as in the block specification, section 3.5. ``S`` is the
edge that samples the start strobe, and ``F`` the edge at which ``modem_busy``
falls. The first DAC word of a frame is loaded at ``S+10``, and the last word
that can hold one of its samples at ``F+10``. The count of a frame covers the
DAC words loaded from the edge of the previous load of ``CLIP_COUNT``, or from
the main reset, up to and including edge ``F+10``. Every DAC word outside a
frame is 0 and never clipped, so in effect the count runs from the frame's
first word at ``S+10``.
``CLIP_COUNT`` loads the count at edge ``F+11`` and holds it until edge
``F+11`` of the next frame. A read performed from ``F+1`` to ``F+11``
therefore still returns the count of the frame before.

From release 1.6 every load of ``CLIP_COUNT`` also sets
``STATUS.count_ready`` at the same edge ``F+11``, a load of 0 included. Once
firmware has cleared the flag, a ``STATUS`` read that returns it as 1 was
performed after a load, so a following read of ``CLIP_COUNT`` returns that
load's count unless the load of another frame comes in between.

The cases below follow from the same rule.

* Frames back to back. A start may be accepted at the edge ``F`` of the frame
  before. The DAC word at ``F+10`` then holds the last samples of the earlier
  frame and the first samples of the later one. That word counts once, in the
  earlier frame's count, and the later frame's count begins with the word at
  ``F+11``. A start accepted at ``F+1`` or later shares no word. Each frame
  sets ``count_ready`` at its own load.
* Underrun. A frame cut off by an underrun is counted the same way, its drain
  tail up to ``F+10`` included, since ``modem_busy`` falls one cycle after the
  cut. Its load sets ``count_ready`` like any other.
* Main reset. The reset clears the running count, ``CLIP_COUNT`` and
  ``count_ready``, so the count of a frame in progress, or of one that has
  ended, is lost. ``modem_busy`` falls at the first edge after the reset
  releases, and a load of 0 follows 11 edges later, about 14 edges after
  ``rst_n`` rises. ``CLIP_COUNT`` reads 0 until the first frame after the
  reset loads its count. With ``clk`` running, the load of 0 sets
  ``count_ready`` before any ring access can be performed (block
  specification, section 7.3). A read performed before that load, which
  only a ``clk`` held after the reset allows, returns the flag as 0.
* Ring reset. A ring reset alone leaves the running count, ``CLIP_COUNT`` and
  ``count_ready`` unchanged.

The count needs no stop at all ones. The longest frame that the registers
allow is set by ``PRE_LEN`` = 4095, ``STS_CFG.length`` = 255 and
``DATA_LEN`` = 4095. With the SFD of 248 cycles it lasts

``T = 31*4095 + 248 + 128*255 + 256*4095 = 1,208,153`` cycles.

Its DAC words are loaded from ``S+10`` to ``F+10 = S+T+12``, which is ``T+3``
cycles of eight samples, or 9,665,248 samples. That is below
``2^24 - 1 = 16,777,215``.

4 Collisions
============

Requests that can meet on one resource have the outcomes below. Every
refused request does nothing and sets ``STATUS.refused``.

=====================================  =========================================
Case                                   Outcome
=====================================  =========================================
Pass start while ``W`` is held         Refused
Pass start while a capture is armed    Refused
or writing, or none is valid
Commit, load or save while ``W`` is    Refused. ``W`` is held from acceptance
held (pass, load, save, commit)        to the end of the operation.
Ring write to ``W`` while held         Refused
Ring read of ``W`` or ``G``            Always performed, returns the current value.
                                       During a load an entry of ``W`` reads
                                       whole, old until its store word arrives.
Capture arm during a pass, or while    Refused
another capture is armed or writing
``CAP_DATA`` read during a pass or     Refused, returns 0
while a capture is armed or writing
``STORE_DATA_LO`` read while ``W``     Refused, returns 0. ``STORE_DATA_HI``
is held                                returns the half kept by the last
                                       performed ``STORE_DATA_LO`` read.
Commit against frame start             A commit made at the edge that accepts a
                                       start, or before, applies to the whole
                                       frame. A commit waiting when a start is
                                       accepted waits for the end of that frame.
                                       With no frame running or draining, a
                                       commit by ``COMMAND`` applies to a frame
                                       whose start is sampled after the edge at
                                       which the command is performed; a start
                                       sampled at that edge or before makes it
                                       wait for the end of that frame.
Store load against commit              Serialized by the holding rule. The second
                                       request is refused.
Frame start during a pass              Allowed. The pass never touches the active
                                       tables before its commit.
Register write during a frame          Performed. Frame configuration is copied at
                                       the start and used to the end. A tap change
                                       acts at once.
Main reset against an access in        Reported failed, never performed later.
flight
Ring reset against an access in        The packet is lost. The access is performed
flight                                 once, exactly as requested, if the main
                                       domain had seen the request, otherwise not.
``CLIP_COUNT`` read against its load   A read performed at the edge at which
                                       ``CLIP_COUNT`` loads (``F+11``) returns the
                                       whole previous count. A read performed at a
                                       later edge returns the whole new count. (1.1)
``STATUS`` read against the setting    A read performed at ``F+11`` or before
of ``count_ready``                     returns the flag as it was before
                                       ``F+11``, as the ``CLIP_COUNT`` read
                                       returns the previous count. A read
                                       performed at ``F+12`` or later returns
                                       it as 1. (1.6)
Write of 1 to ``count_ready`` at the   The flag stays set, as every sticky flag
edge that sets it                      of ``STATUS`` does. A write performed at
                                       an earlier edge clears it until ``F+11``,
                                       and one performed at ``F+12`` or later
                                       clears it. (1.6)
First ``STATUS`` read after a main     Returns ``count_ready`` as 1 with
reset                                  ``CLIP_COUNT`` 0, because with ``clk``
                                       running the load of 0 after the reset
                                       comes first. Firmware clears the flag
                                       before the first frame. (1.6)
=====================================  =========================================
