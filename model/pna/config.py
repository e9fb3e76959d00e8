from dataclasses import dataclass

from .arith import unsigned

# APB addresses
ADDRESS_CTRL = 0x004
ADDRESS_MODE = 0x008
ADDRESS_GATE = 0x020
ADDRESS_LEVEL = 0x024
ADDRESS_TRACK = 0x028
ADDRESS_PERIOD = 0x02C
ADDRESS_NCO_FREQ = 0x030
ADDRESS_GAP = 0x034
ADDRESS_SCALE = 0x038


@dataclass
class Config:
    on_frac: int = 0x80
    off_frac: int = 0x40
    decay_shift: int = 6
    level: int = 0x400
    kp_shift: int = 2
    ki_shift: int = 6
    min_on: int = 1
    period: int = 0xE6000
    nco_freq: int = 0
    max_gap: int = 8
    scale: int = 4
    interp: bool = False
    pp_a_only: bool = False
    cordic_iterations: int = 12

    def register_writes(self):
        """Register writes before collection starts, CTRL last with COLLECT clear."""
        ctrl = (int(self.interp) << 1) | (int(self.pp_a_only) << 2)
        gate = self.on_frac | (self.off_frac << 8) | (self.decay_shift << 16)
        track = self.kp_shift | (self.ki_shift << 8) | (self.min_on << 16)
        return [
            (ADDRESS_GATE, gate),
            (ADDRESS_LEVEL, self.level),
            (ADDRESS_TRACK, track),
            (ADDRESS_PERIOD, self.period),
            (ADDRESS_NCO_FREQ, unsigned(self.nco_freq, 32)),
            (ADDRESS_GAP, self.max_gap),
            (ADDRESS_SCALE, self.scale),
            (ADDRESS_CTRL, ctrl),
        ]

    def check(self):
        assert 0 <= self.on_frac < 256 and 0 <= self.off_frac < 256
        assert 0 <= self.decay_shift < 16
        assert 0 <= self.level < 65536
        assert 0 <= self.kp_shift < 32 and 0 <= self.ki_shift < 32
        assert 0 <= self.min_on < 16
        assert 0 < self.period < (1 << 24)
        assert -(1 << 31) <= self.nco_freq < (1 << 31)
        assert 0 <= self.max_gap <= 31
        assert 0 <= self.scale < 16
        assert 12 <= self.cordic_iterations <= 16
