#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_lowpower_cases.py  Window cases of release 2.2's line buffer
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
RELEASE_MODEL = ROOT / "build" / "lowpower" / "src" / "model"
CASE = "window_edges"
SPAN = 22

# ============================================================================
# Background and templates
# ============================================================================

# Every third column is set and odd rows are inverted, so two rows give each
# window register bit both values, and beats (16 = 1 mod 3) differ in phase.
BACKGROUND_PHASES = [(row, column) for row in (3, 4) for column in (300, 301, 302)]


def background(hmt, lines):
    rows = np.arange(lines)[:, None] % 2 == 1
    columns = np.arange(hmt.COLUMNS)[None, :] % 3 == 0
    return columns != rows


def padded_image(image):
    lines, columns = image.shape
    padded = np.zeros((lines + 6, columns + 6), dtype=bool)
    padded[3:3 + lines, 3:3 + columns] = image
    return padded


def window_word(hmt, padded, row, column):
    word = 0
    for dy in range(7):
        for dx in range(7):
            if padded[row + dy, column + dx]:
                word |= 1 << hmt.window_bit(dy, dx)
    return word


def window_templates(hmt, image):
    """Exact 7 x 7 windows of the image, the six background phases and both image edges.

    Every template has all 49 bits in its hit or its miss mask, so one changed
    pixel anywhere in a matching window ends the match. The edge windows of
    row 3 see the zero padding beyond columns 0 and 2,047 in their miss masks.
    The padding is 0 in every row, so row 4 needs no edge windows."""
    lines, columns = image.shape
    padded = padded_image(image)
    centres = BACKGROUND_PHASES + [(3, 0), (3, columns - 1)]
    words = [window_word(hmt, padded, row, column) for row, column in centres]
    if len(set(words)) != len(words):
        raise RuntimeError("two template windows are equal")
    return words


def case_window_edges(gen_cases):
    hmt = gen_cases.hmt
    lines = hmt.MIN_LINES
    image = background(hmt, lines)
    full = (1 << hmt.WINDOW_BITS) - 1

    # RUN_MIN keeps its reset value of 1, and the core reset before the case
    # clears the class masks of the templates left out, so a short
    # configuration saves APB cycles.
    config = [(hmt.FRAME_LINES, lines)]
    words = window_templates(hmt, image)
    for template, word in enumerate(words):
        config += gen_cases.template_writes(template, word, ~word & full, 0x1)
    return config, gen_cases.frames_to_beats([image]), image, words


# ============================================================================
# Faults of the window register
# ============================================================================

def window_weights(hmt):
    """(7 x 22, 16) matrix that takes a beat's register to the window word of each centre."""
    weights = np.zeros((7 * SPAN, 16), dtype=np.int64)
    for centre in range(16):
        for dy in range(7):
            for dx in range(7):
                weights[dy * SPAN + centre + dx, centre] = 1 << hmt.window_bit(dy, dx)
    return weights


def block_hits(register, weights, hit, miss):
    """Class 0 hits of the 16 centres of one beat on every line, as (lines, 16)."""
    windows = (register.reshape(register.shape[0], -1).astype(np.int64) @ weights)[:, :, None]
    return (((windows & hit) == hit) & ((windows & miss) == 0)).any(-1)


def fault_sets():
    """Register positions that one fault changes, as (name, [(dy, x), ...]).

    A single bit is any pixel of the history, a read or the apron. A chain is
    an age of one history bit, which also changes the older ages behind it."""
    faults = []
    for x in range(SPAN):
        for dy in range(7):
            faults.append(("dy %d x %d" % (dy, x), [(dy, x)]))
        for top in range(1, 7):
            faults.append(("dy 0..%d x %d" % (top, x), [(dy, x) for dy in range(top + 1)]))
    return faults


def check_faults(hmt, image, words, model):
    """Every fault of every tile's window register, in every beat, must change the records.

    A fault acts on every line before the row enable, so padding rows stay
    zero. It is inverted, stuck at 0 or stuck at 1, and a stuck fault that
    changes no pixel is not counted."""
    lines = image.shape[0]
    padded = padded_image(image)
    weights = window_weights(hmt)
    hit = np.array(words, dtype=np.int64)
    miss = ~hit & ((1 << hmt.WINDOW_BITS) - 1)
    hits = hmt.class_hits(image, model.templates)
    in_frame = np.array([[0 <= row + dy - 3 < lines for dy in range(7)] for row in range(lines)])[:, :, None]
    expected = {tile: sorted(model.tile_records(tile)[0][0]) for tile in range(hmt.TILES)}

    changed = 0
    unchanged = []
    missed = []
    for tile in range(hmt.TILES):
        for beat in range(hmt.BEATS_PER_LINE):
            first = tile * hmt.TILE_COLUMNS + beat * hmt.BEAT_COLUMNS
            register = np.stack([padded[row:row + 7, first:first + SPAN] for row in range(lines)])
            baseline = block_hits(register, weights, hit, miss)
            if not np.array_equal(baseline, hits[0, :, first:first + 16]):
                raise RuntimeError("tile %d beat %d: register hits differ from the model's" % (tile, beat))

            for name, positions in fault_sets():
                place = np.zeros((7, SPAN), dtype=bool)
                for dy, x in positions:
                    place[dy, x] = True
                place = place[None, :, :] & in_frame
                for kind in ("inverted", "stuck at 0", "stuck at 1"):
                    if kind == "inverted":
                        faulty = register ^ place
                    elif kind == "stuck at 0":
                        faulty = register & ~place
                    else:
                        faulty = register | place
                    if np.array_equal(faulty, register):
                        unchanged.append([first - 3 + x for _, x in positions])
                        continue
                    result = block_hits(faulty, weights, hit, miss)
                    lost = (baseline & ~result).any()
                    gained = (result & ~baseline).any()
                    if lost and not gained:
                        changed += 1
                        continue
                    if gained:
                        trial = hits.copy()
                        trial[0, :, first:first + 16] = result
                        frame = hmt.tile_frame(tile, trial, model.run_min)
                        records = sorted(hmt.component_record(tile, k.cls, k.xmin, k.xmax, k.ymin, k.ymax, k.hits)
                                         for k in frame.components)
                        if records != expected[tile] or frame.dropped:
                            changed += 1
                            continue
                    missed.append("tile %d beat %d %s %s" % (tile, beat, name, kind))
    return changed, unchanged, missed


# ============================================================================
# Files
# ============================================================================

README = """\
..
   ----------------------------------------------------------------------------
   README.rst  Generated window case of release 2.2
   ----------------------------------------------------------------------------

==================
Case window_edges
==================

The files of this folder are generated by ``scripts/gen_lowpower_cases.py``
from release 2.1's reference model, the one of the patched sources that release
2.2 is built from, and must not be edited by hand. The file formats are those
of the other cases in tests/cases. Regenerate the folder from the
repository root after ``make lowpower-src``, and check it with ``--check``.

.. code-block:: sh

   python3 scripts/gen_lowpower_cases.py
   python3 scripts/gen_lowpower_cases.py --check

1 Contents
==========

One frame of {lines} lines ({beats} beats) holds a background in which every
third column is set and every odd row is inverted. The {templates} enabled
templates feed class 0 and are exact 7 x 7 windows of the image, with every
window bit in the hit or the miss mask: the six phases of the background and
the windows at columns 0 and 2,047 of row 3, which see the zero padding beyond
the image. Rows 3 and 4 are the only ones whose windows lie inside the frame.
Their centres from column 3 to 2,044 are hits, and so are columns 0 and 2,047
of row 3. Each window register bit of every tile and beat is therefore seen
with both values by a matching window, the left and right neighbour columns
and the aprons of the first and last beats included, and the padding beyond
the image is seen at 0. One changed pixel ends a match and removes hits from
a record. RUN_MIN keeps its reset value of 1, and the templates left out are
disabled by the core reset before the case.

The generator checks the case against faults of the window register in every
tile and beat: each bit and each chain of a bit with the older ages behind it,
inverted and stuck at either value on every line. Each of the {changed:,}
faults that change a pixel also changes the records. The other {unchanged} hold
the padding beyond the image at 0, the value that it has.

2 Sizes
=======

The case's sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 10

   * - Case
     - Lines
     - Beats
     - Records
     - Dropped
   * - ``window_edges``
     - {lines}
     - {beats}
     - {records}
     - {dropped}
"""


def main():
    parser = argparse.ArgumentParser(description="Write the window case of release 2.2.")
    parser.add_argument("--model", type=Path, default=RELEASE_MODEL,
                        help="folder of release 2.1's model and case generator")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args()

    if not (arguments.model / "gen_cases.py").is_file():
        print("error: no gen_cases.py in %s (make lowpower-src writes it)" % arguments.model)
        return 1
    sys.path.insert(0, str(arguments.model.resolve()))
    import gen_cases
    hmt = gen_cases.hmt

    config, beats, image, words = case_window_edges(gen_cases)
    model = hmt.run_case(config, beats)
    records = model.records()
    dropped = sum(model.dropped)
    changed, unchanged, missed = check_faults(hmt, image, words, model)
    print("%s  lines %d  beats %d  records %d  dropped %d  faults %d changed the records, %d no pixel, %d missed"
          % (CASE, model.frame_lines, len(beats), len(records), dropped, changed, len(unchanged), len(missed)))

    failures = ["fault not seen: " + name for name in missed]
    inside = [columns for columns in unchanged if any(0 <= column < hmt.COLUMNS for column in columns)]
    if inside:
        failures.append("%d stuck faults inside the image change no pixel" % len(inside))
    if dropped:
        failures.append("%d runs dropped" % dropped)
    if len(beats) > gen_cases.BEAT_LIMIT:
        failures.append("%d beats, over the limit of %d" % (len(beats), gen_cases.BEAT_LIMIT))
    if failures:
        for failure in failures[:20]:
            print("error: " + failure)
        return 1

    folder = arguments.output / CASE
    outputs = {folder / name: text for name, text in gen_cases.case_files(config, beats, model).items()}
    outputs[folder / "README.rst"] = README.format(lines=model.frame_lines, beats=len(beats), templates=len(words),
                                                   records=len(records), dropped=dropped, changed=changed,
                                                   unchanged=len(unchanged))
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
