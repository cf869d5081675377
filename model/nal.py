"""Bit writing, byte packing and emulation prevention of NAL units."""

START_CODE = bytes([0, 0, 0, 1])


class BitWriter:
    def __init__(self):
        self.bits = []

    def u(self, width, value):
        for shift in range(width - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def ue(self, value):
        code = value + 1
        width = code.bit_length()
        self.u(width - 1, 0)
        self.u(width, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def trailing_bits(self):
        self.bits.append(1)
        while len(self.bits) % 8:
            self.bits.append(0)

    def to_bytes(self):
        return bits_to_bytes(self.bits)


def bits_to_bytes(bits):
    if len(bits) % 8:
        raise ValueError('bit count %d is not byte aligned' % len(bits))
    data = bytearray()
    for start in range(0, len(bits), 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | bit
        data.append(value)
    return bytes(data)


def emulation_prevention(rbsp):
    """Insert 0x03 after every 00 00 that precedes a byte of 00 to 03, and
    after a final 00 (ITU-T H.264, clause 7.4.1)."""
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    if rbsp and rbsp[-1] == 0:
        out.append(3)
    return bytes(out)


def nal_unit(rbsp):
    return START_CODE + emulation_prevention(rbsp)
