"""Bit-accurate reference model of the Cowlitz-PNA data path."""

from .arith import RECIPROCAL, saturate, saturate_unsigned, unsigned, wrap, wrap16
from .carrier import CarrierTracker, PulseResult
from .collection import (Close, Collection, accumulate_records, collect,
                         record_contribution)
from .config import Config
from .cordic import atan_table, cordic_phase
from .front_end import PulseGate, SlotTracker, magnitude
from .gap_filler import RECORD_SLOTS, GapFiller, interpolate, record_words
from .transform import (accumulate, bin_words, bit_reverse, butterfly, empty_spectra,
                        fft, load, readout, round18, split, split_saturations,
                        transform, twiddle, twiddle_table)
