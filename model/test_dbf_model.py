"""Tests of the reference model's rules."""

import pathlib
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dbf_model as dbf  # noqa: E402

DEFAULTS = dbf.Settings.defaults()


def result(pitch, phase, score=1000, strong=True, locked_score=0):
    return dbf.SearchResult(pitch, phase, score, strong, locked_score, total=10, scores={})


def ramp_frame(width, height, seed=0):
    """Integer bilinear ramps, which never give a step score."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:height, 0:width]
    luma = 300 + (x * int(rng.integers(1, 5))) // 3 + (y * int(rng.integers(1, 5))) // 2
    chroma = 400 + (x[:, 0::2] + y[:, 0::2]) // 4
    return luma, chroma, chroma.copy()


def send_frame(model, words, idle_after=0):
    rows, pairs = words.shape
    for y in range(rows):
        for p in range(pairs):
            model.transfer(int(words[y, p]), sof=y == 0 and p == 0, eol=p == pairs - 1)
    model.idle(idle_after)


def small_model(width=16, height=8, **registers):
    model = dbf.DbfModel()
    model.axi_write(dbf.FRAME_SIZE, width | height << 16)
    model.axi_write(dbf.CTRL, 0x3)
    for address, value in registers.items():
        model.axi_write(getattr(dbf, address), value)
    model.axi_write(dbf.UPDATE, 1)
    return model


# Step score

@pytest.mark.parametrize("operands, expected", [
    ((100, 100, 130, 130, 100, 100), (7, False)),
    ((100, 100, 130, 130, 115, 100), (7, False)),
    ((100, 100, 130, 130, 116, 100), (0, True)),
    ((0, 0, 200, 200, 0, 0), (0, True)),
    ((0, 0, 159, 159, 0, 0), (15, False)),
    ((90, 100, 112, 112, 0, 0), (0, False)),
    ((100, 100, 105, 105, 0, 0), (1, False)),
    ((100, 100, 108, 108, 0, 0), (1, False)),
    ((100, 100, 109, 109, 0, 0), (2, False)),
    ((98, 100, 120, 121, 0, 0), (3, False)),
])
def test_step_score_values(operands, expected):
    score, reject = dbf.step_score(*(np.int64(v) for v in operands), 4, 160)
    assert (int(score), bool(reject)) == expected


def test_deblock_delta_clips_to_strength():
    operands = tuple(np.array([v], np.int64) for v in (100, 100, 140, 140))
    table = list(range(16))
    score = np.array([2])
    assert dbf.deblock_delta(operands, score, np.array([False]), table)[0] == 8
    assert dbf.deblock_delta(operands, np.array([9]), np.array([False]), table)[0] == 15
    assert dbf.deblock_delta(operands, np.array([9]), np.array([True]), table)[0] == 0
    falling = tuple(np.array([v], np.int64) for v in (140, 140, 100, 100))
    assert dbf.deblock_delta(falling, np.array([9]), np.array([False]), table)[0] == -15


# Deringing

def test_reciprocal_table():
    table = dbf.RECIPROCAL
    assert len(table) == 26
    assert [int(table[n]) for n in (1, 2, 3, 7, 24, 25)] == [65536, 32768, 21845, 9362, 2731, 2621]


def test_dering_average_of_equal_values_is_exact():
    for count in range(1, 26):
        for value in (0, 1, 511, 1022, 1023):
            total = value * count
            assert (total * int(dbf.RECIPROCAL[count]) + 32768) >> 16 == value


def test_dering_window_and_edge_guard():
    luma = np.full((7, 9), 500, np.int64)
    luma[3, 4] = 510
    out = dbf.dering(luma, sigma=24, edge_thr=96, sigma_cols=5)
    assert out[3, 4] == (500 * 24 + 510 + 12) // 25
    luma[3, 5] = 700
    out = dbf.dering(luma, sigma=24, edge_thr=96, sigma_cols=5)
    assert out[3, 4] == 510
    narrow = dbf.dering(luma, sigma=24, edge_thr=1000, sigma_cols=3)
    assert narrow[3, 4] == (500 * 14 + 510 + 7) // 15
    with pytest.raises(ValueError):
        dbf.dering(luma, 24, 96, sigma_cols=4)


# Grid-phase generators

def test_marks_follow_grid_lines_and_accumulator():
    pairs = 40
    for pitch in range(48, 193, 7):
        for phase in range(0, pitch, 5):
            lines = dbf.grid_lines(2 * pairs + 4, (pitch, phase))
            marks = dbf.column_marks(pairs, (pitch, phase))
            for k in range(4):
                assert np.array_equal(marks[:, k], lines[k:2 * pairs + k:2])

            accumulator = (pitch - phase) % pitch
            for p in range(pairs):
                assert accumulator == (16 * p - phase) % pitch
                accumulator = accumulator + 16 - pitch if accumulator + 16 >= pitch else accumulator + 16

            rows = dbf.row_marks(30, (pitch, phase))
            row_lines = dbf.grid_lines(31, (pitch, phase))
            assert np.array_equal(rows[:, 0], row_lines[:30])
            assert np.array_equal(rows[:, 1], row_lines[1:31])


def test_manual_grid_out_of_range_is_off():
    locked = dbf.AxisLock(locked=True, pitch=64, phase=3)
    assert dbf.frame_grid((True, 80, 10), locked) == (80, 10)
    assert dbf.frame_grid((True, 40, 0), locked) is None
    assert dbf.frame_grid((True, 200, 0), locked) is None
    assert dbf.frame_grid((True, 64, 64), locked) is None
    assert dbf.frame_grid((False, 80, 10), locked) == (64, 3)
    assert dbf.frame_grid((False, 80, 10), dbf.AxisLock()) is None


# Grid search

def grid_histogram(length, grid, value=1000):
    bins = np.zeros(length, np.int64)
    bins[dbf.grid_lines(length, grid)] = value
    bins[0] = 0
    return bins


def test_harmonic_rule_picks_8px_over_16px_and_24px():
    bins = grid_histogram(240, (64, 17))
    assert np.count_nonzero(bins) == 30
    found = dbf.grid_search(bins, DEFAULTS, dbf.AxisLock())
    assert (found.pitch, found.phase) == (64, 17)
    assert found.scores[128] == found.scores[64] == found.scores[192]
    assert found.strong


def test_harmonic_rule_tolerates_uneven_thirds():
    bins = grid_histogram(256, (64, 17))
    found = dbf.grid_search(bins, DEFAULTS, dbf.AxisLock())
    assert found.scores[192] * 32 == found.scores[64] * 33
    assert (found.pitch, found.phase) == (64, 17)


def test_harmonic_margin_boundary():
    scores = {48: 1600, 49: 1700, 50: 1701, 51: 1807, 52: 1808}
    assert dbf.harmonic_pick(scores, 48, 49, 4) == 48
    assert dbf.harmonic_pick(scores, 48, 51, 4) == 50
    assert dbf.harmonic_pick(scores, 48, 52, 4) == 52
    assert dbf.harmonic_pick(scores, 48, 52, 0) == 48


def test_harmonic_rule_picks_12px_over_6px():
    bins = grid_histogram(264, (96, 9))
    found = dbf.grid_search(bins, DEFAULTS, dbf.AxisLock())
    assert (found.pitch, found.phase) == (96, 9)
    assert found.scores[48] * 2 == found.scores[96]


def test_search_range_is_clamped():
    bins = grid_histogram(256, (64, 17))
    narrow = DEFAULTS.changed(search_min=100, search_max=20)
    found = dbf.grid_search(bins, narrow, dbf.AxisLock())
    assert found.pitch == 100 and set(found.scores) == {100}
    wide = DEFAULTS.changed(search_min=0, search_max=255)
    assert set(dbf.grid_search(bins, wide, dbf.AxisLock()).scores) == set(range(48, 193))


def test_fold_exact_for_small_pitches():
    rng = np.random.default_rng(7)
    bins = rng.integers(0, 4096, size=331)
    for pitch in range(48, 64):
        buckets = [0] * pitch
        for x, value in enumerate(bins):
            buckets[(8 * x) % pitch] += int(value)
        naive = [sum(buckets[(phi + i) % pitch] for i in range(8)) for phi in range(pitch)]
        assert dbf.window_sums(bins, pitch).tolist() == naive


def test_pitch_49_locks_with_its_phase():
    bins = grid_histogram(294, (49, 20))
    assert np.count_nonzero(bins) == 48
    found = dbf.grid_search(bins, DEFAULTS, dbf.AxisLock())
    assert (found.pitch, found.phase) == (49, 20)


def test_bins_are_scaled_to_12_bits():
    bins = grid_histogram(256, (64, 17), value=65535)
    bins[5] = 1
    found = dbf.grid_search(bins, DEFAULTS, dbf.AxisLock())
    assert found.total == 32 * (65535 >> 4)


def test_clean_picture_gives_a_weak_search():
    luma, _, _ = ramp_frame(256, 144)
    col_bins, row_bins = dbf.detector_histograms(luma, DEFAULTS)
    assert col_bins.sum() == 0 and row_bins.sum() == 0
    assert not dbf.grid_search(col_bins, DEFAULTS, dbf.AxisLock()).strong

    noise = np.random.default_rng(3).integers(100, 120, size=256)
    assert not dbf.grid_search(noise, DEFAULTS, dbf.AxisLock()).strong


def test_locked_score_uses_the_lock():
    bins = grid_histogram(256, (64, 17))
    lock = dbf.AxisLock(locked=True, pitch=64, phase=17)
    assert dbf.grid_search(bins, DEFAULTS, lock).locked_score == 32 * 1000 * 64
    outside = DEFAULTS.changed(search_max=60)
    assert dbf.grid_search(bins, outside, lock).locked_score == 0


# Lock

def test_lock_after_lock_count_and_unlock_after_unlock_count():
    lock = dbf.AxisLock()
    assert not lock.update(result(64, 17), DEFAULTS)
    assert lock.update(result(64, 17), DEFAULTS)
    assert (lock.locked, lock.register) == (True, 64 | 17 << 8)

    weak = result(48, 0, strong=False)
    assert not lock.update(weak, DEFAULTS)
    assert not lock.update(weak, DEFAULTS)
    assert lock.weak_count == 2
    assert lock.update(weak, DEFAULTS)
    assert not lock.locked and lock.register == 0 and lock.weak_count == 0


def test_strong_search_clears_weak_count_and_candidate_must_repeat():
    lock = dbf.AxisLock()
    lock.update(result(64, 17), DEFAULTS)
    lock.update(result(64, 17), DEFAULTS)
    lock.update(result(48, 0, strong=False), DEFAULTS)
    lock.update(result(64, 17, locked_score=1000), DEFAULTS)
    assert lock.weak_count == 0

    lock.update(result(96, 5, score=2000, locked_score=1000), DEFAULTS)
    assert lock.candidate_count == 1
    lock.update(result(97, 5, score=2000, locked_score=1000), DEFAULTS)
    assert (lock.candidate_pitch, lock.candidate_count) == (97, 1)
    assert lock.update(result(97, 5, score=2000, locked_score=1000), DEFAULTS)
    assert (lock.pitch, lock.phase) == (97, 5)


def test_hysteresis_and_submultiple_rule():
    lock = dbf.AxisLock(locked=True, pitch=128, phase=40)
    lock.update(result(160, 0, score=1125, locked_score=1000), DEFAULTS)
    assert lock.candidate_count == 0
    lock.update(result(160, 0, score=1126, locked_score=1000), DEFAULTS)
    assert lock.candidate_count == 1
    lock.update(result(160, 0, score=900, locked_score=1000), DEFAULTS)
    assert lock.candidate_count == 0

    # A smaller pitch is a challenger at any score
    lock.update(result(64, 40, score=942, locked_score=1000), DEFAULTS)
    assert lock.candidate_count == 1
    assert lock.update(result(64, 40, score=942, locked_score=1000), DEFAULTS)
    assert (lock.pitch, lock.phase) == (64, 40)


def test_lock_count_zero_counts_as_one():
    settings = DEFAULTS.changed(lock_count=0, unlock_count=0)
    lock = dbf.AxisLock()
    assert lock.update(result(64, 1), settings)
    assert lock.update(result(48, 0, strong=False), settings)


# Registers

def test_update_rule():
    model = small_model()
    luma, cb, cr = ramp_frame(16, 8)
    words = dbf.pack_pairs(luma, cb, cr)
    send_frame(model, words)
    assert model.settings.det_thr == 4 and model.axi_read(dbf.UPDATE) == 0

    model.axi_write(dbf.DETECT, 9)
    send_frame(model, words)
    assert model.settings.det_thr == 4

    model.axi_write(dbf.UPDATE, 1)
    assert model.axi_read(dbf.UPDATE) == 1
    model.axi_write(dbf.DERING, 5)
    assert model.axi_read(dbf.UPDATE) == 0
    send_frame(model, words)
    assert model.settings.det_thr == 4

    model.axi_write(dbf.UPDATE, 0)
    send_frame(model, words)
    assert model.settings.det_thr == 4

    model.axi_write(dbf.UPDATE, 1)
    model.axi_write(dbf.IRQ_ENABLE, 3)
    model.axi_write(dbf.GEOM_STATUS, 0xF)
    send_frame(model, words)
    assert (model.settings.det_thr, model.settings.sigma) == (9, 5)


def test_resets_and_reload():
    luma, cb, cr = ramp_frame(16, 8)
    words = dbf.pack_pairs(luma, cb, cr)

    # AXI reset: defaults with a pending load
    model = small_model(DETECT=7)
    send_frame(model, words)
    model.axi_reset()
    assert model.axi_read(dbf.UPDATE) == 1 and model.axi_read(dbf.DETECT) == 0x00A00004
    model.axi_write(dbf.FRAME_SIZE, 16 | 8 << 16)
    send_frame(model, words)
    assert model.settings.det_thr == 7

    # Core reset: defaults in the core, reload unless dirty
    model = small_model(DETECT=7)
    send_frame(model, words)
    model.core_reset()
    assert model.settings.width == 3840
    send_frame(model, words)
    assert model.settings.det_thr == 7 and model.frame_open() is False

    model.axi_write(dbf.DETECT, 8)
    model.core_reset()
    model.transfer(int(words[0, 0]), sof=True)
    assert model.settings.width == 3840 and model.reload_request
    model.core_reset()
    model.axi_write(dbf.UPDATE, 1)
    model.transfer(int(words[0, 0]), sof=True)
    assert model.settings.det_thr == 8 and not model.reload_request


def test_register_map_reads():
    model = dbf.DbfModel()
    assert model.axi_read(dbf.ID) == dbf.ID_VALUE == 0x44424602
    model.axi_write(dbf.DETECT, 0xFFFFFFFF)
    model.axi_write(dbf.ID, 0)
    model.axi_write(0x3C, 5)
    assert model.axi_read(dbf.DETECT) == 0x03FF03FF
    assert model.axi_read(dbf.ID) == dbf.ID_VALUE
    assert model.axi_read(0x3C) == 0
    assert model.axi_read(dbf.CTRL) == 0xB
    assert model.axi_read(dbf.SEARCH_CTRL) == 0x01032341
    model.axi_write(dbf.IRQ_ENABLE, 0xFFFFFFFF)
    assert model.axi_read(dbf.IRQ_ENABLE) == 0x3F
    with pytest.raises(dbf.ModelTimingError):
        model.axi_read(dbf.SEARCH_CYCLES)


def test_update_done():
    luma, cb, cr = ramp_frame(16, 8)
    words = dbf.pack_pairs(luma, cb, cr)

    # A pending load sets it, and irq follows IRQ_ENABLE[5] alone
    model = small_model()
    model.axi_write(dbf.IRQ_ENABLE, dbf.UPDATE_DONE)
    assert model.irq_status == 0 and not model.irq
    send_frame(model, words)
    assert model.irq_status == dbf.UPDATE_DONE | dbf.FRAME_DONE and model.irq
    model.axi_write(dbf.IRQ_STATUS, dbf.FRAME_DONE)
    assert model.irq
    model.axi_write(dbf.IRQ_STATUS, dbf.UPDATE_DONE)
    assert model.irq_status == 0 and not model.irq

    # No load, and a cancelled load, set nothing
    send_frame(model, words)
    assert not model.irq_status & dbf.UPDATE_DONE
    model.axi_write(dbf.UPDATE, 1)
    model.axi_write(dbf.DETECT, 9)
    send_frame(model, words)
    assert not model.irq_status & dbf.UPDATE_DONE and model.settings.det_thr == 4

    # The reload after a core reset sets it, unless the registers are dirty
    model = small_model()
    send_frame(model, words)
    model.axi_write(dbf.IRQ_STATUS, 0x3F)
    model.core_reset()
    send_frame(model, words)
    assert model.irq_status & dbf.UPDATE_DONE and model.settings.width == 16
    model.axi_write(dbf.IRQ_STATUS, 0x3F)
    model.axi_write(dbf.DETECT, 9)
    model.core_reset()
    model.transfer(int(words[0, 0]), sof=True)
    assert model.irq_status == 0 and model.settings.width == 3840

    # The load of the defaults after an AXI reset sets it, and a write before the in_sof cancels it
    model = small_model()
    send_frame(model, words)
    model.axi_reset()
    assert model.irq_status == 0
    model.transfer(int(words[0, 0]), sof=True)
    assert model.irq_status == dbf.UPDATE_DONE and model.settings.width == 3840
    model = small_model()
    send_frame(model, words)
    model.axi_reset()
    model.axi_write(dbf.FRAME_SIZE, 16 | 8 << 16)
    send_frame(model, words)
    assert not model.irq_status & dbf.UPDATE_DONE


def test_frame_size_clamp():
    settings = dbf.Settings.from_registers({**dbf.SHADOWED_DEFAULTS, dbf.FRAME_SIZE: 21 | 3 << 16})
    assert (settings.width, settings.height) == (20, 8)
    settings = dbf.Settings.from_registers({**dbf.SHADOWED_DEFAULTS, dbf.FRAME_SIZE: 4095 | 4095 << 16})
    assert (settings.width, settings.height) == (3840, 2160)


# Geometry repair

def geometry_model():
    model = small_model(16, 8)
    words = np.arange(1, 65, dtype=np.int64).reshape(8, 8) * 0x0100401004
    return model, words


def test_short_and_long_lines_are_repaired():
    model, words = geometry_model()
    model.transfer(7, eol=True)
    assert model.frame is None and model.geom_status == 0

    reference = model.copy()
    reference.axi_write(dbf.CTRL, 4)
    reference.axi_write(dbf.UPDATE, 1)
    model.axi_write(dbf.CTRL, 4)
    model.axi_write(dbf.UPDATE, 1)
    send_frame(reference, words)
    expected = reference.take_outputs().reshape(8, 8)

    for y in range(8):
        line = words[y]
        if y == 2:
            line = line[:3]
        if y == 5:
            line = np.concatenate([line, [11, 12]])
        for p, word in enumerate(line):
            model.transfer(int(word), sof=y == 0 and p == 0, eol=p == len(line) - 1)
    out = model.take_outputs().reshape(8, 8)
    assert model.geom_status == dbf.SHORT_LINE | dbf.LONG_LINE
    assert model.irq_status & dbf.GEOM_ERROR
    assert np.array_equal(out[5], expected[5])
    assert np.array_equal(out[2] & 0xFFFFFFFFFF, [*words[2][:3], *[words[2][2]] * 5])


def test_early_sof_and_extra_lines():
    model, words = geometry_model()
    model.axi_write(dbf.CTRL, 4)
    model.axi_write(dbf.UPDATE, 1)
    for y in range(4):
        for p in range(8):
            model.transfer(int(words[y, p]), sof=y == 0 and p == 0, eol=p == 7)
    for p in range(3):
        model.transfer(int(words[4, p]))
    model.transfer(int(words[0, 0]), sof=True)
    out = model.take_outputs().reshape(8, 8) & 0xFFFFFFFFFF
    assert model.geom_status == dbf.EARLY_SOF
    completed = [*words[4][:3], *[words[4][2]] * 5]
    for y in range(4, 8):
        assert out[y].tolist() == completed
    assert model.axi_read(dbf.MEASURED_SIZE) == 16 | 5 << 16

    for p in range(1, 8):
        model.transfer(int(words[0, p]), eol=p == 7)
    for y in range(1, 8):
        for p in range(8):
            model.transfer(int(words[y, p]), eol=p == 7)
    for p in range(10):
        model.transfer(5, eol=p == 9)
    model.transfer(5, eol=True)
    assert model.geom_status == dbf.EARLY_SOF | dbf.EXTRA_LINES
    model.transfer(int(words[0, 0]), sof=True, eol=True)
    assert model.axi_read(dbf.MEASURED_SIZE) == 16 | 10 << 16


def test_one_pair_line_and_measured_width():
    model, words = geometry_model()
    model.transfer(int(words[0, 0]), sof=True, eol=True)
    for y in range(1, 8):
        for p in range(8 + (4 if y == 1 else 0)):
            model.transfer(int(words[y, p % 8]), eol=p == (11 if y == 1 else 7))
    model.transfer(int(words[0, 0]), sof=True)
    assert model.geom_status == dbf.SHORT_LINE | dbf.LONG_LINE
    assert model.axi_read(dbf.MEASURED_SIZE) == 2 | 8 << 16


def test_partial_outputs_are_a_prefix():
    rng = np.random.default_rng(5)
    words = rng.integers(0, 1 << 40, size=(8, 8))
    full = small_model()
    send_frame(full, words)
    expected = full.take_outputs()

    model = small_model()
    sent = 0
    for y in range(8):
        for p in range(8):
            model.transfer(int(words[y, p]), sof=sent == 0, eol=p == 7)
            sent += 1
            if model.frame_open():
                partial = model.partial_outputs()
                assert np.array_equal(partial, expected[:len(partial)])
                if p == 7:
                    decided = 8 * max(0, y - 1)
                else:
                    decided = 8 * (y - 2) + max(0, p - 1) if y >= 2 else 0
                assert len(partial) == decided


# Filters

def test_both_sides_of_grid_lines_change():
    width, height = 32, 16
    luma = np.full((height, width), 400, np.int64)
    luma[:, 9:] += 24
    luma[7:, :] += 24
    chroma = np.full((height, width // 2), 500, np.int64)
    chroma[:, 4:] += 16
    settings = DEFAULTS.changed(width=width, height=height)
    grid = (64, 72)
    out_luma, out_cb, _ = dbf.filter_frame(luma, chroma, chroma, settings, grid, (64, 56))
    assert dbf.grid_lines(width, grid)[9] and dbf.grid_lines(height, (64, 56))[7]
    assert out_luma[3, 8] > luma[3, 8] and out_luma[3, 9] < luma[3, 9]
    assert out_luma[6, 3] > luma[6, 3] and out_luma[7, 3] < luma[7, 3]
    assert out_cb[3, 3] > chroma[3, 3] and out_cb[3, 4] < chroma[3, 4]


def test_bypass_and_enables():
    luma, cb, cr = ramp_frame(32, 16)
    luma[:, 9:] += 30
    settings = DEFAULTS.changed(width=32, height=16)
    grid = (64, 72)
    bypass = dbf.filter_frame(luma, cb, cr, settings.changed(bypass=True), grid, grid)
    assert all(np.array_equal(a, b) for a, b in zip(bypass, (luma, cb, cr)))
    off = dbf.filter_frame(luma, cb, cr, settings.changed(deblock_en=False, dering_en=False), grid, grid)
    assert all(np.array_equal(a, b) for a, b in zip(off, (luma, cb, cr)))
    no_dering = dbf.filter_frame(luma, cb, cr, settings.changed(dering_en=False), grid, grid)
    assert not np.array_equal(no_dering[0], luma)


def literal_filter(luma, cb, cr, settings, col_grid, row_grid, sigma_cols):
    """Pair by pair from the window, with scalar arithmetic, as the hardware sees it."""
    rows, pairs = cb.shape
    width = 2 * pairs

    def yc(x, y):
        return int(luma[min(max(y, 0), rows - 1), min(max(x, 0), width - 1)])

    def cc(plane, k, y):
        return int(plane[min(max(y, 0), rows - 1), min(max(k, 0), pairs - 1)])

    def score(p1, p0, q0, q1, oa, ob):
        step = abs(q0 - p0)
        act = max(abs(p1 - p0), abs(q1 - q0))
        reject = step >= settings.edge_thr or 2 * abs(oa - ob) > step
        d = step - 2 * act - settings.det_thr
        return (0 if reject or d <= 0 else min(15, (d + 3) >> 2)), reject

    def delta(operands, table):
        s, reject = score(*operands)
        tc = 4 * (0 if reject else table[s])
        p1, p0, q0, q1 = operands[:4]
        return min(max(((q0 - p0) * 4 + (p1 - q1) + 4) >> 3, -tc), tc)

    def col_ops(w, r, c):
        return w[r][c - 2], w[r][c - 1], w[r][c], w[r][c + 1], w[r + 1][c], w[r - 1][c]

    def row_ops(w, r, c):
        return w[r - 2][c], w[r - 1][c], w[r][c], w[r + 1][c], w[r][c + 1], w[r][c - 1]

    out = np.zeros((rows, pairs), np.int64)
    half = (sigma_cols - 1) // 2
    r_acc = (row_grid[0] - row_grid[1]) % row_grid[0] if row_grid else 0
    for y in range(rows):
        rm = [False, False]
        if row_grid:
            rm = [r_acc < 8, r_acc >= row_grid[0] - 8]
            r_acc = r_acc + 8 - row_grid[0] if r_acc + 8 >= row_grid[0] else r_acc + 8
        a = (col_grid[0] - col_grid[1]) % col_grid[0] if col_grid else 0
        for p in range(pairs):
            cm = [False] * 4
            if col_grid:
                n = col_grid[0]
                cm = [a < 8, a >= n - 8, n - 16 <= a < n - 8, n - 24 <= a < n - 16]
                a = a + 16 - n if a + 16 >= n else a + 16
            window = [[yc(2 * p - 2 + c, y - 2 + r) for c in range(6)] for r in range(5)]
            values = []
            for c, (left, right) in ((2, (cm[0], cm[1])), (3, (cm[1], cm[2]))):
                centre = window[2][c]
                parts = [(left, -delta(col_ops(window, 2, c), settings.luma_strength)),
                         (right, delta(col_ops(window, 2, c + 1), settings.luma_strength)),
                         (rm[0], -delta(row_ops(window, 2, c), settings.luma_strength)),
                         (rm[1], delta(row_ops(window, 3, c), settings.luma_strength))]
                applied = [v for marked, v in parts if marked and settings.deblock_en]
                deblocked = min(max(centre + sum(applied), 0), 1023)
                edge = (abs(window[2][c + 1] - window[2][c - 1]) + abs(window[3][c] - window[1][c])
                        > settings.dr_edge_thr)
                taken = [v for row in window for v in row[c - half:c + half + 1] if abs(v - centre) <= settings.sigma]
                deringed = centre if edge else min(1023, (sum(taken) * int(dbf.RECIPROCAL[len(taken)]) + 32768) >> 16)
                if any(v != 0 for v in applied):
                    values.append(deblocked)
                else:
                    values.append(deringed if settings.dering_en else centre)
            for plane in (cb, cr):
                w = [[cc(plane, p - 2 + k, y - 2 + r) for k in range(5)] for r in range(5)]
                parts = [(cm[0] or cm[1], -delta(col_ops(w, 2, 2), settings.chroma_strength)),
                         (cm[2] or cm[3], delta(col_ops(w, 2, 3), settings.chroma_strength)),
                         (rm[0], -delta(row_ops(w, 2, 2), settings.chroma_strength)),
                         (rm[1], delta(row_ops(w, 3, 2), settings.chroma_strength))]
                total = sum(v for marked, v in parts if marked)
                values.append(min(max(w[2][2] + total, 0), 1023) if settings.deblock_en else w[2][2])
            y0, y1, c_b, c_r = values
            out[y, p] = y0 | c_b << 10 | y1 << 20 | c_r << 30
    return out


@pytest.mark.parametrize("seed", range(6))
def test_vectorised_filter_matches_the_window_form(seed):
    rng = np.random.default_rng(100 + seed)
    width, height = 24, 10
    y, x = np.mgrid[0:height, 0:width]
    luma = 400 + 3 * x + 2 * y + rng.integers(-20, 21, size=(height, width)) * (rng.random((height, width)) < 0.6)
    luma[:, 7:] += 40
    luma[5:, :] -= 30
    luma = np.clip(luma, 0, 1023)
    cb = np.clip(500 + rng.integers(-40, 41, size=(height, width // 2)), 0, 1023)
    cr = np.clip(300 + 5 * x[:, 0::2] + rng.integers(-3, 4, size=(height, width // 2)), 0, 1023)
    table = tuple(int(v) for v in rng.integers(0, 16, size=16))
    settings = DEFAULTS.changed(width=width, height=height, det_thr=int(rng.integers(0, 6)),
                                edge_thr=int(rng.integers(60, 200)), luma_strength=table,
                                chroma_strength=table[::-1], sigma=int(rng.integers(5, 40)),
                                dr_edge_thr=int(rng.integers(20, 120)), dering_en=seed != 3,
                                deblock_en=seed != 4)
    col_grid = (int(rng.integers(48, 80)), 0)
    col_grid = (col_grid[0], int(rng.integers(0, col_grid[0])))
    row_grid = (48 + 8 * seed, 5 * seed)
    for sigma_cols in (3, 5):
        expected = literal_filter(luma, cb, cr, settings, col_grid, row_grid, sigma_cols)
        got = dbf.pack_pairs(*dbf.filter_frame(luma, cb, cr, settings, col_grid, row_grid, sigma_cols))
        assert np.array_equal(got, expected)


# Search in the frame flow

def test_search_abort_keeps_the_lock_and_skips_the_frame():
    width, height = 64, 32
    model = small_model(width, height, CTRL=0xB)
    bins = np.zeros((height, width), np.int64)
    bins[:, dbf.grid_lines(width, (128, 44))] = 40
    luma, cb, cr = ramp_frame(width, height)
    words = dbf.pack_pairs(luma + np.cumsum(bins, axis=1), cb, cr)
    blanking = max(50 * (width + height), dbf.search_cycles_bound(width, height)) + width + 400

    send_frame(model, words, blanking)
    assert len(model.search_log) == 1 and model.col_lock.candidate_count == 1
    send_frame(model, words, width + 500)
    assert model.search_pending
    send_frame(model, words, blanking)
    assert model.irq_status & dbf.SEARCH_ABORT and len(model.search_log) == 1
    assert model.col_lock.candidate_count == 1 and not model.search_pending
    send_frame(model, words, blanking)
    assert len(model.search_log) == 2 and model.col_lock.locked

    send_frame(model, words, 3 * width)
    with pytest.raises(dbf.ModelTimingError):
        send_frame(model, words)


def test_histogram_saturation_over_frames():
    width, height = 64, 32
    model = small_model(width, height, CTRL=0xB, SEARCH_CTRL=0x01032340 | 15)
    luma = np.full((height, width), 300, np.int64)
    luma[:, 20:] += 70
    cb = np.full((height, width // 2), 512, np.int64)
    words = dbf.pack_pairs(luma, cb, cb)
    for _ in range(14):
        send_frame(model, words)
    assert model.accumulated == 14 and not model.search_pending
    assert model.col_hist[20] == min(65535, 14 * 32 * 15)
    send_frame(model, words)
    assert model.search_pending


def test_frame_and_search_take_well_under_a_second():
    width, height = 256, 144
    model = small_model(width, height, CTRL=0xB)
    words = np.random.default_rng(2).integers(0, 1 << 40, size=(height, width // 2))
    start = time.perf_counter()
    send_frame(model, words, 50 * (width + height) + width + 400)
    assert len(model.search_log) == 1
    assert time.perf_counter() - start < 1.0
