FRACTION_ONE = 1 << 16


def magnitude(i, q):
    """Magnitude estimate max + min / 2 of two signed 16-bit values."""
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


class PulseGate:
    """Peak tracker, delayed thresholds and gate of one channel."""

    def __init__(self, config):
        self.on_frac = config.on_frac
        self.off_frac = config.off_frac
        self.decay_shift = config.decay_shift
        self.level = config.level
        self.peak = 0
        self.product_on = 0
        self.product_off = 0
        self.threshold_on = 0
        self.threshold_off = 0
        self.gate = False

    def step(self, i, q):
        """Takes one valid sample and returns (gate, rise)."""
        mag = magnitude(i, q)

        # Compare against thresholds from the peak after sample n-3
        if self.gate:
            gate = mag >= self.threshold_off
        else:
            gate = mag > self.threshold_on and mag >= self.level
        rise = gate and not self.gate

        # Registers beside the compare, each from the value before this sample
        if mag > self.peak:
            peak = mag
        else:
            peak = self.peak - (self.peak >> self.decay_shift)
        product_on = self.peak * self.on_frac
        product_off = self.peak * self.off_frac
        self.threshold_on = self.product_on >> 8
        self.threshold_off = self.product_off >> 8
        self.product_on = product_on
        self.product_off = product_off
        self.peak = peak
        self.gate = gate
        return gate, rise


class SlotTracker:
    """Shared slot tracker; d and the period carry 16 fractional bits."""

    def __init__(self, period):
        self.period = period
        self.half = period >> 1
        self.running = False
        self.slot = 0
        self.d = 0
        self.got_a = False
        self.got_b = False

    def step(self, rise_a, rise_b):
        """Takes one valid sample; returns (close, count_a, count_b).

        close is None or (slot, got_a, got_b) for a slot that ends at this
        sample, before the sample's own rises are counted. Slots are numbered
        from 0 without wrapping, so slot s of record r is 1024 r + s.
        """
        close = None

        # Current slot ends
        if self.running and self.d >= -self.half:
            close = (self.slot, self.got_a, self.got_b)
            self.slot += 1
            self.got_a = False
            self.got_b = False
            self.d -= self.period

        # Count first rises
        count_a = rise_a and not self.got_a
        count_b = rise_b and not self.got_b
        if (count_a or count_b) and not (self.got_a or self.got_b):
            self.d = -self.period
            if not self.running:
                self.running = True
                self.slot = 0
        self.got_a = self.got_a or count_a
        self.got_b = self.got_b or count_b
        self.d += FRACTION_ONE
        return close, count_a, count_b
