"""Band engine: binarization and context selection (ITU-T H.264, clause 9.3)."""

from cabac import ArithmeticEncoder
from tables import CONTEXT_INIT_I, SIG_8X8_FIELD, SIG_8X8_FRAME, LAST_8X8
import words as w

# ctxIdxOffset plus ctxBlockCatOffset by ctxBlockCat (cat 5 has its own ranges)
CBF_BASE = (85, 89, 93, 97, 101)
SIG_FRAME = (105, 120, 134, 149, 152, 402)
SIG_FIELD = (277, 292, 306, 321, 324, 436)
LAST_FRAME = (166, 181, 195, 210, 213, 417)
LAST_FIELD = (338, 353, 367, 382, 385, 451)
ABS_LEVEL = (227, 237, 247, 257, 266, 426)


def luma4x4_position(block):
    return (block // 4 % 2) * 2 + block % 2, (block // 8) * 2 + block % 4 // 2


def luma4x4_index(x, y):
    return 8 * (y // 2) + 4 * (x // 2) + 2 * (y % 2) + x % 2


class MacroblockState:
    """What later macroblocks need to know about a coded macroblock."""

    def __init__(self, mb_type, transform_8x8, cbp_luma, cbp_chroma, chroma_pred_mode, qp_delta):
        self.mb_type = mb_type
        self.is_16x16 = mb_type != w.I_NXN
        self.transform_8x8 = transform_8x8
        self.cbp_luma = cbp_luma
        self.cbp_chroma = cbp_chroma
        self.chroma_pred_mode = chroma_pred_mode
        self.qp_delta = qp_delta
        self.cbf_luma_dc = 0
        self.cbf_luma = [0] * 16
        self.cbf_chroma_dc = [0, 0]
        self.cbf_chroma_ac = [[0] * 4, [0] * 4]


class SliceError(Exception):
    pass


class BandEngine:
    """Turns the words of one band into NAL units. A NAL unit is kept as its
    RBSP bit list until the slice ends."""

    def __init__(self, band):
        self.band = band
        self.bits = None
        self.nal_units = []
        self.bins = []
        self.encoder = None
        self.kind_errors = 0
        self.slice_count = 0
        self.pending = None
        self.context_table = CONTEXT_INIT_I

    # slice geometry from FRAME_SIZE
    def set_geometry(self, width, height, band_rows):
        self.width = width
        self.first_row = self.band * band_rows
        self.last_row = min((self.band + 1) * band_rows, height) - 1

    def word(self, data):
        kind = w.kind(data)
        if kind == w.HEADER:
            self.header(data)
        elif kind == w.SLICE_START:
            self.slice_start(data)
        elif kind == w.MB:
            self.macroblock(data)
        elif kind == w.RESIDUAL:
            self.residual(data)
        elif kind == w.LEVELS:
            self.levels(data)
        elif kind == w.SLICE_END:
            self.slice_end()
        else:
            self.kind_errors += 1

    def header(self, data):
        if w.field(data, 251, 251) or self.bits is None:
            self.bits = []
            self.nal_units.append(self.bits)
        nbits = w.field(data, 247, 240)
        value = w.field(data, 231, 232 - nbits)
        for shift in range(nbits - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def slice_start(self, data):
        self.slice_qp = w.field(data, 5, 0)
        self.field_pic = w.field(data, 6, 6)
        self.transform_8x8_mode = w.field(data, 7, 7)
        while len(self.bits) % 8:
            self.bits.append(1)
        self.frame = self.slice_count
        self.encoder = ArithmeticEncoder(self.slice_qp, self.bits, self.bins, self.context_table)
        self.mbs = {}
        self.mb_x = -1
        self.mb_y = self.first_row
        self.current = None
        self.previous = None
        self.pending = None

    def label(self, text):
        self.encoder.label = 'f%d mb%d,%d %s' % (self.frame, self.mb_x, self.mb_y, text)

    def slice_end(self):
        if (self.mb_x, self.mb_y) != (self.width - 1, self.last_row):
            raise SliceError('slice of band %d ends at macroblock %d,%d'
                             % (self.band, self.mb_x, self.mb_y))
        self.finish_block()
        self.label('end_of_slice_flag')
        self.encoder.terminate(1)
        while len(self.bits) % 8:
            self.bits.append(0)
        self.slice_count += 1
        self.encoder = None

    # neighbours in the same slice
    def left(self):
        return self.mbs.get((self.mb_x - 1, self.mb_y))

    def above(self):
        return self.mbs.get((self.mb_x, self.mb_y - 1))

    def macroblock(self, data):
        self.finish_block()
        mb_type = w.field(data, 249, 245)
        if mb_type > 24:
            self.kind_errors += 1
            return
        enc = self.encoder
        if self.current is not None:
            self.label('end_of_slice_flag')
            enc.terminate(0)
            self.previous = self.current
        self.mb_x += 1
        if self.mb_x == self.width:
            self.mb_x = 0
            self.mb_y += 1
        left, above = self.left(), self.above()

        # mb_type
        self.label('mb_type')
        inc = sum(1 for n in (left, above) if n is not None and n.is_16x16)
        if mb_type == w.I_NXN:
            enc.decision(3 + inc, 0)
        else:
            value = mb_type - 1
            pred, chroma, luma_ac = value % 4, value // 4 % 3, value // 12
            enc.decision(3 + inc, 1)
            enc.terminate(0)
            enc.decision(6, luma_ac)
            enc.decision(7, 1 if chroma else 0)
            if chroma:
                enc.decision(8, 1 if chroma == 2 else 0)
            enc.decision(9, pred >> 1)
            enc.decision(10, pred & 1)

        transform_8x8 = 0
        if mb_type == w.I_NXN:
            if self.transform_8x8_mode:
                transform_8x8 = w.field(data, 250, 250)
                self.label('transform_size_8x8_flag')
                inc = sum(1 for n in (left, above) if n is not None and n.transform_8x8)
                enc.decision(399 + inc, transform_8x8)
            self.label('intra_pred_mode')
            for block in range(4 if transform_8x8 else 16):
                prev_flag = w.field(data, 4 * block + 3, 4 * block + 3)
                enc.decision(68, prev_flag)
                if not prev_flag:
                    rem = w.field(data, 4 * block + 2, 4 * block)
                    for bit in range(3):
                        enc.decision(69, (rem >> bit) & 1)

        chroma_pred_mode = w.field(data, 244, 243)
        self.label('intra_chroma_pred_mode')
        inc = sum(1 for n in (left, above) if n is not None and n.chroma_pred_mode != 0)
        enc.decision(64 + inc, 1 if chroma_pred_mode else 0)
        if chroma_pred_mode:
            enc.decision(67, 1 if chroma_pred_mode > 1 else 0)
            if chroma_pred_mode > 1:
                enc.decision(67, 1 if chroma_pred_mode > 2 else 0)

        if mb_type == w.I_NXN:
            cbp = w.field(data, 242, 237)
            cbp_luma, cbp_chroma = cbp & 15, cbp >> 4
            if cbp_chroma > 2:
                raise SliceError('coded_block_pattern chroma above 2')
            self.coded_block_pattern(cbp_luma, cbp_chroma, left, above)
        else:
            value = mb_type - 1
            cbp_luma, cbp_chroma = 15 * (value // 12), value // 4 % 3

        qp_delta = 0
        if mb_type != w.I_NXN or cbp_luma or cbp_chroma:
            qp_delta = w.signed(w.field(data, 236, 230), 7)
            self.label('mb_qp_delta')
            prev = self.previous
            inc = 1 if prev is not None and prev.qp_delta != 0 else 0
            mapped = 2 * qp_delta - 1 if qp_delta > 0 else -2 * qp_delta
            for index in range(mapped + 1):
                ctx = 60 + inc if index == 0 else (62 if index == 1 else 63)
                enc.decision(ctx, 1 if index < mapped else 0)

        self.current = MacroblockState(mb_type, transform_8x8, cbp_luma, cbp_chroma,
                                       chroma_pred_mode, qp_delta)
        self.mbs[(self.mb_x, self.mb_y)] = self.current

    def coded_block_pattern(self, cbp_luma, cbp_chroma, left, above):
        enc = self.encoder
        self.label('coded_block_pattern')
        for b8 in range(4):
            if b8 % 2:
                cond_a = 0 if (cbp_luma >> (b8 - 1)) & 1 else 1
            else:
                cond_a = 0 if left is None or (left.cbp_luma >> (b8 + 1)) & 1 else 1
            if b8 >= 2:
                cond_b = 0 if (cbp_luma >> (b8 - 2)) & 1 else 1
            else:
                cond_b = 0 if above is None or (above.cbp_luma >> (b8 + 2)) & 1 else 1
            enc.decision(73 + cond_a + 2 * cond_b, (cbp_luma >> b8) & 1)
        cond_a = 1 if left is not None and left.cbp_chroma != 0 else 0
        cond_b = 1 if above is not None and above.cbp_chroma != 0 else 0
        enc.decision(77 + cond_a + 2 * cond_b, 1 if cbp_chroma else 0)
        if cbp_chroma:
            cond_a = 1 if left is not None and left.cbp_chroma == 2 else 0
            cond_b = 1 if above is not None and above.cbp_chroma == 2 else 0
            enc.decision(81 + cond_a + 2 * cond_b, 1 if cbp_chroma == 2 else 0)

    # coded_block_flag neighbours, clause 9.3.3.1.1.9
    def luma_block_flag(self, mb, block):
        if mb is None:
            return 1
        if not (mb.cbp_luma >> (block // 4)) & 1:
            return 0
        if mb.transform_8x8:
            return 1
        return mb.cbf_luma[block]

    def cbf_context(self, cat, block):
        cur, left, above = self.current, self.left(), self.above()
        if cat == 0:
            cond = [1 if n is None else (n.cbf_luma_dc if n.is_16x16 else 0) for n in (left, above)]
        elif cat in (1, 2):
            x, y = luma4x4_position(block)
            a = self.luma_block_flag(cur, luma4x4_index(x - 1, y)) if x else \
                self.luma_block_flag(left, luma4x4_index(3, y))
            b = self.luma_block_flag(cur, luma4x4_index(x, y - 1)) if y else \
                self.luma_block_flag(above, luma4x4_index(x, 3))
            cond = [a, b]
        elif cat == 3:
            cond = [1 if n is None else (n.cbf_chroma_dc[block] if n.cbp_chroma else 0)
                    for n in (left, above)]
        else:
            component, index = block // 4, block % 4
            x, y = index % 2, index // 2

            def chroma_flag(mb, blk):
                if mb is None:
                    return 1
                return mb.cbf_chroma_ac[component][blk] if mb.cbp_chroma == 2 else 0

            a = chroma_flag(cur, index - 1) if x else chroma_flag(left, index + 1)
            b = chroma_flag(cur, index - 2) if y else chroma_flag(above, index + 2)
            cond = [a, b]
        return CBF_BASE[cat] + cond[0] + 2 * cond[1]

    def residual(self, data):
        self.finish_block()
        cat = w.field(data, 251, 249)
        block = w.field(data, 248, 244)
        flag = 1 if cat == 5 else w.field(data, 243, 243)
        sig = w.field(data, 239, 176)
        count = w.field(data, 175, 172)
        levels = [w.signed(w.field(data, 16 * k + 15, 16 * k), 16) for k in range(count)]
        if cat > 5:
            raise SliceError('ctxBlockCat %d' % cat)
        if not flag:
            sig = 0
        self.pending = [cat, block, flag, sig, levels, bin(sig).count('1')]
        if len(levels) >= self.pending[5]:
            self.finish_block()

    def levels(self, data):
        if self.pending is None:
            raise SliceError('LEVELS word without a block')
        count = w.field(data, 251, 248)
        self.pending[4] += [w.signed(w.field(data, 16 * k + 15, 16 * k), 16) for k in range(count)]
        if len(self.pending[4]) >= self.pending[5]:
            self.finish_block()

    def finish_block(self):
        if self.pending is None:
            return
        cat, block, flag, sig, levels, total = self.pending
        self.pending = None
        if len(levels) != total:
            raise SliceError('block has %d levels for %d coefficients' % (len(levels), total))
        self.code_block(cat, block, flag, sig, levels)

    def code_block(self, cat, block, flag, sig, levels):
        enc, cur = self.encoder, self.current
        max_coeff = w.MAX_COEFF[cat]
        if sig >> max_coeff:
            raise SliceError('significance beyond the block')
        if flag and not sig:
            raise SliceError('coded block without coefficients')
        if cat != 5:
            self.label('coded_block_flag c%d b%d' % (cat, block))
            enc.decision(self.cbf_context(cat, block), flag)

        # flags for later neighbours
        if cat == 0:
            cur.cbf_luma_dc = flag
        elif cat in (1, 2):
            cur.cbf_luma[block] = flag
        elif cat == 3:
            cur.cbf_chroma_dc[block] = flag
        elif cat == 4:
            cur.cbf_chroma_ac[block // 4][block % 4] = flag
        else:
            for index in range(4):
                cur.cbf_luma[4 * block + index] = 1
        if not flag:
            return

        # significance map
        self.label('significance c%d b%d' % (cat, block))
        sig_base = (SIG_FIELD if self.field_pic else SIG_FRAME)[cat]
        last_base = (LAST_FIELD if self.field_pic else LAST_FRAME)[cat]
        last_pos = sig.bit_length() - 1
        for pos in range(max_coeff - 1):
            significant = (sig >> pos) & 1
            if cat == 5:
                sig_inc = (SIG_8X8_FIELD if self.field_pic else SIG_8X8_FRAME)[pos]
                last_inc = LAST_8X8[pos]
            elif cat == 3:
                sig_inc = last_inc = min(pos, 2)
            else:
                sig_inc = last_inc = pos
            enc.decision(sig_base + sig_inc, significant)
            if significant:
                enc.decision(last_base + last_inc, 1 if pos == last_pos else 0)
                if pos == last_pos:
                    break

        # levels, last coefficient first
        self.label('levels c%d b%d' % (cat, block))
        base = ABS_LEVEL[cat]
        equal_1 = greater_1 = 0
        for level in levels:
            if level == 0:
                raise SliceError('zero level')
            value = abs(level) - 1
            ctx0 = base + (0 if greater_1 else min(4, 1 + equal_1))
            ctx1 = base + 5 + min(4 - (1 if cat == 3 else 0), greater_1)
            prefix = min(value, 14)
            for index in range(prefix + 1 if prefix < 14 else 14):
                enc.decision(ctx0 if index == 0 else ctx1, 1 if index < prefix else 0)
            if value >= 14:
                self.exp_golomb(value - 14, 0)
            enc.bypass(1 if level < 0 else 0)
            if value == 0:
                equal_1 += 1
            else:
                greater_1 += 1

    def exp_golomb(self, value, k):
        enc = self.encoder
        while value >= (1 << k):
            enc.bypass(1)
            value -= 1 << k
            k += 1
        enc.bypass(0)
        while k > 0:
            k -= 1
            enc.bypass((value >> k) & 1)
