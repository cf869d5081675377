"""Transaction-level model of anglesite_cabac."""

from engine import BandEngine
from nal import START_CODE, bits_to_bytes, emulation_prevention
from rate import ComplexityPass, RateController, signed4
from tables import CONTEXT_INIT_I
import words as w

# Engines and slice bands (2 to 5 are legal, the design has 3)
NUM_ENGINES = 3
ENGINE_RANGE = range(2, 6)
NODE_ID = 3
MAX_RUN = 8

# Release 1.2 adds CONTROL.SE_HOLD and STATUS.SE_BAND (interface, input hold
# and syntax element words). The default is the released design.
RELEASES = ('1.1', '1.2')

BLOCK_ID = 0x0000
ENGINES = 0x0001
FRAME_SIZE = 0x0004
FRAME_BYTES = 0x0005
RC_QP = 0x0006
RC_OVERHEAD = 0x0007
RC_WORST = 0x0008
ACT_SHIFT = 0x0009
OFFSET_LO = 0x000A
OFFSET_HI = 0x000B
CONTROL = 0x000C
STATUS = 0x0010
FRAMES = 0x0011
LAST_FRAME_BYTES = 0x0012
CTX_TABLE = 0x1000
ROW_BITS = 0x2000

OVERRUN = 1 << 0
SE_ORDER = 1 << 1
SE_RUN = 1 << 2
SE_KIND = 1 << 3
PA_ORDER = 1 << 4
SE_BAND = 1 << 5

SE_HOLD = 1 << 0

# address: (reset value, writable mask)
CONFIG = {
    FRAME_SIZE: (0x002D87F0, 0x00FFFFFF),
    FRAME_BYTES: (500000, 0xFFFFFFFF),
    RC_QP: (0x02330A1A, 0x0F3F3F3F),
    RC_OVERHEAD: (8192, 0xFFFFFFFF),
    RC_WORST: (0x005012D0, 0xFFFFFFFF),
    ACT_SHIFT: (4, 0x0000000F),
    OFFSET_LO: (0, 0xFFFFFFFF),
    OFFSET_HI: (0, 0xFFFFFFFF),
}


def context_table_word(index, table=CONTEXT_INIT_I):
    """CTX_TABLE word i: contexts 2i and 2i + 1, m then n, signed bytes."""
    value = 0
    for slot, ctx in enumerate((2 * index, 2 * index + 1)):
        m, n = table[ctx]
        value |= (m & 0xFF) << (16 * slot) | (n & 0xFF) << (16 * slot + 8)
    return value


class Registers:
    def __init__(self, release='1.1', engines=NUM_ENGINES):
        if release not in RELEASES:
            raise ValueError('release %s is not one of %s' % (release, ', '.join(RELEASES)))
        if engines not in ENGINE_RANGE:
            raise ValueError('%d engines, the interface allows %d to %d'
                             % (engines, ENGINE_RANGE[0], ENGINE_RANGE[-1]))
        self.release = release
        self.engine_count = engines
        self.values = {address: reset for address, (reset, _) in CONFIG.items()}
        self.control = SE_HOLD
        self.status = 0
        self.frames_coded = 0
        self.frames_analysed = 0
        self.last_frame_bytes = 0
        self.ctx_table = {}
        self.held = None

    def has_control(self):
        return self.release == '1.2'

    def known(self, address):
        return (address in (BLOCK_ID, ENGINES, STATUS, FRAMES, LAST_FRAME_BYTES)
                or (address == CONTROL and self.has_control())
                or address in CONFIG or CTX_TABLE <= address < CTX_TABLE + 230
                or ROW_BITS <= address < ROW_BITS + 135)

    def read(self, address):
        if address == BLOCK_ID:
            return 0x43414243
        if address == ENGINES:
            return self.engine_count | NODE_ID << 4
        if address in CONFIG:
            return self.values[address]
        if address == CONTROL and self.has_control():
            return self.control
        if address == STATUS:
            return self.status
        if address == FRAMES:
            return self.frames_coded & 0xFFFF | (self.frames_analysed & 0xFFFF) << 16
        if address == LAST_FRAME_BYTES:
            return self.last_frame_bytes
        if CTX_TABLE <= address < CTX_TABLE + 230:
            return self.ctx_table.get(address - CTX_TABLE, 0)
        return 0

    def write(self, address, data):
        if address in CONFIG:
            self.values[address] = data & CONFIG[address][1]
        elif address == CONTROL and self.has_control():
            self.control = data & SE_HOLD
        elif address == STATUS:
            self.status &= ~(data & (0x3F if self.has_control() else 0x1F))
        elif CTX_TABLE <= address < CTX_TABLE + 230:
            index = address - CTX_TABLE
            if index % 2 == 0:
                self.held = (index, data)
            elif self.held is not None and self.held[0] == index - 1:
                self.ctx_table[index - 1] = self.held[1]
                self.ctx_table[index] = data
                self.held = None

    def se_hold(self):
        return self.has_control() and bool(self.control & SE_HOLD)

    def frame_size(self):
        value = self.values[FRAME_SIZE]
        return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF

    def rc_qp(self):
        value = self.values[RC_QP]
        return value & 0x3F, (value >> 8) & 0x3F, (value >> 16) & 0x3F, (value >> 24) & 0xF

    def act_shift(self):
        return self.values[ACT_SHIFT] & 0xF

    def offset(self, index):
        word = self.values[OFFSET_LO if index < 8 else OFFSET_HI]
        return signed4((word >> (4 * (index % 8))) & 0xF)

    def context_table(self):
        """The (m, n) pairs as the engines hold them."""
        pairs = []
        for ctx in range(460):
            word = self.ctx_table.get(ctx // 2, 0) >> (16 * (ctx % 2))
            m, n = word & 0xFF, (word >> 8) & 0xFF
            pairs.append((m - 256 if m & 0x80 else m, n - 256 if n & 0x80 else n))
        return pairs


class Block:
    """The block after a core reset, with `engines` engines (NUM_ENGINES of
    the top). In release 1.2 SE_HOLD is then 1, so se_ words wait until a
    write of CONTROL clears it."""

    def __init__(self, release='1.1', engines=NUM_ENGINES):
        self.registers = Registers(release, engines)
        self.complexity = ComplexityPass(self.registers)
        self.rate = RateController(self.registers, self.complexity)
        self.engines = [BandEngine(band) for band in range(engines)]
        self.output = [bytearray() for _ in range(engines)]
        self.frame_ends = {}
        self.frames = []
        # interleave check on se_ (interface, STATUS.SE_RUN)
        self.run_band = 0
        self.run_length = 0
        self.slices_open_ended = set()
        self.held_words = []
        self.stray_words = 0

    # ring
    def ring_write(self, address, data):
        self.registers.write(address, data)
        if address == CONTROL and not self.registers.se_hold():
            waiting, self.held_words = self.held_words, []
            for band, word in waiting:
                self.se_word(band, word)

    def ring_read(self, address):
        return self.registers.read(address)

    # pa_
    def pa_record(self, data):
        before = self.complexity.order_errors
        self.complexity.record(data)
        if self.complexity.order_errors != before:
            self.registers.status |= PA_ORDER
        if self.complexity.frames[-1].complete:
            self.registers.frames_analysed += 1

    # qreq_ / qp_
    def quantizer_request(self, data):
        return self.rate.request(data)

    def bands_used(self):
        width, height, band_rows = self.registers.frame_size()
        return min(len(self.engines), -(-height // band_rows))

    # se_
    def run_check(self, band, data):
        """STATUS.SE_RUN as the interface gives it: a word counts towards its
        band's run while another band of the frame has not sent its SLICE_END,
        and the first word of another band after more than MAX_RUN counted
        words sets the flag. A run that has not ended sets nothing yet. The
        frame's bands are those that FRAME_SIZE gives; a band beyond them or
        beyond the engines never holds a run open."""
        active = set(range(self.bands_used()))
        ended = self.slices_open_ended
        others_open = any(other not in ended for other in active if other != band)
        if band != self.run_band:
            if self.run_length > MAX_RUN:
                self.registers.status |= SE_RUN
            self.run_length = 1 if others_open else 0
        elif others_open and self.run_length != MAX_RUN + 1:
            self.run_length += 1
        self.run_band = band
        if data >> 252 == w.SLICE_END and band in active:
            ended.add(band)
            if active <= ended:
                ended.clear()

    def se_word(self, band, data):
        """A word offered on se_. While SE_HOLD is 1 it waits, and the words
        are taken in order once software clears the bit."""
        if self.registers.se_hold():
            self.held_words.append((band, data))
            return
        self.run_check(band, data)
        if self.registers.has_control() and band >= self.bands_used():
            self.registers.status |= SE_BAND
            self.stray_words += 1
            return
        if band >= len(self.engines):
            return
        engine = self.engines[band]
        kind = data >> 252
        if kind == w.SLICE_START:
            width, height, band_rows = self.registers.frame_size()
            engine.set_geometry(width, height, band_rows)
            engine.context_table = self.registers.context_table()
        before = engine.kind_errors
        engine.word(data)
        if engine.kind_errors != before:
            self.registers.status |= SE_KIND
        if kind == w.SLICE_END:
            self.slice_ended(band)

    def slice_ended(self, band):
        engine = self.engines[band]
        frame = engine.slice_count - 1
        ended = self.frame_ends.setdefault(frame, set())
        ended.add(band)
        if len(ended) == self.bands_used():
            self.end_frame()

    def end_frame(self):
        """Pad the frame's last band to exactly FRAME_BYTES."""
        last_band = self.bands_used() - 1
        nal_bytes = {}
        total = 0
        inserted = 0
        for band in range(self.bands_used()):
            engine = self.engines[band]
            rbsps = [bits_to_bytes(bits) for bits in engine.nal_units]
            units = [START_CODE + emulation_prevention(rbsp) for rbsp in rbsps]
            inserted += sum(len(unit) - len(rbsp) - 4 for unit, rbsp in zip(units, rbsps))
            engine.nal_units = []
            engine.bits = None
            nal_bytes[band] = units
            total += sum(len(unit) for unit in units)
        padding = self.registers.read(FRAME_BYTES) - total
        words, zeros = (padding // 3, padding % 3) if padding >= 0 else (0, 0)
        if padding < 0:
            self.registers.status |= OVERRUN
        # The slice's last byte holds the stop bit, so each cabac_zero_word
        # leaves as 00 00 03 without running the whole unit through again.
        if words:
            last = nal_bytes[last_band][-1]
            padded = last + bytes([0, 0, 3]) * words
            nal_bytes[last_band][-1] = padded
        for band, units in nal_bytes.items():
            for unit in units:
                self.output[band] += unit
        self.output[last_band] += bytes(zeros)
        self.registers.last_frame_bytes = total
        self.registers.frames_coded += 1
        self.frames.append({'bytes': total, 'padding': padding, 'emulation': inserted,
                            'units': nal_bytes, 'trailing': zeros})
