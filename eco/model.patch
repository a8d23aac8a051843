diff -ru a/model/elmvale_dpd_model.py b/model/elmvale_dpd_model.py
--- a/model/elmvale_dpd_model.py	2026-12-25 23:15:56.816732323 +0000
+++ b/model/elmvale_dpd_model.py	2026-12-25 23:16:21.378816829 +0000
@@ -17,7 +17,7 @@
 START_TO_CHIP = 2
 START_TO_DAC = START_TO_CHIP + PIPELINE_CYCLES
 ONE = 0x400
-ID_REVISION = 0x02
+ID_REVISION = 0x03
 CLIP_DRAIN_CYCLES = 10
 CLIP_COUNT_MASK = (1 << 24) - 1
 
@@ -70,6 +70,8 @@
 STATUS_MODEM_UNDERRUN = 1 << 9
 STATUS_STS_UNDERRUN = 1 << 10
 STATUS_PASS_DONE = 1 << 11
+STATUS_COUNT_READY = 1 << 12
+STATUS_STICKY = 0x1F00
 
 RESET_VALUES = {
     REG_PRE_LEN: 0x040,
@@ -360,7 +362,8 @@
 # ------------------------------------------------------------
 
 class ClipCounter:
-    """CLIP_COUNT and its frame-end timer, advanced one clk edge a call."""
+    """CLIP_COUNT, STATUS.count_ready and the frame-end timer, advanced
+    one clk edge a call."""
 
     def __init__(self, busy=0):
         self.busy = busy
@@ -369,10 +372,12 @@
         self.tail = 0
         self.total = 0
         self.count = 0
+        self.count_ready = 0
 
-    def edge(self, busy, clipped):
+    def edge(self, busy, clipped, clear=False):
         """One edge. busy is modem_busy and clipped the clipped lanes of
-        the DAC word, both as loaded at this edge."""
+        the DAC word, both as loaded at this edge. clear is a write of 1
+        to STATUS.count_ready performed at this edge."""
         frame_end = self.busy_seen and not self.busy
         load = self.tail == CLIP_DRAIN_CYCLES
         if load:
@@ -388,6 +393,9 @@
         self.busy = busy
         self.clipped = clipped
 
+        # A load and a clear at the same edge leave the flag set
+        self.count_ready = int(load or (self.count_ready and not clear))
+
 
 def clip_timeline(busy, clips, counter=None):
     """CLIP_COUNT after every edge, from modem_busy and the clipped
@@ -400,6 +408,17 @@
     return counts
 
 
+def ready_timeline(busy, clips, clears=(), counter=None):
+    """STATUS.count_ready after every edge, with a write of 1 to it
+    performed at each edge in clears."""
+    counter = counter or ClipCounter()
+    flags = []
+    for edge in range(len(busy)):
+        counter.edge(busy[edge], clips[edge], edge in clears)
+        flags.append(counter.count_ready)
+    return flags
+
+
 def frame_timeline(starts, falls, clips, edges):
     """modem_busy and DAC clip counts by edge, for frames started at
     starts and ending at falls, with the DAC words from edge 10 on."""
@@ -570,7 +589,9 @@
         self.capture_valid = False
         self.capture_z = None
         self.capture_f = None
-        self.status = 0
+        # The drain after the reset loads CLIP_COUNT with 0 before a ring
+        # access can be performed, so the first STATUS read has count_ready.
+        self.status = STATUS_COUNT_READY
 
     # registers
     def write(self, address, data):
@@ -579,6 +600,8 @@
         elif address == REG_CAPTURE:
             self.capture_armed = (data & 3, data >> 16 & 0xFFFF)
             self.capture_valid = False
+        elif address == REG_STATUS:
+            self.status &= ~(data & STATUS_STICKY)
         elif address in FIELD_MASKS:
             self.registers[address] = data & FIELD_MASKS[address]
 
@@ -622,6 +645,7 @@
         load = busy_fall + CLIP_DRAIN_CYCLES + 1
         busy, clipped = frame_timeline([0], [busy_fall], clips, load + 1)
         clip_count = clip_timeline(busy, clipped)[load]
+        self.status |= STATUS_COUNT_READY
         return FrameResult(config, chips, samples, words, obs, list(self.active),
                            cut_cycle, busy_fall, error_rise, capture, clips, clip_count)
 
@@ -650,6 +674,7 @@
         busy, clipped = frame_timeline(starts, falls, clips, edges)
         counts = clip_timeline(busy, clipped)
         loads = [fall + CLIP_DRAIN_CYCLES + 1 for fall in falls]
+        self.status |= STATUS_COUNT_READY
         return {"starts": starts, "falls": falls, "dac": words, "clips": clips,
                 "counts": [counts[load] for load in loads]}
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 23:15:56.816893014 +0000
+++ b/model/test_model.py	2026-12-25 23:16:31.676930564 +0000
@@ -281,8 +281,8 @@
 
 class ClipCount(unittest.TestCase):
     def test_identity_revision(self):
-        self.assertEqual(m.id_value(4), 0x44500402)
-        self.assertEqual(m.id_value(2) & 0xFF, 0x02)
+        self.assertEqual(m.id_value(4), 0x44500403)
+        self.assertEqual(m.id_value(2) & 0xFF, 0x03)
 
     def test_clip_is_the_sum_not_z(self):
         table = m.identity_table()
@@ -363,6 +363,53 @@
         counts = m.clip_timeline([0] * 20, [0] * 20, m.ClipCounter(busy=1))
         self.assertEqual(counts, [0] * 20)
 
+    def test_count_ready_at_the_load(self):
+        busy, clips = m.frame_timeline([0], [20], [1] * 40, 40)
+        flags = m.ready_timeline(busy, clips)
+        self.assertEqual(flags, [0] * 31 + [1] * 9)
+
+    def test_count_ready_set_wins_over_clear(self):
+        busy, clips = m.frame_timeline([0], [20], [0] * 40, 40)
+        self.assertEqual(m.ready_timeline(busy, clips, {31})[31:], [1] * 9)
+        self.assertEqual(m.ready_timeline(busy, clips, {32})[30:], [0, 1] + [0] * 8)
+        self.assertEqual(m.ready_timeline(busy, clips, {30})[29:32], [0, 0, 1])
+
+    def test_count_ready_after_reset(self):
+        flags = m.ready_timeline([0] * 20, [0] * 20, counter=m.ClipCounter(busy=1))
+        self.assertEqual(flags, [0] * 11 + [1] * 9)
+        block = m.ElmvaleDpd()
+        self.assertEqual(block.status, m.STATUS_COUNT_READY)
+        block.write(m.REG_STATUS, m.STATUS_PASS_DONE)
+        self.assertEqual(block.status, m.STATUS_COUNT_READY)
+        block.write(m.REG_STATUS, 0xFFFFFFFF)
+        self.assertEqual(block.status, 0)
+        block.reset()
+        self.assertEqual(block.status, m.STATUS_COUNT_READY)
+
+    def test_count_ready_once_a_frame(self):
+        # a clear at every edge leaves the flag set only at the loads
+        block = m.ElmvaleDpd()
+        config = m.FrameConfig(pre_len=1, pre_code_pos=0x7FFFFFFF, sfd_cfg=0x5555)
+        chain = block.frames_back_to_back([(config, [], [])] * 3, [0, 1])
+        falls = chain["falls"]
+        edges = falls[-1] + m.CLIP_DRAIN_CYCLES + 4
+        busy, clips = m.frame_timeline(chain["starts"], falls, chain["clips"], edges)
+        flags = m.ready_timeline(busy, clips, set(range(edges)))
+        loads = [edge for edge in range(edges) if flags[edge]]
+        self.assertEqual(loads, [fall + m.CLIP_DRAIN_CYCLES + 1 for fall in falls])
+
+    def test_frame_sets_count_ready(self):
+        block = m.ElmvaleDpd()
+        block.write(m.REG_STATUS, m.STATUS_COUNT_READY)
+        block.write(m.REG_PRE_LEN, 1)
+        result = block.frame([], [], m.AmplifierModel())
+        self.assertEqual(result.clip_count, 0)
+        self.assertEqual(block.status, m.STATUS_COUNT_READY)
+        block.write(m.REG_STATUS, m.STATUS_COUNT_READY)
+        block.write(m.REG_STS_CFG, 1)
+        block.frame([], [0] * 128, m.AmplifierModel(), cut_cycle=31 + 248 + 5)
+        self.assertEqual(block.status, m.STATUS_COUNT_READY)
+
     def test_longest_frame_fits(self):
         config = m.FrameConfig(pre_len=4095, sts_length=255, data_len=4095)
         self.assertEqual(config.cycles(), 1208153)
