"""Unit tests of the reference model. Run from model/: python3 -m unittest test_model"""

import unittest

import block as b
import words as w
from cabac import ArithmeticEncoder, init_context
from engine import BandEngine
from nal import BitWriter, emulation_prevention
from rate import log2_eighths


def bit_string(bits):
    return ''.join(str(bit) for bit in bits)


class ArithmeticCoderTest(unittest.TestCase):
    # Both sequences were worked by hand from clause 9.3.4 (RenormE, PutBit,
    # EncodeBypass, EncodeFlush), starting from range 510 and low 0.

    def encoder(self):
        out = []
        enc = ArithmeticEncoder(26, out)
        enc.state[100] = [0, 0]
        return enc, out

    def test_mps_then_terminate(self):
        # MPS at pStateIdx 0: rLPS 240, range 270. Flush shifts out 1000011,
        # then 01 (the last 1 is the stop bit).
        enc, out = self.encoder()
        enc.decision(100, 0)
        self.assertEqual((enc.range, enc.low), (270, 0))
        enc.terminate(1)
        self.assertEqual(bit_string(out), '100001101')

    def test_lps_bypass_terminate(self):
        # LPS at pStateIdx 0 flips valMPS, leaves low 28 with one outstanding
        # bit; bypass 1 takes low to 24 with two outstanding bits.
        enc, out = self.encoder()
        enc.decision(100, 1)
        self.assertEqual(enc.state[100], [0, 1])
        self.assertEqual((enc.range, enc.low, enc.outstanding), (480, 28, 1))
        enc.bypass(1)
        self.assertEqual((enc.low, enc.outstanding), (24, 2))
        enc.terminate(1)
        self.assertEqual(bit_string(out), '11111110111')

    def test_terminate_zero_keeps_low(self):
        enc, out = self.encoder()
        enc.terminate(0)
        self.assertEqual((enc.range, enc.low, out), (508, 0, []))


class ContextInitTest(unittest.TestCase):
    def test_values(self):
        self.assertEqual(init_context(0, 41, 30), (22, 0))
        self.assertEqual(init_context(20, -15, 26), (46, 0))
        # (-28 * 51) >> 4 rounds towards minus infinity: -90 + 127 = 37
        self.assertEqual(init_context(-28, 127, 51), (26, 0))
        self.assertEqual(init_context(-28, 127, 0), (62, 1))
        self.assertEqual(init_context(0, 64, 10), (0, 1))
        self.assertEqual(init_context(0, 63, 10), (0, 0))

    def test_table_register_pairing(self):
        regs = b.Registers()
        regs.write(b.CTX_TABLE + 4, 0x11223344)
        self.assertEqual(regs.read(b.CTX_TABLE + 4), 0)
        regs.write(b.CTX_TABLE + 5, 0x55667788)
        self.assertEqual(regs.read(b.CTX_TABLE + 4), 0x11223344)
        self.assertEqual(regs.read(b.CTX_TABLE + 5), 0x55667788)
        word = b.context_table_word(3)
        # contexts 6 and 7: (-28, 127) and (-23, 104)
        self.assertEqual(word, (0xE4 | 127 << 8 | 0xE9 << 16 | 104 << 24))


class EmulationPreventionTest(unittest.TestCase):
    def test_patterns(self):
        cases = [
            ([0, 0, 1], [0, 0, 3, 1]),
            ([0, 0, 2], [0, 0, 3, 2]),
            ([0, 0, 3], [0, 0, 3, 3]),
            ([0, 0, 4], [0, 0, 4]),
            ([0, 0, 0], [0, 0, 3, 0, 3]),
            ([0x80, 0, 0, 0, 0], [0x80, 0, 0, 3, 0, 0, 3]),
            ([0, 0, 5, 0, 0, 0, 1], [0, 0, 5, 0, 0, 3, 0, 1]),
            ([0x25, 0, 0, 3, 0, 0, 1], [0x25, 0, 0, 3, 3, 0, 0, 3, 1]),
        ]
        for rbsp, stream in cases:
            self.assertEqual(list(emulation_prevention(bytes(rbsp))), stream, rbsp)

    def test_zero_words_take_three_bytes(self):
        for count in range(6):
            rbsp = bytes([0x12, 0x80]) + bytes(2 * count)
            self.assertEqual(len(emulation_prevention(rbsp)), 2 + 3 * count)

    def test_exp_golomb(self):
        bits = BitWriter()
        for value in (0, 1, 2, 7):
            bits.ue(value)
        bits.se(-3)
        self.assertEqual(bit_string(bits.bits), '1' '010' '011' '0001000' '00111')


class LogTest(unittest.TestCase):
    def test_spec_values(self):
        self.assertEqual(log2_eighths(1), 0)
        self.assertEqual(log2_eighths(12), 28)

    def test_more_values(self):
        for x, value in ((2, 8), (3, 12), (8, 24), (15, 31), (16, 32), (255, 63), (256, 64),
                         (2000, 87), (8000, 103), (1 << 31, 248)):
            self.assertEqual(log2_eighths(x), value, x)


def one_band_block(width, height, frame_bytes):
    model = b.Block()
    model.ring_write(b.FRAME_SIZE, width | height << 8 | height << 16)
    model.ring_write(b.FRAME_BYTES, frame_bytes)
    for index in range(230):
        model.ring_write(b.CTX_TABLE + index, b.context_table_word(index))
    return model


def empty_slice(width, height, qp=30):
    header = w.header_words([0, 1, 1, 0, 0, 1, 0, 1, 1, 1, 1])
    result = header + [w.slice_start_word(qp, 0, 0)]
    for _ in range(width * height):
        result.append(w.mb_word(1, 0, 0, 0))
        result += w.residual_words(0, 0, 0, 0, [])
    return result + [w.slice_end_word()]


class PaddingTest(unittest.TestCase):
    def coded(self, pad):
        probe = one_band_block(2, 1, 0)
        for word in empty_slice(2, 1):
            probe.se_word(0, word)
        size = probe.registers.last_frame_bytes
        model = one_band_block(2, 1, size + pad)
        for word in empty_slice(2, 1):
            model.se_word(0, word)
        return size, bytes(model.output[0]), model

    def test_sizes(self):
        for pad in range(8):
            size, data, model = self.coded(pad)
            self.assertEqual(len(data), size + pad)
            tail = data[size:]
            self.assertEqual(tail, bytes([0, 0, 3]) * (pad // 3) + bytes(pad % 3), pad)
            self.assertNotEqual(data[size - 1], 0)
            self.assertEqual(model.registers.status & b.OVERRUN, 0)

    def test_four_short(self):
        size, data, model = self.coded(4)
        self.assertEqual(data[size:], bytes([0, 0, 3, 0]))

    def test_overrun(self):
        size, data, model = self.coded(-1)
        self.assertEqual(len(data), size)
        self.assertEqual(model.registers.status & b.OVERRUN, b.OVERRUN)
        model.ring_write(b.STATUS, b.OVERRUN)
        self.assertEqual(model.ring_read(b.STATUS), 0)

    def test_start_code_and_alignment(self):
        size, data, model = self.coded(0)
        self.assertEqual(data[:5], bytes([0, 0, 0, 1, 0x65]))
        # header 01100101 111 then five cabac_alignment_one_bit
        self.assertEqual(data[5], 0xFF)


class BinarizationTest(unittest.TestCase):
    def run_words(self, mb_words, transform_8x8_mode=0, field=0):
        engine = BandEngine(0)
        engine.set_geometry(1, 1, 1)
        engine.word(w.header_word(0x65, 8, 1))
        engine.word(w.slice_start_word(26, field, transform_8x8_mode))
        for word in mb_words:
            engine.word(word)
        engine.word(w.slice_end_word())
        return engine.bins

    def test_i16x16_mb_type(self):
        # I_16x16_0_2_0 is mb_type 9: 1 0 0 1 1 0 0 (Table 9-36)
        bins = self.run_words([w.mb_word(9, 0, 0, 0)] + w.residual_words(0, 0, 0, 0, [])
                              + w.residual_words(3, 0, 0, 0, []) + w.residual_words(3, 1, 0, 0, [])
                              + sum((w.residual_words(4, k, 0, 0, []) for k in range(8)), []))
        self.assertEqual([(v, c) for _, v, c, _ in bins[:7]],
                         [(1, 3), (0, 276), (0, 6), (1, 7), (1, 8), (0, 9), (0, 10)])
        # I_16x16_3_0_1 is mb_type 16: 1 0 1 0 1 1
        bins = self.run_words([w.mb_word(16, 0, 0, 0)] + w.residual_words(0, 0, 0, 0, [])
                              + sum((w.residual_words(1, k, 0, 0, []) for k in range(16)), []))
        self.assertEqual([(v, c) for _, v, c, _ in bins[:6]],
                         [(1, 3), (0, 276), (1, 6), (0, 7), (1, 9), (1, 10)])

    def test_qp_delta_and_level_suffix(self):
        mb = w.mb_word(1, 0, 0, -26)
        # level 20: prefix of 14 ones, EG0 suffix of 5 is 11010, then sign 1
        bins = self.run_words([mb] + w.residual_words(0, 0, 1, 1, [-20]))
        labels = [(kind, value, ctx) for kind, value, ctx, label in bins if 'mb_qp_delta' in label]
        self.assertEqual(len(labels), 53)
        self.assertEqual([c for _, _, c in labels[:4]], [60, 62, 63, 63])
        self.assertEqual([v for _, v, _ in labels], [1] * 52 + [0])
        levels = [(kind, value, ctx) for kind, value, ctx, label in bins if 'levels' in label]
        self.assertEqual([v for _, v, _ in levels[:14]], [1] * 14)
        self.assertEqual(levels[0][2], 227 + 1)
        self.assertEqual({c for _, _, c in levels[1:14]}, {227 + 5})
        self.assertEqual([(k, v) for k, v, _ in levels[14:]],
                         [('byp', 1), ('byp', 1), ('byp', 0), ('byp', 1), ('byp', 0),
                          ('byp', 1)])

    def test_field_8x8_contexts(self):
        modes = [(1, 0)] * 4
        mb = w.mb_word(0, 0, 0x01, 0, 1, modes)
        sig = 1 << 0 | 1 << 5 | 1 << 63
        bins = self.run_words([mb] + w.residual_words(5, 0, 1, sig, [1, -1, 2]),
                              transform_8x8_mode=1, field=1)
        significance = [(v, c) for _, v, c, label in bins if 'significance' in label]
        self.assertEqual(significance[:3], [(1, 436), (0, 451), (0, 437)])
        # position 5 uses SIG_8X8_FIELD[5] = 3 and LAST_8X8[5] = 1
        self.assertIn((1, 439), significance)
        self.assertIn((0, 452), significance)
        # positions 0 to 62 are coded, 63 is inferred; two last flags
        self.assertEqual(len(significance), 63 + 2)


class QuantizerTest(unittest.TestCase):
    def test_exact_case(self):
        # E_total 2000 gives L 87, B_cap 8000 gives L 103, so
        # qp_row = 26 + floor((6 * -16 + 4) / 8) = 14.
        model = b.Block()
        model.ring_write(b.FRAME_SIZE, 2 | 1 << 8 | 1 << 16)
        model.ring_write(b.FRAME_BYTES, 1000)
        model.ring_write(b.RC_OVERHEAD, 0)
        model.ring_write(b.OFFSET_LO, 0xF << 0 | 0x3 << 4)
        for x, activity in ((0, 5), (1, 16)):
            model.pa_record(activity | 1000 << 16 | x << 32)
        first = model.quantizer_request(0)
        second = model.quantizer_request(1)
        # classes 0 and 1 both take OFFSET[0] = -1
        self.assertEqual(first, 13)
        # 4816 x 1 + 4816 > 8000, so the second answer has no residual
        self.assertEqual(second, 13 | 1 << 6 | 1 << 8)

    def test_clip_and_class(self):
        model = b.Block()
        model.ring_write(b.FRAME_SIZE, 1 | 1 << 8 | 1 << 16)
        model.ring_write(b.FRAME_BYTES, 100)
        model.ring_write(b.RC_OVERHEAD, 0)
        model.ring_write(b.RC_QP, 2 << 24 | 16 << 16 | 15 << 8 | 26)
        model.ring_write(b.OFFSET_HI, 0x7 << 28)
        model.pa_record(0xFFFF | 3000 << 16)
        # L(3000) = 91 and L(800) = 76 give qp_row 37, class
        # min(255, 0xFFFF >> 4) = 255 adds OFFSET[15] = 7, clipped to 16.
        # 4816 bits exceed B_cap = 800, so no_residual is set.
        answer = model.quantizer_request(0)
        self.assertEqual(answer, 16 | 1 << 6)


class RunFlagTest(unittest.TestCase):
    # STATUS.SE_RUN (interface, interleave rule on se_): set by the word of
    # another band that ends a run of more than 8 counted words

    def block(self):
        model = b.Block()
        model.ring_write(b.FRAME_SIZE, 1 | 3 << 8 | 1 << 16)
        return model

    def words(self, model, band, count, data=None):
        for _ in range(count):
            model.run_check(band, data if data is not None else w.header_word(1, 1, 0))

    def test_eight_is_legal(self):
        model = self.block()
        self.words(model, 0, 8)
        self.words(model, 1, 1)
        self.assertEqual(model.registers.status & b.SE_RUN, 0)

    def test_nine_then_another_band(self):
        model = self.block()
        self.words(model, 0, 9)
        self.assertEqual(model.registers.status & b.SE_RUN, 0)
        self.words(model, 2, 1)
        self.assertEqual(model.registers.status & b.SE_RUN, b.SE_RUN)
        model.ring_write(b.STATUS, b.SE_RUN)
        self.assertEqual(model.ring_read(b.STATUS) & b.SE_RUN, 0)

    def test_run_not_ended_sets_nothing(self):
        model = self.block()
        self.words(model, 1, 20)
        self.assertEqual(model.registers.status & b.SE_RUN, 0)

    def test_band_finishing_alone(self):
        # bands 0 and 1 have ended the frame, so band 2's words count for no run
        model = self.block()
        self.words(model, 0, 1, w.slice_end_word())
        self.words(model, 1, 1, w.slice_end_word())
        self.words(model, 2, 12)
        self.words(model, 2, 1, w.slice_end_word())
        self.words(model, 0, 1)
        self.assertEqual(model.registers.status & b.SE_RUN, 0)

    def test_band_beyond_the_frame(self):
        # with FRAME_SIZE giving two bands, band 2 holds no run open
        model = b.Block()
        model.ring_write(b.FRAME_SIZE, 1 | 2 << 8 | 1 << 16)
        self.words(model, 1, 1, w.slice_end_word())
        self.words(model, 0, 12)
        self.words(model, 2, 1)
        self.assertEqual(model.registers.status & b.SE_RUN, 0)


class HoldTest(unittest.TestCase):
    # CONTROL.SE_HOLD (interface, input hold): 1 after a core reset in release
    # 1.2, and words offered while it is 1 wait until it is cleared

    def block(self):
        model = b.Block('1.2')
        model.ring_write(b.FRAME_SIZE, 2 | 1 << 8 | 1 << 16)
        return model

    def test_reset_value_and_read_back(self):
        model = b.Block('1.2')
        self.assertEqual(model.ring_read(b.CONTROL), 1)
        self.assertTrue(model.registers.known(b.CONTROL))
        model.ring_write(b.CONTROL, 0)
        self.assertEqual(model.ring_read(b.CONTROL), 0)
        model.ring_write(b.CONTROL, 0xFFFFFFFF)
        self.assertEqual(model.ring_read(b.CONTROL), 1)

    def test_release_1_1_has_no_control(self):
        model = one_band_block(2, 1, 0)
        self.assertFalse(model.registers.known(b.CONTROL))
        model.ring_write(b.CONTROL, 0)
        self.assertEqual(model.ring_read(b.CONTROL), 0)
        for word in empty_slice(2, 1):
            model.se_word(0, word)
        self.assertEqual(model.registers.frames_coded, 1)

    def test_words_wait_for_the_clear(self):
        model = self.block()
        for word in empty_slice(2, 1):
            model.se_word(0, word)
        self.assertEqual(len(model.held_words), len(empty_slice(2, 1)))
        self.assertEqual(model.engines[0].bins, [])
        self.assertEqual(model.output[0], bytearray())
        model.ring_write(b.CONTROL, 1)
        self.assertEqual(model.engines[0].bins, [])
        model.ring_write(b.CONTROL, 0)
        self.assertEqual(model.held_words, [])
        self.assertEqual(model.registers.frames_coded, 1)

    def test_held_slice_codes_with_the_table_written_under_the_hold(self):
        # mb_type of I_16x16 uses context 3 first: a table word written
        # under the hold must be the one the slice initialises from
        def coded(table_word):
            model = b.Block('1.2')
            model.ring_write(b.FRAME_SIZE, 2 | 1 << 8 | 1 << 16)
            model.ring_write(b.FRAME_BYTES, 0)
            for index in range(230):
                model.ring_write(b.CTX_TABLE + index, b.context_table_word(index))
            for word in empty_slice(2, 1):
                model.se_word(0, word)
            if table_word is not None:
                model.ring_write(b.CTX_TABLE + 0, b.context_table_word(0))
                model.ring_write(b.CTX_TABLE + 1, table_word)
            model.ring_write(b.CONTROL, 0)
            return bytes(model.output[0]), model.engines[0].context_table[3]
        standard, context = coded(None)
        self.assertEqual(context, (20, -15))
        changed, context = coded(40 << 16 | 100 << 24)
        self.assertEqual(context, (40, 100))
        self.assertNotEqual(standard, changed)


class StrayWordTest(unittest.TestCase):
    # Stray words (interface, syntax element words): in release 1.2 a word for
    # a band at or past the frame's band count is dropped and sets SE_BAND

    def two_bands(self, release):
        model = b.Block(release)
        model.ring_write(b.FRAME_SIZE, 2 | 2 << 8 | 1 << 16)
        model.ring_write(b.FRAME_BYTES, 0)
        for index in range(230):
            model.ring_write(b.CTX_TABLE + index, b.context_table_word(index))
        model.ring_write(b.CONTROL, 0)
        return model

    def frame(self, model, strays):
        slices = {band: empty_slice(2, 1) for band in range(2)}
        for index in range(len(slices[0])):
            for band in range(2):
                model.se_word(band, slices[band][index])
            if index == 2:
                for band, word in strays:
                    model.se_word(band, word)

    def test_dropped_and_flagged(self):
        plain = self.two_bands('1.2')
        self.frame(plain, [])
        model = self.two_bands('1.2')
        strays = [(2, word) for word in empty_slice(2, 1)[:4]]
        strays += [(band, w.mb_word(1, 0, 0, 0)) for band in range(3, 8)]
        self.frame(model, strays)
        self.assertEqual(model.registers.status & b.SE_BAND, b.SE_BAND)
        self.assertEqual(model.stray_words, len(strays))
        self.assertEqual(model.engines[2].bins, [])
        self.assertEqual(model.output[2], bytearray())
        self.assertEqual(model.output[:2], plain.output[:2])
        self.assertEqual(model.registers.last_frame_bytes, plain.registers.last_frame_bytes)
        self.assertEqual(model.registers.status & ~b.SE_BAND, plain.registers.status)

    def test_cleared_by_one_only(self):
        model = self.two_bands('1.2')
        model.se_word(5, w.header_word(1, 1, 0))
        model.ring_write(b.STATUS, 0)
        self.assertEqual(model.ring_read(b.STATUS), b.SE_BAND)
        model.ring_write(b.STATUS, b.SE_RUN | b.SE_KIND)
        self.assertEqual(model.ring_read(b.STATUS), b.SE_BAND)
        model.ring_write(b.STATUS, b.SE_BAND)
        self.assertEqual(model.ring_read(b.STATUS), 0)

    def test_known_band_is_no_stray(self):
        model = self.two_bands('1.2')
        model.se_word(1, w.header_word(1, 1, 0))
        self.assertEqual(model.registers.status, 0)
        self.assertEqual(model.stray_words, 0)

    def test_release_1_1_unchanged(self):
        # release 1.1 drops a word for band 3 or more without a flag, and
        # STATUS has no bit 5 to clear
        model = self.two_bands('1.1')
        model.se_word(4, w.header_word(1, 1, 0))
        self.assertEqual(model.registers.status, 0)
        model.registers.status = b.SE_BAND
        model.ring_write(b.STATUS, b.SE_BAND)
        self.assertEqual(model.registers.status, b.SE_BAND)

    def test_stray_word_ends_a_run(self):
        # a stray word counts as a word of a band of its own
        model = b.Block('1.2')
        model.ring_write(b.FRAME_SIZE, 1 | 3 << 8 | 1 << 16)
        model.ring_write(b.CONTROL, 0)
        for _ in range(9):
            model.run_check(0, w.header_word(1, 1, 0))
        model.se_word(6, w.header_word(1, 1, 0))
        self.assertEqual(model.registers.status, b.SE_RUN | b.SE_BAND)


class TwoEngineTest(unittest.TestCase):
    # The block at NUM_ENGINES 2: ENGINES reads 2, a frame has at most two
    # bands, and in release 1.2 a word for band 2 is stray

    def two_bands(self, release, engines):
        model = b.Block(release, engines)
        model.ring_write(b.FRAME_SIZE, 2 | 2 << 8 | 1 << 16)
        model.ring_write(b.FRAME_BYTES, 0)
        for index in range(230):
            model.ring_write(b.CTX_TABLE + index, b.context_table_word(index))
        model.ring_write(b.CONTROL, 0)
        return model

    def frame(self, model, strays=()):
        slices = {band: empty_slice(2, 1, 26 + 4 * band) for band in range(2)}
        for index in range(len(slices[0])):
            for band in range(2):
                model.se_word(band, slices[band][index])
            if index == 2:
                for band, word in strays:
                    model.se_word(band, word)

    def test_engines_register(self):
        self.assertEqual(b.Block().ring_read(b.ENGINES), 0x33)
        self.assertEqual(b.Block('1.2', 2).ring_read(b.ENGINES), 0x32)
        for engines in (1, 6):
            with self.assertRaises(ValueError):
                b.Block(engines=engines)

    def test_band_count(self):
        # three bands of one row in FRAME_SIZE give a band count of 2
        model = b.Block('1.2', 2)
        model.ring_write(b.FRAME_SIZE, 1 | 3 << 8 | 1 << 16)
        self.assertEqual(model.bands_used(), 2)
        model.ring_write(b.FRAME_SIZE, 1 | 3 << 8 | 3 << 16)
        self.assertEqual(model.bands_used(), 1)
        self.assertEqual(len(model.engines), 2)
        self.assertEqual(len(model.output), 2)

    def test_same_bytes_as_three_engines(self):
        two = self.two_bands('1.2', 2)
        three = self.two_bands('1.2', 3)
        self.frame(two)
        self.frame(three)
        self.assertEqual(two.registers.frames_coded, 1)
        self.assertEqual(two.output, three.output[:2])
        self.assertEqual(three.output[2], bytearray())
        self.assertEqual(two.registers.last_frame_bytes, three.registers.last_frame_bytes)

    def test_band_2_is_stray(self):
        plain = self.two_bands('1.2', 2)
        self.frame(plain)
        model = self.two_bands('1.2', 2)
        strays = [(2, word) for word in empty_slice(2, 1)[:4]] + [(7, w.slice_end_word())]
        self.frame(model, strays)
        self.assertEqual(model.registers.status, plain.registers.status | b.SE_BAND)
        self.assertEqual(plain.registers.status & b.SE_BAND, 0)
        self.assertEqual(model.stray_words, len(strays))
        self.assertEqual(model.output, plain.output)
        self.assertEqual(model.registers.frames_coded, 1)

    def test_release_1_1_drops_band_2(self):
        # no flag and no engine for band 2 in release 1.1
        model = self.two_bands('1.1', 2)
        for word in empty_slice(2, 1):
            model.se_word(2, word)
        self.assertEqual(model.registers.status, 0)
        self.assertEqual(model.stray_words, 0)
        self.assertTrue(all(engine.bins == [] for engine in model.engines))
        self.assertEqual(model.registers.frames_coded, 0)


if __name__ == '__main__':
    unittest.main()
