#!/usr/bin/env python3
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pna  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def phase_error(phase, reference):
    return abs(pna.wrap16(int(phase) - int(reference)))


def reference_phase(i, q):
    return int(round(math.atan2(q, i) * 65536 / (2 * math.pi)))


# CORDIC

def test_atan_table():
    table = pna.atan_table(16)
    assert table[0] == 1 << 17
    assert table[1] == 77376
    assert table[13] == 20
    assert all(a > b for a, b in zip(table, table[1:]))


def test_cordic_against_atan2():
    rng = np.random.default_rng(1)
    i = rng.integers(-32768, 32768, 20000)
    q = rng.integers(-32768, 32768, 20000)
    keep = np.hypot(i, q) >= 4096
    i = np.concatenate([i[keep], [-32768, -32768, 32767, 0, 0, -4096, 4096, -32768]])
    q = np.concatenate([q[keep], [-32768, 0, 0, 32767, -32768, 0, -4096, 32767]])
    limits = {12: 7, 13: 4, 14: 3, 15: 3, 16: 3}
    for iterations, limit in limits.items():
        phases = pna.cordic_phase(i, q, iterations)
        worst = max(phase_error(p, reference_phase(a, b)) for p, a, b in zip(phases, i, q))
        assert worst <= limit, (iterations, worst)


def test_cordic_axes():
    assert phase_error(pna.cordic_phase(20000, 0), 0) <= 1
    assert phase_error(pna.cordic_phase(0, 20000), 16384) <= 1
    assert phase_error(pna.cordic_phase(-20000, 0), -32768) <= 1
    assert phase_error(pna.cordic_phase(0, -20000), -16384) <= 1
    assert pna.cordic_phase(-32768, -32768) == pna.cordic_phase(-20000, -20000)


# PULSE GATE AND SLOT TRACKER

def test_gate_thresholds_three_samples_late():
    config = pna.Config(on_frac=0x80, off_frac=0x40, decay_shift=3, level=100)
    gate = pna.PulseGate(config)
    magnitudes = [0, 50, 4000, 8000, 8000, 3000, 2500, 1500, 900, 600, 500, 4500, 300]
    peaks = []
    peak = 0
    opened = False
    for n, mag in enumerate(magnitudes):
        prior = peaks[n - 3] if n >= 3 else 0
        on = (prior * 0x80) >> 8
        off = (prior * 0x40) >> 8
        expected = mag >= off if opened else (mag > on and mag >= 100)
        state, rise = gate.step(mag, 0)
        assert state == expected, n
        assert rise == (expected and not opened), n
        opened = expected
        peak = mag if mag > peak else peak - (peak >> 3)
        peaks.append(peak)


def test_magnitude():
    assert pna.magnitude(-32768, -32768) == 49152
    assert pna.magnitude(3, -8) == 9
    assert pna.magnitude(0, 0) == 0


def run_tracker(period, rises_a, rises_b, samples):
    tracker = pna.SlotTracker(period)
    closes = []
    counts = []
    for n in range(samples):
        close, count_a, count_b = tracker.step(n in rises_a, n in rises_b)
        if close:
            closes.append(close)
        if count_a or count_b:
            counts.append((n, tracker.slot, count_a, count_b))
    return closes, counts


def test_slot_tracker_fractional_periods():
    for period in (14.375, 100 / 7, 14.0, 27.6):
        starts = [int(math.floor(5 + p * period)) for p in range(3000)]
        rises = set(starts)
        closes, counts = run_tracker(int(round(period * 65536)), rises, rises,
                                     starts[-1] + 2)
        assert len(closes) == 2999, period
        assert all(got_a and got_b for _, got_a, got_b in closes), period
        assert [slot for slot, _, _ in closes] == list(range(2999))
        assert [slot for _, slot, _, _ in counts] == list(range(3000))


def test_slot_tracker_missing_and_second_rise():
    period = 14.375
    starts = [int(math.floor(300 + p * period)) for p in range(60)]
    rises_a = set(starts) - {starts[10], starts[11]}
    rises_b = set(starts) - {starts[0], starts[30]} | {starts[20] + 4}
    closes, counts = run_tracker(int(period * 65536), rises_a, rises_b, starts[-1] + 2)
    missing_a = [slot for slot, got_a, _ in closes if not got_a]
    missing_b = [slot for slot, _, got_b in closes if not got_b]
    assert missing_a == [10, 11]
    assert missing_b == [0, 30]
    assert sum(count_b for _, _, _, count_b in counts) == 58


# CARRIER TRACKER

def test_carrier_pulse_average_and_update():
    config = pna.Config(kp_shift=2, ki_shift=6, min_on=3, nco_freq=0)
    tracker = pna.CarrierTracker(config)
    phases = [0, 0, 100, 103, 107, 0, 0, 0, 0, 0]
    gates = [False, False, True, True, True, False, False, False, False, False]
    counts = [False, False, True, False, False, False, False, False, False, False]
    results = []
    nco = []
    for theta, gate, count in zip(phases, gates, counts):
        nco.append((tracker.nco_phase, tracker.nco_freq))
        result = tracker.step(theta, gate, count)
        if result:
            results.append(result)

    # (310 * R[3] + 2^15) >>> 16 with R[3] = 21845
    assert results[0].phase == 103 and results[0].count == 3 and results[0].ok
    assert results[0].end == 5
    assert nco[8] == (0, 0)
    assert nco[9] == ((103 << 16) >> 2, (103 << 16) >> 6)


def test_carrier_sixteen_sample_limit_and_min_on():
    config = pna.Config(min_on=2, nco_freq=0, kp_shift=31, ki_shift=31)
    tracker = pna.CarrierTracker(config)
    results = []
    for n in range(30):
        result = tracker.step(7, 1 <= n <= 20, n == 1)
        if result:
            results.append(result)
    for n in range(3):
        result = tracker.step(5, n == 1, n == 1)
        if result:
            results.append(result)
    assert [(r.count, r.phase, r.ok, r.end) for r in results] == [
        (16, 7, True, 16), (1, 5, False, 32)]


def test_nco_residual_wraps():
    config = pna.Config(nco_freq=0x7FFF0000, kp_shift=31, ki_shift=31)
    tracker = pna.CarrierTracker(config)
    tracker.step(0, False, False)
    assert tracker.nco_phase == 0x7FFF0000
    tracker.step(0, False, False)
    assert tracker.nco_phase == 0xFFFE0000
    tracker.step(-32768, True, True)
    result = tracker.step(0, False, False)
    assert result.phase == pna.wrap16(-32768 + 2)


# GAP FILLER

def test_interpolation_values():
    assert [pna.interpolate(0, 300, j, 2) for j in (1, 2)] == [100, 200]
    assert pna.interpolate(0, -1, 1, 1) == 0
    assert pna.interpolate(0, -3, 1, 1) == -1
    assert pna.interpolate(32000, -32000, 1, 1) == -32768
    assert pna.interpolate(-100, 900, 3, 4) == 500
    assert pna.interpolate(10, 10, 5, 31) == 10


def fill(interp, max_gap, values, first_slot=0):
    filler = pna.GapFiller(interp, max_gap)
    for offset, value in enumerate(values):
        filler.close(first_slot + offset, value)
    return filler


def test_gap_filler_hold():
    filler = fill(False, 8, [None, 5, None, None, 9])
    assert filler.writes == [(0, 0), (1, 5), (2, 5), (3, 5), (4, 9)]
    assert filler.missing == 3


def test_gap_filler_interpolate_and_max_gap():
    filler = fill(True, 2, [30, None, None, 90, None, None, None, 10])
    assert filler.writes == [(0, 30), (1, 50), (2, 70), (3, 90),
                             (4, 90), (5, 90), (6, 90), (7, 10)]
    assert filler.missing == 5


def test_gap_filler_record_end_hold():
    filler = fill(True, 8, [40, None, None, None, None, None, 100, None, 60], first_slot=1020)
    assert filler.writes == [(1020, 40), (1021, 40), (1022, 40), (1023, 40),
                             (1024, 60), (1025, 80), (1026, 100), (1027, 80), (1028, 60)]
    assert filler.missing == 6


# TRANSFORM

def float_dit(points, table):
    data = np.zeros(1024, dtype=complex)
    for n, (re, im) in enumerate(points):
        data[pna.bit_reverse(n)] = complex(re, im)
    for stage in range(10):
        span = 1 << stage
        for i in range(1024):
            if i & span:
                continue
            c, s = pna.twiddle(table, (i % span) << (9 - stage))
            t = data[i + span] * complex(c, -s) / 32768
            data[i], data[i + span] = data[i] + t, data[i] - t
    return data


def random_record(rng, low=-32768, high=32768):
    return [int(v) for v in rng.integers(low, high, 1024)]


def test_twiddle_table():
    table = pna.twiddle_table()
    assert table[0] == 0x00007FFF
    assert table[128] == 0x5A825A82
    for k in range(512):
        c, s = pna.twiddle(table, k)
        assert abs(c - 32767 * math.cos(2 * math.pi * k / 1024)) <= 0.5
        assert abs(s - 32767 * math.sin(2 * math.pi * k / 1024)) <= 0.5


def test_twiddle_negates_full_scale():
    table = [(0x8000 << 16) | 0x0005, (0x8000 << 16) | 0x8000] + [0] * 254
    assert pna.twiddle(table, 0) == (5, -32768)
    assert pna.twiddle(table, 256) == (32768, 5)
    assert pna.twiddle(table, 257) == (32768, -32768)


def test_fft_against_numpy():
    table = pna.twiddle_table()
    rng = np.random.default_rng(2)
    for trial in range(3):
        a = random_record(rng)
        b = random_record(rng)
        spectrum = pna.fft(pna.record_words(a), pna.record_words(b), table)
        model = np.array([complex(re, im) for re, im in spectrum])
        exact = np.fft.fft(np.array(a) + 1j * np.array(b))
        rounding = np.max(np.abs(model - float_dit(list(zip(a, b)), table)))
        assert rounding < 96, rounding
        relative = np.max(np.abs(model - exact)) / np.max(np.abs(exact))
        assert relative < 2e-3, relative


def test_fft_full_scale_stays_in_27_bits():
    table = pna.twiddle_table()
    a = [32767] * 1024
    b = [-32768] * 1024
    spectrum = pna.fft(pna.record_words(a), pna.record_words(b), table)
    assert abs(spectrum[0][0] - 32767 * 1024) < 1024 * 8
    assert abs(spectrum[0][1] + 32768 * 1024) < 1024 * 8
    assert max(abs(v) for point in spectrum[1:] for v in point) < 1024


def test_butterfly_rounding():
    assert pna.butterfly((10, 20), (1, 0), 16384, 0) == ((11, 20), (9, 20))
    assert pna.butterfly((10, 20), (-1, 0), 16384, 0) == ((10, 20), (10, 20))
    assert pna.butterfly((0, 0), (3, -5), 0, 32767) == ((-5, -3), (5, 3))
    assert pna.butterfly((0, 0), (1000, 0), 23170, 23170) == ((707, -707), (-707, 707))


def test_record_words_layout():
    slots = list(range(1024))
    slots[0] = -1
    words = pna.record_words(slots)
    assert words[0] == 0x0001FFFF
    assert words[511] == (1023 << 16) | 1022


def test_split_against_numpy():
    table = pna.twiddle_table()
    rng = np.random.default_rng(3)
    a = random_record(rng, -2000, 2000)
    b = random_record(rng, -2000, 2000)
    spectrum = pna.fft(pna.record_words(a), pna.record_words(b), table)
    shift = 4
    contributions = pna.split(spectrum, shift)
    spectrum_a = np.fft.fft(a) * 2 / (1 << shift)
    spectrum_b = np.fft.fft(b) * 2 / (1 << shift)
    scale = np.max(np.abs(spectrum_a)) * np.max(np.abs(spectrum_b)) / 64
    for k in range(512):
        cross = spectrum_a[k] * np.conj(spectrum_b[k]) / 64
        cross_re, cross_im, auto_a, auto_b = contributions[k]
        assert abs(cross_re - cross.real) < 0.01 * scale, k
        assert abs(cross_im - cross.imag) < 0.01 * scale, k
        assert abs(auto_a - abs(spectrum_a[k]) ** 2 / 64) < 0.01 * scale, k
        assert abs(auto_b - abs(spectrum_b[k]) ** 2 / 64) < 0.01 * scale, k


def test_round18():
    assert pna.round18(15, 4) == 1
    assert pna.round18(-9, 4) == -1
    assert pna.round18(-8, 4) == 0
    assert pna.round18(1 << 20, 2) == (1 << 17) - 1
    assert pna.round18(-(1 << 20), 0) == -(1 << 17)


def test_accumulate_saturates():
    spectra = [((1 << 31) - 10, -(1 << 31) + 10, (1 << 32) - 10, 5)]
    spectra = pna.accumulate(spectra, [(100, -100, 100, 7)])
    assert spectra == [((1 << 31) - 1, -(1 << 31), (1 << 32) - 1, 12)]


def test_readout_gain():
    beats = pna.readout([(-3, 1 << 30, 3 << 30, 3)], [0x6000])
    low = pna.wrap(beats[0], 32)
    high = pna.wrap(beats[0] >> 32, 32)
    assert low == -4 and high == (1 << 30) * 3 // 2
    assert beats[1] & 0xFFFFFFFF == (1 << 32) - 1
    assert beats[1] >> 32 == 5
    beats = pna.readout([(-(1 << 31), 7, 0, 1)], [0x4000])
    assert pna.wrap(beats[0], 32) == -(1 << 31) and beats[0] >> 32 == 7


# GENERATED CASES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/generate_cases.py")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


# The other folders of tests/cases hold the bad inputs of the project's own checks.
MODEL_CASES = ("workload_a", "mode_b", "gaps_hold", "gaps_interp", "start_offset", "twiddle_edge")


def test_cases_consistent():
    folders = [CASES / name for name in MODEL_CASES]
    missing = [folder.name for folder in folders if not folder.is_dir()]
    assert not missing, f"generated cases missing: {missing}"
    for folder in folders:
        info = read_hex(folder / "info.hex")
        records = read_hex(folder / "records.hex")
        gains = read_hex(folder / "gain.hex")
        assert len(read_hex(folder / "samples.hex")) == info[0]
        assert len(records) == info[1] * 1024
        assert len(read_hex(folder / "slots.hex")) == info[1] * 1024
        twiddles = read_hex(folder / "twiddle.hex")
        if folder.name == "twiddle_edge":
            assert len(twiddles) == 256
            assert all(twiddles[m] >> 16 == 0x8000 for m in range(0, 256, 3))
        else:
            assert twiddles == pna.twiddle_table()
        spectra = pna.empty_spectra()
        for record in range(info[1]):
            words = records[record * 1024:(record + 1) * 1024]
            contribution = []
            for k in range(512):
                cross_re, cross_im = pna.wrap(words[2 * k], 32), pna.wrap(words[2 * k] >> 32, 32)
                auto_a, auto_b = words[2 * k + 1] & 0xFFFFFFFF, words[2 * k + 1] >> 32
                contribution.append((cross_re, cross_im, auto_a, auto_b))
            spectra = pna.accumulate(spectra, contribution)
        assert pna.readout(spectra, gains) == read_hex(folder / "expect_readout.hex"), folder


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        function()
        print("pass", name)
    print("{} tests passed".format(len(tests)))


if __name__ == "__main__":
    main()
