from dataclasses import dataclass, field

import numpy as np

from .carrier import CarrierTracker
from .cordic import cordic_phase
from .front_end import PulseGate, SlotTracker
from .gap_filler import RECORD_SLOTS, GapFiller, record_words
from .transform import accumulate, empty_spectra, fft, split


@dataclass
class Close:
    slot: int
    got_a: bool
    got_b: bool
    sample: int


@dataclass
class Collection:
    """What one collection run gives, sample n being the n-th valid sample."""
    gate_a: list
    gate_b: list
    phase_a: np.ndarray
    phase_b: np.ndarray
    closes: list
    rises_a: list
    rises_b: list
    counted_a: list
    counted_b: list
    results_a: list
    results_b: list
    filler_a: GapFiller
    filler_b: GapFiller
    records: list = field(default_factory=list)
    record_close_samples: list = field(default_factory=list)

    @property
    def gaps_a(self):
        return self.filler_a.missing

    @property
    def gaps_b(self):
        return self.filler_b.missing

    def pulse_present(self, a_only=False):
        if a_only:
            return list(self.gate_a)
        return [a or b for a, b in zip(self.gate_a, self.gate_b)]


def _fill(filler, closes, results, channel):
    """Feeds the slot closes to a gap filler in order; returns the slots it resolved."""
    next_result = 0
    resolved = 0
    for close in closes:
        present = close.got_a if channel == "a" else close.got_b
        value = None
        if present:
            if next_result == len(results):
                break
            result = results[next_result]
            next_result += 1
            if result.ok:
                value = result.phase
        filler.close(close.slot, value)
        resolved += 1
    return resolved


def collect(samples, config):
    """Runs the front end, trackers and gap fillers over valid samples.

    samples is an array of shape (n, 4) holding A_I, A_Q, B_I, B_Q.
    """
    config.check()
    samples = np.asarray(samples, dtype=np.int64)
    gate_a = PulseGate(config)
    gate_b = PulseGate(config)
    tracker = SlotTracker(config.period)
    carrier_a = CarrierTracker(config)
    carrier_b = CarrierTracker(config)
    phase_a = cordic_phase(samples[:, 0], samples[:, 1], config.cordic_iterations)
    phase_b = cordic_phase(samples[:, 2], samples[:, 3], config.cordic_iterations)

    gates_a = []
    gates_b = []
    closes = []
    rises_a = []
    rises_b = []
    counted_a = []
    counted_b = []
    for n, (a_i, a_q, b_i, b_q) in enumerate(samples.tolist()):
        open_a, rise_a = gate_a.step(a_i, a_q)
        open_b, rise_b = gate_b.step(b_i, b_q)
        close, count_a, count_b = tracker.step(rise_a, rise_b)
        if close is not None:
            closes.append(Close(close[0], close[1], close[2], n))
        if rise_a:
            rises_a.append(n)
        if rise_b:
            rises_b.append(n)
        if count_a:
            counted_a.append((tracker.slot, n))
        if count_b:
            counted_b.append((tracker.slot, n))
        carrier_a.step(int(phase_a[n]), open_a, count_a)
        carrier_b.step(int(phase_b[n]), open_b, count_b)
        gates_a.append(open_a)
        gates_b.append(open_b)

    filler_a = GapFiller(config.interp, config.max_gap)
    filler_b = GapFiller(config.interp, config.max_gap)
    _fill(filler_a, closes, carrier_a.results, "a")
    _fill(filler_b, closes, carrier_b.results, "b")

    collection = Collection(gates_a, gates_b, phase_a, phase_b, closes, rises_a, rises_b,
                            counted_a, counted_b, carrier_a.results, carrier_b.results,
                            filler_a, filler_b)

    # Complete records: both channels have written slot 1,023
    values_a = dict(filler_a.writes)
    values_b = dict(filler_b.writes)
    close_sample = {close.slot: close.sample for close in closes}
    record = 0
    while True:
        last = record * RECORD_SLOTS + RECORD_SLOTS - 1
        if last not in values_a or last not in values_b:
            break
        slots = range(record * RECORD_SLOTS, last + 1)
        collection.records.append(([values_a[s] for s in slots], [values_b[s] for s in slots]))
        collection.record_close_samples.append(close_sample[last])
        record += 1
    return collection


def record_contribution(slots_a, slots_b, table, scale):
    """Per-bin contribution of one record, before accumulation and gain."""
    spectrum = fft(record_words(slots_a), record_words(slots_b), table)
    return split(spectrum, scale)


def accumulate_records(records, table, scale):
    spectra = empty_spectra()
    contributions = []
    for slots_a, slots_b in records:
        contribution = record_contribution(slots_a, slots_b, table, scale)
        contributions.append(contribution)
        spectra = accumulate(spectra, contribution)
    return spectra, contributions
