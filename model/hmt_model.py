# ----------------------------------------------------------------------------
# hmt_model.py  Reference model of Calambac-HMT at its ports
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

TILES          = 8
TILE_COLUMNS   = 256
COLUMNS        = TILES * TILE_COLUMNS
BEATS_PER_LINE = 16
BEAT_COLUMNS   = 16
CLASSES        = 4
# The template count is the RTL package's, so that model and design agree.
PACKAGE        = Path(__file__).resolve().parent.parent / "rtl" / "common" / "hmt_pkg.sv"
TEMPLATES      = int(re.search(r"TEMPLATES\s*=\s*(\d+)", PACKAGE.read_text()).group(1))
WINDOW_BITS    = 49
SLOTS          = 16
ROW_RUNS       = 32
HITS_LIMIT     = 16383
COUNT_LIMIT    = 65535
RUN_MIN_BITS   = 9
MIN_LINES      = 8
MAX_LINES      = 2048

# ----------------------------------------------------------------------------
# Register map (byte addresses)
# ----------------------------------------------------------------------------

CTRL           = 0x000
STATUS         = 0x004
FRAME_LINES    = 0x008
LINE_ERRORS    = 0x00C
FRAME_ERRORS   = 0x010
FRAME_COUNT    = 0x014
INFO           = 0x018
DROPPED_BASE   = 0x020
RUN_MIN_BASE   = 0x040
TEMPLATE_BASE  = 0x100
TEMPLATE_STEP  = 0x20

HIT_LO         = 0x00
HIT_HI         = 0x04
MISS_LO        = 0x08
MISS_HI        = 0x0C
CLASS          = 0x10

STATUS_IDLE      = 1 << 0
STATUS_LINE_ERR  = 1 << 1
STATUS_FRAME_ERR = 1 << 2
STATUS_OVERFLOW  = 1 << 3
STATUS_ACTIVE    = 1 << 4

MASK_LOW  = (1 << 32) - 1
MASK_HIGH = (1 << (WINDOW_BITS - 32)) - 1


def dropped_address(tile):
    return DROPPED_BASE + 4 * tile


def run_min_address(cls):
    return RUN_MIN_BASE + 4 * cls


def template_address(template, register):
    return TEMPLATE_BASE + TEMPLATE_STEP * template + register


def window_bit(dy, dx):
    return 7 * dy + dx


CENTRE_BIT = window_bit(3, 3)


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def component_record(tile, cls, xmin, xmax, ymin, ymax, hits):
    return ((tile & 7) << 60 | (cls & 3) << 58 | (xmin & 0x7FF) << 47 | (xmax & 0x7FF) << 36
            | (ymin & 0x7FF) << 25 | (ymax & 0x7FF) << 14 | min(hits, HITS_LIMIT))


def frame_end_record(tile, frame, dropped):
    overflow = 1 if dropped else 0
    return (1 << 63 | (tile & 7) << 60 | overflow << 59 | (frame & 0xFFFF) << 32
            | min(dropped, COUNT_LIMIT))


def is_frame_end(word):
    return (word >> 63) & 1 == 1


def record_tile(word):
    return (word >> 60) & 7


def decode_record(word):
    if is_frame_end(word):
        return {"type": "frame_end", "tile": record_tile(word), "overflow": (word >> 59) & 1,
                "reserved": ((word >> 48) & 0x7FF) | ((word >> 16) & 0xFFFF) << 11,
                "frame": (word >> 32) & 0xFFFF, "dropped": word & 0xFFFF}
    return {"type": "component", "tile": record_tile(word), "class": (word >> 58) & 3,
            "xmin": (word >> 47) & 0x7FF, "xmax": (word >> 36) & 0x7FF,
            "ymin": (word >> 25) & 0x7FF, "ymax": (word >> 14) & 0x7FF, "hits": word & 0x3FFF}


def describe_record(word):
    fields = decode_record(word)
    if fields["type"] == "frame_end":
        return ("%016x frame_end tile %d frame %d overflow %d dropped %d"
                % (word, fields["tile"], fields["frame"], fields["overflow"], fields["dropped"]))
    return ("%016x component tile %d class %d x %d..%d y %d..%d hits %d"
            % (word, fields["tile"], fields["class"], fields["xmin"], fields["xmax"],
               fields["ymin"], fields["ymax"], fields["hits"]))


# ----------------------------------------------------------------------------
# Record comparison
# ----------------------------------------------------------------------------

def group_records(words):
    """Split a record stream into {tile: [(sorted components, frame end), ...]}.

    Records of one tile may interleave with other tiles in any order. Components
    after the last frame-end record of a tile are kept as a frame with end None.
    """
    pending = {tile: [] for tile in range(TILES)}
    frames = {tile: [] for tile in range(TILES)}
    for word in words:
        tile = record_tile(word)
        if is_frame_end(word):
            frames[tile].append((tuple(sorted(pending[tile])), word))
            pending[tile] = []
        else:
            pending[tile].append(word)
    for tile in range(TILES):
        if pending[tile]:
            frames[tile].append((tuple(sorted(pending[tile])), None))
    return frames


def compare_records(expected, actual):
    """Return a list of mismatch lines, empty when both streams agree."""
    mismatches = []
    expected_frames = group_records(expected)
    actual_frames = group_records(actual)
    for tile in range(TILES):
        want = expected_frames[tile]
        got = actual_frames[tile]
        if len(want) != len(got):
            mismatches.append("tile %d: %d frames expected, %d seen" % (tile, len(want), len(got)))
        for index, (want_frame, got_frame) in enumerate(zip(want, got)):
            want_components, want_end = want_frame
            got_components, got_end = got_frame
            missing = sorted(set(want_components) - set(got_components))
            extra = sorted(set(got_components) - set(want_components))
            for word in missing:
                mismatches.append("tile %d frame %d missing %s" % (tile, index, describe_record(word)))
            for word in extra:
                mismatches.append("tile %d frame %d extra   %s" % (tile, index, describe_record(word)))
            if not missing and not extra and want_components != got_components:
                mismatches.append("tile %d frame %d: duplicated component records" % (tile, index))
            if want_end != got_end:
                got_text = describe_record(got_end) if got_end is not None else "none"
                mismatches.append("tile %d frame %d end: expected %s, seen %s"
                                  % (tile, index, describe_record(want_end), got_text))
    return mismatches


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def beat_pixels(data):
    """Pixels of one beat as an (8, 16) array, [tile, column in beat]."""
    raw = np.frombuffer(int(data).to_bytes(16, "little"), dtype=np.uint8)
    return np.unpackbits(raw, bitorder="little").astype(bool).reshape(TILES, BEAT_COLUMNS)


def beat_data(row, beat):
    """Pack beat k of one image row (2,048 pixels) into a 128-bit integer."""
    pixels = np.asarray(row, dtype=bool).reshape(TILES, BEATS_PER_LINE, BEAT_COLUMNS)[:, beat, :]
    packed = np.packbits(pixels.reshape(-1), bitorder="little")
    return int.from_bytes(packed.tobytes(), "little")


def frame_beats(image):
    """Beats (data, sol, sof) of one frame, markers set as the interface expects."""
    beats = []
    for line, row in enumerate(np.asarray(image, dtype=bool)):
        for beat in range(BEATS_PER_LINE):
            beats.append((beat_data(row, beat), beat == 0, beat == 0 and line == 0))
    return beats


# ----------------------------------------------------------------------------
# Pixel processing
# ----------------------------------------------------------------------------

@dataclass
class Template:
    hit: int = 0
    miss: int = 0
    classes: int = 0
    written: set = field(default_factory=set)


def class_hits(image, templates):
    """Class hits of one frame as a (4, lines, 2048) array."""
    lines = image.shape[0]
    padded = np.zeros((lines + 6, COLUMNS + 6), dtype=bool)
    padded[3:3 + lines, 3:3 + COLUMNS] = image
    hits = np.zeros((CLASSES, lines, COLUMNS), dtype=bool)
    for template in templates:
        if template.classes == 0:
            continue
        if len(template.written) < 4:
            raise ModelError("an enabled template has an unwritten mask word")
        if template.hit & template.miss:
            continue
        match = np.ones((lines, COLUMNS), dtype=bool)
        for bit in range(WINDOW_BITS):
            dy, dx = divmod(bit, 7)
            view = padded[dy:dy + lines, dx:dx + COLUMNS]
            if (template.hit >> bit) & 1:
                match &= view
            elif (template.miss >> bit) & 1:
                match &= ~view
        for cls in range(CLASSES):
            if (template.classes >> cls) & 1:
                hits[cls] |= match
    return hits


def row_runs(segment):
    """(start, end) of each run of ones in a 1-D boolean array."""
    edges = np.diff(np.concatenate(([0], segment.astype(np.int8), [0])))
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1) - 1
    return list(zip(starts.tolist(), ends.tolist()))


@dataclass(eq=False)
class Component:
    cls: int
    xmin: int
    xmax: int
    ymin: int
    ymax: int
    hits: int = 0

    def add_run(self, row, start, end):
        self.xmin = min(self.xmin, start)
        self.xmax = max(self.xmax, end)
        self.ymin = min(self.ymin, row)
        self.ymax = max(self.ymax, row)
        self.hits += end - start + 1

    def absorb(self, other):
        self.xmin = min(self.xmin, other.xmin)
        self.xmax = max(self.xmax, other.xmax)
        self.ymin = min(self.ymin, other.ymin)
        self.ymax = max(self.ymax, other.ymax)
        self.hits += other.hits


@dataclass
class TileFrame:
    components: list = field(default_factory=list)
    dropped: int = 0
    kept_runs: list = field(default_factory=list)


def tile_frame(tile, hits, run_min):
    """Components of one tile in one frame, with the 16-slot and 32-run limits.

    Columns in the result are block columns.
    """
    result = TileFrame()
    first = tile * TILE_COLUMNS
    lines = hits.shape[1]
    open_components = []
    previous = []

    for row in range(lines):

        # kept runs in order of last column, then class
        kept = []
        for cls in range(CLASSES):
            for start, end in row_runs(hits[cls, row, first:first + TILE_COLUMNS]):
                if end - start + 1 >= run_min[cls]:
                    kept.append((end + first, cls, start + first))
        kept.sort()
        result.kept_runs.append(len(kept))

        # match and update
        current = []
        extended = set()
        for end, cls, start in kept:
            if len(current) >= ROW_RUNS:
                result.dropped += 1
                continue
            joined = []
            for entry_cls, entry_start, entry_end, component in previous:
                if entry_cls == cls and entry_start <= end + 1 and entry_end >= start - 1:
                    if component not in joined:
                        joined.append(component)
            if not joined:
                if len(open_components) >= SLOTS:
                    result.dropped += 1
                    continue
                survivor = Component(cls, start, end, row, row)
                open_components.append(survivor)
            else:
                survivor = joined[0]
                for absorbed in joined[1:]:
                    survivor.absorb(absorbed)
                    open_components.remove(absorbed)
                    extended.discard(absorbed)
                    previous = [(c, s, e, survivor if k is absorbed else k) for c, s, e, k in previous]
                    current = [(c, s, e, survivor if k is absorbed else k) for c, s, e, k in current]
            survivor.add_run(row, start, end)
            extended.add(survivor)
            current.append((cls, start, end, survivor))

        # close what the row did not extend
        for component in [k for k in open_components if k not in extended]:
            open_components.remove(component)
            result.components.append(component)
        previous = current

    result.components.extend(open_components)
    return result


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class HmtModel:
    """Calambac-HMT as seen at its ports, with records produced at each frame end.

    write() and read() are APB accesses (write returns False for PSLVERR),
    accept() is one accepted pixel beat, frames[tile] holds a TileFrame per
    completed frame, and records() and status_words() give the results.
    """

    def __init__(self, templates=TEMPLATES):
        self.template_count = templates
        self.templates = [Template() for _ in range(templates)]
        self.reset()

    def reset(self):
        """Core reset: template masks keep their contents, class masks clear."""
        for template in self.templates:
            template.classes = 0
        self.enable = False
        self.searching = False
        self.frame_lines = MAX_LINES
        self.run_min = [1] * CLASSES
        self.line_errors = 0
        self.frame_errors = 0
        self.line_error_flag = False
        self.frame_error_flag = False
        self.frame_count = 0
        self.dropped = [0] * TILES
        self.position = 0
        self.rows = []
        self.frames = [[] for _ in range(TILES)]

    # ------------------------------------------------------------------------
    # State
    # ------------------------------------------------------------------------

    @property
    def frame_in_progress(self):
        return self.position != 0

    @property
    def enable_state(self):
        return self.enable or self.frame_in_progress

    @property
    def idle(self):
        return not self.enable_state

    def status(self):
        word = STATUS_IDLE if self.idle else 0
        word |= STATUS_LINE_ERR if self.line_error_flag else 0
        word |= STATUS_FRAME_ERR if self.frame_error_flag else 0
        word |= STATUS_OVERFLOW if any(self.dropped) else 0
        word |= STATUS_ACTIVE if self.frame_in_progress else 0
        return word

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------

    def _template_register(self, address):
        if address < TEMPLATE_BASE:
            return None
        template, register = divmod(address - TEMPLATE_BASE, TEMPLATE_STEP)
        if template >= self.template_count or register > CLASS:
            return None
        return template, register

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        configurable = not self.enable and self.idle

        if address == CTRL:
            self._set_enable(data & 1 == 1)
            return True
        if address == STATUS:
            if data & STATUS_LINE_ERR:
                self.line_error_flag = False
            if data & STATUS_FRAME_ERR:
                self.frame_error_flag = False
            return True
        if address == LINE_ERRORS:
            self.line_errors = 0
            return True
        if address == FRAME_ERRORS:
            self.frame_errors = 0
            return True
        if address in (FRAME_COUNT, INFO) or DROPPED_BASE <= address < DROPPED_BASE + 4 * TILES:
            return True

        if address == FRAME_LINES:
            lines = data & 0xFFF
            if not configurable or not MIN_LINES <= lines <= MAX_LINES:
                return False
            self.frame_lines = lines
            return True
        if RUN_MIN_BASE <= address < RUN_MIN_BASE + 4 * CLASSES:
            if not configurable:
                return False
            self.run_min[(address - RUN_MIN_BASE) // 4] = data & ((1 << RUN_MIN_BITS) - 1)
            return True

        located = self._template_register(address)
        if located is None:
            return False
        if not configurable:
            return False
        template, register = located
        entry = self.templates[template]
        if register == HIT_LO:
            entry.hit = (entry.hit & ~MASK_LOW) | data
        elif register == HIT_HI:
            entry.hit = (entry.hit & MASK_LOW) | (data & MASK_HIGH) << 32
        elif register == MISS_LO:
            entry.miss = (entry.miss & ~MASK_LOW) | data
        elif register == MISS_HI:
            entry.miss = (entry.miss & MASK_LOW) | (data & MASK_HIGH) << 32
        else:
            entry.classes = data & 0xF
        if register != CLASS:
            entry.written.add(register)
        return True

    def read(self, address):
        """Return (data, ok) for an APB read."""
        address &= 0xFFC
        if address == CTRL:
            return int(self.enable), True
        if address == STATUS:
            return self.status(), True
        if address == FRAME_LINES:
            return self.frame_lines, True
        if address == LINE_ERRORS:
            return self.line_errors, True
        if address == FRAME_ERRORS:
            return self.frame_errors, True
        if address == FRAME_COUNT:
            return self.frame_count, True
        if address == INFO:
            return TILES << 8 | self.template_count, True
        if DROPPED_BASE <= address < DROPPED_BASE + 4 * TILES:
            return self.dropped[(address - DROPPED_BASE) // 4], True
        if RUN_MIN_BASE <= address < RUN_MIN_BASE + 4 * CLASSES:
            return self.run_min[(address - RUN_MIN_BASE) // 4], True
        if self._template_register(address) is not None:
            return 0, True
        return 0, False

    def _set_enable(self, value):
        if value and not self.enable and not self.frame_in_progress:
            self.searching = True
        if not value:
            self.searching = False
        self.enable = value

    # ------------------------------------------------------------------------
    # Pixel input
    # ------------------------------------------------------------------------

    def accept(self, data, sol=False, sof=False):
        """One beat accepted on the pixel port."""
        if not self.enable_state:
            raise ModelError("beat offered while the enable state is off")
        if self.searching:
            if not sof:
                return
            self.searching = False

        beat = self.position % BEATS_PER_LINE
        line = self.position // BEATS_PER_LINE
        if self.position == 0:
            self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
            self.rows = np.zeros((self.frame_lines, COLUMNS), dtype=bool)

        # marker checks
        if bool(sol) != (beat == 0):
            self.line_errors = min(self.line_errors + 1, COUNT_LIMIT)
            self.line_error_flag = True
        if bool(sof) != (beat == 0 and line == 0):
            self.frame_errors = min(self.frame_errors + 1, COUNT_LIMIT)
            self.frame_error_flag = True

        pixels = beat_pixels(data)
        for tile in range(TILES):
            first = tile * TILE_COLUMNS + beat * BEAT_COLUMNS
            self.rows[line, first:first + BEAT_COLUMNS] = pixels[tile]

        self.position += 1
        if self.position == self.frame_lines * BEATS_PER_LINE:
            self.position = 0
            self._end_frame()

    def _end_frame(self):
        hits = class_hits(self.rows, self.templates)
        for tile in range(TILES):
            result = tile_frame(tile, hits, self.run_min)
            self.dropped[tile] = min(self.dropped[tile] + result.dropped, COUNT_LIMIT)
            self.frames[tile].append(result)

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    def tile_records(self, tile):
        """[(sorted component records, frame-end record), ...] for one tile."""
        frames = []
        for number, result in enumerate(self.frames[tile]):
            components = sorted(component_record(tile, k.cls, k.xmin, k.xmax, k.ymin, k.ymax, k.hits)
                                for k in result.components)
            frames.append((components, frame_end_record(tile, number, result.dropped)))
        return frames

    def records(self):
        """Every record: tile 0 to 7, frames in order, components sorted, then the frame end."""
        words = []
        for tile in range(TILES):
            for components, frame_end in self.tile_records(tile):
                words.extend(components)
                words.append(frame_end)
        return words

    def status_words(self):
        """LINE_ERRORS, FRAME_ERRORS, FRAME_COUNT, DROPPED[0] .. DROPPED[7]."""
        return [self.line_errors, self.frame_errors, self.frame_count] + list(self.dropped)


def run_case(config, beats):
    """Model of one bench run: configure, enable, offer every beat, disable."""
    model = HmtModel()
    for address, data in config:
        if not model.write(address, data):
            raise ModelError("configuration write %03x = %08x failed" % (address, data))
    model.write(CTRL, 1)
    for data, sol, sof in beats:
        model.accept(data, sol, sof)
    model.write(CTRL, 0)
    if not model.idle:
        raise ModelError("the last frame is incomplete, so the block never becomes idle")
    return model
