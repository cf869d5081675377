"""Complexity pass and rate controller, for the case in which no row of the
frame has been completed by the packers."""


def log2_eighths(x):
    """L(x) = 8k + f, k the position of the leading one and f the three bits
    below it. Bits below bit 0 count as zeros, so L(3) = 12."""
    if x < 1:
        raise ValueError('L(x) needs x >= 1')
    k = x.bit_length() - 1
    return 8 * k + (((x << 3) >> k) & 7)


def signed4(value):
    return value - 16 if value & 8 else value


class FrameAnalysis:
    def __init__(self, width, height, band_rows):
        self.width = width
        self.height = height
        self.band_rows = band_rows
        self.classes = {}
        self.row_estimate = [0] * height
        self.records = 0
        self.complete = False


class ComplexityPass:
    def __init__(self, registers):
        self.registers = registers
        self.frames = []
        self.order_errors = 0

    def record(self, data):
        regs = self.registers
        if not self.frames or self.frames[-1].complete:
            self.frames.append(FrameAnalysis(*regs.frame_size()))
        frame = self.frames[-1]
        expected_x = frame.records % frame.width
        expected_y = frame.records // frame.width
        activity = data & 0xFFFF
        est_bits = (data >> 16) & 0xFFFF
        if (data >> 32) & 0xFF != expected_x or (data >> 40) & 0xFF != expected_y:
            self.order_errors += 1
        frame.classes[(expected_x, expected_y)] = min(255, activity >> regs.act_shift())
        frame.row_estimate[expected_y] += est_bits
        frame.records += 1
        if frame.records == frame.width * frame.height:
            frame.complete = True


class RateController:
    """Answers in request order. With no completed row, E_done and bits_done
    are 0, every counted[b] is 0, so boost is 0 and qp_row is one value."""

    def __init__(self, registers, complexity):
        self.registers = registers
        self.complexity = complexity
        self.frame = 0
        self.answered = 0
        self.with_residual = 0
        self.without_residual = 0
        self.qp_row = {}
        self.uncovered = {}

    def request(self, data):
        regs = self.registers
        analysis = self.complexity.frames[self.frame]
        if not analysis.complete:
            raise RuntimeError('request before the frame was analysed')
        if self.answered == 0:
            self.frame_bytes = regs.read(0x0005)
            self.overhead = regs.read(0x0007)
            worst = regs.read(0x0008)
            self.worst_mb = worst & 0xFFFF
            self.worst_nores = worst >> 16
            self.total_mbs = analysis.width * analysis.height
        mb_x, mb_y = data & 0xFF, data >> 8
        band = mb_y // analysis.band_rows
        qp_ref, qp_min, qp_max, boost_value = regs.rc_qp()
        b_cap = 8 * self.frame_bytes - self.overhead

        # row quantizer at the row's first request
        if mb_x == 0:
            e_left = max(1, sum(analysis.row_estimate))
            b_left = max(1, b_cap)
            diff = log2_eighths(e_left) - log2_eighths(b_left)
            self.qp_row[mb_y] = qp_ref + (6 * diff + 4) // 8
        if mb_y not in self.qp_row:
            raise RuntimeError('request of row %d did not start at column 0' % mb_y)

        offset = regs.offset(analysis.classes[(mb_x, mb_y)] >> 4)
        qp = min(max(self.qp_row[mb_y] + offset, qp_min), qp_max)

        # frame size cap reserve
        unanswered = self.total_mbs - self.answered
        reserve = (self.worst_mb * self.with_residual
                   + self.worst_nores * (self.without_residual + unanswered - 1))
        no_residual = 0 if reserve + self.worst_mb <= b_cap else 1
        if no_residual:
            self.without_residual += 1
        else:
            self.with_residual += 1
        self.uncovered[band] = self.uncovered.get(band, 0) + 1
        if self.uncovered[band] > 255:
            raise RuntimeError('band %d holds more than 255 uncounted answers' % band)

        self.answered += 1
        if self.answered == self.total_mbs:
            self.frame += 1
            self.answered = self.with_residual = self.without_residual = 0
            self.qp_row = {}
            self.uncovered = {}
        return (qp & 0x3F) | no_residual << 6 | mb_x << 8
