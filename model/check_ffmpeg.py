#!/usr/bin/env python3
"""Decodes streams written by the reference model with FFmpeg's H.264 decoder.
Any message from the decoder, a missing decoder or a wrong frame count fails."""

import argparse
import os
import random
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block as b
import gen_cases
from stream import MacroblockMaker, Picture, Style, parameter_sets


def random_stream(seed, width, height, band_rows, frames, field):
    """Random legal pictures through the block model, each padded by a few
    bytes; returns the byte stream and the frame count a decoder should give."""
    rng = random.Random(seed)
    styles = [Style(), Style(density=0.7, p_one=0.3, p_big=0.1, big_max=30000),
              Style(zero_runs=True, p_16x16=0.5, qp_deltas=(-26, 25, 0, 4, -4)),
              Style(p_no_residual=0.5, p_8x8=0.9),
              Style(p_cbp_luma=1.0, p_cbf=1.0, density=0.9, p_one=1.0, p_negative=0.03)]
    bands = -(-height // band_rows)
    pictures = []
    for index in range(frames * 2 if field else frames):
        parity = index % 2 if field else None
        picture = Picture(width, height, band_rows, [rng.randint(0, 51) for _ in range(bands)],
                          transform_8x8_mode=rng.randint(0, 1), field_parity=parity,
                          frame_mbs_only=not field, idr=not (field and parity == 1),
                          idr_pic_id=(index // 2 if field else index) % 2)
        picture.fill(MacroblockMaker(rng, rng.choice(styles)))
        pictures.append(picture)

    config = [(b.FRAME_SIZE, gen_cases.frame_size(width, height, band_rows))]
    sizes = gen_cases.coded_bytes(pictures, config, b.NUM_ENGINES)
    model = b.Block()
    for address, data in config:
        model.ring_write(address, data)
    for index in range(230):
        model.ring_write(b.CTX_TABLE + index, b.context_table_word(index))
    stream = bytearray(parameter_sets(width, height, field))
    for picture, size in zip(pictures, sizes):
        model.ring_write(b.FRAME_BYTES, size + rng.randint(0, 40))
        for band in range(bands):
            for word in picture.band_words(band):
                model.se_word(band, word)
        frame = model.frames[-1]
        for band in range(bands):
            for unit in frame['units'][band]:
                stream += unit
        stream += bytes(frame['trailing'])
    used = {}
    for engine in model.engines:
        for kind, value, ctx, label in engine.bins:
            if kind == 'ctx':
                used[ctx] = used.get(ctx, 0) + 1
    return bytes(stream), frames, used


def decode(path, expected_frames, log):
    command = ['ffmpeg', '-nostdin', '-v', 'error', '-threads', '1', '-i', path, '-f', 'null', '-']
    result = subprocess.run(command, capture_output=True, text=True)
    messages = (result.stdout + result.stderr).strip()
    count_run = subprocess.run(['ffmpeg', '-nostdin', '-v', 'error', '-threads', '1', '-i', path,
                                '-f', 'framecrc', '-'], capture_output=True, text=True)
    frames = sum(1 for line in count_run.stdout.splitlines()
                 if line and not line.startswith('#'))
    ok = result.returncode == 0 and not messages and frames == expected_frames
    log.write('%s %s: %d of %d frames%s\n' % ('PASS' if ok else 'FAIL', os.path.basename(path),
                                              frames, expected_frames,
                                              '' if not messages else '\n' + messages))
    return ok


def mutations():
    """Deliberate faults in the model; the check must catch every one."""
    import engine
    import tables

    def patch(module, name, value):
        original = getattr(module, name)
        setattr(module, name, value)
        return lambda: setattr(module, name, original)

    def with_change(sequence, index, value):
        changed = list(sequence)
        changed[index] = value
        return tuple(changed)

    def init_table(ctx, delta):
        table = with_change(tables.CONTEXT_INIT_I, ctx,
                            (tables.CONTEXT_INIT_I[ctx][0], tables.CONTEXT_INIT_I[ctx][1] + delta))
        original = b.context_table_word
        return patch(b, 'context_table_word', lambda index: original(index, table))

    def unavailable_cbf():
        original = engine.BandEngine.luma_block_flag
        return patch(engine.BandEngine, 'luma_block_flag',
                     lambda self, mb, block: 0 if mb is None else original(self, mb, block))

    def exp_golomb_order():
        original = engine.BandEngine.exp_golomb
        return patch(engine.BandEngine, 'exp_golomb',
                     lambda self, value, k: original(self, value, 1))

    return [
        ('coded_block_flag of a missing neighbour taken as 0', unavailable_cbf),
        ('coeff_abs_level_minus1 suffix with k = 1', exp_golomb_order),
        ('chroma AC level contexts shifted by one',
         lambda: patch(engine, 'ABS_LEVEL', with_change(engine.ABS_LEVEL, 4, 265))),
        ('8x8 frame significance ctxIdxInc of position 5 is 4',
         lambda: patch(engine, 'SIG_8X8_FRAME', with_change(engine.SIG_8X8_FRAME, 5, 4))),
        ('field last_significant_coeff_flag offset 339',
         lambda: patch(engine, 'LAST_FIELD', with_change(engine.LAST_FIELD, 0, 339))),
        ('field 8x8 significance offset 437',
         lambda: patch(engine, 'SIG_FIELD', with_change(engine.SIG_FIELD, 5, 437))),
        ('n of context 402 raised by 3', lambda: init_table(402, 3)),
        ('n of context 64 raised by 3', lambda: init_table(64, 3)),
        ('n of context 300 raised by 3', lambda: init_table(300, 3)),
        ('no emulation prevention', lambda: patch(b, 'emulation_prevention', lambda data: data)),
        ('transIdxLPS of state 10 is 9',
         lambda: patch(__import__('cabac'), 'TRANS_IDX_LPS',
                       with_change(tables.TRANS_IDX_LPS, 10, 9))),
    ]


def run_mutations(work, seeds):
    shapes = [(6, 5, 2), (11, 4, 1), (3, 9, 3), (20, 8, 2)]
    missed = 0
    for title, apply in mutations():
        undo = apply()
        caught = 0
        try:
            for seed in range(seeds):
                width, height, band_rows = shapes[seed % len(shapes)]
                for field in (False, True):
                    stream, frames, _ = random_stream(1000 + seed, width, height, band_rows, 3,
                                                      field)
                    path = os.path.join(work, 'mutation.264')
                    with open(path, 'wb') as handle:
                        handle.write(stream)
                    with open(os.devnull, 'w') as quiet:
                        caught += not decode(path, frames, quiet)
        finally:
            undo()
        missed += caught == 0
        print('%-52s %s (%d of %d streams fail)' % (title, 'caught' if caught else 'MISSED',
                                                    caught, 2 * seeds))
    return missed


SHAPES = [(6, 5, 2), (11, 3, 1), (3, 9, 3), (20, 6, 2), (1, 3, 1), (7, 7, 7)]
I_SLICE_CONTEXTS = [ctx for ctx in range(460)
                    if 3 <= ctx <= 10 or 60 <= ctx <= 69 or 73 <= ctx <= 459 and ctx != 276]


def sweep_one(job):
    """Raise n of one context by 3 (or lower it near the top) and decode the
    streams that use that context most."""
    ctx, specs, work = job
    import tables
    m, n = tables.CONTEXT_INIT_I[ctx]
    changed = list(tables.CONTEXT_INIT_I)
    changed[ctx] = (m, n + 3 if n < 100 else n - 3)
    original = b.context_table_word
    b.context_table_word = lambda index: original(index, tuple(changed))
    caught = 0
    try:
        for seed, field in specs:
            width, height, band_rows = SHAPES[seed % len(SHAPES)]
            stream, frames, _ = random_stream(1000 + seed, width, height, band_rows, 3, field)
            path = os.path.join(work, 'sweep_%d.264' % ctx)
            with open(path, 'wb') as handle:
                handle.write(stream)
            with open(os.devnull, 'w') as quiet:
                caught += not decode(path, frames, quiet)
            os.remove(path)
    finally:
        b.context_table_word = original
    return ctx, caught


def table_sweep(work, seeds, workers):
    import multiprocessing
    usage = {}
    for seed in range(seeds):
        width, height, band_rows = SHAPES[seed % len(SHAPES)]
        for field in (False, True):
            _, _, used = random_stream(1000 + seed, width, height, band_rows, 3, field)
            for ctx, count in used.items():
                usage.setdefault(ctx, []).append((count, seed, field))
    jobs = []
    unused = []
    for ctx in I_SLICE_CONTEXTS:
        ranked = sorted(usage.get(ctx, []), reverse=True)[:2]
        if not ranked:
            unused.append(ctx)
            continue
        jobs.append((ctx, [(seed, field) for _, seed, field in ranked], work))
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(sweep_one, jobs)
    missed = [ctx for ctx, caught in results if not caught]
    print('%d contexts changed, %d caught, missed: %s, never used: %s'
          % (len(results), len(results) - len(missed), missed or 'none', unused or 'none'))
    return len(missed) + len(unused)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--work', default='build/model/check')
    parser.add_argument('--random', type=int, default=12, help='random streams of each kind')
    parser.add_argument('--mutations', type=int, default=0, metavar='SEEDS',
                        help='instead, check that deliberate model faults are caught')
    parser.add_argument('--table-sweep', action='store_true',
                        help='instead, change each context initialisation value in turn')
    args = parser.parse_args()
    if shutil.which('ffmpeg') is None:
        print('FAIL ffmpeg not found (apt-get install -y ffmpeg)')
        return 1
    os.makedirs(args.work, exist_ok=True)
    if args.table_sweep:
        return 1 if table_sweep(args.work, args.random, 4) else 0
    if args.mutations:
        missed = run_mutations(args.work, args.mutations)
        print('%d faults missed' % missed)
        return 1 if missed else 0
    jobs = []

    # the cases themselves
    for name in ('workload', 'ctx_repeat', 'padding'):
        case = gen_cases.build(name)
        for field, stream in case.decoder_streams().items():
            pictures = sum(1 for p in case.pictures if (p.field_parity is not None) == field)
            suffix = 'field' if field else 'frame'
            jobs.append(('case_%s_%s.264' % (name, suffix), bytes(stream),
                         pictures // 2 if field else pictures))

    # random pictures of several sizes and band splits
    for seed in range(args.random):
        width, height, band_rows = SHAPES[seed % len(SHAPES)]
        for field in (False, True):
            stream, frames, _ = random_stream(1000 + seed, width, height, band_rows, 3, field)
            jobs.append(('random_%02d_%s.264' % (seed, 'field' if field else 'frame'),
                         stream, frames))

    failures = 0
    log = sys.stdout
    for filename, stream, frames in jobs:
        path = os.path.join(args.work, filename)
        with open(path, 'wb') as handle:
            handle.write(stream)
        if not decode(path, frames, log):
            failures += 1
    print('%d streams, %d failed' % (len(jobs), failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
