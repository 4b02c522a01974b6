"""Bit-exact reference model of Solapur-DBF, at frame granularity."""

import copy
from dataclasses import dataclass, replace

import numpy as np

SIGMA_COLS = 3
PIXEL_MAX = 1023
MAX_WIDTH = 3840
MAX_HEIGHT = 2160
PITCH_MIN = 48
PITCH_MAX = 192

# Register map
ID = 0x000
CTRL = 0x004
UPDATE = 0x008
FRAME_SIZE = 0x00C
DETECT = 0x010
STRENGTH_Y0 = 0x014
STRENGTH_Y1 = 0x018
STRENGTH_C0 = 0x01C
STRENGTH_C1 = 0x020
DERING = 0x024
SEARCH_RANGE = 0x028
SEARCH_CTRL = 0x02C
MANUAL_COL = 0x030
MANUAL_ROW = 0x034
LOCK_STATUS = 0x040
COL_GRID = 0x044
ROW_GRID = 0x048
MEASURED_SIZE = 0x04C
IRQ_STATUS = 0x050
IRQ_ENABLE = 0x054
GEOM_STATUS = 0x058
SEARCH_CYCLES = 0x05C

ID_VALUE = 0x44424602

# Shadowed registers: default and readable bits
SHADOWED_DEFAULTS = {
    CTRL: 0x0000000B,
    FRAME_SIZE: 0x08700F00,
    DETECT: 0x00A00004,
    STRENGTH_Y0: 0x32211000,
    STRENGTH_Y1: 0x66655443,
    STRENGTH_C0: 0x21111000,
    STRENGTH_C1: 0x44433322,
    DERING: 0x00600018,
    SEARCH_RANGE: 0x00C00030,
    SEARCH_CTRL: 0x01032341,
    MANUAL_COL: 0x00004000,
    MANUAL_ROW: 0x00004000,
}
SHADOWED_MASKS = {
    CTRL: 0x0000000F,
    FRAME_SIZE: 0x0FFF0FFF,
    DETECT: 0x03FF03FF,
    STRENGTH_Y0: 0xFFFFFFFF,
    STRENGTH_Y1: 0xFFFFFFFF,
    STRENGTH_C0: 0xFFFFFFFF,
    STRENGTH_C1: 0xFFFFFFFF,
    DERING: 0x03FF03FF,
    SEARCH_RANGE: 0x00FF00FF,
    SEARCH_CTRL: 0x0FFFFFFF,
    MANUAL_COL: 0x00FFFF01,
    MANUAL_ROW: 0x00FFFF01,
}

# IRQ_STATUS bits
FRAME_DONE = 1 << 0
SEARCH_DONE = 1 << 1
SEARCH_ABORT = 1 << 2
LOCK_CHANGE = 1 << 3
GEOM_ERROR = 1 << 4
UPDATE_DONE = 1 << 5
IRQ_BITS = 0x3F

# GEOM_STATUS bits
SHORT_LINE = 1 << 0
LONG_LINE = 1 << 1
EARLY_SOF = 1 << 2
EXTRA_LINES = 1 << 3

# Output word flags, {sof, eol, data}
OUT_SOF = 1 << 41
OUT_EOL = 1 << 40


class ModelTimingError(Exception):
    """The stimulus leaves an outcome to cycle timing that the frame model does not decide."""


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def strength_table(low_word, high_word):
    return tuple(bits(low_word, 4 * i, 4) for i in range(8)) + tuple(bits(high_word, 4 * i, 4) for i in range(8))


def clamp(value, low, high):
    return min(max(value, low), high)


@dataclass(frozen=True)
class Settings:
    """The core's loaded copy of the shadowed registers, decoded."""

    deblock_en: bool
    dering_en: bool
    bypass: bool
    search_en: bool
    width: int
    height: int
    det_thr: int
    edge_thr: int
    luma_strength: tuple
    chroma_strength: tuple
    sigma: int
    dr_edge_thr: int
    search_min: int
    search_max: int
    search_frames: int
    harmonic_margin: int
    hyst_margin: int
    lock_count: int
    unlock_count: int
    strength_ratio: int
    manual_col: tuple
    manual_row: tuple

    @property
    def pairs(self):
        return self.width // 2

    @classmethod
    def from_registers(cls, registers):
        ctrl = registers[CTRL]
        size = registers[FRAME_SIZE]
        detect = registers[DETECT]
        dering = registers[DERING]
        search_range = registers[SEARCH_RANGE]
        search_ctrl = registers[SEARCH_CTRL]

        def manual(word):
            return (bool(bits(word, 0, 1)), bits(word, 8, 8), bits(word, 16, 8))

        return cls(
            deblock_en=bool(bits(ctrl, 0, 1)),
            dering_en=bool(bits(ctrl, 1, 1)),
            bypass=bool(bits(ctrl, 2, 1)),
            search_en=bool(bits(ctrl, 3, 1)),
            width=clamp(bits(size, 0, 12), 16, MAX_WIDTH) & ~1,
            height=clamp(bits(size, 16, 12), 8, MAX_HEIGHT),
            det_thr=bits(detect, 0, 10),
            edge_thr=bits(detect, 16, 10),
            luma_strength=strength_table(registers[STRENGTH_Y0], registers[STRENGTH_Y1]),
            chroma_strength=strength_table(registers[STRENGTH_C0], registers[STRENGTH_C1]),
            sigma=bits(dering, 0, 10),
            dr_edge_thr=bits(dering, 16, 10),
            search_min=bits(search_range, 0, 8),
            search_max=bits(search_range, 16, 8),
            search_frames=bits(search_ctrl, 0, 4),
            harmonic_margin=bits(search_ctrl, 4, 4),
            hyst_margin=bits(search_ctrl, 8, 4),
            lock_count=bits(search_ctrl, 12, 4),
            unlock_count=bits(search_ctrl, 16, 4),
            strength_ratio=bits(search_ctrl, 20, 8),
            manual_col=manual(registers[MANUAL_COL]),
            manual_row=manual(registers[MANUAL_ROW]),
        )

    @classmethod
    def defaults(cls):
        return cls.from_registers(SHADOWED_DEFAULTS)

    def changed(self, **changes):
        return replace(self, **changes)


# Pixel pairs

def pack_pairs(luma, cb, cr):
    luma = np.asarray(luma, np.int64)
    return luma[:, 0::2] | (np.asarray(cb, np.int64) << 10) | (luma[:, 1::2] << 20) | (np.asarray(cr, np.int64) << 30)


def unpack_pairs(words):
    words = np.asarray(words, np.int64)
    rows, pairs = words.shape
    luma = np.empty((rows, 2 * pairs), np.int64)
    luma[:, 0::2] = words & 0x3FF
    luma[:, 1::2] = (words >> 20) & 0x3FF
    return luma, (words >> 10) & 0x3FF, (words >> 30) & 0x3FF


# Step score and boundary operands

def step_score(p1, p0, q0, q1, oa, ob, det_thr, edge_thr):
    step = np.abs(q0 - p0)
    activity = np.maximum(np.abs(p1 - p0), np.abs(q1 - q0))
    orth = np.abs(oa - ob)
    reject = (step >= edge_thr) | (2 * orth > step)
    d = step - 2 * activity - det_thr
    score = np.where(reject | (d <= 0), 0, np.minimum(15, (d + 3) >> 2))
    return score, reject


def column_operands(plane):
    """(p1, p0, q0, q1, oa, ob) of column boundaries 0..cols of every row, clamped at the edges."""
    rows, cols = plane.shape
    padded = np.pad(np.asarray(plane, np.int64), 2, mode="edge")

    def at(dx, dy):
        return padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + cols + 1]

    return at(-2, 0), at(-1, 0), at(0, 0), at(1, 0), at(0, 1), at(0, -1)


def row_operands(plane):
    """(p1, p0, q0, q1, oa, ob) of row boundaries 0..rows of every column."""
    return tuple(operand.T for operand in column_operands(np.asarray(plane).T))


def deblock_delta(operands, score, reject, table):
    p1, p0, q0, q1 = operands[:4]
    t = np.where(reject, 0, np.asarray(table, np.int64)[score])
    tc = 4 * t
    d = ((q0 - p0) * 4 + (p1 - q1) + 4) >> 3
    return np.clip(d, -tc, tc)


# Grid-phase generators

def column_marks(pairs, grid):
    """cm0..cm3 of every pair, shape (pairs, 4): grid lines at columns 2p, 2p+1, 2p+2, 2p+3."""
    if grid is None:
        return np.zeros((pairs, 4), bool)
    pitch, phase = grid
    a = (16 * np.arange(pairs) - phase) % pitch
    return np.stack([a < 8,
                     a >= pitch - 8,
                     (a >= pitch - 16) & (a < pitch - 8),
                     (a >= pitch - 24) & (a < pitch - 16)], axis=1)


def row_marks(rows, grid):
    """rm0, rm1 of every row, shape (rows, 2): grid lines at rows y and y+1."""
    if grid is None:
        return np.zeros((rows, 2), bool)
    pitch, phase = grid
    r = (8 * np.arange(rows) - phase) % pitch
    return np.stack([r < 8, r >= pitch - 8], axis=1)


def grid_lines(count, grid):
    """True at positions 0..count-1 that are grid lines of (pitch, phase)."""
    if grid is None:
        return np.zeros(count, bool)
    pitch, phase = grid
    return (8 * np.arange(count) - phase) % pitch < 8


def frame_grid(manual, lock):
    enable, pitch, phase = manual
    if enable:
        return (pitch, phase) if PITCH_MIN <= pitch <= PITCH_MAX and phase < pitch else None
    return (lock.pitch, lock.phase) if lock.locked else None


# Filters

def reciprocal_table():
    return np.array([0] + [(65536 + n // 2) // n for n in range(1, 26)], np.int64)


RECIPROCAL = reciprocal_table()


def dering(luma, sigma, edge_thr, sigma_cols=SIGMA_COLS):
    if sigma_cols not in (3, 5):
        raise ValueError("SIGMA_COLS must be 3 or 5")
    half = (sigma_cols - 1) // 2
    rows, cols = luma.shape
    padded = np.pad(luma, 2, mode="edge")

    def at(dx, dy):
        return padded[2 + dy:2 + dy + rows, 2 + dx:2 + dx + cols]

    centre = luma
    edge = np.abs(at(1, 0) - at(-1, 0)) + np.abs(at(0, 1) - at(0, -1)) > edge_thr

    total = np.zeros_like(luma)
    count = np.zeros_like(luma)
    for j in range(-2, 3):
        for i in range(-half, half + 1):
            value = at(i, j)
            taken = np.abs(value - centre) <= sigma
            total += np.where(taken, value, 0)
            count += taken

    smoothed = np.minimum(PIXEL_MAX, (total * RECIPROCAL[count] + 32768) >> 16)
    return np.where(edge, centre, smoothed)


def deblock_plane(plane, settings, table, left_marks, right_marks, top_marks, bottom_marks):
    """Deblocked plane and the 'modified' flags; marks are per column (cols,) and per row (rows,)."""
    ops = column_operands(plane)
    score, reject = step_score(*ops, settings.det_thr, settings.edge_thr)
    column_delta = deblock_delta(ops, score, reject, table)

    ops = row_operands(plane)
    score, reject = step_score(*ops, settings.det_thr, settings.edge_thr)
    row_delta = deblock_delta(ops, score, reject, table)

    left = np.where(left_marks[None, :], column_delta[:, :-1], 0)
    right = np.where(right_marks[None, :], column_delta[:, 1:], 0)
    top = np.where(top_marks[:, None], row_delta[:-1, :], 0)
    bottom = np.where(bottom_marks[:, None], row_delta[1:, :], 0)

    deblocked = np.clip(plane - left + right - top + bottom, 0, PIXEL_MAX)
    modified = (left != 0) | (right != 0) | (top != 0) | (bottom != 0)
    return deblocked, modified


def filter_frame(luma, cb, cr, settings, col_grid, row_grid, sigma_cols=SIGMA_COLS):
    """Output planes of one repaired frame (luma H x W, chroma H x P)."""
    luma = np.asarray(luma, np.int64)
    cb = np.asarray(cb, np.int64)
    cr = np.asarray(cr, np.int64)
    if settings.bypass:
        return luma, cb, cr

    rows, pairs = cb.shape
    cm = column_marks(pairs, col_grid)
    rm = row_marks(rows, row_grid)

    # Luma marks per pixel
    luma_left = np.empty(2 * pairs, bool)
    luma_right = np.empty(2 * pairs, bool)
    luma_left[0::2], luma_left[1::2] = cm[:, 0], cm[:, 1]
    luma_right[0::2], luma_right[1::2] = cm[:, 1], cm[:, 2]
    chroma_left = cm[:, 0] | cm[:, 1]
    chroma_right = cm[:, 2] | cm[:, 3]

    deblocked, modified = deblock_plane(luma, settings, settings.luma_strength,
                                        luma_left, luma_right, rm[:, 0], rm[:, 1])
    deblocked_cb, _ = deblock_plane(cb, settings, settings.chroma_strength,
                                    chroma_left, chroma_right, rm[:, 0], rm[:, 1])
    deblocked_cr, _ = deblock_plane(cr, settings, settings.chroma_strength,
                                    chroma_left, chroma_right, rm[:, 0], rm[:, 1])

    # Output select
    if settings.dering_en:
        fallback = dering(luma, settings.sigma, settings.dr_edge_thr, sigma_cols)
    else:
        fallback = luma
    if not settings.deblock_en:
        return fallback, cb, cr
    return np.where(modified, deblocked, fallback), deblocked_cb, deblocked_cr


# Histograms and grid search

def detector_histograms(luma, settings):
    """Column and row bins that one frame adds (before saturation)."""
    luma = np.asarray(luma, np.int64)
    rows, cols = luma.shape
    score, _ = step_score(*column_operands(luma), settings.det_thr, settings.edge_thr)
    col_bins = score[:, :cols].sum(axis=0)
    score, _ = step_score(*row_operands(luma), settings.det_thr, settings.edge_thr)
    row_bins = score[:rows, :].sum(axis=1)
    return col_bins, row_bins


def window_sums(bins, pitch):
    """win(phi) for phi = 0..pitch-1 of the bins folded at pitch (eighths of a pixel)."""
    buckets = np.zeros(pitch, np.int64)
    np.add.at(buckets, 8 * np.arange(len(bins)) % pitch, bins)
    circular = np.concatenate([buckets, buckets[:7]])
    cumulative = np.concatenate([[0], np.cumsum(circular)])
    return cumulative[8:8 + pitch] - cumulative[:pitch]


@dataclass(frozen=True)
class SearchResult:
    pitch: int
    phase: int
    score: int
    strong: bool
    locked_score: int
    total: int
    scores: dict


def search_range(settings):
    low = clamp(settings.search_min, PITCH_MIN, PITCH_MAX)
    high = max(low, clamp(settings.search_max, PITCH_MIN, PITCH_MAX))
    return low, high


def harmonic_pick(scores, low, high, margin):
    """A larger pitch wins only when it beats the best so far by more than the margin."""
    best = low
    for pitch in range(low + 1, high + 1):
        if scores[pitch] > scores[best] + (scores[best] >> margin):
            best = pitch
    return best


def grid_search(bins, settings, lock):
    bins = np.asarray(bins, np.int64)
    shift = max(0, int(bins.max(initial=0)).bit_length() - 12)
    scaled = bins >> shift
    total = int(scaled.sum())
    low, high = search_range(settings)

    scores = {}
    phases = {}
    for pitch in range(low, high + 1):
        wins = window_sums(scaled, pitch)
        phases[pitch] = int(np.argmax(wins))
        scores[pitch] = int(wins[phases[pitch]]) * pitch

    best = harmonic_pick(scores, low, high, settings.harmonic_margin)
    strong = total > 0 and scores[best] >= total * settings.strength_ratio
    locked_score = 0
    if lock.locked and low <= lock.pitch <= high:
        locked_score = int(window_sums(scaled, lock.pitch)[lock.phase]) * lock.pitch
    return SearchResult(best, phases[best], scores[best], strong, locked_score, total, scores)


@dataclass
class AxisLock:
    locked: bool = False
    pitch: int = 0
    phase: int = 0
    candidate_pitch: int = 0
    candidate_phase: int = 0
    candidate_count: int = 0
    weak_count: int = 0

    def update(self, result, settings):
        """Apply one search result; True when the lock changes."""
        found = (result.pitch, result.phase)
        if not result.strong:
            self.candidate_count = 0
            if self.locked:
                self.weak_count += 1
                if self.weak_count >= max(1, settings.unlock_count):
                    self.locked = False
                    self.weak_count = 0
                    return True
            return False

        self.weak_count = 0
        if self.locked and found == (self.pitch, self.phase):
            self.candidate_count = 0
            return False

        new_score = result.score
        old_score = result.locked_score
        accept = (not self.locked
                  or new_score > old_score + (old_score >> settings.hyst_margin)
                  or result.pitch < self.pitch)
        if not accept:
            self.candidate_count = 0
            return False

        if self.candidate_count > 0 and found == (self.candidate_pitch, self.candidate_phase):
            self.candidate_count += 1
        else:
            self.candidate_pitch, self.candidate_phase = found
            self.candidate_count = 1
        if self.candidate_count >= max(1, settings.lock_count):
            self.locked = True
            self.pitch, self.phase = found
            self.candidate_count = 0
            return True
        return False

    @property
    def register(self):
        return self.pitch | (self.phase << 8) if self.locked else 0


def search_cycles_bound(width, height, low=48, high=192):
    """Coarse search length, per axis the words and per pitch the words, n/8 and 8 cycles.

    It is at least the engine's own length for every width up to 968.
    """
    total = 0
    for bins, per_word in ((width, 8), (height, 5)):
        words = -(-bins // per_word)
        total += words + sum(words + -(-n // 8) + 8 for n in range(low, high + 1))
    return total


def search_blanking(settings):
    """Idle cycles after a searched frame that the stimulus grants for the search and the clear sweep.

    The requirement's 50 cycles a bin, or the coarse search length where that is longer.
    """
    budget = max(50 * (settings.width + settings.height), search_cycles_bound(settings.width, settings.height))
    return budget + 2 * settings.pairs + 400


def abort_window(settings):
    """An in_sof this many cycles after a searched frame lands safely inside its search."""
    return 2 * settings.pairs + 200, 2 * settings.pairs + 1000


# Frame in progress at the input stage

class FrameInput:
    def __init__(self, settings, col_grid, row_grid, accumulate):
        self.settings = settings
        self.col_grid = col_grid
        self.row_grid = row_grid
        self.accumulate = accumulate
        self.rows = []
        self.line = []
        self.line_received = 0
        self.complete = False
        self.extra_reported = False
        self.first_line_pairs = None
        self.lines_received = 0

    def measured(self):
        width = self.first_line_pairs if self.first_line_pairs is not None else self.line_received
        lines = self.lines_received + (1 if self.line_received else 0)
        return min(4095, 2 * width), min(4095, lines)


class DbfModel:
    """Register file, input stage, filters, histograms, search and lock of one block.

    search_wait(settings) gives the idle cycles after a searched frame by which its search and clear
    sweep are taken to have ended. A stimulus whose blanking is shorter than search_blanking passes the
    coarse search length here, and the testbench then checks that the search really ended in time.
    """

    def __init__(self, sigma_cols=SIGMA_COLS, search_wait=search_blanking):
        self.sigma_cols = sigma_cols
        self.search_wait = search_wait
        self.outputs = []
        self.search_log = []
        self.axi_reset()
        self.core_reset()

    # AXI side

    def axi_reset(self):
        self.registers = dict(SHADOWED_DEFAULTS)
        self.pending = True
        self.dirty = False
        self.irq_status = 0
        self.irq_enable = 0
        self.geom_status = 0

    def axi_write(self, address, data):
        data &= 0xFFFFFFFF
        if address in SHADOWED_DEFAULTS:
            self.registers[address] = data & SHADOWED_MASKS[address]
            self.dirty = True
            self.pending = False
        elif address == UPDATE:
            if data & 1:
                self.pending = True
                self.dirty = False
        elif address == IRQ_ENABLE:
            self.irq_enable = data & IRQ_BITS
        elif address == IRQ_STATUS:
            self.irq_status &= ~data
        elif address == GEOM_STATUS:
            self.geom_status &= ~data

    def axi_read(self, address):
        if address == ID:
            return ID_VALUE
        if address in SHADOWED_DEFAULTS:
            return self.registers[address]
        if address == UPDATE:
            return int(self.pending)
        if address == LOCK_STATUS:
            return int(self.col_lock.locked) | int(self.row_lock.locked) << 1 | int(self.search_pending) << 2
        if address == COL_GRID:
            return self.col_lock.register
        if address == ROW_GRID:
            return self.row_lock.register
        if address == MEASURED_SIZE:
            return self.measured[0] | self.measured[1] << 16
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == GEOM_STATUS:
            return self.geom_status
        if address == SEARCH_CYCLES:
            raise ModelTimingError("SEARCH_CYCLES depends on the search engine's cycle count")
        return 0

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # Core side

    def core_reset(self):
        self.loaded = dict(SHADOWED_DEFAULTS)
        self.reload_request = True
        self.settings = Settings.from_registers(self.loaded)
        self.frame = None
        self.col_lock = AxisLock()
        self.row_lock = AxisLock()
        self.col_hist = np.zeros(MAX_WIDTH, np.int64)
        self.row_hist = np.zeros(MAX_HEIGHT, np.int64)
        self.accumulated = 0
        self.search_pending = False
        self.search_settings = None
        self.search_elapsed = 0
        self.measured = (0, 0)
        self.timing_uncertain = True

    def begin_phase(self):
        """The testbench spends an unknown number of cycles on register traffic here."""
        self.timing_uncertain = True

    def idle(self, cycles):
        self._elapse(cycles)

    def transfer(self, data, sof=False, eol=False):
        data &= (1 << 40) - 1
        if sof:
            self._start_frame()
        self._elapse(1)
        self.timing_uncertain = False
        frame = self.frame
        if frame is None:
            return

        # Measured size counts what arrives, before repair
        frame.line_received += 1
        if eol:
            if frame.first_line_pairs is None:
                frame.first_line_pairs = frame.line_received
            frame.lines_received += 1
            frame.line_received = 0

        if frame.complete:
            if not frame.extra_reported:
                frame.extra_reported = True
                self._geometry_error(EXTRA_LINES)
            return

        if len(frame.line) < frame.settings.pairs:
            frame.line.append(data)
        else:
            self._geometry_error(LONG_LINE)
        if eol:
            self._end_line(report_short=True)

    def take_outputs(self):
        words = np.concatenate(self.outputs) if self.outputs else np.zeros(0, np.int64)
        self.outputs = []
        return words

    def frame_open(self):
        return self.frame is not None and not self.frame.complete

    def partial_outputs(self):
        """Output pairs of the open frame that the received pairs already decide."""
        frame = self.frame
        if frame is None or frame.complete:
            return np.zeros(0, np.int64)
        # Output row y needs input row y + 2, and pair p of it needs pairs up to p + 2 before the in_eol
        pairs = frame.settings.pairs
        rows = list(frame.rows)
        received = len(frame.line)
        if received:
            rows.append(np.array(frame.line + [frame.line[-1]] * (pairs - received), np.int64))
        if len(rows) < 3:
            return np.zeros(0, np.int64)

        words = self._output_words(np.array(rows), frame)
        if not received:
            return words[:len(rows) - 2].ravel()
        return np.concatenate([words[:len(rows) - 3].ravel(), words[len(rows) - 3, :max(0, received - 2)]])

    # Internals

    def _event(self, bit):
        self.irq_status |= bit

    def _geometry_error(self, bit):
        self.geom_status |= bit
        self._event(GEOM_ERROR)

    def _elapse(self, cycles):
        if not self.search_pending:
            return
        self.search_elapsed += cycles
        if self.search_elapsed >= self.search_wait(self.search_settings):
            self._run_search()

    def _start_frame(self):
        frame = self.frame
        if frame is not None:
            if not frame.complete:
                self._geometry_error(EARLY_SOF)
                if frame.line:
                    self._end_line(report_short=False)
                if not frame.complete:
                    while len(frame.rows) < frame.settings.height:
                        frame.rows.append(frame.rows[-1].copy())
                    self._finish_frame(frame)
                if self.search_pending:
                    raise ModelTimingError("an early in_sof ends a frame whose search then starts")
            self.measured = frame.measured()

        aborted = False
        if self.search_pending:
            low, high = abort_window(self.search_settings)
            if self.timing_uncertain or not low <= self.search_elapsed <= high:
                raise ModelTimingError(
                    f"in_sof {self.search_elapsed} cycles after a searched frame: search neither "
                    f"finished ({self.search_wait(self.search_settings)}) nor safely aborted ({low}..{high})")
            self._event(SEARCH_ABORT)
            self._clear_histograms()
            aborted = True

        if self.pending or (self.reload_request and not self.dirty):
            self.loaded = dict(self.registers)
            self.pending = False
            self.reload_request = False
            self._event(UPDATE_DONE)
        self.settings = Settings.from_registers(self.loaded)

        self.frame = FrameInput(self.settings,
                                frame_grid(self.settings.manual_col, self.col_lock),
                                frame_grid(self.settings.manual_row, self.row_lock),
                                self.settings.search_en and not aborted)

    def _end_line(self, report_short):
        frame = self.frame
        pairs = frame.settings.pairs
        line = frame.line
        if len(line) < pairs:
            if report_short:
                self._geometry_error(SHORT_LINE)
            line = line + [line[-1]] * (pairs - len(line))
        frame.rows.append(np.array(line, np.int64))
        frame.line = []
        if len(frame.rows) == frame.settings.height:
            self._finish_frame(frame)

    def _output_words(self, words, frame):
        luma, cb, cr = unpack_pairs(words)
        out = filter_frame(luma, cb, cr, frame.settings, frame.col_grid, frame.row_grid, self.sigma_cols)
        packed = pack_pairs(*out)
        packed[:, -1] |= OUT_EOL
        packed[0, 0] |= OUT_SOF
        return packed

    def _finish_frame(self, frame):
        words = np.array(frame.rows)
        frame.complete = True
        self.outputs.append(self._output_words(words, frame).ravel())
        self._event(FRAME_DONE)
        if not frame.accumulate:
            return

        settings = frame.settings
        col_bins, row_bins = detector_histograms(unpack_pairs(words)[0], settings)
        self.col_hist[:settings.width] = np.minimum(65535, self.col_hist[:settings.width] + col_bins)
        self.row_hist[:settings.height] += row_bins
        assert self.row_hist.max() < 1 << 24
        self.accumulated += 1
        if self.accumulated >= max(1, settings.search_frames):
            self.search_pending = True
            self.search_settings = settings
            self.search_elapsed = 0

    def _run_search(self):
        settings = self.search_settings
        col = grid_search(self.col_hist[:settings.width], settings, self.col_lock)
        row = grid_search(self.row_hist[:settings.height], settings, self.row_lock)
        col_changed = self.col_lock.update(col, settings)
        row_changed = self.row_lock.update(row, settings)
        self.search_log.append((col, row))
        self._event(SEARCH_DONE)
        if col_changed or row_changed:
            self._event(LOCK_CHANGE)
        self._clear_histograms()

    def _clear_histograms(self):
        self.col_hist[:] = 0
        self.row_hist[:] = 0
        self.accumulated = 0
        self.search_pending = False
        self.search_settings = None

    def copy(self):
        return copy.deepcopy(self)
