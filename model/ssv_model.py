"""Reference model of the Okra-SSV heads, display-list banks and alarm lanes."""

from dataclasses import dataclass, field

import numpy as np

LINE_PIXELS = 1024
BAND_LINES = 8
TILE_PIXELS = 32
TILE_COLUMNS = LINE_PIXELS // TILE_PIXELS
SYMBOLS = 63
HEADS = 4
BANK_WORDS = 512
RECORD_WORDS = 4
SPAN_WIDTHS = (8, 16, 32)
SWEEP_CYCLES = 512

SYMBOL_LIMIT = 0xFFFF
TILE_LIMIT = 0xFF

# alarm kinds
SYMBOL_ALARM = 0
TILE_ALARM = 1
OVERRUN_ALARM = 2
SYNC_ALARM = 3

# sync causes
UNEXPECTED_START = 0
MISPLACED_END = 1
WATCHDOG_EXPIRED = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name} {value} does not fit {bits} signed bits")


# display-list records

@dataclass(frozen=True)
class Edge:
    a: int
    b: int
    c: int

    def __post_init__(self):
        check_signed(self.a, 16, "A")
        check_signed(self.b, 16, "B")
        check_signed(self.c, 32, "C")

    def value(self, x, y):
        return self.a * x + self.b * y + self.c

    def word(self):
        return (self.a & 0xFFFF) | (self.b & 0xFFFF) << 16 | (self.c & 0xFFFFFFFF) << 32

    @classmethod
    def from_word(cls, word):
        return cls(signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 32))


ALWAYS = Edge(0, 0, 0)


@dataclass(frozen=True)
class Record:
    head_mask: int
    symbol: int
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    edges: tuple
    last: bool = False

    def __post_init__(self):
        if not 0 <= self.head_mask < 16 or not 0 <= self.symbol <= SYMBOLS:
            raise ValueError("head mask or symbol out of range")
        for value in (self.x_min, self.x_max, self.y_min, self.y_max):
            if not 0 <= value < 1024:
                raise ValueError("bounding box field out of range")
        if len(self.edges) != 3:
            raise ValueError("a record has three edges")

    def words(self):
        header = (self.head_mask | self.symbol << 4 | self.x_min << 10 | self.x_max << 20
                  | self.y_min << 30 | self.y_max << 40 | int(self.last) << 63)
        return [header] + [edge.word() for edge in self.edges]

    @classmethod
    def from_words(cls, words):
        header = words[0]
        return cls(header & 0xF, header >> 4 & 0x3F, header >> 10 & 0x3FF, header >> 20 & 0x3FF,
                   header >> 30 & 0x3FF, header >> 40 & 0x3FF,
                   tuple(Edge.from_word(word) for word in words[1:4]), bool(header >> 63 & 1))

    def drawn_on(self, head):
        return bool(self.head_mask >> head & 1)

    def box_empty(self):
        return self.x_min > self.x_max or self.y_min > self.y_max

    def covers(self, x, y):
        if not (self.x_min <= x <= self.x_max and self.y_min <= y <= self.y_max):
            return False
        return all(edge.value(x, y) >= 0 for edge in self.edges)

    def meets_band(self, band):
        first = band * BAND_LINES
        return not self.box_empty() and self.y_min <= first + BAND_LINES - 1 and self.y_max >= first


def list_words(records):
    """Words of a list, with the last flag set on the final record only."""
    words = []
    for index, record in enumerate(records):
        last = index == len(records) - 1
        words += Record(**{**record.__dict__, "last": last}).words()
    return words


def parse_list(words):
    """Records as the distributor reads them from a bank holding these words."""
    records = []
    for start in range(0, len(words) - RECORD_WORDS + 1, RECORD_WORDS):
        record = Record.from_words(words[start:start + RECORD_WORDS])
        records.append(record)
        if record.last:
            break
    return records


def triangle_edges(vertices, scale=1):
    """Edges of a triangle on integer pixel positions, top-left fill rule.

    Pixels on a top or left edge are covered, pixels on the other edges are
    not, so two triangles that share an edge never both cover a pixel.
    """
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area == 0:
        raise ValueError("degenerate triangle")
    orientation = 1 if area > 0 else -1
    edges = []
    for (xa, ya), (xb, yb) in (((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))):
        a = (ya - yb) * orientation
        b = (xb - xa) * orientation
        c = (xa * yb - xb * ya) * orientation
        if not (a > 0 or (a == 0 and b > 0)):
            c -= 1
        edges.append(Edge(a * scale, b * scale, c * scale))
    return tuple(edges)


def triangle_box(vertices, frame_lines=768):
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    return (max(0, min(xs)), min(LINE_PIXELS - 1, max(xs)),
            max(0, min(ys)), min(frame_lines - 1, max(ys)))


def bar_edges(x_first, x_last):
    """A vertical bar x_first..x_last for every line, clipped by its box only."""
    return (Edge(1, 0, -x_first), Edge(-1, 0, x_last), ALWAYS)


# span engine

def span_range(record, span_width):
    """First pixel of the first span and last pixel of the last span of a line."""
    first = record.x_min // span_width * span_width
    last = record.x_max // span_width * span_width + span_width - 1
    return first, last


def band_lines(record, band):
    first = max(record.y_min, band * BAND_LINES)
    last = min(record.y_max, band * BAND_LINES + BAND_LINES - 1)
    return range(first, last + 1)


def record_spans(record, band, span_width=16):
    """Spans (line, first pixel) that the span engine walks for one record."""
    if record.box_empty():
        return
    first, last = span_range(record, span_width)
    for y in band_lines(record, band):
        for x in range(first, last + 1, span_width):
            yield y, x


def span_count(record, band, span_width=16):
    if not record.meets_band(band):
        return 0
    first, last = span_range(record, span_width)
    return len(band_lines(record, band)) * ((last - first + 1) // span_width)


def band_records(records, head, band):
    return [r for r in records if r.drawn_on(head) and r.meets_band(band)]


def draw_band(records, head, band, span_width=16):
    """Symbol IDs of the 8 lines of a band after every span has been merged."""
    ids = np.zeros((BAND_LINES, LINE_PIXELS), np.uint8)
    for record in band_records(records, head, band):
        first, last = span_range(record, span_width)
        lines = band_lines(record, band)
        xs = np.arange(first, last + 1, dtype=np.int64)[None, :]
        ys = np.arange(lines.start, lines.stop, dtype=np.int64)[:, None]

        # span pixels inside the box
        covered = (xs >= record.x_min) & (xs <= record.x_max)
        for edge in record.edges:
            covered = covered & (edge.a * xs + edge.b * ys + edge.c >= 0)

        # max merge
        rows = slice(lines.start - band * BAND_LINES, lines.stop - band * BAND_LINES)
        window = ids[rows, first:last + 1]
        merged = np.where(covered, np.maximum(window, record.symbol), window)
        ids[rows, first:last + 1] = merged
    return ids


def draw_frame(records, head, frame_lines, span_width=16):
    bands = [draw_band(records, head, band, span_width) for band in range(frame_lines // BAND_LINES)]
    return np.concatenate(bands)


def covering_symbol(records, head, x, y):
    """The coverage rule of one pixel, straight from its definition."""
    covering = [r.symbol for r in records if r.drawn_on(head) and r.covers(x, y)]
    return max(covering, default=0)


# fill rate

@dataclass
class RateModel:
    """Span engine throughput against the scanout of one head.

    One band operation slot comes every two cycles. While the tap delivers a
    pixel every cycle the comparator takes one slot in 16, so the span engine
    writes 15 spans every 32 cycles, and one span every 2 cycles in blanking.
    Band k+1 is filled while band k is scanned out. Band 0 of the next frame
    also has the vertical blanking.
    """
    span_width: int = 16
    horizontal_blanking: int = 16
    vertical_blanking: int = 256

    def window(self, band):
        """Cycles from the first pixel of the band before to the band's first pixel."""
        cycles = BAND_LINES * (LINE_PIXELS + self.horizontal_blanking)
        return cycles + (self.vertical_blanking if band == 0 else 0)

    def capacity(self, band):
        """Spans that fit in the band's fill window."""
        scan = BAND_LINES * LINE_PIXELS * 15 // 32
        return scan + (self.window(band) - BAND_LINES * LINE_PIXELS) // 2

    def spans(self, records, head, band):
        return sum(span_count(r, band, self.span_width) for r in band_records(records, head, band))

    def load(self, records, head, band):
        """Fraction of the band's fill window that its spans need."""
        return self.spans(records, head, band) / self.capacity(band)

    def scan_cycles(self, spans):
        """Cycles to write spans while the tap runs at one pixel a cycle."""
        return -(-spans * 32 // 15)


# pixel checking

@dataclass
class HeadConfig:
    tolerance: int = 0
    background: int = 0
    tile_threshold: int = 0
    class_thresholds: tuple = (0, 0, 0, 0)
    colors: list = field(default_factory=lambda: [0] * (SYMBOLS + 1))
    frame_lines: int = 768
    watchdog: int = 0x040000

    def color(self, symbol):
        return self.colors[symbol] & 0xFFFFFF

    def symbol_class(self, symbol):
        return self.colors[symbol] >> 24 & 3

    def palette(self):
        return [self.background] + [self.color(s) for s in range(1, SYMBOLS + 1)]


@dataclass(frozen=True)
class Alarm:
    kind: int
    info: int

    def word(self):
        return self.kind << 12 | self.info

    @classmethod
    def symbol(cls, symbol):
        return cls(SYMBOL_ALARM, symbol)

    @classmethod
    def tile(cls, band, column):
        return cls(TILE_ALARM, band << 5 | column)

    @classmethod
    def overrun(cls, band):
        return cls(OVERRUN_ALARM, band)

    @classmethod
    def sync(cls, cause):
        return cls(SYNC_ALARM, cause)


def channels(rgb):
    rgb = np.asarray(rgb, np.int32)
    return np.stack([rgb >> 16 & 0xFF, rgb >> 8 & 0xFF, rgb & 0xFF])


def mismatches(rgb, ids, config):
    """Mismatch bit of each pixel: a symbol pixel off its color or a lit background."""
    live = np.array([config.background] + [config.color(s) for s in range(1, SYMBOLS + 1)], np.int32)
    reference = live[np.asarray(ids, np.int64)]
    difference = np.abs(channels(rgb) - channels(reference))
    return (difference > config.tolerance).any(axis=0)


def filter_line(mismatch, above):
    """Counted pixels of a line: a mismatch with a mismatching neighbour."""
    left = np.zeros_like(mismatch)
    left[1:] = mismatch[:-1]
    right = np.zeros_like(mismatch)
    right[:-1] = mismatch[1:]
    neighbour = left | right
    if above is not None:
        neighbour = neighbour | above
    return mismatch & neighbour


class PixelChecker:
    """Classes, filter, counters and symbol and tile alarms of one head."""

    def __init__(self, config):
        self.config = config
        self.symbol_counts = [0] * (SYMBOLS + 1)
        self.symbol_flags = [False] * (SYMBOLS + 1)
        self.tile_counts = [0] * TILE_COLUMNS
        self.tile_flags = [False] * TILE_COLUMNS
        self.above = None

    def start_frame(self):
        self.symbol_counts = [0] * (SYMBOLS + 1)
        self.symbol_flags = [False] * (SYMBOLS + 1)
        self.above = None

    def start_band(self):
        self.tile_counts = [0] * TILE_COLUMNS
        self.tile_flags = [False] * TILE_COLUMNS

    def check_line(self, y, rgb, ids, overrun=False):
        """Alarms of one line in pixel order. A short line ends at its last pixel."""
        if y % BAND_LINES == 0:
            self.start_band()
        if overrun:
            self.above = np.zeros(len(rgb), bool)
            return []
        mismatch = mismatches(rgb, ids, self.config)
        above = None if self.above is None else self.above[:len(mismatch)]
        counted = filter_line(mismatch, above)
        self.above = mismatch
        alarms = []
        for x in np.flatnonzero(counted):
            symbol = int(ids[x])
            if symbol:
                alarm = self.count_symbol(symbol)
            else:
                alarm = self.count_tile(y // BAND_LINES, int(x) // TILE_PIXELS)
            if alarm:
                alarms.append(alarm)
        return alarms

    def count_symbol(self, symbol):
        self.symbol_counts[symbol] = min(self.symbol_counts[symbol] + 1, SYMBOL_LIMIT)
        threshold = self.config.class_thresholds[self.config.symbol_class(symbol)]
        if threshold and self.symbol_counts[symbol] == threshold and not self.symbol_flags[symbol]:
            self.symbol_flags[symbol] = True
            return Alarm.symbol(symbol)
        return None

    def count_tile(self, band, column):
        self.tile_counts[column] = min(self.tile_counts[column] + 1, TILE_LIMIT)
        threshold = self.config.tile_threshold
        if threshold and self.tile_counts[column] == threshold and not self.tile_flags[column]:
            self.tile_flags[column] = True
            return Alarm.tile(band, column)
        return None


def check_frames(config, frames, ids, overrun_bands=()):
    """Alarm events of a head over whole frames scanned one after another.

    frames holds one RGB array (lines x 1024) per frame, ids the symbol map,
    and overrun_bands one set of overrun bands per frame. An overrun alarm is
    sent after the events of the last pixel of the band before it.
    """
    checker = PixelChecker(config)
    alarms = []
    for index, rgb in enumerate(frames):
        overrun = set(overrun_bands[index]) if overrun_bands else set()
        checker.start_frame()
        if 0 in overrun:
            alarms.append(Alarm.overrun(0))
        for y in range(config.frame_lines):
            band = y // BAND_LINES
            alarms += checker.check_line(y, rgb[y], ids[y], band in overrun)
            if y % BAND_LINES == BAND_LINES - 1 and band + 1 in overrun:
                alarms.append(Alarm.overrun(band + 1))
    return alarms, checker


# display-list banks

class ListBanks:
    """The two display-list banks, the link that writes them and the heads that read them."""

    def __init__(self):
        self.banks = [[], []]
        self.current = 0
        self.back_words = []
        self.overflow = False
        self.commits = 0
        self.heads = []

    @property
    def back(self):
        return 1 - self.current

    def link_waiting(self):
        """The back bank is still read by a head that holds it."""
        return any(head.holds_bank() and head.bank == self.back for head in self.heads)

    def write(self, word, last=False):
        """One word on the link. Returns False while dl_ready is low."""
        if self.link_waiting():
            return False
        if len(self.back_words) < BANK_WORDS:
            self.back_words.append(word)
        else:
            self.overflow = True
        if last:
            self.commit()
        return True

    def commit(self):
        self.banks[self.back] = self.back_words
        self.back_words = []
        self.current = self.back
        self.commits += 1
        for head in self.heads:
            if not head.holds_bank():
                head.move()

    def records(self, bank):
        return parse_list(self.banks[bank])

    def list_status(self):
        return (self.current | int(self.overflow) << 1 | len(self.back_words) << 2
                | (self.commits & 0xFF) << 12 | int(self.link_waiting()) << 20)

    def clear_overflow(self):
        self.overflow = False


# head, cycle by cycle

DISABLED, SWEEP, WAITING, IN_FRAME = range(4)


class HeadModel:
    """One head seen at its tap, with the rate model standing in for the span engine.

    Band n counts the bands filled since the last restart. Band n may start
    to fill when band n-1 is done and the comparator has left band n-2, and
    it takes 32 units a span at 16 units a cycle, 15 in a cycle that
    carries a pixel. A copy to the live table takes the whole staging
    table, so a color goes live with the first copy after its write.
    """

    def __init__(self, index, banks, config, span_width=16):
        self.index = index
        self.banks = banks
        self.config = config
        self.span_width = span_width
        self.staged = list(config.colors)
        self.checker = PixelChecker(config)
        self.state = DISABLED
        self.bank = None
        self.list_number = 0
        self.watchdog_count = 0
        self.alarms = []
        self.id_maps = {}
        banks.heads.append(self)

    # control

    def holds_bank(self):
        return self.state == IN_FRAME

    def enable(self):
        self.restart()

    def disable(self):
        self.state = DISABLED

    def write_color(self, symbol, value):
        self.staged[symbol] = value

    def copy_colors(self, list_number):
        for symbol in range(1, SYMBOLS + 1):
            self.config.colors[symbol] = self.staged[symbol]

    def move(self):
        """A committed list reaches a head that holds no bank."""
        self.copy_colors(self.banks.commits)
        self.list_number = self.banks.commits
        self.bank = self.banks.current
        if self.state != DISABLED:
            self.restart()

    def restart(self):
        self.state = SWEEP
        self.sweep_left = SWEEP_CYCLES
        self.watchdog_count = 0
        self.bands_per_frame = self.config.frame_lines // BAND_LINES
        self.bank = self.banks.current
        if self.banks.commits > self.list_number:
            self.copy_colors(self.banks.commits)
        self.list_number = self.banks.commits
        self.frame_lists = {}
        self.fill_band = 0
        self.fill_left = None
        self.ready = set()
        self.overrun = set()
        self.released = 0
        self.frame = None
        self.line_pixels = []

    # span engine

    def frame_list(self, frame):
        return self.frame_lists[frame]

    def ids(self, frame):
        bank, _ = self.frame_list(frame)
        key = (tuple(self.banks.banks[bank]), self.config.frame_lines)
        if key not in self.id_maps:
            self.id_maps[key] = draw_frame(self.banks.records(bank), self.index,
                                           self.config.frame_lines, self.span_width)
        return self.id_maps[key]

    def start_fill(self):
        band = self.fill_band
        frame, local = divmod(band, self.bands_per_frame)
        if local == 0:
            self.frame_lists[frame] = (self.banks.current, self.banks.commits)
            self.bank = self.banks.current
        bank, _ = self.frame_list(frame)
        rate = RateModel(self.span_width)
        self.fill_left = 32 * rate.spans(self.banks.records(bank), self.index, local)

    def advance_fill(self, pixel):
        if self.fill_left is None:
            if self.fill_band > 1 and self.released < self.fill_band - 1:
                return
            self.start_fill()
        self.fill_left -= 15 if pixel else 16
        if self.fill_left <= 0:
            self.ready.add(self.fill_band)
            self.fill_band += 1
            self.fill_left = None

    def abandon(self, band):
        self.overrun.add(band)
        if self.fill_band == band:
            self.fill_band += 1
            self.fill_left = None

    # tap

    def cycle(self, valid=False, rgb=0, sof=False, eol=False):
        """One core cycle at the tap. Returns the alarm events in lane order."""
        self.alarms = []
        if self.state == DISABLED:
            return self.alarms
        accepted = False
        if self.state == SWEEP:
            self.sweep_left -= 1
            if self.sweep_left == 0:
                self.state = WAITING
        elif self.state == WAITING:
            if valid and sof:
                accepted = self.start_frame(0, rgb, eol)
            self.advance_fill(False)
        else:
            if valid:
                accepted = self.pixel(rgb, sof, eol)
            if self.state == IN_FRAME:
                self.advance_fill(accepted)

        if self.state != DISABLED:
            self.watchdog_count = 0 if accepted else self.watchdog_count + 1
            if self.config.watchdog and self.watchdog_count >= self.config.watchdog:
                self.sync(WATCHDOG_EXPIRED)
        return self.alarms

    def start_frame(self, frame, rgb, eol):
        self.frame = frame
        self.line = 0
        self.x = 0
        self.line_pixels = []
        first = frame * self.bands_per_frame
        if first not in self.ready:
            if self.fill_band == first and self.fill_left is None:
                self.start_fill()
            self.alarms.append(Alarm.overrun(0))
            self.abandon(first)
        _, list_number = self.frame_list(frame)
        if list_number > self.list_number:
            self.copy_colors(list_number)
            self.list_number = list_number
        self.state = IN_FRAME
        self.checker.start_frame()
        return self.take_pixel(rgb, eol)

    def pixel(self, rgb, sof, eol):
        if self.line == self.config.frame_lines:
            if sof:
                return self.start_frame(self.frame + 1, rgb, eol)
            return False
        if sof:
            self.sync(UNEXPECTED_START)
            return False
        return self.take_pixel(rgb, eol)

    def take_pixel(self, rgb, eol):
        if eol != (self.x == LINE_PIXELS - 1):
            self.sync(MISPLACED_END)
            return False
        self.line_pixels.append(rgb)
        self.x += 1
        if self.x == LINE_PIXELS:
            self.end_line()
        return True

    def band_number(self, line):
        return self.frame * self.bands_per_frame + line // BAND_LINES

    def end_line(self):
        y = self.line
        band = self.band_number(y)
        self.check_pixels(band in self.overrun)
        self.line += 1
        self.x = 0
        if y % BAND_LINES == BAND_LINES - 1:
            self.released = band + 1
            following = band + 1
            if self.line < self.config.frame_lines and following not in self.ready:
                self.alarms.append(Alarm.overrun(self.line // BAND_LINES))
                self.abandon(following)

    def check_pixels(self, overrun):
        y = self.line
        ids = self.ids(self.frame)[y, :len(self.line_pixels)]
        self.alarms += self.checker.check_line(y, np.array(self.line_pixels, np.int32), ids, overrun)
        self.line_pixels = []

    def sync(self, cause):
        if self.state == IN_FRAME and self.line_pixels:
            band = self.band_number(self.line)
            self.check_pixels(band in self.overrun)
        self.alarms.append(Alarm.sync(cause))
        self.restart()

    def status(self):
        line = self.line if self.state == IN_FRAME and self.line < self.config.frame_lines else 0
        return self.state | int(self.holds_bank()) << 2 | line << 3


def run_frames(heads, frames, horizontal_blanking, vertical_blanking, lead=0):
    """Drive whole frames into the heads, frames[head][frame] an RGB array.

    Returns the alarm events of each head in lane order.
    """
    alarms = [[] for _ in heads]

    def idle(cycles):
        for _ in range(cycles):
            for index, head in enumerate(heads):
                alarms[index] += head.cycle()

    idle(lead)
    for frame in range(len(frames[0])):
        lines = len(frames[0][frame])
        for y in range(lines):
            for x in range(LINE_PIXELS):
                for index, head in enumerate(heads):
                    rgb = int(frames[index][frame][y][x])
                    alarms[index] += head.cycle(True, rgb, y == 0 and x == 0, x == LINE_PIXELS - 1)
            idle(horizontal_blanking)
        idle(vertical_blanking)
    return alarms
