#!/usr/bin/env python3
"""Writes the test cases of tests/cases from the reference model."""

import argparse
import os
import random
import sys
import textwrap
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block as b
import words as w
from engine import BandEngine
from rate import log2_eighths
from stream import MacroblockMaker, Picture, Style, parameter_sets
from tables import CONTEXT_INIT_I

import gen_count_bound

COMMAND = 'python3 model/gen_cases.py'
MAX_RUN = 8
CASES = ('workload', 'ctx_repeat', 'padding', 'quantizer', 'se_run')
# Cases of release 1.2 (ECO 1), each in a folder with a README of its own
ECO_CASES = ('se_band', 'hold_load', 'hold_next', 'hold_reset')
# Cases of ECO 2 whose builders stand in files of their own
ECO2_CASES = ('count_bound',)


NUMBERS = {1: 'one', 2: 'two', 3: 'three', 4: 'four', 5: 'five'}
ORDINALS = {2: 'second', 3: 'third', 4: 'fourth', 5: 'fifth'}


def command(engines):
    return COMMAND if engines == b.NUM_ENGINES else '%s --engines %d' % (COMMAND, engines)


def frame_size(width, height, band_rows):
    return width | height << 8 | band_rows << 16


def count_text(count, noun):
    return '%s %s%s' % (NUMBERS[count], noun, '' if count == 1 else 's')


def bands_text(height, band_rows):
    """'three bands of two rows', or 'two bands of five and four rows'."""
    bands = -(-height // band_rows)
    last = height - (bands - 1) * band_rows
    if last == band_rows:
        return '%s of %s' % (count_text(bands, 'band'), count_text(band_rows, 'row'))
    return '%s of %s and %s rows' % (count_text(bands, 'band'), NUMBERS[band_rows], NUMBERS[last])


def band_list(bands, noun='band'):
    """'band 1', 'bands 1 and 2', 'bands 1, 2 and 3'."""
    names = [str(band) for band in bands]
    if len(names) == 1:
        return '%s %s' % (noun, names[0])
    return '%ss %s and %s' % (noun, ', '.join(names[:-1]), names[-1])


def pa_record(x, y, activity, est_bits):
    return activity | est_bits << 16 | x << 32 | y << 40


def word_bins(picture, band):
    """Bins that each word of a band's slice releases, from a scratch engine."""
    engine = BandEngine(band)
    engine.set_geometry(picture.width, picture.height, picture.band_rows)
    counts = []
    for word in picture.band_words(band):
        before = len(engine.bins)
        engine.word(word)
        counts.append(len(engine.bins) - before)
    return counts


def coded_bytes(pictures, config, engines):
    """T of each picture, from a scratch model."""
    model = b.Block(engines=engines)
    for address, data in config:
        model.ring_write(address, data)
    for index in range(230):
        model.ring_write(b.CTX_TABLE + index, b.context_table_word(index))
    model.ring_write(b.FRAME_BYTES, 0)
    sizes = []
    for picture in pictures:
        for band in range(picture.bands):
            for word in picture.band_words(band):
                model.se_word(band, word)
        sizes.append(model.frames[-1]['bytes'])
    return sizes


def coded_sizes(pictures, config, tables, engines):
    """T of each picture when picture k is coded with tables[k]."""
    model = b.Block(engines=engines)
    for address, data in config:
        model.ring_write(address, data)
    model.ring_write(b.FRAME_BYTES, 0)
    sizes = []
    for picture, table in zip(pictures, tables):
        for index in range(230):
            model.ring_write(b.CTX_TABLE + index, b.context_table_word(index, table))
        for band in range(picture.bands):
            for word in picture.band_words(band):
                model.se_word(band, word)
        sizes.append(model.frames[-1]['bytes'])
    return sizes


def coded_units(picture, config, table, engines):
    """The NAL units of one picture coded alone with a table."""
    model = b.Block(engines=engines)
    for address, data in config:
        model.ring_write(address, data)
    for index in range(230):
        model.ring_write(b.CTX_TABLE + index, b.context_table_word(index, table))
    model.ring_write(b.FRAME_BYTES, 0)
    for band in range(picture.bands):
        for word in picture.band_words(band):
            model.se_word(band, word)
    return model.frames[-1]['units']


# Contexts that the coded pictures use most: mb_type, coded_block_pattern,
# mb_qp_delta, prediction modes, coded_block_flag, significance, last and
# levels of 4x4 and 8x8 blocks, frame and field
BUSY_CONTEXTS = (list(range(3, 11)) + list(range(60, 105)) + list(range(105, 276))
                 + list(range(277, 399)) + list(range(402, 460)))


def changed_table(rng, table, count):
    """A copy of a table with `count` of its SRAM words (four contexts, two
    CTX_TABLE addresses) given new random (m, n) values. Returns the table and
    the CTX_TABLE indices to write, even before odd."""
    result = list(table)
    words = rng.sample(sorted({ctx // 4 for ctx in BUSY_CONTEXTS}), count)
    for word in words:
        for ctx in range(4 * word, 4 * word + 4):
            result[ctx] = (rng.randint(-40, 40), rng.randint(-10, 127))
    return tuple(result), [index for word in sorted(words) for index in (2 * word, 2 * word + 1)]


class Case:
    def __init__(self, name, summary, engines, release='1.1'):
        self.name = name
        self.summary = summary
        self.engines = engines
        self.model = b.Block(release, engines)
        self.script = []
        self.pa = []
        self.qreq = []
        self.qp = []
        self.check_answers = False
        self.peak_index = 0
        self.peak_frame = 1 << 30
        self.pictures = []
        self.last_band = None
        self.notes = []
        self.planned_runs = 0

    # ring
    def write(self, address, data):
        self.script.append(w.ring_write(address, data))
        self.model.ring_write(address, data)

    def read(self, address):
        self.script.append(w.ring_read(address, self.model.ring_read(address)))

    def wait_frames(self, count):
        self.script.append(w.wait_frames(count))

    def wait_cycles(self, cycles):
        self.script.append(w.wait_cycles(cycles))

    def wait_idle(self):
        """Step 2 of a table load: STATUS read until no engine is busy."""
        if not self.model.registers.se_hold():
            raise AssertionError('%s: the table load reads the busy bits while SE_HOLD is 0'
                                 % self.name)
        self.script.append(w.wait_idle())

    def configure(self, config, table=CONTEXT_INIT_I):
        """Reads of the reset values, the configuration and the whole context
        table. In release 1.2 the table goes in under SE_HOLD, which the core
        reset has set, and the bit is cleared last."""
        holds = self.model.registers.has_control()
        reads = (b.BLOCK_ID, b.ENGINES, b.FRAME_SIZE, b.RC_QP, b.STATUS)
        for address in reads + ((b.CONTROL,) if holds else ()):
            self.read(address)
        for address, data in config:
            self.write(address, data)
        if holds:
            self.wait_idle()
        for index in range(230):
            self.write(b.CTX_TABLE + index, b.context_table_word(index, table))
        for index in (0, 1, 30, 137, 229):
            self.read(b.CTX_TABLE + index)
        if holds:
            self.write(b.CONTROL, 0)

    def table_words(self, table, indices):
        """CTX_TABLE writes of some table words, even address first, after
        which the model must hold the whole table."""
        for index in indices:
            self.write(b.CTX_TABLE + index, b.context_table_word(index, table))
        if self.model.registers.context_table() != list(table):
            raise AssertionError('%s: the table writes leave another table in the model'
                                 % self.name)

    # qreq_
    def request(self, x, y):
        data = x | y << 8
        self.qreq.append(data)
        self.qp.append(self.model.quantizer_request(data))

    # se_
    def word(self, band, data):
        self.script.append(w.se_entry(band, data))
        self.model.se_word(band, data)

    def picture(self, picture, weights=None):
        """Send a picture's slices interleaved by band. Each run is at most 8
        words and goes to the band that has been sent the fewest bins."""
        self.pictures.append(picture)
        queues = {band: list(zip(picture.band_words(band), word_bins(picture, band)))
                  for band in range(picture.bands)}
        sent = {band: 0.0 for band in queues}
        weights = weights or {}
        last = self.last_band
        while any(queues.values()):
            ready = [band for band in queues if queues[band]]
            choices = [band for band in ready if band != last] or ready
            band = min(choices, key=lambda k: (sent[k] / weights.get(k, 1.0), k))
            run = 0
            while queues[band] and run < MAX_RUN:
                data, bins = queues[band].pop(0)
                self.word(band, data)
                sent[band] += bins
                run += 1
                if len(choices) > 1 and sent[band] / weights.get(band, 1.0) > \
                        min(sent[k] / weights.get(k, 1.0) for k in choices if k != band) + 64:
                    break
            last = band
        self.last_band = last

    def check_interleave(self):
        """Both interleave rules over the script: runs of at most 8 words while
        another band still has words of the same frame, and no word of a
        band's next slice before every band has ended the frame. A stray word
        (release 1.2: a band at or past the frame's band count) counts as a
        word of a band of its own and has no slice."""
        bands = self.model.bands_used() if self.model.registers.has_control() else 8
        entries = [(entry >> 256 & 7, entry & ((1 << 256) - 1)) for entry in self.script
                   if not entry >> 259]
        slices = {}
        remaining = {}
        for band, data in entries:
            if band >= bands:
                continue
            frame = slices.get(band, 0)
            remaining[(band, frame)] = remaining.get((band, frame), 0) + 1
            if w.kind(data) == w.SLICE_END:
                slices[band] = frame + 1
        slices = {band: 0 for band in slices}
        run_band, run = None, 0
        long_runs = 0
        for band, data in entries:
            run = run + 1 if band == run_band else 1
            run_band = band
            if band >= bands:
                others = any(remaining.get((other, slices[other]), 0) for other in slices)
                if run == MAX_RUN + 1 and others:
                    long_runs += 1
                continue
            frame = slices[band]
            if any(slices[other] < frame for other in slices):
                raise AssertionError('band %d starts frame %d early' % (band, frame))
            others = any(remaining.get((other, frame), 0) for other in slices if other != band)
            if run == MAX_RUN + 1 and others:
                long_runs += 1
            remaining[(band, frame)] -= 1
            if w.kind(data) == w.SLICE_END:
                slices[band] = frame + 1
        if long_runs != self.planned_runs:
            raise AssertionError('%d runs of more than %d words, %d planned'
                                 % (long_runs, MAX_RUN, self.planned_runs))

    # output
    def counts(self):
        engines = self.model.engines
        band_bins = [len(engine.bins) for engine in engines]
        used = self.model.bands_used()
        values = [len(self.script), len(self.pa), len(self.qreq),
                  len(self.qp) if self.check_answers else 0,
                  self.model.registers.frames_coded, sum(band_bins), max(band_bins), used]
        values += [len(self.model.output[band]) if band < self.engines else 0 for band in range(5)]
        first_part = [sum(1 for entry in engine.bins if self.frame_of(entry) < self.peak_frame)
                      for engine in engines]
        peak_bins = sum(band_bins) - sum(first_part)
        values += [max(first_part), peak_bins, self.peak_index]
        return values

    @staticmethod
    def frame_of(entry):
        return int(entry[3].split()[0][1:])

    def write_files(self, directory, bins_directory=None):
        os.makedirs(directory, exist_ok=True)
        banner = '// generated by %s (case %s), do not edit\n' % (command(self.engines), self.name)

        def dump(filename, values, digits):
            with open(os.path.join(directory, filename), 'w') as handle:
                handle.write(banner)
                for value in values:
                    handle.write('%0*x\n' % (digits, value))

        dump('counts.hex', self.counts(), 8)
        dump('script.hex', self.script, 65)
        dump('pa.hex', self.pa, 16)
        dump('qreq.hex', self.qreq, 4)
        dump('qp.hex', self.qp, 4)
        for band in range(5):
            data = self.model.output[band] if band < self.engines else b''
            dump('bs_b%d.hex' % band, data, 2)
        if bins_directory:
            target = os.path.join(bins_directory, self.name)
            os.makedirs(target, exist_ok=True)
            for band, engine in enumerate(self.model.engines):
                with open(os.path.join(target, 'bins_b%d.txt' % band), 'w') as handle:
                    handle.write('# bin kind value ctxIdx element\n')
                    for index, (kind, value, ctx, label) in enumerate(engine.bins):
                        handle.write('%d %s %d %d %s\n' % (index, kind, value, ctx, label))

    def decoder_streams(self):
        """Byte streams for a decoder: parameter sets ahead of the frames'
        NAL units, one stream per picture structure."""
        streams = {}
        for picture, frame in zip(self.pictures, self.model.frames):
            field = picture.field_parity is not None
            if field not in streams:
                streams[field] = bytearray(parameter_sets(picture.width, picture.height, field))
            for band in range(picture.bands):
                for unit in frame['units'][band]:
                    streams[field] += unit
            streams[field] += bytes(frame['trailing'])
        return streams


# workload
def calibrated_picture(seed, width, height, band_rows, targets, transform_8x8_mode=1):
    """A picture whose bands come near their bin targets, found by scaling
    the coefficient density of each band."""
    picture = Picture(width, height, band_rows, [22, 26, 24, 28], transform_8x8_mode)
    for band, target in enumerate(targets):
        density = 0.6
        for attempt in range(12):
            rng = random.Random(seed * 100 + band * 10 + attempt)
            style = Style(p_16x16=0.1, p_8x8=0.4, p_no_residual=0.0, p_cbp_luma=0.95,
                          p_chroma=(0.0, 0.1, 0.9), p_16x16_ac=0.9, p_cbf=0.97,
                          density=density, p_one=0.2, p_big=0.04, big_max=2000,
                          level_max=14)
            maker = MacroblockMaker(rng, style)
            rows = range(band * band_rows, min((band + 1) * band_rows, height))
            for y in rows:
                for x in range(width):
                    picture.macroblocks[(x, y)] = maker.make(y > rows[0], x > 0,
                                                             transform_8x8_mode)
            bins = sum(word_bins(picture, band))
            if abs(bins - target) <= 0.01 * target:
                break
            density = min(1.0, max(0.02, density * (target / bins) ** 1.2))
    return picture


def workload(engines):
    width, band_rows = 8, 2
    height = band_rows * engines
    heavy_ratio = Fraction(8, 5 * engines) / ((1 - Fraction(8, 5 * engines)) / (engines - 1))
    case = Case('workload', 'Throughput: %dx%d macroblocks in %s at about 1,600 bins a '
                'macroblock, band 0 at 1.6 times its share (%s), then a balanced frame for '
                'the peak figure'
                % (width, height, bands_text(height, band_rows),
                   '%s times the other band' % heavy_ratio if engines == 2 else
                   '%s of each other band' % heavy_ratio), engines)
    # band 0 carries 1.6 times its share of a frame at 1,600 bins a macroblock
    frame_bins = 1600 * width * height
    heavy_share = 1.6 / engines
    light_share = (1 - heavy_share) / (engines - 1)
    targets = [heavy_share * frame_bins] + [light_share * frame_bins] * (engines - 1)
    heavy = calibrated_picture(1, width, height, band_rows, targets)
    balanced = calibrated_picture(2, width, height, band_rows, [1000 * 16] * engines)
    config = [(b.FRAME_SIZE, frame_size(width, height, band_rows))]
    sizes = coded_bytes([heavy, balanced], config, engines)
    case.configure(config + [(b.FRAME_BYTES, sizes[0] + 2)])
    case.picture(heavy, {0: heavy_share / light_share})
    case.wait_frames(1)
    case.read(b.LAST_FRAME_BYTES)
    case.write(b.FRAME_BYTES, sizes[1] + 5)
    case.peak_index = len(case.script)
    case.peak_frame = 1
    case.picture(balanced)
    case.wait_frames(2)
    case.read(b.LAST_FRAME_BYTES)
    for frame, part in ((0, 'First frame'), (1, 'Balanced frame')):
        bins = [sum(1 for entry in engine.bins if entry[3].startswith('f%d ' % frame))
                for engine in case.model.engines]
        case.notes.append('%s: %d bins, heaviest band %d bins (%s by band)'
                          % (part, sum(bins), max(bins), '/'.join(str(v) for v in bins)))
    return case


# ctx_repeat
def ctx_repeat(engines):
    case = Case('ctx_repeat', 'Context reuse one and two bins apart: sparse and dense '
                'significance maps, runs of level 1, big levels, slice QP 0 and 51, '
                'frame and field pictures, 4x4 and 8x8 transforms, I_16x16 with AC, '
                'chroma DC and AC, mb_qp_delta -26 and 25', engines)
    # a band of one row for every engine
    width, height, band_rows = 4, engines, 1
    rng = random.Random(11)
    sparse = Style(p_16x16=0.35, p_8x8=0.8, p_no_residual=0.05, p_cbp_luma=0.8,
                   p_chroma=(0.2, 0.3, 0.5), p_16x16_ac=0.8, p_cbf=0.8, zero_runs=True,
                   p_one=0.7, p_big=0.1, big_max=20000, qp_deltas=(-26, 25, 0, 1, -1, 0))
    dense = Style(p_16x16=0.3, p_8x8=0.8, p_no_residual=0.0, p_cbp_luma=0.9,
                  p_chroma=(0.1, 0.2, 0.7), p_16x16_ac=0.9, p_cbf=0.9, density=0.45,
                  p_one=0.85, p_big=0.05, big_max=5000, qp_deltas=(-26, 25, 3, -3, 0))
    # positive levels of 1 keep the coder's low register near zero, so the
    # packer sees long zero runs and inserts emulation prevention bytes
    zeros = Style(p_16x16=0.1, p_8x8=0.7, p_no_residual=0.0, p_cbp_luma=1.0,
                  p_chroma=(0.0, 0.0, 1.0), p_cbf=1.0, density=0.6, p_one=1.0,
                  p_negative=0.03, qp_deltas=(0,))
    makers = [MacroblockMaker(rng, sparse), MacroblockMaker(rng, dense),
              MacroblockMaker(rng, zeros)]

    def chooser(picture):
        def choose(x, y, top, left):
            return rng.choice(makers).make(top, left, picture.transform_8x8_mode)
        return choose

    plans = [
        dict(slice_qps=[0, 51, 26], transform_8x8_mode=0, idr_pic_id=0),
        dict(slice_qps=[51, 0, 37], transform_8x8_mode=1, idr_pic_id=1),
        dict(slice_qps=[20, 51, 0], transform_8x8_mode=1, field_parity=0,
             frame_mbs_only=False, idr_pic_id=0),
        dict(slice_qps=[0, 51, 44], transform_8x8_mode=0, field_parity=1,
             frame_mbs_only=False, idr=False),
        dict(slice_qps=[51, 0, 16], transform_8x8_mode=1, field_parity=0,
             frame_mbs_only=False, idr_pic_id=1),
        dict(slice_qps=[33, 51, 0], transform_8x8_mode=1, field_parity=1,
             frame_mbs_only=False, idr=False),
    ]
    pictures = []
    for plan in plans:
        picture = Picture(width, height, band_rows, **plan)
        picture.fill(None, chooser(picture))
        pictures.append(picture)
    config = [(b.FRAME_SIZE, frame_size(width, height, band_rows))]
    sizes = coded_bytes(pictures, config, engines)
    case.configure(config + [(b.FRAME_BYTES, max(sizes) + 7)])
    for picture in pictures:
        case.picture(picture)
    case.wait_frames(len(pictures))
    case.read(b.LAST_FRAME_BYTES)
    case.read(b.STATUS)
    return case


# padding
def padding(engines):
    # two rows in one band fewer than the engines
    width, height = 4, 2
    bands = engines - 1
    band_rows = -(-height // bands)
    case = Case('padding', 'Frame padding at coded sizes S to S-4, S-5 and S-6, a nearly '
                'empty frame, and an overrun with STATUS.OVERRUN cleared by W1C; '
                '%s, so the %s engine stays unused'
                % (bands_text(height, band_rows), ORDINALS[engines]), engines)
    rng = random.Random(21)
    maker = MacroblockMaker(rng, Style(density=0.25, p_8x8=0.5))
    zeros = MacroblockMaker(rng, Style(p_16x16=0.0, p_8x8=0.8, p_no_residual=0.0,
                                       p_cbp_luma=1.0, p_cbf=1.0, density=0.9, p_one=1.0,
                                       p_negative=0.03, qp_deltas=(0,)))
    pads = [0, 1, 2, 3, 4, 5, 6, 'empty', 'overrun']
    pictures = []
    for index, pad in enumerate(pads):
        picture = Picture(width, height, band_rows, [rng.randint(10, 40) for _ in range(bands)],
                          transform_8x8_mode=index % 2, idr_pic_id=index % 2)
        if pad == 'empty':
            picture.slice_qps = [51] * bands
            picture.fill(maker, lambda x, y, top, left: maker.make(top, left, 0, True))
        elif index in (1, 4, 8):
            picture.fill(maker, lambda x, y, top, left:
                         zeros.make(top, left, picture.transform_8x8_mode) if x % 2 else None)
        else:
            picture.fill(maker)
        pictures.append(picture)
    config = [(b.FRAME_SIZE, frame_size(width, height, band_rows))]
    sizes = coded_bytes(pictures, config, engines)
    frame_bytes = []
    for pad, size in zip(pads, sizes):
        if pad == 'empty':
            frame_bytes.append(size + 200)
        elif pad == 'overrun':
            frame_bytes.append(size - 5)
        else:
            frame_bytes.append(size + pad)
    case.configure(config + [(b.FRAME_BYTES, frame_bytes[0])])
    for index, picture in enumerate(pictures):
        if index:
            case.wait_frames(index)
            case.read(b.LAST_FRAME_BYTES)
            case.write(b.FRAME_BYTES, frame_bytes[index])
        case.picture(picture)
    case.wait_frames(len(pictures))
    case.read(b.LAST_FRAME_BYTES)
    padded = [frame['padding'] for frame in case.model.frames]
    expected = [size - coded for size, coded in zip(frame_bytes, sizes)]
    if padded != expected:
        raise AssertionError('padding %s, planned %s' % (padded, expected))
    case.padding = padded
    case.wait_cycles(2000)
    case.read(b.STATUS)
    case.write(b.STATUS, b.OVERRUN)
    case.read(b.STATUS)
    return case


# quantizer
def quantizer(engines):
    # nine rows reach every bank of a set (row mod 8), spread over the engines
    width, height = 16, 9
    band_rows = -(-height // engines)
    case = Case('quantizer', 'Exact quantizer answers with no completed row: two frames '
                'of %dx%d macroblocks in %s, so every bank of both '
                'activity sets is read, OFFSET over all classes, clipping at QP_MIN and '
                'QP_MAX, no_residual near each frame end'
                % (width, height, bands_text(height, band_rows)), engines)
    total = width * height
    rng = random.Random(31)
    worst_mb, worst_nores = 4816, 128
    with_residual = total - 12
    b_cap = worst_mb * with_residual + worst_nores * (total - with_residual) + 3000
    overhead = 8192
    frame_bytes = -(-(b_cap + overhead) // 8)
    offsets = [-8, -5, -3, -1, 0, 1, 2, 3, 5, 7, -2, 4, -6, 6, -4, -7]
    offset_lo = sum((value & 15) << (4 * k) for k, value in enumerate(offsets[:8]))
    offset_hi = sum((value & 15) << (4 * k) for k, value in enumerate(offsets[8:]))

    # pick est_bits so that qp_row lands near 34, then clip 5 below and 4 above
    est_per_mb = 5200
    qp_ref = 28
    config = [
        (b.FRAME_SIZE, frame_size(width, height, band_rows)),
        (b.FRAME_BYTES, frame_bytes),
        (b.RC_OVERHEAD, overhead),
        (b.RC_WORST, worst_nores << 16 | worst_mb),
        (b.ACT_SHIFT, 3),
        (b.OFFSET_LO, offset_lo),
        (b.OFFSET_HI, offset_hi),
    ]
    records = []
    for frame in range(2):
        for y in range(height):
            for x in range(width):
                if rng.random() < 0.8:
                    activity = rng.randint(0, 2047)
                else:
                    activity = rng.randint(2048, 65535)
                est = max(1, min(65535, int(est_per_mb * rng.uniform(0.5, 1.5))))
                records.append(pa_record(x, y, activity, est))
    e_total = sum((record >> 16) & 0xFFFF for record in records[:total])
    b_cap_model = 8 * frame_bytes - overhead
    qp_row = qp_ref + (6 * (log2_eighths(e_total) - log2_eighths(b_cap_model)) + 4) // 8
    qp_min, qp_max = qp_row - 5, qp_row + 4
    case.configure(config + [(b.RC_QP, 2 << 24 | qp_max << 16 | qp_min << 8 | qp_ref)])
    for record in records:
        case.pa.append(record)
        case.model.pa_record(record)

    # requests of both frames: bands interleaved in runs of a few macroblocks,
    # raster order within a band
    # No slice is coded, so frame 0 never ends and its set stays occupied.
    # Records stop after frame 1 for that reason, while the answers of frame 1
    # come from the other set once frame 0 has had all its answers.
    rows = {band: range(band * band_rows, min((band + 1) * band_rows, height))
            for band in range(-(-height // band_rows))}
    for frame in range(2):
        positions = {band: [(x, y) for y in rows[band] for x in range(width)] for band in rows}
        while any(positions.values()):
            for band in range(len(positions)):
                run = rng.randint(1, 6)
                for _ in range(run):
                    if positions[band]:
                        case.request(*positions[band].pop(0))
    case.check_answers = True
    case.qp_row = qp_row
    return case


# se_run
def se_run(engines):
    # a band of one row for every engine
    width, height, band_rows = 4, engines, 1
    others = band_list(range(1, engines))
    case = Case('se_run', 'STATUS.SE_RUN as the model predicts it: one frame of %dx%d '
                'macroblocks in %s, a run of exactly 8 words (no '
                'flag), then a run of 10 words of band 0 while %s %s open, '
                'with STATUS read before the word of another band that ends the run '
                '(SE_RUN still 0) and after it (SE_RUN 1), the flag cleared by W1C; '
                'the bytes are checked as in every coded case. The run of 10 is the '
                'one planned breach of the interleave rules, and the generator checks '
                'that there is no other; the interleave run of the bench plays it'
                % (width, height, bands_text(height, band_rows), others,
                   'is' if engines == 2 else 'are'), engines)
    rng = random.Random(41)
    maker = MacroblockMaker(rng, Style(density=0.3, p_8x8=0.5, p_no_residual=0.0,
                                       p_cbp_luma=0.9, p_cbf=0.9))
    picture = Picture(width, height, band_rows, [26, 30, 34], transform_8x8_mode=1)
    picture.fill(maker)
    config = [(b.FRAME_SIZE, frame_size(width, height, band_rows))]
    sizes = coded_bytes([picture], config, engines)
    case.configure(config + [(b.FRAME_BYTES, sizes[0] + 10)])
    case.pictures.append(picture)
    words = {band: list(picture.band_words(band)) for band in range(picture.bands)}
    if len(words[0]) < 8 + 10 + 2 or min(len(v) for v in words.values()) < 12:
        raise AssertionError('se_run: too few words for the runs (%s)'
                             % [len(v) for v in words.values()])

    def send(band, count):
        for _ in range(count):
            case.word(band, words[band].pop(0))

    # a legal run of exactly 8 words while the other bands are open
    last = engines - 1
    send(1, 2)
    send(last, 2)
    send(0, 8)
    send(1, 1)
    case.read(b.STATUS)
    # a run of 10: no flag until the word of another band that ends it
    send(0, 10)
    case.read(b.STATUS)
    send(last, 1)
    case.read(b.STATUS)
    case.planned_runs = 1
    case.write(b.STATUS, b.SE_RUN)
    case.read(b.STATUS)
    # the rest in runs of at most 4, band by band
    while any(words.values()):
        for band in range(picture.bands):
            send(band, min(4, len(words[band])))
    case.wait_frames(1)
    case.read(b.LAST_FRAME_BYTES)
    case.read(b.STATUS)
    reads = [entry & 0x1F for entry in case.script
             if entry >> 256 == 0b1011 and (entry >> 32) & 0xFFFF == b.STATUS]
    if reads[-5:] != [0, 0, b.SE_RUN, 0, 0]:
        raise AssertionError('se_run: the model gives STATUS %s' % reads[-5:])
    return case


# se_band
def se_band(engines):
    # one band fewer than the engines, so that the last engine's band is stray
    width, height, band_rows = 4, engines - 1, 1
    spare = engines - 1
    case = Case('se_band', 'Stray words (release 1.2): two frames of %dx%d macroblocks in %s, '
                'so band_count is %d of the %d engines, with a whole slice '
                'for band %d and words for bands %d to 7 (a reserved kind among them) sent '
                'among the frame\'s own words. Each stray word is dropped and sets '
                'STATUS.SE_BAND, which a written 0 leaves and a written 1 clears; the '
                'bytes of %s, LAST_FRAME_BYTES and the padding are those of '
                'the frames without the stray words'
                % (width, height, bands_text(height, band_rows), height, engines, spare,
                   spare + 1, band_list(range(height))), engines, release='1.2')
    rng = random.Random(51)
    maker = MacroblockMaker(rng, Style(density=0.3, p_8x8=0.5, p_no_residual=0.0))
    pictures = []
    for index in range(2):
        picture = Picture(width, height, band_rows, [24 + 4 * index, 30 - 2 * index],
                          transform_8x8_mode=index % 2, idr_pic_id=index % 2)
        picture.fill(maker)
        pictures.append(picture)
    # the last band of a picture one row taller gives the words of a slice for the spare engine
    taller = Picture(width, height + 1, band_rows, [26] * spare + [33], transform_8x8_mode=1)
    taller.fill(maker)
    config = [(b.FRAME_SIZE, frame_size(width, height, band_rows))]
    sizes = coded_bytes(pictures, config, engines)
    frame_bytes = [sizes[0] + 9, sizes[1] + 4]
    case.configure(config + [(b.FRAME_BYTES, frame_bytes[0])])
    reserved = 7 << 252 | rng.getrandbits(64)
    # one kind of word for each band past the engines, up to band 7
    kinds = [[w.mb_word(1, 0, 0, 0)], [reserved], w.header_words([1, 0, 1, 1, 0, 0, 1, 0]),
             [w.slice_start_word(30, 0, 1)], w.residual_words(2, 3, 1, 0x13, [2, -1, 1]),
             [w.slice_end_word()]]
    strays = {spare: taller.band_words(spare)}
    strays.update(zip(range(engines, 8), kinds))

    def send(band, words, count):
        for _ in range(min(count, len(words))):
            case.word(band, words.pop(0))

    def expect_flag(flag):
        case.read(b.STATUS)
        if case.model.registers.status & 0x3F != flag:
            raise AssertionError('se_band: the model gives STATUS %x, %x planned'
                                 % (case.model.registers.status, flag))

    for frame, picture in enumerate(pictures):
        if frame:
            case.wait_frames(frame)
            case.read(b.LAST_FRAME_BYTES)
            case.write(b.FRAME_BYTES, frame_bytes[frame])
        words = {band: list(picture.band_words(band)) for band in range(picture.bands)}
        stray = {band: list(values) for band, values in strays.items()}
        for band in range(picture.bands):
            send(band, words[band], 3)
        expect_flag(0)
        # the first word of the stray slice; a written 0 leaves the flag
        send(spare, stray[spare], 1)
        expect_flag(b.SE_BAND)
        case.write(b.STATUS, 0)
        expect_flag(b.SE_BAND)
        case.write(b.STATUS, b.SE_BAND)
        expect_flag(0)
        # the rest in runs of at most 4, the stray words among them
        while any(words.values()) or stray[spare]:
            for band in range(picture.bands):
                send(band, words[band], 4)
                for other in sorted(stray):
                    if other != spare and stray[other] and rng.random() < 0.35:
                        send(other, stray[other], 2)
                send(spare, stray[spare], rng.randint(2, 4))
        for other in sorted(stray):
            if other != spare:
                send(other, stray[other], 4)
        expect_flag(b.SE_BAND)
        case.write(b.STATUS, b.SE_BAND | b.SE_RUN)
        expect_flag(0)
    case.wait_frames(len(pictures))
    case.read(b.LAST_FRAME_BYTES)
    case.read(b.STATUS)
    case.pictures = pictures
    if any(case.model.engines[spare].bins):
        raise AssertionError('se_band: engine %d coded a stray word' % spare)
    case.notes.append('%d stray words in all' % case.model.stray_words)
    return case


# hold_load, hold_next
def table_sequence(rng, count, words):
    tables = [CONTEXT_INIT_I]
    changes = [list(range(230))]
    for _ in range(count - 1):
        table, changed = changed_table(rng, tables[-1], words)
        tables.append(table)
        changes.append(changed)
    return tables, changes


def check_table_matters(case, pictures, config, tables):
    """Each picture must code to other bytes with the table before its own, so
    that a slice started on the old table cannot pass."""
    for index in range(1, len(pictures)):
        new = coded_units(pictures[index], config, tables[index], case.engines)
        old = coded_units(pictures[index], config, tables[index - 1], case.engines)
        for band in range(pictures[index].bands):
            if new[band] == old[band]:
                raise AssertionError('%s: band %d of frame %d codes alike with both tables'
                                     % (case.name, band, index))


def load_pictures(seed, count, width, height, band_rows):
    rng = random.Random(seed)
    maker = MacroblockMaker(rng, Style(density=0.35, p_8x8=0.6, p_no_residual=0.0,
                                       p_cbp_luma=0.9, p_cbf=0.9))
    pictures = []
    for index in range(count):
        picture = Picture(width, height, band_rows, [20 + 7 * index, 34 - 3 * index, 27],
                          transform_8x8_mode=(index + 1) % 2, idr_pic_id=index % 2)
        picture.fill(maker)
        pictures.append(picture)
    return rng, pictures


def hold_load(engines):
    # a band of one row for every engine
    width, height, band_rows = 3, engines, 1
    case = Case('hold_load', 'Context table changes under SE_HOLD (release 1.2): four frames '
                'of %dx%d macroblocks in %s. Before frames 1 to 3 the '
                'script sets SE_HOLD once the frame before has been sent, waits for that '
                'frame, reads STATUS until no engine is busy, offers the next frame\'s '
                'words, rewrites 10 table words (20 CTX_TABLE addresses) and clears '
                'SE_HOLD. The words wait and code with the new table, which the generator '
                'checks gives other bytes than the old one in every band'
                % (width, height, bands_text(height, band_rows)), engines, release='1.2')
    rng, pictures = load_pictures(61, 4, width, height, band_rows)
    tables, changes = table_sequence(rng, len(pictures), 10)
    config = [(b.FRAME_SIZE, frame_size(width, height, band_rows))]
    sizes = coded_sizes(pictures, config, tables, engines)
    check_table_matters(case, pictures, config, tables)
    case.configure(config + [(b.FRAME_BYTES, sizes[0] + 3)])
    case.picture(pictures[0])
    for index in range(1, len(pictures)):
        case.write(b.CONTROL, b.SE_HOLD)
        case.wait_frames(index)
        case.read(b.LAST_FRAME_BYTES)
        case.wait_idle()
        case.picture(pictures[index])
        case.table_words(tables[index], changes[index])
        case.write(b.FRAME_BYTES, sizes[index] + 3 + index)
        case.write(b.CONTROL, 0)
    case.wait_frames(len(pictures))
    case.read(b.LAST_FRAME_BYTES)
    case.read(b.STATUS)
    case.read(b.CONTROL)
    return case


def hold_next(engines):
    # a band of one row for every engine
    width, height, band_rows = 3, engines, 1
    case = Case('hold_next', 'Context table changes while the next frame\'s words wait '
                '(release 1.2): three frames of %dx%d macroblocks in %s. '
                'Right after the last SLICE_END of frames 0 and 1 the script sets '
                'SE_HOLD and offers the next frame\'s words before the frame has ended '
                '(its padding of 6,000 bytes cannot all be staged while the beats wait), '
                'then waits for the frame, reads STATUS until no engine is busy, rewrites '
                '10 table words and clears SE_HOLD. The words code with the new table'
                % (width, height, bands_text(height, band_rows)), engines, release='1.2')
    rng, pictures = load_pictures(71, 3, width, height, band_rows)
    tables, changes = table_sequence(rng, len(pictures), 10)
    config = [(b.FRAME_SIZE, frame_size(width, height, band_rows))]
    sizes = coded_sizes(pictures, config, tables, engines)
    check_table_matters(case, pictures, config, tables)
    padding = [6000, 6000, 7]
    case.configure(config + [(b.FRAME_BYTES, sizes[0] + padding[0])])
    case.picture(pictures[0])
    for index in range(1, len(pictures)):
        case.write(b.CONTROL, b.SE_HOLD)
        case.picture(pictures[index])
        case.wait_frames(index)
        case.read(b.LAST_FRAME_BYTES)
        case.wait_idle()
        case.table_words(tables[index], changes[index])
        case.write(b.FRAME_BYTES, sizes[index] + padding[index])
        case.write(b.CONTROL, 0)
    case.wait_frames(len(pictures))
    case.read(b.LAST_FRAME_BYTES)
    case.read(b.STATUS)
    return case


# hold_reset
def hold_reset(engines):
    # a band of one row for every engine
    width, height, band_rows = 4, engines, 1
    case = Case('hold_reset', 'First slices after a core reset (release 1.2): two frames of '
                '%dx%d macroblocks in %s, whose words are offered from '
                'the start, ahead of the reads of the reset values (CONTROL reads 1), the '
                'configuration and a whole context table that differs from the standard '
                'one in 30 table words. The words wait for SE_HOLD to be cleared and code '
                'with that table' % (width, height, bands_text(height, band_rows)),
                engines, release='1.2')
    rng, pictures = load_pictures(81, 2, width, height, band_rows)
    table, _ = changed_table(rng, CONTEXT_INIT_I, 30)
    config = [(b.FRAME_SIZE, frame_size(width, height, band_rows))]
    sizes = coded_sizes(pictures, config, [table, table], engines)
    check_table_matters(case, [pictures[0], pictures[0]], config, [CONTEXT_INIT_I, table])
    case.picture(pictures[0])
    case.configure(config + [(b.FRAME_BYTES, sizes[0] + 5)], table)
    case.wait_frames(1)
    case.read(b.LAST_FRAME_BYTES)
    case.write(b.FRAME_BYTES, sizes[1] + 1)
    case.picture(pictures[1])
    case.wait_frames(len(pictures))
    case.read(b.LAST_FRAME_BYTES)
    case.read(b.STATUS)
    return case


BUILDERS = {'workload': workload, 'ctx_repeat': ctx_repeat, 'padding': padding,
            'quantizer': quantizer, 'se_run': se_run, 'se_band': se_band,
            'hold_load': hold_load, 'hold_next': hold_next, 'hold_reset': hold_reset}


def build(name, engines=b.NUM_ENGINES):
    return BUILDERS[name](engines)


def write_readme(directory, name, summary):
    title = 'Test case ``%s``' % name
    with open(os.path.join(directory, 'README.rst'), 'w') as handle:
        handle.write('%s\n%s\n\n' % (title, '=' * len(title)))
        handle.write('Generated by ``make cases`` from the reference model '
                     '(``model/gen_cases.py``),\nlike every file in this folder. '
                     'Do not edit it by hand.\n\n')
        handle.write('%s\n' % textwrap.fill(summary, 88))


def write_engines_readme(directory, engines, lines):
    """The folder of the cases at another engine count than the design's, with
    every case listed."""
    title = '%s-engine cases' % NUMBERS[engines].capitalize()
    target = ' (``make REVISION=4k60 d4k-cases``)' if engines == 2 else ''
    with open(os.path.join(directory, 'README.rst'), 'w') as handle:
        handle.write('%s\n%s\n\n' % (title, '=' * len(title)))
        intro = ('These cases are written by the reference model at %s engines with '
                 '``model/gen_cases.py --engines %d``%s, like the three-engine cases one '
                 'folder up, and are not edited by hand. Each keeps the name and the purpose '
                 'of its three-engine case in frames of at most %s bands. Every script '
                 'reads ``ENGINES`` among its first reads, which gives %d here, so no '
                 'three-engine case runs at %s engines. A testbench built at %s engines '
                 'reads this folder.' % (NUMBERS[engines], engines, target, NUMBERS[engines],
                                         engines, NUMBERS[engines], NUMBERS[engines]))
        handle.write('%s\n\n' % textwrap.fill(intro, 88))
        for name, summary in lines:
            handle.write('``%s``\n%s\n\n' % (name, textwrap.fill(summary, 88, initial_indent='    ',
                                                                 subsequent_indent='    ')))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--bins', default=None, help='directory for bin dumps')
    parser.add_argument('--engines', type=int, default=b.NUM_ENGINES, choices=b.ENGINE_RANGE,
                        help='engine count of the block (default %(default)s)')
    parser.add_argument('cases', nargs='*', default=list(CASES + ECO_CASES + ECO2_CASES))
    args = parser.parse_args()
    lines = []
    for name in args.cases:
        if name == 'count_bound':
            gen_count_bound.write_case(os.path.join(args.out, name))
            lines.append((name, gen_count_bound.SUMMARY))
            continue
        case = build(name, args.engines)
        case.check_interleave()
        case.write_files(os.path.join(args.out, name), args.bins)
        counts = case.counts()
        print('%-11s entries %6d  pa %4d  qreq %4d  frames %d  bins %7d  heaviest %6d  '
              'bands %d  bytes %s' % (name, counts[0], counts[1], counts[2], counts[4],
                                      counts[5], counts[6], counts[7],
                                      '/'.join(str(v) for v in counts[8:8 + counts[7]])))
        summary = ' '.join([case.summary + '.'] + [note + '.' for note in case.notes])
        if args.engines != b.NUM_ENGINES:
            lines.append((name, summary))
        elif name in ECO_CASES:
            write_readme(os.path.join(args.out, name), name, summary)
        else:
            lines.append((name, summary))
    if args.engines != b.NUM_ENGINES:
        if set(CASES + ECO_CASES + ECO2_CASES) <= set(args.cases):
            write_engines_readme(args.out, args.engines, lines)
    elif set(CASES) <= set(args.cases):
        with open(os.path.join(args.out, 'README.rst'), 'w') as handle:
            handle.write('Test cases\n==========\n\n')
            handle.write('These cases are generated by ``make cases`` from the reference model '
                         'in ``model/``,\nwhose README describes the file format. Every case '
                         'folder, new ones included,\nis written by the generator '
                         '``model/gen_cases.py``, which is committed beside\nthem; a case '
                         'comes from a builder there, never by hand. Do not edit them\nby '
                         'hand.\n\n')
            for name, summary in lines:
                handle.write('``%s``\n    %s\n\n' % (name, summary))


if __name__ == '__main__':
    main()
