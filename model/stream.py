"""Encoder side of the cases: parameter sets, slice headers and random but
legal macroblocks, written as se_ words."""

import words as w
from nal import BitWriter, nal_unit

NAL_IDR = 5
NAL_SLICE = 1


# parameter sets for High profile 4:2:0 8-bit
def sps_nal(width, height_units, frame_mbs_only):
    bits = BitWriter()
    bits.u(8, 0x67)
    bits.u(8, 100)
    bits.u(8, 0)
    bits.u(8, 40)
    bits.ue(0)
    bits.ue(1)
    bits.ue(0)
    bits.ue(0)
    bits.u(1, 0)
    bits.u(1, 0)
    bits.ue(0)
    bits.ue(2)
    bits.ue(1)
    bits.u(1, 0)
    bits.ue(width - 1)
    bits.ue(height_units - 1)
    bits.u(1, 1 if frame_mbs_only else 0)
    if not frame_mbs_only:
        bits.u(1, 0)
    bits.u(1, 1)
    bits.u(1, 0)
    bits.u(1, 0)
    bits.trailing_bits()
    return nal_unit(bits.to_bytes())


def pps_nal(pps_id, transform_8x8_mode):
    bits = BitWriter()
    bits.u(8, 0x68)
    bits.ue(pps_id)
    bits.ue(0)
    bits.u(1, 1)
    bits.u(1, 0)
    bits.ue(0)
    bits.ue(0)
    bits.ue(0)
    bits.u(1, 0)
    bits.u(2, 0)
    bits.se(0)
    bits.se(0)
    bits.se(0)
    bits.u(1, 1)
    bits.u(1, 0)
    bits.u(1, 0)
    bits.u(1, 1 if transform_8x8_mode else 0)
    bits.u(1, 0)
    bits.se(0)
    bits.trailing_bits()
    return nal_unit(bits.to_bytes())


def parameter_sets(width, height, field_pictures):
    """SPS and both PPS (0 without, 1 with transform_8x8_mode_flag). For
    field pictures `height` is the field height in macroblocks."""
    return sps_nal(width, height, not field_pictures) + pps_nal(0, 0) + pps_nal(1, 1)


def slice_header_bits(first_mb, slice_qp, idr, idr_pic_id, transform_8x8_mode,
                      field_parity=None, frame_mbs_only=True):
    """NAL unit header and I slice header; POC type 2, deblocking off."""
    bits = BitWriter()
    bits.u(1, 0)
    bits.u(2, 3)
    bits.u(5, NAL_IDR if idr else NAL_SLICE)
    bits.ue(first_mb)
    bits.ue(7)
    bits.ue(1 if transform_8x8_mode else 0)
    bits.u(4, 0)
    if not frame_mbs_only:
        bits.u(1, 0 if field_parity is None else 1)
        if field_parity is not None:
            bits.u(1, field_parity)
    if idr:
        bits.ue(idr_pic_id)
    if idr:
        bits.u(1, 0)
        bits.u(1, 0)
    else:
        bits.u(1, 0)
    bits.se(slice_qp - 26)
    bits.ue(1)
    return bits.bits


class Macroblock:
    def __init__(self):
        self.mb_type = w.I_NXN
        self.transform_8x8 = 0
        self.chroma_pred_mode = 0
        self.cbp = 0
        self.qp_delta = 0
        self.intra_modes = []
        self.blocks = []

    def words(self):
        result = [w.mb_word(self.mb_type, self.chroma_pred_mode, self.cbp, self.qp_delta,
                            self.transform_8x8, self.intra_modes)]
        for cat, block, flag, sig, levels in self.blocks:
            result += w.residual_words(cat, block, flag, sig, levels)
        return result


class Style:
    """Knobs of the random macroblock maker."""

    def __init__(self, **settings):
        self.p_16x16 = 0.3
        self.p_8x8 = 0.5
        self.p_no_residual = 0.05
        self.p_cbp_luma = 0.6
        self.p_chroma = (0.3, 0.3, 0.4)
        self.p_16x16_ac = 0.5
        self.p_cbf = 0.7
        self.density = 0.3
        self.p_one = 0.5
        self.p_big = 0.03
        self.big_max = 3000
        self.level_max = 14
        self.qp_deltas = (0, 0, 0, 1, -1, 2, -2, 5, -7)
        self.zero_runs = False
        self.p_negative = 0.5
        for name, value in settings.items():
            if not hasattr(self, name):
                raise AttributeError(name)
            setattr(self, name, value)


class MacroblockMaker:
    def __init__(self, rng, style):
        self.rng = rng
        self.style = style

    def level(self):
        rng, style = self.rng, self.style
        roll = rng.random()
        if roll < style.p_one:
            magnitude = 1
        elif roll < style.p_one + style.p_big:
            magnitude = rng.randint(15, style.big_max)
        else:
            magnitude = rng.randint(2, style.level_max)
        return -magnitude if rng.random() < style.p_negative else magnitude

    def significance(self, max_coeff):
        rng, style = self.rng, self.style
        if style.zero_runs:
            # a few nonzero positions with long zero runs between them
            count = rng.randint(1, 4)
            positions = rng.sample(range(max_coeff), count)
        else:
            positions = [pos for pos in range(max_coeff) if rng.random() < style.density]
            if not positions:
                positions = [rng.randrange(max_coeff)]
        sig = 0
        for pos in positions:
            sig |= 1 << pos
        return sig

    def block(self, cat, index, forced_flag=None):
        max_coeff = w.MAX_COEFF[cat]
        flag = 1 if cat == 5 else (forced_flag if forced_flag is not None
                                   else int(self.rng.random() < self.style.p_cbf))
        if not flag:
            return (cat, index, 0, 0, [])
        sig = self.significance(max_coeff)
        levels = [self.level() for _ in range(bin(sig).count('1'))]
        return (cat, index, 1, sig, levels)

    def intra_mode(self, top, left):
        rng = self.rng
        if top and left:
            if rng.random() < 0.4:
                return (1, 0)
            return (0, rng.randrange(8))
        # predicted mode is DC here; pick among the modes that need no missing edge
        if top:
            choices = [(1, 0), (0, 0), (0, 2), (0, 6)]
        elif left:
            choices = [(1, 0), (0, 1), (0, 7)]
        else:
            choices = [(1, 0)]
        return rng.choice(choices)

    def edge_mode(self, top, left, vertical, horizontal):
        """16x16 and chroma modes: DC, and others only where the edges exist."""
        modes = [2 if vertical == 0 else 0]
        if top:
            modes.append(vertical)
        if left:
            modes.append(horizontal)
        if top and left:
            modes.append(3)
        return self.rng.choice(modes)

    def make(self, top, left, transform_8x8_mode, no_residual=False):
        rng, style = self.rng, self.style
        mb = Macroblock()
        mb.chroma_pred_mode = self.edge_mode(top, left, 2, 1)
        if no_residual or rng.random() < style.p_no_residual:
            pred = self.edge_mode(top, left, 0, 1)
            mb.mb_type = 1 + pred
            mb.qp_delta = rng.choice(style.qp_deltas)
            mb.blocks.append((0, 0, 0, 0, []))
            return mb
        if rng.random() < style.p_16x16:
            pred = self.edge_mode(top, left, 0, 1)
            chroma = self.chroma_pattern()
            luma_ac = int(rng.random() < style.p_16x16_ac)
            mb.mb_type = 1 + pred + 4 * chroma + 12 * luma_ac
            mb.qp_delta = rng.choice(style.qp_deltas)
            mb.blocks.append(self.block(0, 0))
            if luma_ac:
                for index in range(16):
                    mb.blocks.append(self.block(1, index))
            self.chroma_blocks(mb, chroma)
            return mb
        mb.mb_type = w.I_NXN
        mb.transform_8x8 = int(transform_8x8_mode and rng.random() < style.p_8x8)
        if mb.transform_8x8:
            for b8 in range(4):
                mb.intra_modes.append(self.intra_mode(top or b8 >= 2, left or b8 % 2 == 1))
        else:
            for index in range(16):
                x, y = (index // 4 % 2) * 2 + index % 2, (index // 8) * 2 + index % 4 // 2
                mb.intra_modes.append(self.intra_mode(top or y > 0, left or x > 0))
        cbp_luma = sum(1 << b8 for b8 in range(4) if rng.random() < style.p_cbp_luma)
        chroma = self.chroma_pattern()
        mb.cbp = cbp_luma | chroma << 4
        if mb.cbp:
            mb.qp_delta = rng.choice(style.qp_deltas)
        for b8 in range(4):
            if not (cbp_luma >> b8) & 1:
                continue
            if mb.transform_8x8:
                mb.blocks.append(self.block(5, b8))
            else:
                for index in range(4 * b8, 4 * b8 + 4):
                    mb.blocks.append(self.block(2, index))
        self.chroma_blocks(mb, chroma)
        return mb

    def chroma_pattern(self):
        roll, total = self.rng.random(), 0.0
        for value, probability in enumerate(self.style.p_chroma):
            total += probability
            if roll < total:
                return value
        return 2

    def chroma_blocks(self, mb, chroma):
        if chroma:
            for component in range(2):
                mb.blocks.append(self.block(3, component))
        if chroma == 2:
            for index in range(8):
                mb.blocks.append(self.block(4, index))


class Picture:
    """One coded picture: a slice per band, each a list of se_ words."""

    def __init__(self, width, height, band_rows, slice_qps, transform_8x8_mode=0,
                 field_parity=None, frame_mbs_only=True, idr=True, idr_pic_id=0):
        self.width = width
        self.height = height
        self.band_rows = band_rows
        self.bands = -(-height // band_rows)
        self.slice_qps = slice_qps
        self.transform_8x8_mode = transform_8x8_mode
        self.field_parity = field_parity
        self.frame_mbs_only = frame_mbs_only
        self.idr = idr
        self.idr_pic_id = idr_pic_id
        self.macroblocks = {}

    def fill(self, maker, chooser=None):
        """chooser(x, y) may return a Macroblock or None to use the maker."""
        for y in range(self.height):
            first_row = (y // self.band_rows) * self.band_rows
            for x in range(self.width):
                mb = chooser(x, y, y > first_row, x > 0) if chooser else None
                if mb is None:
                    mb = maker.make(y > first_row, x > 0, self.transform_8x8_mode)
                self.macroblocks[(x, y)] = mb

    def band_words(self, band):
        first_row = band * self.band_rows
        last_row = min(first_row + self.band_rows, self.height) - 1
        qp = self.slice_qps[band % len(self.slice_qps)]
        header = slice_header_bits(first_row * self.width, qp, self.idr, self.idr_pic_id,
                                   self.transform_8x8_mode, self.field_parity,
                                   self.frame_mbs_only)
        result = w.header_words(header)
        result.append(w.slice_start_word(qp, self.field_parity is not None,
                                         self.transform_8x8_mode))
        for y in range(first_row, last_row + 1):
            for x in range(self.width):
                result += self.macroblocks[(x, y)].words()
        result.append(w.slice_end_word())
        return result
