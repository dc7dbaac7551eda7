#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Testbench case files from the reference model
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hmt_model as hmt  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FULL_MASK = (1 << hmt.WINDOW_BITS) - 1
CENTRE = 1 << hmt.CENTRE_BIT
BEAT_LIMIT = 1200


# ----------------------------------------------------------------------------
# Configuration helpers
# ----------------------------------------------------------------------------

def bits(*positions):
    word = 0
    for dy, dx in positions:
        word |= 1 << hmt.window_bit(dy, dx)
    return word


def template_writes(template, hit, miss, classes):
    return [(hmt.template_address(template, hmt.HIT_LO), hit & hmt.MASK_LOW),
            (hmt.template_address(template, hmt.HIT_HI), hit >> 32),
            (hmt.template_address(template, hmt.MISS_LO), miss & hmt.MASK_LOW),
            (hmt.template_address(template, hmt.MISS_HI), miss >> 32),
            (hmt.template_address(template, hmt.CLASS), classes)]


def settings(lines, run_min):
    writes = [(hmt.FRAME_LINES, lines)]
    writes += [(hmt.run_min_address(cls), value) for cls, value in enumerate(run_min)]
    return writes


def blank(lines):
    return np.zeros((lines, hmt.COLUMNS), dtype=bool)


def frames_to_beats(images):
    beats = []
    for image in images:
        beats += hmt.frame_beats(image)
    return beats


# ----------------------------------------------------------------------------
# workload: peak activity, every run dropped by RUN_MIN
# ----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(7001)
    lines = 24
    config = settings(lines, [257] * hmt.CLASSES)
    config += template_writes(0, CENTRE, 0, 0xF)
    for template in range(1, hmt.TEMPLATES):
        hit = rng.getrandbits(hmt.WINDOW_BITS)
        config += template_writes(template, hit, ~hit & FULL_MASK, rng.randrange(1, 16))

    images = []
    for _ in range(3):
        image = blank(lines)
        for row in range(lines):
            word = rng.getrandbits(hmt.COLUMNS)
            image[row] = [(word >> column) & 1 for column in range(hmt.COLUMNS)]
        images.append(image)
    return config, frames_to_beats(images)


# ----------------------------------------------------------------------------
# run_limit_bunched: 8 single-pixel runs a tile a line in one beat
# ----------------------------------------------------------------------------

def case_run_limit_bunched():
    lines = 32
    config = settings(lines, [1] * hmt.CLASSES)
    config += template_writes(0, CENTRE, 0, 0x1)

    # beat 15 or beat 0 of every tile, by blocks of rows
    layouts = [[(0, 12, 15), (12, 24, 0), (24, 32, 15)],
               [(0, 16, 0), (16, 29, 15), (29, 32, 0)]]
    images = []
    for layout in layouts:
        image = blank(lines)
        for first, last, beat in layout:
            for tile in range(hmt.TILES):
                offset = tile % 2
                for run in range(8):
                    column = tile * hmt.TILE_COLUMNS + beat * hmt.BEAT_COLUMNS + offset + 2 * run
                    image[first:last, column] = True
        images.append(image)
    return config, frames_to_beats(images)


# ----------------------------------------------------------------------------
# run_limit_spread: 8 runs a tile a line ending in beats 0, 2, .., 14
# ----------------------------------------------------------------------------

def spread_run(rng, slot, previous, joined):
    """A run of one slot that does or does not touch the previous row's run."""
    low_end = 32 * slot
    low_start = 0 if slot == 0 else 32 * slot - 15
    for _ in range(1000):
        end = rng.randrange(low_end, low_end + 16)
        start = rng.randrange(max(low_start, end - 20), end + 1)
        if previous is None:
            return start, end
        touches = start <= previous[1] + 1 and end >= previous[0] - 1
        if touches == joined:
            return start, end
    return previous


def case_run_limit_spread():
    rng = random.Random(7003)
    lines = 32
    config = settings(lines, [1] * hmt.CLASSES)
    config += template_writes(0, CENTRE, 0, 0x1)

    images = []
    for _ in range(2):
        image = blank(lines)
        for tile in range(hmt.TILES):
            runs = [None] * 8
            for row in range(lines):
                for slot in range(8):
                    joined = rng.random() >= 0.08
                    runs[slot] = spread_run(rng, slot, runs[slot], joined)
                    start, end = runs[slot]
                    first = tile * hmt.TILE_COLUMNS
                    image[row, first + start:first + end + 1] = True
        images.append(image)
    return config, frames_to_beats(images)


# ----------------------------------------------------------------------------
# records_dense: isolated single hits, 8 a tile a line
# ----------------------------------------------------------------------------

def dense_rows(rng, image, rows):
    previous = []
    for row in rows:
        current = []
        for tile in range(hmt.TILES):
            for slot in range(8):
                for _ in range(1000):
                    column = tile * hmt.TILE_COLUMNS + 32 * slot + rng.randrange(0, 31)
                    if all(abs(column - other) >= 2 for other in previous):
                        break
                else:
                    raise RuntimeError("no isolated column found")
                current.append(column)
        image[row, current] = True
        previous = current


def case_records_dense():
    rng = random.Random(7004)
    lines = 16
    config = settings(lines, [1] * hmt.CLASSES)
    config += template_writes(0, CENTRE, 0, 0x1)

    first = blank(lines)
    dense_rows(rng, first, range(2, 12))
    second = blank(lines)
    dense_rows(rng, second, range(0, 6))
    dense_rows(rng, second, range(10, 16))
    return config, frames_to_beats([first, second])


# ----------------------------------------------------------------------------
# shapes: directed components, capacity limits and tile edges
# ----------------------------------------------------------------------------

def shapes_image(lines):
    image = blank(lines)

    # ring with a dot inside (tile 0)
    image[0, 40:51] = True
    image[9, 40:51] = True
    image[1:9, 40:42] = True
    image[1:9, 49:51] = True
    image[4:6, 45] = True

    # inverted U with a run under its arch
    image[12, 40:53] = True
    image[13:21, 40] = True
    image[13:21, 52] = True
    image[15, 44:49] = True

    # U whose arms join at the bottom
    image[22:30, 60:62] = True
    image[22:30, 70:72] = True
    image[30, 60:72] = True

    # run joining three components, then diagonal chains
    image[2:7, 100] = True
    image[2:7, 104] = True
    image[2:7, 108] = True
    image[7, 100:109] = True
    for step in range(3):
        image[12 + step, 100 + step] = True
    image[12, 110] = True
    image[13, 112] = True

    # block column 0 and the frame's last row
    image[20:32, 0:3] = True

    # 33 kept runs in one row of tile 1, all joining one bar
    image[10, 256:341] = True
    image[11, 258:323:2] = True

    # 16 open bars and a 17th component in tile 2
    for bar in range(16):
        image[16:25, 520 + 6 * bar] = True
    image[20, 640] = True

    # 17 isolated dots in one row of tile 3
    for dot in range(17):
        image[5, 780 + 4 * dot] = True

    # 16 dots in one row and one in the next row of tile 4
    for dot in range(16):
        image[25, 1030 + 4 * dot] = True
    image[26, 1110] = True

    # 16 open bars, a merge that frees a slot, then a new component (tile 6)
    for column in [1540, 1542] + list(range(1548, 1627, 6)):
        image[14:23, column] = True
    image[19, 1541] = True
    image[19, 1700] = True

    # block across the tile 4 and tile 5 boundary
    image[2:6, 1275:1286] = True

    # run across the tile 5 and tile 6 boundary
    image[28, 1530:1546] = True

    # diagonal across the tile 6 and tile 7 boundary
    image[10, 1791] = True
    image[11, 1792] = True

    # block column 2,047 and frame row 0
    image[0:4, 2040:2048] = True
    return image


def case_shapes():
    lines = 32
    config = settings(lines, [1, 2, 3, 4])
    config += template_writes(0, CENTRE, 0, 0x1)
    config += template_writes(1, CENTRE, bits((2, 3)), 0x2)
    config += template_writes(2, CENTRE, bits((4, 3)), 0xC)
    config += template_writes(3, bits((3, 2), (3, 3), (3, 4)), 0, 0x8)

    image = shapes_image(lines)
    return config, frames_to_beats([image, np.fliplr(image)])


# ----------------------------------------------------------------------------
# frames: short frames, empty frames, discarded beats, marker errors
# ----------------------------------------------------------------------------

def case_frames():
    rng = random.Random(7006)
    lines = 8
    config = settings(lines, [1, 0, 1, 300])
    config += template_writes(0, CENTRE, 0, 0x1)
    config += template_writes(1, CENTRE, bits((2, 3)), 0x2)
    config += template_writes(2, bits((3, 3), (4, 3)), 0, 0x4)
    config += template_writes(3, 0, 0, 0x8)

    images = [blank(lines) for _ in range(6)]
    for column in rng.sample(range(hmt.COLUMNS), 60):
        row = rng.randrange(lines)
        images[0][row, column:column + rng.randrange(1, 5)] = True
    images[2][7, 100:120] = True
    images[2][6, 300:305] = True
    images[3][0, 100:120] = True
    images[3][1, 300:305] = True
    images[3][0:8, 1020:1030] = True
    images[5][3:5, 255:257] = True
    images[5][7, 2040:2048] = True

    # leading beats carry pixels and line markers but no frame marker
    beats = []
    for index in range(21):
        beats.append((rng.getrandbits(128), index % 16 == 0, False))

    frames = [hmt.frame_beats(image) for image in images]
    beat = hmt.BEATS_PER_LINE

    def change(frame, position, sol=None, sof=None):
        data, old_sol, old_sof = frames[frame][position]
        frames[frame][position] = (data, old_sol if sol is None else sol, old_sof if sof is None else sof)

    change(0, 3 * beat, sol=False)
    change(0, 5 * beat + 7, sol=True)
    change(2, 0, sof=False)
    change(3, 4 * beat, sof=True)
    change(5, 6 * beat + 9, sol=True, sof=True)
    for frame in frames:
        beats += frame
    return config, beats


# ----------------------------------------------------------------------------
# random: sparse images and random templates
# ----------------------------------------------------------------------------

def random_mask(rng, count):
    word = 0
    for _ in range(count):
        dy = min(6, max(0, int(rng.gauss(3, 1.2))))
        dx = min(6, max(0, int(rng.gauss(3, 1.2))))
        word |= 1 << hmt.window_bit(dy, dx)
    return word


def case_random():
    rng = random.Random(7009)
    lines = 20
    config = settings(lines, [rng.choice([0, 1, 2, 3]) for _ in range(3)] + [256])
    for template in range(hmt.TEMPLATES):
        hit = random_mask(rng, rng.randrange(1, 4))
        miss = random_mask(rng, rng.randrange(0, 7)) & ~hit
        classes = rng.choice([0x1, 0x2, 0x4, 0x3, 0x5])

        # overlapping masks, disabled templates and one that matches everywhere
        if template % 8 == 5:
            miss |= hit & -hit
        if template % 8 == 6:
            classes = 0
        if template == 7:
            hit, miss, classes = 0, 0, 0x8
        config += template_writes(template, hit, miss, classes)

    images = []
    for density in (0.006, 0.015, 0.003):
        image = blank(lines)
        for row in range(lines):
            for column in range(hmt.COLUMNS):
                if rng.random() < density:
                    image[row, column:column + rng.choice([1, 1, 1, 2, 3, 6])] = True
        images.append(image)
    return config, frames_to_beats(images)


# ----------------------------------------------------------------------------
# full_frame: a full image, saturated hit counts and block edges
# ----------------------------------------------------------------------------

def case_full_frame():
    lines = 64
    config = settings(lines, [1, 1, 1, 256])
    config += template_writes(0, CENTRE, 0, 0x1)
    config += template_writes(1, CENTRE, bits((3, 4)), 0x2)
    config += template_writes(2, CENTRE, bits((4, 3)), 0x4)
    config += template_writes(3, 0, 0, 0x8)
    return config, frames_to_beats([np.ones((lines, hmt.COLUMNS), dtype=bool)])


# ----------------------------------------------------------------------------
# crowded: full run tables, slots shared by many entries, stale entries
# ----------------------------------------------------------------------------

def crowded_image(lines):
    image = blank(lines)
    for tile in range(hmt.TILES):
        first = tile * hmt.TILE_COLUMNS

        # 16 bars split into 32 runs for one row, then whole again
        for bar in range(16):
            left = first + 16 * bar + 1
            image[0:6, left:left + 3] = True
            image[3, left + 1] = False

        # 32 entries again, an empty row, then a run far from them and one
        # under entry 27 of the full row
        for bar in range(16):
            left = first + 16 * bar + 1
            image[8:11, left:left + 3] = True
            image[10, left + 1] = False
        image[12, first + 100] = True
        image[13, first + 211] = True

        # wide runs of every class ending at the last column of a beat, and
        # the next row's runs crossing that beat edge
        for beat in (1, 5, 9, 13):
            left = first + 16 * beat
            image[15, left + 6:left + 16] = True
            image[16, left + 10:left + 18] = True
            image[17, left + 3:left + 16] = True
    return image


def slots_image(lines):
    """Merges and rows that reach particular slots and table entries.

    Rows 8 to 12 hold one of three layouts in each tile, after eight empty
    rows that let the records of the previous frame leave. Single pixels and
    runs of 3 are kept in class 0 only, longer runs in more classes."""
    image = blank(lines)
    for tile in range(hmt.TILES):
        first = tile * hmt.TILE_COLUMNS
        layout = tile % 3

        # Eight bars hold slots 0 to 7 and a short one slot 9, so the two
        # components merged in row 11 sit in slots 8 and 10. The merging run
        # ends left of the first one's right edge, whose column has bit 5 set
        # and exceeds the second's.
        if layout == 0:
            for bar in range(8):
                image[8:13, first + 100 + 4 * bar] = True
            image[10:12, first + 20] = True
            image[9, first + 38:first + 41] = True
            image[10, first + 35:first + 38] = True
            image[10, first + 31:first + 34] = True
            image[11, first + 33:first + 36] = True

        # Three dots and a long run open slots 0 to 6. The next row has 16
        # runs, the last 13 under the long run, and a pixel under the 16th
        # alone joins its slot in the row after.
        if layout == 1:
            for dot in range(3):
                image[8, first + 10 + 10 * dot] = True
            image[8, first + 40:first + 101] = True
            for dot in range(3):
                image[9, first + 10 + 10 * dot] = True
            for dot in range(13):
                image[9, first + 40 + 4 * dot] = True
            image[10, first + 88] = True

        # Seven runs of 8 under a long run give 28 table entries, four
        # classes for each run, and a run of 4 under the last one joins in
        # classes 0 and 1.
        if layout == 2:
            image[8, first + 10:first + 81] = True
            for run in range(7):
                image[9, first + 10 + 9 * run:first + 18 + 9 * run] = True
            image[10, first + 66:first + 70] = True
    return image


def case_crowded():
    lines = 20
    config = settings(lines, [1, 4, 6, 8])
    config += template_writes(0, CENTRE, 0, 0xF)

    image = crowded_image(lines)
    return config, frames_to_beats([image, np.fliplr(image), slots_image(lines)])


# ----------------------------------------------------------------------------
# classes: every template word in use, dense hits of every class
# ----------------------------------------------------------------------------

def template_instances(templates, lines, frames):
    """Frames of isolated 7 x 7 windows, one for each template at each beat position.

    Each template gets its exact window, which it alone should match, and the
    same window with each of its mask bits inverted, which it must not match.
    Windows sit on a pitch of 7 columns, so the centre columns cycle through
    every position of a beat."""
    wanted = [[] for _ in range(hmt.BEAT_COLUMNS)]
    for position in range(hmt.BEAT_COLUMNS):
        for hit, miss, _ in templates:
            wanted[position].append(hit)
            for bit in range(hmt.WINDOW_BITS):
                if (hit | miss) >> bit & 1:
                    wanted[position].append(hit ^ 1 << bit)

    images = [blank(lines) for _ in range(frames)]
    for image in images:
        for centre_row in range(3, lines - 3, 7):
            for centre in range(3, hmt.COLUMNS - 3, 7):
                queue = wanted[centre % hmt.BEAT_COLUMNS]
                if not queue:
                    continue
                window = queue.pop(0)
                for bit in range(hmt.WINDOW_BITS):
                    if window >> bit & 1:
                        dy, dx = divmod(bit, 7)
                        image[centre_row - 3 + dy, centre - 3 + dx] = True
    left = sum(len(queue) for queue in wanted)
    if left:
        raise RuntimeError("%d template windows do not fit" % left)
    return images


def case_classes():
    rng = random.Random(7011)
    lines = 16
    config = settings(lines, [1, 1, 1, 1])

    # Each template needs one pixel of each of the four mask words: a hit in
    # rows 0 to 4 and one in rows 4 to 6, a miss in each part likewise.
    # Template 0 also misses the last corner bit and template 6 hits bit 18,
    # and template 1 feeds class 0 as well as class 1.
    low_bits = [bit for bit in range(32) if bit != hmt.CENTRE_BIT]
    high_bits = list(range(32, hmt.WINDOW_BITS))
    templates = []
    for template in range(hmt.TEMPLATES):
        hit_low, miss_low = rng.sample(low_bits, 2)
        hit_high, miss_high = rng.sample(high_bits, 2)
        if template == 0 and hit_high != hmt.WINDOW_BITS - 1:
            miss_high = hmt.WINDOW_BITS - 1
        if template == 6 and miss_low != 18:
            hit_low = 18
        hit = 1 << hmt.CENTRE_BIT | 1 << hit_low | 1 << hit_high
        miss = 1 << miss_low | 1 << miss_high
        classes = 1 << (template % hmt.CLASSES)
        if template == 1:
            classes |= 0x1
        templates.append((hit, miss, classes))
        config += template_writes(template, hit, miss, classes)

    images = []
    for density in (0.22, 0.15):
        image = blank(lines)
        for row in range(lines):
            image[row] = [rng.random() < density for _ in range(hmt.COLUMNS)]
        images.append(image)
    images += template_instances(templates, lines, 2)
    return config, frames_to_beats(images)


# ----------------------------------------------------------------------------
# run_min and run_min_reset: run lengths against RUN_MIN, then after a reset
# ----------------------------------------------------------------------------

RUN_MIN_LINES = 20
RUN_MIN_SET = [3, 5, 8, 10]


def run_lengths_image(lines):
    """One run a row in odd rows, of length 1 to 10, placed differently in each tile."""
    image = blank(lines)
    for tile in range(hmt.TILES):
        for index in range(lines // 2):
            left = tile * hmt.TILE_COLUMNS + 8 + 23 * index + tile
            image[2 * index + 1, left:left + index + 1] = True
    return image


def case_run_min():
    config = settings(RUN_MIN_LINES, RUN_MIN_SET)
    config += template_writes(0, CENTRE, 0, 0xF)
    return config, frames_to_beats([run_lengths_image(RUN_MIN_LINES)])


def case_run_min_reset():
    """The run_min image with RUN_MIN at its reset value.

    The testbench runs this case after run_min, through a core reset and with
    no write of RUN_MIN, so every tile must have returned its copies to 1."""
    config = [(hmt.FRAME_LINES, RUN_MIN_LINES)]
    config += template_writes(0, CENTRE, 0, 0xF)
    return config, frames_to_beats([run_lengths_image(RUN_MIN_LINES)])


# ----------------------------------------------------------------------------
# large_joins: three components of thousands of hits joined in one run
# ----------------------------------------------------------------------------

def large_joins_image(lines):
    """Bars over every row but the last, joined by one run in the last row.

    In each tile the first row opens, left to right, bar A, two dots and bars
    B and C, so A, B and C take slots 0, 3 and 4. By the last row A and B hold
    71 x 58 = 4,118 hits each (bit 12 set, bit 13 clear) and C holds
    71 x 116 = 8,236 (bit 13 set). The joining run adds all three and its own
    238 pixels, 16,710 in all, so the record saturates at 16,383 although each
    part is below 2^13 and the sum is below 2^15."""
    image = blank(lines)
    for tile in range(hmt.TILES):
        first = tile * hmt.TILE_COLUMNS + 8
        image[0:lines - 1, first:first + 58] = True
        image[0, first + 59] = True
        image[0, first + 61] = True
        image[0:lines - 1, first + 63:first + 121] = True
        image[0:lines - 1, first + 122:first + 238] = True
        image[lines - 1, first:first + 238] = True
    return image


def case_large_joins():
    lines = 72
    config = settings(lines, [1] * hmt.CLASSES)
    config += template_writes(0, CENTRE, 0, 0x1)
    return config, frames_to_beats([large_joins_image(lines)])


CASES = {
    "workload":          case_workload,
    "run_limit_bunched": case_run_limit_bunched,
    "run_limit_spread":  case_run_limit_spread,
    "records_dense":     case_records_dense,
    "shapes":            case_shapes,
    "frames":            case_frames,
    "random":            case_random,
    "full_frame":        case_full_frame,
    "crowded":           case_crowded,
    "classes":           case_classes,
    "run_min":           case_run_min,
    "run_min_reset":     case_run_min_reset,
    "large_joins":       case_large_joins,
}


# ----------------------------------------------------------------------------
# Checks on the generated cases
# ----------------------------------------------------------------------------

def kept_runs_per_line(model):
    """Largest number of kept runs in one line of one tile."""
    return max(max(result.kept_runs) for tile in range(hmt.TILES) for result in model.frames[tile])


def closes_per_16_lines(model, lines):
    """Largest number of components closed before the frame end in 16 lines of one tile."""
    worst = 0
    for tile in range(hmt.TILES):
        for result in model.frames[tile]:
            per_row = [0] * lines
            for component in result.components:
                if component.ymax + 1 < lines:
                    per_row[component.ymax + 1] += 1
            for first in range(max(1, lines - 15)):
                worst = max(worst, sum(per_row[first:first + 16]))
    return worst


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def hex_lines(words, digits, counted=True):
    text = ["%0*x" % (digits, len(words))] if counted else []
    text += ["%0*x" % (digits, word) for word in words]
    return "\n".join(text) + "\n"


def case_files(config, beats, model):
    return {
        "config.hex":   hex_lines([address << 32 | data for address, data in config], 11),
        "image.hex":    hex_lines([int(sof) << 129 | int(sol) << 128 | data for data, sol, sof in beats], 33),
        "expected.hex": hex_lines(model.records(), 16),
        "status.hex":   hex_lines(model.status_words(), 8, counted=False),
    }


README = """\
..
   ----------------------------------------------------------------------------
   README.rst  Generated testbench cases
   ----------------------------------------------------------------------------

=================
Testbench cases
=================

Every file in the case folders here is generated by ``model/gen_cases.py`` from
the reference model ``model/hmt_model.py``, and must not be edited by hand. The
hex files cannot hold a comment, so this note stands for them. Regenerate them
from the repository root with the command below, and check that the committed
files are current with ``--check``.

.. code-block:: sh

   python3 model/gen_cases.py
   python3 model/gen_cases.py --check

The other files here, beside the case folders, are not generated. They are written by
hand as the bad inputs on which the project's own checks must fail (the flat
timing, clock and slew scripts, the SLVT count, the floorplan and drop scripts,
the layout gate and the hand-off read-back), and each is named by the target in
``scripts/checks.mk``, ``flow/flow.mk`` or the ``Makefile`` that uses it.

1 Files
=======

Each case folder holds the four files listed below, read with ``$readmemh``. The
first word of every file except ``status.hex`` is the number of words that follow,
written in hex at the width of the file's words.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - File
     - Digits
     - Words
   * - ``config.hex``
     - 11
     - APB writes ``{addr[11:0], data[31:0]}``, applied in order while the block
       is idle, before ``CTRL.ENABLE`` is set
   * - ``image.hex``
     - 33
     - beats ``{2'b00, sof, sol, data[127:0]}``, offered on ``pix_*`` in order
   * - ``expected.hex``
     - 16
     - records for tile 0 to 7, each tile's frames in order, a frame's component
       records sorted by value and then its frame-end record
   * - ``status.hex``
     - 8
     - exactly 11 words, no count: ``LINE_ERRORS``, ``FRAME_ERRORS``,
       ``FRAME_COUNT``, ``DROPPED[0]`` to ``DROPPED[7]``

A case starts from a core reset. The testbench clears ``CTRL.ENABLE`` once every
beat is accepted and compares after ``STATUS.IDLE`` rises. The results do not
depend on gaps in the input or stalls of the output.

2 Cases
=======

The cases and their sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 10 38

   * - Case
     - Lines
     - Beats
     - Records
     - Dropped
     - Contents
{rows}
"""

CONTENTS = {
    "workload":          "peak workload, 50% random image, every template enabled, every run dropped by RUN_MIN",
    "run_limit_bunched": "8 kept runs a tile a line, all in beat 15 or all in beat 0",
    "run_limit_spread":  "8 kept runs a tile a line, ending in beats 0, 2 to 14",
    "records_dense":     "isolated hits, 8 records a tile a line, above the record rate",
    "shapes":            "ring and dot, arches, merges, 33 runs in a row, 17 components, a merge freeing a slot, tile edges",
    "frames":            "six frames of 8 lines, empty frames, discarded leading beats, marker errors",
    "random":            "sparse random images and templates, overlapping masks, disabled templates",
    "full_frame":        "full image of 64 lines, saturated hit counts, block and frame edges",
    "crowded":           "full run tables, 16 slots shared by 32 entries, a full row before an empty one, runs across beat edges, a merge of slots 8 and 10, a join through entry 15 and one through entry 25",
    "classes":           "every word of every template in use, dense hits of all four classes, each template's window and its one-bit changes at every beat position",
    "run_min":           "runs of length 1 to 10 in every class and tile, RUN_MIN of 3, 5, 8 and 10",
    "run_min_reset":     "the run_min image with RUN_MIN at its reset value of 1, run after a core reset without writing RUN_MIN",
    "large_joins":       "three bars of 4,118, 4,118 and 8,236 hits in slots 0, 3 and 4 of every tile, joined in the last row to a saturated count",
}


def readme(summary):
    rows = []
    for name, lines, beats, records, dropped in summary:
        rows.append("   * - ``%s``\n     - %d\n     - %d\n     - %d\n     - %d\n     - %s"
                    % (name, lines, beats, records, dropped, CONTENTS[name]))
    return README.replace("{rows}", "\n".join(rows))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    summary = []
    outputs = {}
    failures = []
    for name, build in CASES.items():
        config, beats = build()
        model = hmt.run_case(config, beats)
        records = model.records()
        lines = model.frame_lines
        components = sum(1 for word in records if not hmt.is_frame_end(word))
        dropped = sum(model.dropped)
        print("%-18s lines %2d  beats %4d  records %4d (components %4d)  dropped %2d  "
              "kept runs a line <= %2d  closes in 16 lines <= %3d  status %s"
              % (name, lines, len(beats), len(records), components, dropped,
                 kept_runs_per_line(model), closes_per_16_lines(model, lines),
                 " ".join("%d" % word for word in model.status_words())))
        if arguments.verbose:
            for word in records:
                print("    " + hmt.describe_record(word))
        if len(beats) > BEAT_LIMIT:
            failures.append("%s: %d beats, over the limit of %d" % (name, len(beats), BEAT_LIMIT))
        summary.append((name, lines, len(beats), len(records), dropped))
        for file_name, text in case_files(config, beats, model).items():
            outputs[arguments.output / name / file_name] = text
    outputs[arguments.output / "README.rst"] = readme(summary)

    if failures:
        for failure in failures[:20]:
            print("error: " + failure)
        if len(failures) > 20:
            print("error: %d more" % (len(failures) - 20))
        return 1

    if arguments.check:
        stale = [path for path, text in outputs.items() if not path.exists() or path.read_text() != text]
        for path in stale:
            print("stale: %s" % path)
        return 1 if stale else 0

    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
