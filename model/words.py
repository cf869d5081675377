"""Field layouts of the se_ words and of script entries."""

HEADER = 1
SLICE_START = 2
MB = 3
RESIDUAL = 4
LEVELS = 5
SLICE_END = 6

I_NXN = 0
I_PCM = 25

MAX_COEFF = (16, 15, 16, 4, 15, 64)
HEADER_MAX_BITS = 232


def field(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def kind(word):
    return field(word, 255, 252)


# builders

def header_word(bits, nbits, nal_start):
    if not 1 <= nbits <= HEADER_MAX_BITS:
        raise ValueError('header word carries 1 to 232 bits')
    word = HEADER << 252 | (1 if nal_start else 0) << 251 | nbits << 240
    return word | bits << (HEADER_MAX_BITS - nbits)


def header_words(bit_list):
    """Split a header bit list into HEADER words; the first starts the NAL unit."""
    words = []
    for start in range(0, len(bit_list), HEADER_MAX_BITS):
        chunk = bit_list[start:start + HEADER_MAX_BITS]
        value = 0
        for bit in chunk:
            value = (value << 1) | bit
        words.append(header_word(value, len(chunk), start == 0))
    return words


def slice_start_word(slice_qp, field_pic, transform_8x8_mode):
    return (SLICE_START << 252 | (1 if transform_8x8_mode else 0) << 7
            | (1 if field_pic else 0) << 6 | slice_qp)


def mb_word(mb_type, chroma_pred_mode=0, cbp=0, qp_delta=0, transform_8x8=0, intra_modes=()):
    word = (MB << 252 | transform_8x8 << 250 | mb_type << 245 | chroma_pred_mode << 243
            | cbp << 237 | (qp_delta & 0x7F) << 230)
    for index, (prev_flag, rem_mode) in enumerate(intra_modes):
        word |= (prev_flag << 3 | rem_mode) << (4 * index)
    return word


def residual_words(cat, block, coded_block_flag, sig, levels):
    """RESIDUAL word and its LEVELS words; levels in reverse scan order."""
    count = min(10, len(levels))
    word = (RESIDUAL << 252 | cat << 249 | block << 244 | coded_block_flag << 243
            | sig << 176 | count << 172)
    for index, level in enumerate(levels[:count]):
        word |= (level & 0xFFFF) << (16 * index)
    words = [word]
    rest = levels[count:]
    while rest:
        chunk, rest = rest[:15], rest[15:]
        word = LEVELS << 252 | len(chunk) << 248
        for index, level in enumerate(chunk):
            word |= (level & 0xFFFF) << (16 * index)
        words.append(word)
    return words


def slice_end_word():
    return SLICE_END << 252


# script entries

def se_entry(band, word):
    return band << 256 | word


def command_entry(opcode, value):
    return 1 << 259 | opcode << 256 | value


def ring_write(address, data):
    return command_entry(0, address << 32 | data)


def wait_frames(count):
    return command_entry(1, count)


def wait_cycles(cycles):
    return command_entry(2, cycles)


def ring_read(address, expected):
    return command_entry(3, address << 32 | expected)


def wait_idle():
    return command_entry(4, 0)
