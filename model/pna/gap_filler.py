from .arith import RECIPROCAL, unsigned, wrap16

RECORD_SLOTS = 1024


def interpolate(v0, v1, position, length):
    """Value at position j = 1 .. g of a gap of g slots between v0 and v1."""
    delta = wrap16(v1 - v0)
    step = (delta * position * RECIPROCAL[length + 1] + (1 << 15)) >> 16
    return wrap16(v0 + step)


class GapFiller:
    """Slot values of one channel, written in slot order."""

    def __init__(self, interp, max_gap):
        self.interp = interp
        self.max_gap = max_gap
        self.last = 0
        self.pending = []
        self.gap_length = 0
        self.missing_slots = []
        self.writes = []

    @property
    def missing(self):
        return len(self.missing_slots)

    def _write(self, slot, value):
        self.writes.append((slot, value))
        self.last = value

    def _hold_pending(self):
        for slot in self.pending:
            self._write(slot, self.last)
        self.pending = []

    def close(self, slot, value):
        """Closes a slot with its phase, or with None when it is missing."""
        if value is None:
            self.missing_slots.append(slot)
            self.gap_length += 1
            if self.interp and self.gap_length <= self.max_gap:
                self.pending.append(slot)
            else:
                self._hold_pending()
                self._write(slot, self.last)
        else:
            v0 = self.last
            length = len(self.pending)
            for position, gap_slot in enumerate(self.pending, start=1):
                self._write(gap_slot, interpolate(v0, value, position, length))
            self.pending = []
            self.gap_length = 0
            self._write(slot, value)

        # A gap still open at the record end is held and restarts in the next record
        if slot % RECORD_SLOTS == RECORD_SLOTS - 1:
            self._hold_pending()
            self.gap_length = 0


def record_words(slots):
    """The 512 words of a record SRAM: slot 2w in bits 15:0, slot 2w+1 in bits 31:16."""
    assert len(slots) == RECORD_SLOTS
    return [unsigned(slots[2 * w], 16) | (unsigned(slots[2 * w + 1], 16) << 16)
            for w in range(RECORD_SLOTS // 2)]
