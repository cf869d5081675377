#!/usr/bin/env python3
"""Writes tests/cases/count_bound: frames whose last answers are given on
counts that hold a long run of pending bits, which the flush turns into zeros.

Every context starts at pStateIdx 62 (m = 0, n = 0 or 127), and each bin that
the content is free to choose keeps the coder's interval around the point that
the pending bits straddle, so every renormalization bit after the run starts
stays outstanding. Run from the repository root:
python3 model/gen_count_bound.py [--out DIR] [--search N]
"""

import argparse
import copy
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import block as b
import words as w
from engine import ABS_LEVEL, LAST_FRAME, SIG_FRAME, BandEngine
from nal import BitWriter
from tables import RANGE_TAB_LPS

COMMAND = 'python3 model/gen_count_bound.py'
SLICE_QP = 26
WORST_NORES = 80
RC_OVERHEAD = 152
HEADER_BYTES = 6
SPARE = 32
POINT = 512

SUMMARY = ('Count bound: three frames of one band, one macroblock wide and 11, 12 and 12 rows, '
           'each with a context table whose contexts start at pStateIdx 62 (m 0, n 0 or 127) and '
           'I_NxN macroblocks whose bins keep about 1,000 outstanding bits pending at the count that '
           'the last answer sees, resolved as zeros at the flush; RC_QP fixed at 26, RC_OVERHEAD 152 '
           '(a 6-byte header), WORST_MB 1.5 times the largest macroblock plus 16, WORST_NORES 80 and '
           'FRAME_BYTES the smallest size at which every answer has residual with the counts of '
           'release 1.2, the last one with at least 32 bits to spare. The words hold no expected '
           'bytes: the bench obeys every answer and checks each frame against FRAME_BYTES.')

# Height and seed of each frame, found by --search
FRAMES = ((11, 335), (12, 705), (12, 6183))


def header_bits(idr_pic_id):
    """NAL unit header and slice header padded by the alignment ones to six bytes."""
    bits = BitWriter()
    bits.u(8, 0x65)
    bits.ue(0)
    bits.ue(7)
    bits.ue(0)
    bits.u(4, 0)
    bits.ue(idr_pic_id)
    bits.u(2, 0)
    bits.se(SLICE_QP - 26)
    bits.ue(1)
    if len(bits.bits) > 8 * HEADER_BYTES:
        raise ValueError('slice header longer than %d bytes' % HEADER_BYTES)
    return bits.bits


def context_table(rng):
    """m = 0 everywhere; n picks the MPS at pStateIdx 62."""
    mps = [rng.random() < 0.5 for _ in range(460)]
    # I_NxN and mb_qp_delta 0 are fixed bins, so they are the MPS
    for ctx in (3, 4, 5, 60, 61):
        mps[ctx] = False
    mps[68] = True
    for ctx in list(range(64, 68)) + list(range(77, 85)):
        mps[ctx] = False
    # luma 4x4 blocks: mostly significant, rarely last, levels of 1
    for inc in range(15):
        mps[SIG_FRAME[2] + inc] = rng.random() < 0.75
        mps[LAST_FRAME[2] + inc] = False
    for inc in range(10):
        mps[ABS_LEVEL[2] + inc] = False
    return tuple((0, 127 if value else 0) for value in mps)


class Oracle:
    """Picks each free bin so that the point stays inside the interval."""

    def __init__(self, encoder, rng):
        self.enc = encoder
        self.rng = rng
        self.broken = 0

    def inside(self):
        return self.enc.low < POINT < self.enc.low + self.enc.range

    def free(self, ctx):
        enc = self.enc
        p_state, val_mps = enc.state[ctx]
        lps = RANGE_TAB_LPS[p_state][(enc.range >> 6) & 3]
        if self.inside():
            value = val_mps if POINT < enc.low + enc.range - lps else 1 - val_mps
        else:
            value = 1 - val_mps if self.rng.random() < 0.15 else val_mps
        enc.decision(ctx, value)
        return value

    def fixed(self, ctx, value):
        was = self.inside()
        self.enc.decision(ctx, value)
        if was and not self.inside():
            self.broken += 1

    def terminate(self):
        was = self.inside()
        self.enc.terminate(0)
        if was and not self.inside():
            self.broken += 1

    def bypass(self):
        enc = self.enc
        if self.inside():
            value = 1 if 2 * enc.low + enc.range < 2 * POINT else 0
        else:
            value = self.rng.randrange(2)
        enc.bypass(value)
        return value


def clone(encoder):
    result = copy.copy(encoder)
    result.state = [list(state) for state in encoder.state]
    result.out = list(encoder.out)
    result.bins = []
    return result


def macroblock(oracle, engine, first):
    """The MB word of an I_NxN macroblock, bin by bin on a copy of the coder,
    and the coder as it stands after the end flag of the macroblock before."""
    above = engine.mbs.get((0, engine.mb_y)) if not first else None
    ended = None
    if not first:
        oracle.terminate()
        ended = clone(oracle.enc)
    oracle.fixed(3, 0)
    modes = []
    for _ in range(16):
        flag = oracle.free(68)
        rem = 0
        if not flag:
            for bit in range(3):
                rem |= oracle.free(69) << bit
        modes.append((flag, rem))
    inc = 1 if above is not None and above.chroma_pred_mode != 0 else 0
    chroma_mode = oracle.free(64 + inc)
    if chroma_mode:
        chroma_mode += oracle.free(67)
        if chroma_mode == 2:
            chroma_mode += oracle.free(67)
    luma = 0
    for b8 in range(4):
        if b8 % 2:
            cond_a = 0 if (luma >> (b8 - 1)) & 1 else 1
        else:
            cond_a = 0
        if b8 >= 2:
            cond_b = 0 if (luma >> (b8 - 2)) & 1 else 1
        else:
            cond_b = 0 if above is None or (above.cbp_luma >> (b8 + 2)) & 1 else 1
        luma |= oracle.free(73 + cond_a + 2 * cond_b) << b8
    cond_b = 1 if above is not None and above.cbp_chroma != 0 else 0
    chroma = oracle.free(77 + 2 * cond_b)
    if chroma:
        cond_b = 1 if above is not None and above.cbp_chroma == 2 else 0
        chroma += oracle.free(81 + 2 * cond_b)
    if luma or chroma:
        oracle.fixed(60, 0)
    return w.mb_word(w.I_NXN, chroma_mode, luma | chroma << 4, 0, 0, modes), luma, chroma, ended


def residual_block(oracle, engine, cat, block):
    max_coeff = w.MAX_COEFF[cat]
    flag = oracle.free(engine.cbf_context(cat, block))
    if not flag:
        return w.residual_words(cat, block, 0, 0, [])
    sig = 0
    last_pos = max_coeff - 1
    for pos in range(max_coeff - 1):
        inc = min(pos, 2) if cat == 3 else pos
        if oracle.free(SIG_FRAME[cat] + inc):
            sig |= 1 << pos
            if oracle.free(LAST_FRAME[cat] + inc):
                last_pos = pos
                break
    if last_pos == max_coeff - 1:
        sig |= 1 << last_pos
    levels = []
    base = ABS_LEVEL[cat]
    equal_1 = greater_1 = 0
    for _ in range(bin(sig).count('1')):
        ctx0 = base + (0 if greater_1 else min(4, 1 + equal_1))
        ctx1 = base + 5 + min(4 - (1 if cat == 3 else 0), greater_1)
        value = 0
        while value < 14 and oracle.free(ctx0 if value == 0 else ctx1):
            value += 1
        if value == 14:
            k = 0
            suffix = 0
            while oracle.bypass():
                suffix += 1 << k
                k += 1
                if k > 13:
                    raise OverflowError('level beyond 16 bits')
            for shift in range(k - 1, -1, -1):
                suffix += oracle.bypass() << shift
            value += suffix
        negative = oracle.bypass()
        levels.append(-(value + 1) if negative else value + 1)
        if value == 0:
            equal_1 += 1
        else:
            greater_1 += 1
    return w.residual_words(cat, block, 1, sig, levels)


def count_bits(encoder):
    """The count as the packer reports it: bytes after emulation prevention up
    to the held byte, the held byte and its 0xFF run at 8 bits, the partial
    byte, and 26."""
    pending = [0] + [1] * (encoder.outstanding - 1) if encoder.outstanding else []
    bits = encoder.out + pending
    whole = len(bits) // 8
    data = [int(''.join(map(str, bits[8 * i:8 * i + 8])), 2) for i in range(whole)]
    held = whole - 1
    while held > 0 and data[held] == 0xFF:
        held -= 1
    escaped = 0
    zeros = 0
    for byte in data[:held]:
        if zeros >= 2 and byte <= 3:
            escaped += 1
            zeros = 0
        escaped += 1
        zeros = zeros + 1 if byte == 0 else 0
    return 8 * (4 + escaped) + 8 * (whole - held) + len(bits) % 8 + 26


class Frame:
    def __init__(self, height, seed):
        self.height = height
        self.seed = seed
        rng = random.Random(seed)
        self.table = context_table(rng)
        self.header = header_bits(200 + seed % 5)
        engine = BandEngine(0)
        engine.set_geometry(1, height, height)
        engine.context_table = self.table
        self.words = []
        for word in w.header_words(self.header):
            self.words.append(word)
            engine.word(word)
        self.words.append(w.slice_start_word(SLICE_QP, 0, 0))
        engine.word(self.words[-1])
        self.mb_words = []
        self.counts = []
        self.pending = []
        self.broken = []
        sizes = []
        for mb in range(height):
            oracle = Oracle(clone(engine.encoder), rng)
            start = len(engine.encoder.out) + engine.encoder.outstanding
            word, luma, chroma, ended = macroblock(oracle, engine, mb == 0)
            mb_words = [word]
            engine.word(word)
            if ended is not None:
                self.counts.append(count_bits(ended))
                self.pending.append(ended.outstanding)
            for b8 in range(4):
                if (luma >> b8) & 1:
                    for b4 in range(4):
                        mb_words += self.block(engine, oracle, 2, 4 * b8 + b4)
            if chroma:
                for icbcr in range(2):
                    mb_words += self.block(engine, oracle, 3, icbcr)
            if chroma == 2:
                for icbcr in range(2):
                    for b4 in range(4):
                        mb_words += self.block(engine, oracle, 4, 4 * icbcr + b4)
            self.check_same(engine, oracle)
            self.mb_words.append(mb_words)
            self.broken.append(oracle.broken)
            sizes.append(len(engine.encoder.out) + engine.encoder.outstanding - start)
        self.largest = max(sizes)
        self.sizes = sizes
        self.words_end = w.slice_end_word()
        self.engine = engine

    def block(self, engine, oracle, cat, block):
        words = residual_block(oracle, engine, cat, block)
        for word in words:
            engine.word(word)
        engine.finish_block()
        return words

    def check_same(self, engine, oracle):
        a, c = engine.encoder, oracle.enc
        if (a.low, a.range, a.outstanding, len(a.out)) != (c.low, c.range, c.outstanding, len(c.out)):
            raise AssertionError('oracle and engine disagree')


def coded_total(frame, frame_bytes, worst_mb):
    model = b.Block('1.2')
    model.ring_write(b.FRAME_SIZE, 1 | frame.height << 8 | frame.height << 16)
    model.ring_write(b.FRAME_BYTES, frame_bytes)
    for index in range(230):
        model.ring_write(b.CTX_TABLE + index, b.context_table_word(index, frame.table))
    model.ring_write(b.CONTROL, 0)
    for word in frame.words:
        model.se_word(0, word)
    for words in frame.mb_words:
        for word in words:
            model.se_word(0, word)
    model.se_word(0, frame.words_end)
    return model.frames[-1]['bytes']


def registers(frame):
    """WORST_MB, B_cap and FRAME_BYTES as the plan derives them, from the
    counts that the requests see: request n goes once the words of macroblock
    n - 1 are coded, so it sees the count after n - 1 macroblocks."""
    height = frame.height
    worst_mb = (3 * frame.largest + 1) // 2 + 16
    last = frame.counts[height - 3] + 2 * worst_mb + SPARE
    frame_bytes = -(-(last + RC_OVERHEAD) // 8)
    b_cap = 8 * frame_bytes - RC_OVERHEAD
    need = []
    for n in range(height):
        counted, covered = (frame.counts[n - 2], n - 1) if n >= 2 else (0, 0)
        need.append(counted + worst_mb * (n - covered) + WORST_NORES * (height - n - 1) + worst_mb)
    return worst_mb, frame_bytes, b_cap, need


def evaluate(height, seed):
    frame = Frame(height, seed)
    worst_mb, frame_bytes, b_cap, need = registers(frame)
    total = coded_total(frame, frame_bytes, worst_mb)
    return frame, worst_mb, frame_bytes, b_cap, need, total


def search(count):
    for seed in range(count):
        for height in (11, 12):
            try:
                frame, worst_mb, frame_bytes, b_cap, need, total = evaluate(height, seed)
            except (OverflowError, ValueError):
                continue
            if max(need) > b_cap or total <= frame_bytes:
                continue
            print('height %d seed %d: %d bytes, FRAME_BYTES %d, WORST_MB %d, pending %s, sizes %s'
                  % (height, seed, total, frame_bytes, worst_mb, frame.pending, frame.sizes))


def write_case(out):
    script = []
    lines = []
    script.append(w.ring_write(b.RC_QP, SLICE_QP | SLICE_QP << 8 | SLICE_QP << 16))
    script.append(w.ring_write(b.RC_OVERHEAD, RC_OVERHEAD))
    tables = []
    for height, seed in FRAMES:
        frame, worst_mb, frame_bytes, b_cap, need, total = evaluate(height, seed)
        if max(need) > b_cap or total <= frame_bytes:
            raise AssertionError('frame of seed %d no longer shows the fault' % seed)
        tables.append(frame.table)
        script.append(w.ring_write(b.FRAME_SIZE, 1 | height << 8 | height << 16))
        script.append(w.ring_write(b.FRAME_BYTES, frame_bytes))
        script.append(w.ring_write(b.RC_WORST, worst_mb | WORST_NORES << 16))
        for index in range(230):
            script.append(w.ring_write(b.CTX_TABLE + index, b.context_table_word(index, frame.table)))
        script += [w.se_entry(0, word) for word in frame.words]
        for words in frame.mb_words:
            script += [w.se_entry(0, word) for word in words]
        script.append(w.se_entry(0, frame.words_end))
        lines.append('%d macroblocks, WORST_MB %d, FRAME_BYTES %d, the model codes %d bytes'
                     % (height, worst_mb, frame_bytes, total))
    os.makedirs(out, exist_ok=True)
    banner = '// generated by %s, do not edit' % COMMAND
    with open(os.path.join(out, 'script.hex'), 'w') as handle:
        handle.write(banner + '\n')
        for entry in script:
            handle.write('%065x\n' % entry)
    counts = [len(script), 0, 0, 0, len(FRAMES), 0, 0, 1] + [0] * 8
    with open(os.path.join(out, 'counts.hex'), 'w') as handle:
        handle.write(banner + '\n')
        for value in counts:
            handle.write('%08x\n' % value)
    for line in lines:
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases', 'count_bound'))
    parser.add_argument('--search', type=int, default=0, help='try this many seeds and list the frames that overrun')
    args = parser.parse_args()
    if args.search:
        search(args.search)
    else:
        write_case(args.out)


if __name__ == '__main__':
    main()
