# ============================================================
# test_model.py  Invariants of the reference model
# ============================================================

import random
import unittest

import elmvale_dpd_model as m


class NumberFormats(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(m.sat12(4088), 2047)
        self.assertEqual(m.sat12(-4096), -2048)
        self.assertEqual(m.sat12(-7), -7)

    def test_entry_packing(self):
        for entry in [(0, 0), (-1, 1), (2047, -2048), (-2048, 2047), (0x400, -3)]:
            self.assertEqual(m.unpack_entry(m.pack_entry(entry)), entry)
        self.assertEqual(m.pack_entry((0x400, 0)), 0x000400)
        self.assertEqual(m.pack_entry((-1, 0)), 0x000FFF)
        self.assertEqual(m.pack_entry((0, -1)), 0xFFF000)

    def test_bins(self):
        self.assertEqual(m.bin_real(511), 0)
        self.assertEqual(m.bin_real(512), 1)
        self.assertEqual(m.bin_real(-512), 1)
        self.assertEqual(m.bin_real(-2048), 15)
        self.assertEqual(m.bin_complex((2047, 2047)), 15)
        self.assertEqual(m.bin_complex((1448, 0)), 7)
        self.assertEqual(m.bin_complex((1449, 0)), 8)


class Frame(unittest.TestCase):
    def test_lfsr_is_maximal(self):
        scrambler = m.Scrambler(1)
        start = scrambler.state
        period = 0
        while True:
            scrambler.step()
            period += 1
            if scrambler.state == start:
                break
        self.assertEqual(period, 2 ** 15 - 1)

    def test_lfsr_step(self):
        scrambler = m.Scrambler(0b110000000000000)
        self.assertEqual(scrambler.step(), 0)
        self.assertEqual(scrambler.state, 0b100000000000000 & 0x7FFF)
        scrambler = m.Scrambler(0b100000000000000)
        self.assertEqual(scrambler.step(), 1)
        self.assertEqual(scrambler.state, 1)

    def test_zero_seed_bursts(self):
        config = m.FrameConfig(pre_len=0, data_len=1, scrambler_seed=0)
        # symbols 0..7: g0, g1 pairs from bit 0 upwards
        word = 0b10_01_11_00_00_11_01_10
        cycles = m.frame_chips(config, [word], [])
        data = cycles[config.part_start("data"):]
        for j in range(8):
            g0 = word >> (2 * j) & 1
            g1 = word >> (2 * j + 1) & 1
            symbol = data[32 * j:32 * j + 32]
            for t, chips in enumerate(symbol):
                in_burst = 16 * g0 <= t < 16 * g0 + 4
                want = [(1 if g1 == 0 else -1) if in_burst else 0] * 4
                self.assertEqual(chips, want, (j, t))

    def test_hop_from_first_outputs(self):
        # seed 0x4000 gives h = 1 and r12 = r13 = 1
        config = m.FrameConfig(pre_len=0, data_len=1, scrambler_seed=0x4000)
        cycles = m.frame_chips(config, [0], [])
        symbol = cycles[config.part_start("data"):][:32]
        burst = {4: [1, 1, 1, 1], 5: [1, 1, 1, 1], 6: [1, 1, 1, 1], 7: [-1, -1, 1, 1]}
        for t, chips in enumerate(symbol):
            self.assertEqual(chips, burst.get(t, [0, 0, 0, 0]), t)

    def test_part_order_and_lengths(self):
        config = m.FrameConfig(pre_len=3, data_len=2, sts_length=1, sts_after_data=False)
        self.assertEqual([name for name, _, _ in config.parts()], ["preamble", "sfd", "sts", "data"])
        self.assertEqual(config.cycles(), 93 + 248 + 128 + 512)
        config.sts_after_data = True
        self.assertEqual([name for name, _, _ in config.parts()], ["preamble", "sfd", "data", "sts"])
        self.assertEqual(config.part_start("sts"), 93 + 248 + 512)
        config.sts_length = 0
        self.assertIsNone(config.part_start("sts"))

    def test_preamble_and_sfd(self):
        config = m.FrameConfig(pre_len=1, pre_code_pos=0b101, pre_code_neg=0b110, sfd_cfg=0b1110_0111)
        cycles = m.frame_chips(config, [], [])
        self.assertEqual(cycles[0], [1, 0, 0, 0])
        self.assertEqual(cycles[1], [-1, 0, 0, 0])
        self.assertEqual(cycles[2], [1, 0, 0, 0])
        self.assertEqual(cycles[3], [0, 0, 0, 0])
        sfd = cycles[31:]
        self.assertEqual(sfd[0][0], -1)
        self.assertEqual(sfd[31][0], 1)
        self.assertEqual(sfd[62][0], 0)
        self.assertEqual(sfd[93][0], -1)

    def test_sts_chips(self):
        config = m.FrameConfig(pre_len=0, sts_length=1)
        words = [0x0, 0xF, 0x5] + [0] * 125
        cycles = m.frame_chips(config, [], words)
        sts = cycles[config.part_start("sts"):]
        self.assertEqual(sts[0], [1, 1, 1, 1])
        self.assertEqual(sts[1], [-1, -1, -1, -1])
        self.assertEqual(sts[2], [-1, 1, -1, 1])

    def test_cut_frame(self):
        config = m.FrameConfig(pre_len=2, pre_code_pos=0x7FFFFFFF)
        cycles = m.frame_chips(config, [], [], cut_cycle=40)
        self.assertEqual(cycles[39][0], 1)
        self.assertTrue(all(chips == [0, 0, 0, 0] for chips in cycles[40:]))


class DataPath(unittest.TestCase):
    def test_shaper_impulse(self):
        taps = [(7 * i - 40) & 0x3FF for i in range(16)]
        samples = m.shape([[1, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]], taps)
        self.assertEqual(samples[:16], [m.signed(tap, 10) for tap in taps])

    def test_shaper_saturates(self):
        samples = m.shape([[1, 1, 1, 1]] * 3, [511] * 16)
        self.assertEqual(samples[-1], 2047)
        samples = m.shape([[1, 1, 1, 1]] * 3, [0x200] * 16)
        self.assertEqual(samples[-1], -2048)

    def test_identity_passes_samples(self):
        rng = random.Random(1)
        samples = [rng.randrange(-2048, 2048) for _ in range(800)]
        self.assertEqual(m.predistort(samples, m.identity_table()), [(x, 0) for x in samples])

    def test_rounding_half_up(self):
        table = m.identity_table()
        table[0] = (-512, 512)
        self.assertEqual(m.predistort([1], table), [(0, 1)])
        table[0] = (-513, 511)
        self.assertEqual(m.predistort([1], table), [(-1, 0)])

    def test_memory_taps(self):
        table = [(0, 0)] * 64
        table[16 * 2 + 0] = (0x400, 0x200)
        z = m.predistort([100, 0, 0, 0], table)
        self.assertEqual(z, [(0, 0), (0, 0), (100, 50), (0, 0)])

    def test_lane_saturates(self):
        table = [(0x7FF, -0x800)] * 64
        z = m.predistort([2047] * 4, table)
        self.assertEqual(z[-1], (2047, -2048))

    def test_dac_words(self):
        words = m.dac_words([(j - 4, 3 * j) for j in range(8)])
        self.assertEqual(words[0][0] & 0xFFF, 0xFFC)
        self.assertEqual(words[0][1] >> 84, 21)

    def test_amplifier_identity(self):
        stream = [(5, -3), (100, 7), (0, 0)]
        self.assertEqual(m.AmplifierModel().respond(stream), stream)
        delayed = m.AmplifierModel(delay=1).respond(stream)
        self.assertEqual(delayed, [(0, 0), (5, -3), (100, 7)])


class Capture(unittest.TestCase):
    def test_rows_follow_the_trigger(self):
        block = m.ElmvaleDpd()
        for i in range(16):
            block.write(m.REG_TAP0 + i, 100)
        block.write(m.REG_PRE_LEN, 1)
        block.write(m.REG_PRE_CODE_POS, 0x7FFFFFFF)
        block.write(m.REG_CAPTURE, m.TRIGGER_SFD | (3 << 16))
        result = block.frame([], [], m.AmplifierModel())
        first = 31 + 3
        self.assertEqual(result.capture, first)
        for j in range(8):
            want = m.pack_entry((result.samples[8 * first + j], 0))
            self.assertEqual(block.capture_sample(0, j), want)
            self.assertEqual(block.capture_sample(1, j), want)
        self.assertEqual(block.capture_sample(0, 4095), 0)

    def test_capture_waits_for_its_part(self):
        block = m.ElmvaleDpd()
        block.write(m.REG_PRE_LEN, 1)
        block.write(m.REG_CAPTURE, m.TRIGGER_DATA)
        block.frame([], [], m.AmplifierModel())
        self.assertFalse(block.capture_valid)
        block.write(m.REG_DATA_LEN, 1)
        block.frame([0], [], m.AmplifierModel())
        self.assertTrue(block.capture_valid)


class UpdatePass(unittest.TestCase):
    def test_zero_error_keeps_table(self):
        rng = random.Random(2)
        z = [(rng.randrange(-1500, 1500), rng.randrange(-1500, 1500)) for _ in range(4096)]
        start = m.identity_table()
        for step in (0, 5, 15):
            table, stats = m.update_pass(z, z, (m.ONE, 0), 0, step, start)
            self.assertEqual(table, start)
            self.assertEqual(stats["error_energy"], 0)

    def test_single_sample(self):
        z = [(0, 0)] * 4096
        f = [(0, 0)] * 4096
        z[3] = (1000, 0)
        f[3] = (500, 0)
        table, stats = m.update_pass(z, f, (m.ONE, 0), 0, 0, m.identity_table())
        expected = m.identity_table()
        expected[0] = (1024 + 61, 0)
        self.assertEqual(table, expected)
        self.assertEqual(stats["samples"], 4093)

    def test_delay_alignment(self):
        rng = random.Random(3)
        z = [(rng.randrange(-900, 900), rng.randrange(-900, 900)) for _ in range(4096)]
        f = [(0, 0)] * 7 + z[:-7]
        table, stats = m.update_pass(z, f, (m.ONE, 0), 7, 4, m.identity_table())
        self.assertEqual(table, m.identity_table())
        self.assertEqual(stats["samples"], m.pass_samples(7))

    def test_scale(self):
        z = [(0, 0)] * 4096
        f = [(0, 0)] * 4096
        f[10] = (1000, 0)
        table, _ = m.update_pass(z, f, (0, m.ONE), 0, 0, m.identity_table())
        # y = j * 1000, zh = y, e = -y, g = e * conj(y) = -|y|^2
        inc = m.round_shift(-1000 * 1000, 12)
        self.assertEqual(table[m.bin_complex((0, 1000))], (1024 + inc, 0))

    def test_update_saturates(self):
        # the gain that fits, ten, lies beyond four taps of at most two
        z = [(2047, 0)] * 4096
        f = [(200, 0)] * 4096
        table, stats = m.update_pass(z, f, (m.ONE, 0), 0, 0, m.identity_table())
        self.assertGreater(stats["saturated_updates"], 0)
        for tap in range(m.TAPS):
            self.assertEqual(table[16 * tap][0], 2047)
        for entry in table:
            self.assertTrue(-2048 <= entry[0] <= 2047 and -2048 <= entry[1] <= 2047)

    def test_pass_samples(self):
        self.assertEqual(m.pass_samples(0), 4093)
        self.assertEqual(m.pass_samples(1), 4093)
        self.assertEqual(m.pass_samples(3), 4093)
        self.assertEqual(m.pass_samples(255), 3841)
        self.assertEqual(m.pass_cycles(0), 65609)
        self.assertEqual(m.pass_cycles(3), 65609)
        self.assertEqual(m.pass_cycles(255), 61577)
        self.assertEqual(m.pass_cycles(0, commit_wait=7), 65616)


class Store(unittest.TestCase):
    def test_layout(self):
        table = [(0, 0)] * 64
        table[0] = (0x123, 0x456)
        table[2] = (0xABC - 4096, 0xDEF - 4096)
        words = m.pack_set(table)
        self.assertEqual(len(words), 24)
        self.assertEqual(words[0] & 0xFFFFFF, 0x456123)
        self.assertEqual(words[0] >> 48, 0xFABC)
        self.assertEqual(words[1] & 0xFF, 0xDE)

    def test_round_trip(self):
        rng = random.Random(4)
        table = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(64)]
        self.assertEqual(m.unpack_set(m.pack_set(table)), table)

    def test_save_load_commit(self):
        block = m.ElmvaleDpd()
        block.write(m.REG_W + 17, 0x00ABCD)
        block.save(3)
        block.reset()
        self.assertEqual(block.read_w(17), 0)
        block.load(3)
        self.assertEqual(block.read_w(17), 0x00ABCD)
        self.assertEqual(block.read_g(17), 0)
        block.commit()
        self.assertEqual(block.read_g(17), 0x00ABCD)
        self.assertEqual(block.read_g(0), 0x000400)


class ClipCount(unittest.TestCase):
    def test_identity_revision(self):
        self.assertEqual(m.id_value(4), 0x44500403)
        self.assertEqual(m.id_value(2) & 0xFF, 0x03)

    def test_clip_is_the_sum_not_z(self):
        table = m.identity_table()
        table[15] = (0x7FF, 0x400)
        sums = m.lane_sums([2047, -2048, 1024], table)
        self.assertEqual(m.clip_flags(sums), [True, True, False])
        sums = m.lane_sums([2047, -2048], m.identity_table())
        self.assertEqual(m.clip_flags(sums), [False, False])
        self.assertEqual(m.predistort([2047, -2048], m.identity_table()), [(2047, 0), (-2048, 0)])

    def test_sum_at_the_limits(self):
        self.assertFalse(m.saturated(2047))
        self.assertFalse(m.saturated(-2048))
        self.assertTrue(m.saturated(2048))
        self.assertTrue(m.saturated(-2049))

    def test_i_and_q_count_once(self):
        table = m.identity_table()
        table[15] = (0x7FF, 0x7FF)
        self.assertEqual(m.word_clips(m.clip_flags(m.lane_sums([2047] * 8, table))), [8])

    def test_load_edge(self):
        # busy from edge 1 to the fall at edge 20, one clipped word a cycle
        busy, clips = m.frame_timeline([0], [20], [1] * 40, 40)
        counts = m.clip_timeline(busy, clips)
        self.assertEqual(counts[30], 0)
        self.assertEqual(counts[31], 21)
        self.assertEqual(counts[39], 21)

    def test_frame_count_covers_the_drain(self):
        block = m.ElmvaleDpd()
        for i in range(16):
            block.write(m.REG_TAP0 + i, 511)
        table = [(0x7FF, -0x800)] * 64
        block.active = table
        block.write(m.REG_PRE_LEN, 0)
        block.write(m.REG_STS_CFG, 1)
        result = block.frame([], [0] * 128, m.AmplifierModel())
        self.assertEqual(result.clip_count, sum(result.clips[:result.busy_fall + 1]))
        self.assertEqual(sum(result.clips[result.busy_fall + 1:]), 0)
        self.assertGreater(result.clips[result.busy_fall - 1], 0)

    def test_underrun_count(self):
        block = m.ElmvaleDpd()
        for i in range(16):
            block.write(m.REG_TAP0 + i, 511)
        block.active = [(0x7FF, 0)] * 64
        block.write(m.REG_PRE_LEN, 0)
        block.write(m.REG_STS_CFG, 1)
        cut = 248 + 40
        result = block.frame([], [0] * 128, m.AmplifierModel(), cut)
        self.assertEqual(result.busy_fall, m.START_TO_CHIP + cut + 1)
        self.assertEqual(result.clip_count, sum(result.clips))
        self.assertGreater(result.clips[cut], 0)

    def test_shared_word_counts_in_the_first_frame(self):
        block = m.ElmvaleDpd()
        for i in range(16):
            block.write(m.REG_TAP0 + i, 511)
        block.active = [(0x7FF, 0)] * 64
        config = m.FrameConfig(pre_len=1, pre_code_pos=0x7FFFFFFF, sfd_cfg=0x5555)
        frames = [(config, [], [])] * 3
        chain = block.frames_back_to_back(frames, [0, 1])
        falls = chain["falls"]
        self.assertEqual(chain["starts"], [0, falls[0], falls[1] + 1])
        clips = chain["clips"]
        self.assertGreater(clips[falls[0]], 0)
        self.assertEqual(chain["counts"][0], sum(clips[:falls[0] + 1]))
        self.assertEqual(chain["counts"][1], sum(clips[falls[0] + 1:falls[1] + 1]))
        self.assertEqual(chain["counts"][2], sum(clips[falls[1] + 1:]))
        for address, data in config.register_writes():
            block.write(address, data)
        alone = block.frame([], [], m.AmplifierModel())
        self.assertEqual(chain["counts"][2], alone.clip_count)

    def test_count_after_reset(self):
        # modem_busy high in reset, low from the first edge after it
        counts = m.clip_timeline([0] * 20, [0] * 20, m.ClipCounter(busy=1))
        self.assertEqual(counts, [0] * 20)

    def test_count_ready_at_the_load(self):
        busy, clips = m.frame_timeline([0], [20], [1] * 40, 40)
        flags = m.ready_timeline(busy, clips)
        self.assertEqual(flags, [0] * 31 + [1] * 9)

    def test_count_ready_set_wins_over_clear(self):
        busy, clips = m.frame_timeline([0], [20], [0] * 40, 40)
        self.assertEqual(m.ready_timeline(busy, clips, {31})[31:], [1] * 9)
        self.assertEqual(m.ready_timeline(busy, clips, {32})[30:], [0, 1] + [0] * 8)
        self.assertEqual(m.ready_timeline(busy, clips, {30})[29:32], [0, 0, 1])

    def test_count_ready_after_reset(self):
        flags = m.ready_timeline([0] * 20, [0] * 20, counter=m.ClipCounter(busy=1))
        self.assertEqual(flags, [0] * 11 + [1] * 9)
        block = m.ElmvaleDpd()
        self.assertEqual(block.status, m.STATUS_COUNT_READY)
        block.write(m.REG_STATUS, m.STATUS_PASS_DONE)
        self.assertEqual(block.status, m.STATUS_COUNT_READY)
        block.write(m.REG_STATUS, 0xFFFFFFFF)
        self.assertEqual(block.status, 0)
        block.reset()
        self.assertEqual(block.status, m.STATUS_COUNT_READY)

    def test_count_ready_once_a_frame(self):
        # a clear at every edge leaves the flag set only at the loads
        block = m.ElmvaleDpd()
        config = m.FrameConfig(pre_len=1, pre_code_pos=0x7FFFFFFF, sfd_cfg=0x5555)
        chain = block.frames_back_to_back([(config, [], [])] * 3, [0, 1])
        falls = chain["falls"]
        edges = falls[-1] + m.CLIP_DRAIN_CYCLES + 4
        busy, clips = m.frame_timeline(chain["starts"], falls, chain["clips"], edges)
        flags = m.ready_timeline(busy, clips, set(range(edges)))
        loads = [edge for edge in range(edges) if flags[edge]]
        self.assertEqual(loads, [fall + m.CLIP_DRAIN_CYCLES + 1 for fall in falls])

    def test_frame_sets_count_ready(self):
        block = m.ElmvaleDpd()
        block.write(m.REG_STATUS, m.STATUS_COUNT_READY)
        block.write(m.REG_PRE_LEN, 1)
        result = block.frame([], [], m.AmplifierModel())
        self.assertEqual(result.clip_count, 0)
        self.assertEqual(block.status, m.STATUS_COUNT_READY)
        block.write(m.REG_STATUS, m.STATUS_COUNT_READY)
        block.write(m.REG_STS_CFG, 1)
        block.frame([], [0] * 128, m.AmplifierModel(), cut_cycle=31 + 248 + 5)
        self.assertEqual(block.status, m.STATUS_COUNT_READY)

    def test_longest_frame_fits(self):
        config = m.FrameConfig(pre_len=4095, sts_length=255, data_len=4095)
        self.assertEqual(config.cycles(), 1208153)
        self.assertLess(m.LANES * (config.cycles() + 3), m.CLIP_COUNT_MASK)


if __name__ == "__main__":
    unittest.main()
