from dataclasses import dataclass

from .arith import RECIPROCAL, unsigned, wrap, wrap16

MAX_PULSE_SAMPLES = 16
UPDATE_DELAY = 3


@dataclass
class PulseResult:
    phase: int
    ok: bool
    count: int
    start: int
    end: int


class CarrierTracker:
    """NCO, per-pulse residual average and loop update of one channel."""

    def __init__(self, config):
        self.kp_shift = config.kp_shift
        self.ki_shift = config.ki_shift
        self.min_on = config.min_on
        self.nco_phase = 0
        self.nco_freq = unsigned(config.nco_freq, 32)
        self.active = False
        self.acc = 0
        self.count = 0
        self.start = 0
        self.updates = {}
        self.results = []
        self.sample = 0

    def step(self, theta, gate, counted):
        """Takes the phase, gate and counted-rise flag of one valid sample.

        Returns the PulseResult of a pulse that ends at this sample, or None.
        """
        n = self.sample
        residual = wrap16(theta - (self.nco_phase >> 16))

        # Pulse average
        result = None
        if counted:
            assert gate and not self.active
            self.active = True
            self.acc = 0
            self.count = 0
            self.start = n
        if self.active:
            ended = False
            if gate:
                self.acc = wrap(self.acc + residual, 20)
                self.count += 1
                ended = self.count == MAX_PULSE_SAMPLES
            else:
                ended = True
            if ended:
                self.active = False
                average = (self.acc * RECIPROCAL[self.count] + (1 << 15)) >> 16
                result = PulseResult(wrap16(average), self.count >= self.min_on,
                                     self.count, self.start, n)
                self.results.append(result)
                if result.ok:
                    correction = result.phase << 16
                    self.updates[n + UPDATE_DELAY] = (correction >> self.kp_shift,
                                                      correction >> self.ki_shift)

        # NCO, with a loop update three samples after a pulse ends
        correction_phase, correction_freq = self.updates.pop(n, (0, 0))
        self.nco_phase = unsigned(self.nco_phase + self.nco_freq + correction_phase, 32)
        self.nco_freq = unsigned(self.nco_freq + correction_freq, 32)
        self.sample += 1
        return result
