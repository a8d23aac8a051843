diff -ru a/model/elmvale_dpd_model.py b/model/elmvale_dpd_model.py
--- a/model/elmvale_dpd_model.py	2026-12-25 02:06:35.811900246 +0000
+++ b/model/elmvale_dpd_model.py	2026-12-25 02:06:52.046672631 +0000
@@ -17,6 +17,9 @@
 START_TO_CHIP = 2
 START_TO_DAC = START_TO_CHIP + PIPELINE_CYCLES
 ONE = 0x400
+ID_REVISION = 0x02
+CLIP_DRAIN_CYCLES = 10
+CLIP_COUNT_MASK = (1 << 24) - 1
 
 TRIGGER_FRAME = 0
 TRIGGER_SFD = 1
@@ -42,6 +45,7 @@
 REG_COMMAND = 0x0033
 REG_STATUS = 0x0034
 REG_PASS_CYCLES = 0x0035
+REG_CLIP_COUNT = 0x0036
 REG_CAP_ADDR = 0x0038
 REG_CAP_DATA = 0x0039
 REG_STORE_ADDR = 0x003A
@@ -123,7 +127,7 @@
 
 
 def id_value(taps=TAPS):
-    return 0x44500001 | (taps << 8)
+    return 0x44500000 | (taps << 8) | ID_REVISION
 
 
 # ------------------------------------------------------------
@@ -304,8 +308,8 @@
     return table
 
 
-def predistort(samples, table, taps=TAPS):
-    """Complex DAC samples z from the real shaper samples x."""
+def lane_sums(samples, table, taps=TAPS):
+    """Rounded I and Q sums of the lanes, before sat12."""
     out = []
     for n in range(len(samples)):
         acc_i = 0
@@ -315,10 +319,24 @@
             gain = table[16 * m + bin_real(x)]
             acc_i += x * gain[0]
             acc_q += x * gain[1]
-        out.append((sat12((acc_i + 512) >> 10), sat12((acc_q + 512) >> 10)))
+        out.append(((acc_i + 512) >> 10, (acc_q + 512) >> 10))
     return out
 
 
+def saturated(value):
+    return sat12(value) != value
+
+
+def predistort(samples, table, taps=TAPS):
+    """Complex DAC samples z from the real shaper samples x."""
+    return [(sat12(i), sat12(q)) for i, q in lane_sums(samples, table, taps)]
+
+
+def clip_flags(sums):
+    """One flag a sample, set when sat12 cut its I or Q sum."""
+    return [saturated(i) or saturated(q) for i, q in sums]
+
+
 def dac_words(samples):
     """(dac_i, dac_q) words of 96 bits, one a cycle."""
     words = []
@@ -332,6 +350,66 @@
     return words
 
 
+def word_clips(flags):
+    """Clipped samples of each DAC word, one count a cycle."""
+    return [sum(flags[LANES * t:LANES * t + LANES]) for t in range(len(flags) // LANES)]
+
+
+# ------------------------------------------------------------
+# Clipped-sample counter
+# ------------------------------------------------------------
+
+class ClipCounter:
+    """CLIP_COUNT and its frame-end timer, advanced one clk edge a call."""
+
+    def __init__(self, busy=0):
+        self.busy = busy
+        self.clipped = 0
+        self.busy_seen = 0
+        self.tail = 0
+        self.total = 0
+        self.count = 0
+
+    def edge(self, busy, clipped):
+        """One edge. busy is modem_busy and clipped the clipped lanes of
+        the DAC word, both as loaded at this edge."""
+        frame_end = self.busy_seen and not self.busy
+        load = self.tail == CLIP_DRAIN_CYCLES
+        if load:
+            self.count = (self.total + self.clipped) & CLIP_COUNT_MASK
+            self.total = 0
+        else:
+            self.total = (self.total + self.clipped) & CLIP_COUNT_MASK
+        if frame_end:
+            self.tail = 1
+        elif self.tail:
+            self.tail = 0 if load else self.tail + 1
+        self.busy_seen = self.busy
+        self.busy = busy
+        self.clipped = clipped
+
+
+def clip_timeline(busy, clips, counter=None):
+    """CLIP_COUNT after every edge, from modem_busy and the clipped
+    lanes of the DAC word loaded at each edge."""
+    counter = counter or ClipCounter()
+    counts = []
+    for edge in range(len(busy)):
+        counter.edge(busy[edge], clips[edge])
+        counts.append(counter.count)
+    return counts
+
+
+def frame_timeline(starts, falls, clips, edges):
+    """modem_busy and DAC clip counts by edge, for frames started at
+    starts and ending at falls, with the DAC words from edge 10 on."""
+    busy = [int(any(start < edge < fall for start, fall in zip(starts, falls)))
+            for edge in range(edges)]
+    words = [0] * START_TO_DAC + list(clips)
+    words = (words + [0] * edges)[:edges]
+    return busy, words
+
+
 # ------------------------------------------------------------
 # Power-amplifier model for the feedback
 # ------------------------------------------------------------
@@ -472,6 +550,8 @@
     busy_fall: int
     error_rise: object
     capture: object
+    clips: list = field(default_factory=list)
+    clip_count: int = 0
 
 
 class ElmvaleDpd:
@@ -517,7 +597,9 @@
         chips = frame_chips(config, modem_words, sts_words, cut_cycle)
         padded = chips + [[0, 0, 0, 0]] * tail
         samples = shape(padded, self.taps_register())
-        z = predistort(samples, self.active, self.taps)
+        sums = lane_sums(samples, self.active, self.taps)
+        z = [(sat12(i), sat12(q)) for i, q in sums]
+        clips = word_clips(clip_flags(sums))
         words = dac_words(z)
         obs = self._feedback(z, amplifier, len(words))
 
@@ -536,8 +618,40 @@
         else:
             busy_fall = START_TO_CHIP + cut_cycle + 1
             error_rise = START_TO_CHIP + cut_cycle
+
+        load = busy_fall + CLIP_DRAIN_CYCLES + 1
+        busy, clipped = frame_timeline([0], [busy_fall], clips, load + 1)
+        clip_count = clip_timeline(busy, clipped)[load]
         return FrameResult(config, chips, samples, words, obs, list(self.active),
-                           cut_cycle, busy_fall, error_rise, capture)
+                           cut_cycle, busy_fall, error_rise, capture, clips, clip_count)
+
+    def frames_back_to_back(self, frames, gaps):
+        """Frames each started gaps[i] edges after the busy fall of the
+        one before, as one DAC stream from the first start edge. frames
+        holds a configuration and the modem and STS words of each."""
+        starts = []
+        falls = []
+        chips = []
+        start = 0
+        for index, (config, modem_words, sts_words) in enumerate(frames):
+            if index:
+                start = falls[-1] + gaps[index - 1]
+                chips += [[0, 0, 0, 0]] * (start - len(chips))
+            chips += frame_chips(config, modem_words, sts_words)
+            starts.append(start)
+            falls.append(start + START_TO_CHIP + config.cycles())
+        chips += [[0, 0, 0, 0]] * 4
+        samples = shape(chips, self.taps_register())
+        sums = lane_sums(samples, self.active, self.taps)
+        words = dac_words([(sat12(i), sat12(q)) for i, q in sums])
+        clips = word_clips(clip_flags(sums))
+
+        edges = falls[-1] + CLIP_DRAIN_CYCLES + 2
+        busy, clipped = frame_timeline(starts, falls, clips, edges)
+        counts = clip_timeline(busy, clipped)
+        loads = [fall + CLIP_DRAIN_CYCLES + 1 for fall in falls]
+        return {"starts": starts, "falls": falls, "dac": words, "clips": clips,
+                "counts": [counts[load] for load in loads]}
 
     def _feedback(self, z, amplifier, dac_cycles):
         """Observation words by edge after the start edge S, index i for edge S+i."""
diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-25 02:06:35.812005773 +0000
+++ b/model/make_cases.py	2026-12-25 02:08:41.885820838 +0000
@@ -52,17 +52,9 @@
         self.lines(file_name, lines)
 
     def frame(self, index, result, modem_words, sts_words, modem_supplied=None,
-              sts_supplied=None, symbols=False):
+              sts_supplied=None, symbols=False, clip_counts=None):
         config = result.config
-        dac = [(word_q << 96) | word_i for word_i, word_q in result.dac]
-        while dac and dac[-1] == 0:
-            dac.pop()
-        first = 0
-        while first < len(dac) and dac[first] == 0:
-            first += 1
-        if first < 256:
-            first = 0
-        dac = dac[first:]
+        dac, first = trimmed_dac(result.dac)
         obs = []
         for lanes in result.obs if result.capture is not None else []:
             word_i = 0
@@ -96,6 +88,7 @@
             config.sts_words(),
             first,
         ]
+        info += clip_counts or [result.clip_count]
         prefix = f"frame{index}_"
         self.words(prefix + "info.hex", info, 8)
         self.words(prefix + "dac.hex", dac, 48)
@@ -107,6 +100,36 @@
                        [(first << 16) | length for first, length in symbol_list], 8)
 
 
+    def chain(self, index, chain):
+        """Frames back to back as one DAC stream, with the start, busy
+        fall and count of each in chain.hex."""
+        dac, first = trimmed_dac(chain["dac"])
+        info = [chain["falls"][-1] - m.START_TO_CHIP, chain["falls"][-1], NONE, len(dac), 0, 0, 0, 0,
+                NONE, NONE, NONE, NONE, 0, 0, first, chain["counts"][-1]]
+        prefix = f"frame{index}_"
+        self.words(prefix + "info.hex", info, 8)
+        self.words(prefix + "dac.hex", dac, 48)
+        self.words(prefix + "obs.hex", [], 48)
+        self.words(prefix + "modem.hex", [0], 4)
+        self.words(prefix + "sts.hex", [0], 1)
+        self.lines("chain.hex", [f"{start:08x}_{fall:08x}_{count:08x}" for start, fall, count
+                                 in zip(chain["starts"], chain["falls"], chain["counts"])])
+
+
+def trimmed_dac(words):
+    """{dac_q, dac_i} words without trailing zeros, and without leading
+    zeros when there are at least 256 of them."""
+    dac = [(word_q << 96) | word_i for word_i, word_q in words]
+    while dac and dac[-1] == 0:
+        dac.pop()
+    first = 0
+    while first < len(dac) and dac[first] == 0:
+        first += 1
+    if first < 256:
+        first = 0
+    return dac[first:], first
+
+
 # ------------------------------------------------------------
 # Shared helpers
 # ------------------------------------------------------------
@@ -290,11 +313,13 @@
     # commit against frame start, with either table whole
     folder.registers("regs1.hex", configure(block, SHORT.register_writes()))
     outcomes = []
+    clip_counts = []
     for name, value in (("x", value_x), ("y", value_y)):
         block.write(m.REG_W + sweep_entry, value)
         block.commit()
         result = block.frame([], [], amplifier)
-        folder.frame(3, result, [], [])
+        clip_counts.append(result.clip_count)
+        folder.frame(3, result, [], [], clip_counts=clip_counts)
         (folder.path / "frame3_dac.hex").rename(folder.path / f"frame3_dac_{name}.hex")
         outcomes.append(result.dac)
     assert outcomes[0] != outcomes[1]
@@ -654,6 +679,157 @@
     reset_values(folder)
 
 
+# Shaper taps and gains that clip the lanes. The first eight taps are
+# large and of one sign, and every tap's gain doubles the samples of
+# the two lowest bins, so that the first DAC word of a frame that opens
+# on a non-zero chip clips. Higher bins clip in I, in Q or in both.
+CLIP_TAPS = [511, 505, 480, 470, 300, 420, 380, 500, 260, -300, 200, 510, -150, 505, 90, 511]
+
+
+def clip_table():
+    table = []
+    for tap in range(m.TAPS):
+        for b in range(m.BINS):
+            if tap == 0:
+                gain_i = 0x7FF if b < 2 else (0x400 + 60 * b if b < 8 else (0x7FF if b % 3 != 1 else 0x300))
+                gain_q = 20 * b if b < 10 else (-0x800 if b % 3 != 2 else 0x100)
+            else:
+                gain_i = 0x7FF if b < 2 else (0x500 - 40 * tap if b >= 6 else 40 * tap)
+                gain_q = -0x300 + 90 * tap if b >= 6 else -30 * tap
+            table.append((gain_i, gain_q))
+    return table
+
+
+def clip_kinds(result):
+    """Samples clipped in I only, in Q only and in both."""
+    sums = m.lane_sums(result.samples, result.table)
+    kinds = [0, 0, 0]
+    for value_i, value_q in sums:
+        if m.saturated(value_i) and m.saturated(value_q):
+            kinds[2] += 1
+        elif m.saturated(value_i):
+            kinds[0] += 1
+        elif m.saturated(value_q):
+            kinds[1] += 1
+    return kinds
+
+
+def case_clip_count(root, rng):
+    folder = CaseFolder(root, "clip_count")
+    block = m.ElmvaleDpd()
+    extreme_taps = [511 if i % 2 == 0 else -512 for i in range(16)]
+    limits = m.FrameConfig(pre_len=1, pre_code_pos=0x7FFFFFFF, sfd_cfg=SFD_CFG, data_len=0,
+                           scrambler_seed=SEED, sts_length=1)
+    folder.registers("setup.hex", configure(block, tap_writes(extreme_taps) + limits.register_writes()))
+    amplifier = m.AmplifierModel.compressive(delay=0)
+
+    # shaper at its limits under identity gains, no lane clips
+    sts = [0x0] * 24 + [0xF] * 24 + [rng.randrange(16) for _ in range(80)]
+    result = block.frame([], sts, amplifier)
+    folder.frame(0, result, [], sts)
+    z = m.predistort(result.samples, result.table)
+    assert result.clip_count == 0
+    assert any(2047 in sample for sample in z) and any(-2048 in sample for sample in z)
+
+    # lanes clipping from the first DAC word to the drain tail
+    folder.registers("gains.hex", configure(block, table_writes(clip_table())))
+    block.commit()
+    clipping = m.FrameConfig(pre_len=0, pre_code_pos=CODE_POS, pre_code_neg=CODE_NEG,
+                             sfd_cfg=SFD_CFG | 1, data_len=0, scrambler_seed=SEED, sts_length=1)
+    folder.registers("regs1.hex", configure(block, tap_writes(CLIP_TAPS) + clipping.register_writes()))
+    sts = [0x0] * 6 + [0xF] * 6 + [rng.randrange(16) for _ in range(110)] + [0xF] * 6
+    result = block.frame([], sts, amplifier)
+    folder.frame(1, result, [], sts)
+    kinds = clip_kinds(result)
+    assert result.clips[0] > 0 and result.clips[result.busy_fall - 1] > 0, result.clips[:2]
+    assert 8 in result.clips and min(kinds) > 0, kinds
+    assert result.clip_count == sum(kinds)
+
+    # STS underrun, with clips after the cut
+    config = m.FrameConfig(pre_len=0, pre_code_pos=CODE_POS, pre_code_neg=CODE_NEG,
+                           sfd_cfg=SFD_CFG | 1, data_len=0, scrambler_seed=SEED, sts_length=2)
+    folder.registers("regs2.hex", configure(block, config.register_writes()))
+    sts = [rng.randrange(16) for _ in range(config.sts_words())]
+    supplied = 70
+    cut = config.part_start("sts") + supplied
+    result = block.frame([], sts, amplifier, cut)
+    folder.frame(2, result, [], sts, sts_supplied=supplied)
+    assert result.clips[cut] > 0 and result.clips[cut + 1] > 0, result.clips[cut - 2:cut + 4]
+
+    # Short frames of two alternating counts, for reads placed at
+    # chosen edges around the busy fall and the load.
+    counts = []
+    for index in range(3, 7):
+        config = m.FrameConfig(pre_len=0, pre_code_pos=CODE_POS, pre_code_neg=CODE_NEG,
+                               sfd_cfg=(0x5D75, 0x7D55)[index % 2], data_len=0, scrambler_seed=SEED)
+        writes = [(m.REG_SFD_CFG, config.sfd_cfg)] + ([(m.REG_STS_CFG, 0)] if index == 3 else [])
+        folder.registers(f"regs{index}.hex", configure(block, writes))
+        result = block.frame([], [], amplifier)
+        folder.frame(index, result, [], [])
+        counts.append(result.clip_count)
+    assert counts[0] != counts[1] and min(counts) > 0, counts
+    return {"clip_counts": [0, folder_count(folder, 1), folder_count(folder, 2)] + counts,
+            "kinds": kinds}
+
+
+def folder_count(folder, index):
+    return int((folder.path / f"frame{index}_info.hex").read_text().split()[-1], 16)
+
+
+def case_clip_sequence(root, rng):
+    folder = CaseFolder(root, "clip_sequence")
+    block = m.ElmvaleDpd()
+    folder.registers("setup.hex", configure(block, tap_writes(CLIP_TAPS)))
+    folder.registers("gains.hex", configure(block, table_writes(clip_table())))
+    block.commit()
+    amplifier = m.AmplifierModel.compressive(delay=0)
+
+    # Four frames back to back. The second starts at the busy fall of
+    # the first, the third one edge and the fourth three edges after
+    # the fall before them. Each one's registers are written during
+    # the frame before.
+    gaps = [0, 1, 3]
+    frames = []
+    writes = []
+    for index, (pre_len, sfd_cfg) in enumerate(((11, 0x5D75), (12, 0x7D55), (11, 0xD7B5), (13, 0x5D75))):
+        config = m.FrameConfig(pre_len=pre_len, pre_code_pos=CODE_POS, pre_code_neg=CODE_NEG,
+                               sfd_cfg=sfd_cfg, data_len=0, scrambler_seed=SEED)
+        writes.append(config.register_writes())
+        frames.append((config, [], []))
+    folder.registers("regs0.hex", configure(block, writes[0]))
+    for index in range(1, len(frames)):
+        changed = [write for write in writes[index] if write not in writes[index - 1]]
+        folder.registers(f"next{index}.hex", changed)
+    chain = block.frames_back_to_back(frames, gaps)
+    folder.chain(0, chain)
+    falls = chain["falls"]
+    assert chain["clips"][falls[0]] > 0 and chain["clips"][falls[1] + 1] > 0
+    assert len(set(chain["counts"])) == len(frames), chain["counts"]
+    separate = [m.ElmvaleDpd.frame(block_with(block, config), [], [], amplifier).clip_count
+                for config, _, _ in frames]
+    assert chain["counts"][0] > separate[0], (chain["counts"], separate)
+
+    # a ring reset alone, then a main reset, in mid-frame
+    configure(block, writes[-1])
+    for index, pre_len in ((1, 16), (2, 14)):
+        config = m.FrameConfig(pre_len=pre_len, pre_code_pos=CODE_POS, pre_code_neg=CODE_NEG,
+                               sfd_cfg=0xD7B5, data_len=0, scrambler_seed=SEED)
+        folder.registers(f"regs{index}.hex", configure(block, [(m.REG_PRE_LEN, pre_len), (m.REG_SFD_CFG, 0xD7B5)]))
+        result = block.frame([], [], amplifier)
+        folder.frame(index, result, [], [])
+        assert result.clip_count not in chain["counts"]
+    block.reset()
+    return {"chain_counts": chain["counts"], "separate": separate}
+
+
+def block_with(block, config):
+    copy = m.ElmvaleDpd(block.taps)
+    copy.registers = dict(block.registers)
+    copy.active = list(block.active)
+    configure(copy, config.register_writes())
+    return copy
+
+
 # ------------------------------------------------------------
 # Main
 # ------------------------------------------------------------
@@ -669,6 +845,8 @@
     "store": case_store,
     "reset_ring": case_reset_ring,
     "reset_both": case_reset_both,
+    "clip_count": case_clip_count,
+    "clip_sequence": case_clip_sequence,
 }
 
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 02:06:35.812105430 +0000
+++ b/model/test_model.py	2026-12-25 02:10:09.408746266 +0000
@@ -279,5 +279,95 @@
         self.assertEqual(block.read_g(0), 0x000400)
 
 
+class ClipCount(unittest.TestCase):
+    def test_identity_revision(self):
+        self.assertEqual(m.id_value(4), 0x44500402)
+        self.assertEqual(m.id_value(2) & 0xFF, 0x02)
+
+    def test_clip_is_the_sum_not_z(self):
+        table = m.identity_table()
+        table[15] = (0x7FF, 0x400)
+        sums = m.lane_sums([2047, -2048, 1024], table)
+        self.assertEqual(m.clip_flags(sums), [True, True, False])
+        sums = m.lane_sums([2047, -2048], m.identity_table())
+        self.assertEqual(m.clip_flags(sums), [False, False])
+        self.assertEqual(m.predistort([2047, -2048], m.identity_table()), [(2047, 0), (-2048, 0)])
+
+    def test_sum_at_the_limits(self):
+        self.assertFalse(m.saturated(2047))
+        self.assertFalse(m.saturated(-2048))
+        self.assertTrue(m.saturated(2048))
+        self.assertTrue(m.saturated(-2049))
+
+    def test_i_and_q_count_once(self):
+        table = m.identity_table()
+        table[15] = (0x7FF, 0x7FF)
+        self.assertEqual(m.word_clips(m.clip_flags(m.lane_sums([2047] * 8, table))), [8])
+
+    def test_load_edge(self):
+        # busy from edge 1 to the fall at edge 20, one clipped word a cycle
+        busy, clips = m.frame_timeline([0], [20], [1] * 40, 40)
+        counts = m.clip_timeline(busy, clips)
+        self.assertEqual(counts[30], 0)
+        self.assertEqual(counts[31], 21)
+        self.assertEqual(counts[39], 21)
+
+    def test_frame_count_covers_the_drain(self):
+        block = m.ElmvaleDpd()
+        for i in range(16):
+            block.write(m.REG_TAP0 + i, 511)
+        table = [(0x7FF, -0x800)] * 64
+        block.active = table
+        block.write(m.REG_PRE_LEN, 0)
+        block.write(m.REG_STS_CFG, 1)
+        result = block.frame([], [0] * 128, m.AmplifierModel())
+        self.assertEqual(result.clip_count, sum(result.clips[:result.busy_fall + 1]))
+        self.assertEqual(sum(result.clips[result.busy_fall + 1:]), 0)
+        self.assertGreater(result.clips[result.busy_fall - 1], 0)
+
+    def test_underrun_count(self):
+        block = m.ElmvaleDpd()
+        for i in range(16):
+            block.write(m.REG_TAP0 + i, 511)
+        block.active = [(0x7FF, 0)] * 64
+        block.write(m.REG_PRE_LEN, 0)
+        block.write(m.REG_STS_CFG, 1)
+        cut = 248 + 40
+        result = block.frame([], [0] * 128, m.AmplifierModel(), cut)
+        self.assertEqual(result.busy_fall, m.START_TO_CHIP + cut + 1)
+        self.assertEqual(result.clip_count, sum(result.clips))
+        self.assertGreater(result.clips[cut], 0)
+
+    def test_shared_word_counts_in_the_first_frame(self):
+        block = m.ElmvaleDpd()
+        for i in range(16):
+            block.write(m.REG_TAP0 + i, 511)
+        block.active = [(0x7FF, 0)] * 64
+        config = m.FrameConfig(pre_len=1, pre_code_pos=0x7FFFFFFF, sfd_cfg=0x5555)
+        frames = [(config, [], [])] * 3
+        chain = block.frames_back_to_back(frames, [0, 1])
+        falls = chain["falls"]
+        self.assertEqual(chain["starts"], [0, falls[0], falls[1] + 1])
+        clips = chain["clips"]
+        self.assertGreater(clips[falls[0]], 0)
+        self.assertEqual(chain["counts"][0], sum(clips[:falls[0] + 1]))
+        self.assertEqual(chain["counts"][1], sum(clips[falls[0] + 1:falls[1] + 1]))
+        self.assertEqual(chain["counts"][2], sum(clips[falls[1] + 1:]))
+        for address, data in config.register_writes():
+            block.write(address, data)
+        alone = block.frame([], [], m.AmplifierModel())
+        self.assertEqual(chain["counts"][2], alone.clip_count)
+
+    def test_count_after_reset(self):
+        # modem_busy high in reset, low from the first edge after it
+        counts = m.clip_timeline([0] * 20, [0] * 20, m.ClipCounter(busy=1))
+        self.assertEqual(counts, [0] * 20)
+
+    def test_longest_frame_fits(self):
+        config = m.FrameConfig(pre_len=4095, sts_length=255, data_len=4095)
+        self.assertEqual(config.cycles(), 1208153)
+        self.assertLess(m.LANES * (config.cycles() + 3), m.CLIP_COUNT_MASK)
+
+
 if __name__ == "__main__":
     unittest.main()
