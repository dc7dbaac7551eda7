# ----------------------------------------------------------------------------
# test_model.py  Hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import hmt_model as hmt  # noqa: E402
from hmt_model import component_record as component  # noqa: E402
from hmt_model import frame_end_record as frame_end  # noqa: E402

CENTRE = 1 << hmt.CENTRE_BIT


def configure(lines, run_min=(1, 1, 1, 1), templates=((CENTRE, 0, 0x1),)):
    config = gen_cases.settings(lines, list(run_min))
    for index, (hit, miss, classes) in enumerate(templates):
        config += gen_cases.template_writes(index, hit, miss, classes)
    return config


def run(images, **options):
    lines = images[0].shape[0]
    return hmt.run_case(configure(lines, **options), gen_cases.frames_to_beats(images))


def expect(components, dropped=None):
    """Record stream of one frame: the given components and a frame end for every tile."""
    words = []
    for tile in range(hmt.TILES):
        words += sorted(word for word in components if hmt.record_tile(word) == tile)
        words.append(frame_end(tile, 0, (dropped or {}).get(tile, 0)))
    return words


# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

def test_record_fields():
    assert component(0, 0, 40, 50, 0, 9, 54) == 0x0014032000024036
    assert component(7, 3, 2047, 2047, 2047, 2047, 20000) == 0x7FFFFFFFFFFFFFFF
    assert frame_end(1, 0, 1) == 0x9800000000000001
    assert frame_end(2, 65537, 70000) == 0xA80000010000FFFF


# ----------------------------------------------------------------------------
# Components
# ----------------------------------------------------------------------------

def test_ring_and_dot():
    image = gen_cases.blank(16)
    image[0, 40:51] = image[9, 40:51] = True
    image[1:9, 40:42] = image[1:9, 49:51] = True
    image[4:6, 45] = True
    model = run([image])
    want = expect([component(0, 0, 40, 50, 0, 9, 54), component(0, 0, 45, 45, 4, 5, 2)])
    assert hmt.compare_records(want, model.records()) == []
    assert model.records() == want


def test_inverted_u_with_run_under_arch():
    image = gen_cases.blank(12)
    image[0, 40:53] = True
    image[1:9, 40] = image[1:9, 52] = True
    image[3, 44:49] = True
    model = run([image])
    want = expect([component(0, 0, 40, 52, 0, 8, 29), component(0, 0, 44, 48, 3, 3, 5)])
    assert model.records() == want


def test_single_pixel():
    image = gen_cases.blank(8)
    image[7, 1000] = True
    assert run([image]).records() == expect([component(3, 0, 1000, 1000, 7, 7, 1)])


def test_run_across_tile_boundary():
    image = gen_cases.blank(8)
    image[2, 250:261] = True
    want = expect([component(0, 0, 250, 255, 2, 2, 6), component(1, 0, 256, 260, 2, 2, 5)])
    assert run([image]).records() == want


def test_run_min():
    image = gen_cases.blank(8)
    image[1, 10] = True
    image[1, 20:22] = True
    image[1, 30:33] = True
    image[3, 256:512] = True
    short = component(0, 0, 10, 10, 1, 1, 1)
    pair = component(0, 0, 20, 21, 1, 1, 2)
    triple = component(0, 0, 30, 32, 1, 1, 3)
    full = component(1, 0, 256, 511, 3, 3, 256)
    assert run([image], run_min=(0, 1, 1, 1)).records() == expect([short, pair, triple, full])
    assert run([image], run_min=(1, 1, 1, 1)).records() == expect([short, pair, triple, full])
    assert run([image], run_min=(3, 1, 1, 1)).records() == expect([triple, full])
    assert run([image], run_min=(256, 1, 1, 1)).records() == expect([full])
    assert run([image], run_min=(257, 1, 1, 1)).records() == expect([])


def test_seventeen_components_and_33_runs():
    image = gen_cases.blank(8)
    image[2, 0:68:4] = True
    image[4, 256:341] = True
    image[5, 258:323:2] = True
    model = run([image])
    dots = [component(0, 0, column, column, 2, 2, 1) for column in range(0, 64, 4)]
    comb = component(1, 0, 256, 340, 4, 5, 85 + 32)
    assert model.records() == expect(dots + [comb], dropped={0: 1, 1: 1})
    assert model.status_words() == [0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0]


def test_open_components_of_the_previous_row_hold_slots():
    image = gen_cases.blank(8)
    image[2, 0:64:4] = True
    image[3, 100] = True
    model = run([image])
    dots = [component(0, 0, column, column, 2, 2, 1) for column in range(0, 64, 4)]
    assert model.records() == expect(dots, dropped={0: 1})


def test_merge_frees_a_slot_in_the_same_row():
    image = gen_cases.blank(8)
    columns = [0, 2] + list(range(8, 61, 4))
    image[2:4, columns] = True
    image[3, 1] = True
    image[3, 200] = True
    model = run([image])
    bars = [component(0, 0, column, column, 2, 3, 2) for column in columns[2:]]
    want = expect(bars + [component(0, 0, 0, 2, 2, 3, 5), component(0, 0, 200, 200, 3, 3, 1)])
    assert model.records() == want


def label_components(image, run_min):
    """Flood-fill labelling of each tile stripe, for comparison with the merger."""
    found = []
    lines = image.shape[0]
    kept = np.zeros_like(image)
    for tile in range(hmt.TILES):
        first = tile * hmt.TILE_COLUMNS
        for row in range(lines):
            for start, end in hmt.row_runs(image[row, first:first + hmt.TILE_COLUMNS]):
                if end - start + 1 >= run_min:
                    kept[row, first + start:first + end + 1] = True
    seen = np.zeros_like(kept)
    for row, column in zip(*np.nonzero(kept)):
        if seen[row, column]:
            continue
        tile = column // hmt.TILE_COLUMNS
        stack = [(row, column)]
        seen[row, column] = True
        pixels = []
        while stack:
            y, x = stack.pop()
            pixels.append((y, x))
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    ny, nx = y + dy, x + dx
                    if (0 <= ny < lines and 0 <= nx < hmt.COLUMNS and nx // hmt.TILE_COLUMNS == tile
                            and kept[ny, nx] and not seen[ny, nx]):
                        seen[ny, nx] = True
                        stack.append((ny, nx))
        ys = [y for y, _ in pixels]
        xs = [x for _, x in pixels]
        found.append(component(tile, 0, min(xs), max(xs), min(ys), max(ys), len(pixels)))
    return found


def test_components_match_flood_fill():
    generator = random.Random(11)
    image = gen_cases.blank(24)
    for _ in range(700):
        row, column = generator.randrange(24), generator.randrange(hmt.COLUMNS)
        image[row, column:column + generator.randrange(1, 4)] = True
    model = run([image], run_min=(2, 1, 1, 1))
    assert sum(model.dropped) == 0
    assert hmt.compare_records(expect(label_components(image, 2)), model.records()) == []


# ----------------------------------------------------------------------------
# Frames, windows and padding
# ----------------------------------------------------------------------------

def test_window_edges_and_aprons():
    neighbours = sum(1 << hmt.window_bit(dy, dx) for dy in (2, 3, 4) for dx in (2, 3, 4)) & ~CENTRE
    left = CENTRE | 1 << hmt.window_bit(3, 2)
    image = gen_cases.blank(8)
    image[0, 0] = image[7, 2047] = True
    image[3, 255:257] = True
    model = run([image], templates=((CENTRE, neighbours, 0x1), (left, 0, 0x2)))
    want = expect([component(0, 0, 0, 0, 0, 0, 1), component(7, 0, 2047, 2047, 7, 7, 1),
                   component(1, 1, 256, 256, 3, 3, 1)])
    assert model.records() == want


def test_neighbour_frames_and_padding_do_not_leak():
    below = CENTRE | 1 << hmt.window_bit(6, 3)
    first = gen_cases.blank(8)
    first[4, 100] = first[7, 100] = True
    first[5, 200] = True
    second = gen_cases.blank(8)
    second[0, 200] = second[3, 200] = True
    alone = run([first], templates=((below, 0, 0x1),))
    assert alone.records() == expect([component(0, 0, 100, 100, 4, 4, 1)])

    # a following frame and leading beats must not change the first frame
    model = hmt.HmtModel()
    for address, data in configure(8, templates=((below, 0, 0x1),)):
        assert model.write(address, data)
    model.write(hmt.CTRL, 1)
    for _ in range(20):
        model.accept((1 << 128) - 1, sol=True, sof=False)
    for data, sol, sof in gen_cases.frames_to_beats([first, second]):
        model.accept(data, sol, sof)
    model.write(hmt.CTRL, 0)
    assert model.idle
    assert model.tile_records(0) == [([component(0, 0, 100, 100, 4, 4, 1)], frame_end(0, 0, 0)),
                                     ([component(0, 0, 200, 200, 0, 0, 1)], frame_end(0, 1, 0))]
    assert model.status_words() == [0, 0, 2] + [0] * 8


def test_marker_errors():
    beats = gen_cases.frames_to_beats([gen_cases.blank(8), gen_cases.blank(8)])
    data, sol, sof = beats[16]
    beats[16] = (data, False, sof)
    beats[130] = (0, True, True)
    beats[128] = (0, True, False)
    model = hmt.run_case(configure(8), [(0, False, False), (0, True, False)] + beats)
    assert model.status_words()[:3] == [2, 2, 2]
    assert model.read(hmt.STATUS)[0] == hmt.STATUS_IDLE | hmt.STATUS_LINE_ERR | hmt.STATUS_FRAME_ERR


def test_marker_counts_saturate_and_frame_count_passes_255():
    beats = gen_cases.frames_to_beats([gen_cases.blank(8)]) * 513
    beats = [(data, not sol, sof if index == 0 else not sof) for index, (data, sol, sof) in enumerate(beats)]
    model = hmt.run_case(configure(8, templates=()), beats)
    assert model.status_words()[:3] == [65535, 65535, 513]
    assert [hmt.decode_record(word)["frame"] for word in model.records()[:513]] == list(range(513))
    model.write(hmt.LINE_ERRORS, 0)
    assert model.status_words()[:3] == [0, 65535, 513]


def test_drop_counts_saturate():
    stripes = gen_cases.blank(133)
    stripes[:, 0::2] = True
    sparse = gen_cases.blank(133)
    for first in range(0, hmt.COLUMNS, hmt.TILE_COLUMNS):
        sparse[0, first:first + 9:2] = True
    lines = 133
    model = run([stripes, sparse], templates=((CENTRE, 0, 0xF),))
    assert [result.dropped for result in model.frames[0]] == [496 * lines, 4]
    assert model.status_words()[3:] == [65535] * hmt.TILES
    for tile in range(hmt.TILES):
        first = tile * hmt.TILE_COLUMNS
        tall = [component(tile, cls, first + column, first + column, 0, lines - 1, lines)
                for column in range(0, 8, 2) for cls in range(hmt.CLASSES)]
        dots = [component(tile, cls, first + column, first + column, 0, 0, 1)
                for column in range(0, 8, 2) for cls in range(hmt.CLASSES)]
        assert model.tile_records(tile) == [(sorted(tall), frame_end(tile, 0, 65535)),
                                            (sorted(dots), frame_end(tile, 1, 4))]
    assert model.read(hmt.STATUS)[0] == hmt.STATUS_IDLE | hmt.STATUS_OVERFLOW


def test_apb_access_rules():
    model = hmt.HmtModel()
    assert model.read(hmt.INFO) == (0x0800 | hmt.TEMPLATES, True)
    assert model.read(hmt.dropped_address(7)) == (0, True)
    assert not model.write(hmt.FRAME_LINES, 7)
    assert not model.write(hmt.FRAME_LINES, 2049)
    assert model.write(hmt.FRAME_LINES, 8)
    assert not model.write(0x01C, 0)
    assert not model.write(hmt.template_address(hmt.TEMPLATES, hmt.HIT_LO), 0)
    assert model.write(hmt.CTRL, 1)
    assert not model.write(hmt.run_min_address(0), 3)
    assert not model.write(hmt.template_address(0, hmt.CLASS), 1)
    assert model.read(hmt.run_min_address(0)) == (1, True)


# ----------------------------------------------------------------------------
# Comparison helper and case files
# ----------------------------------------------------------------------------

def test_comparison_catches_a_wrong_bounding_box():
    want = expect([component(0, 0, 40, 50, 0, 9, 54), component(0, 0, 45, 45, 4, 5, 2)])

    # any interleaving of tiles and any order inside a frame is accepted
    reordered = sorted(want, key=lambda word: (hmt.record_tile(word) != 0, hmt.is_frame_end(word), -word))
    assert hmt.compare_records(want, reordered) == []

    wrong = [component(0, 0, 40, 51, 0, 9, 54) if word == want[0] else word for word in want]
    mismatches = hmt.compare_records(want, wrong)
    assert len(mismatches) == 2
    assert "missing" in mismatches[0] and "x 40..50" in mismatches[0]
    assert "extra" in mismatches[1] and "x 40..51" in mismatches[1]
    assert hmt.compare_records(want, want[1:])
    assert hmt.compare_records(want, want + [want[0]])


def test_case_files_are_current():
    folder = ROOT / "tests" / "cases"
    for name, build in gen_cases.CASES.items():
        config, beats = build()
        model = hmt.run_case(config, beats)
        for file_name, text in gen_cases.case_files(config, beats, model).items():
            assert (folder / name / file_name).read_text() == text, "%s/%s" % (name, file_name)
