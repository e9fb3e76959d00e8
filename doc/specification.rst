Cowlitz-PNA specification
=========================

Cowlitz-PNA measures the phase noise of a pulsed carrier on two channels at
once. Each channel's complex baseband samples are gated to the on-pulse part,
converted to phase by a CORDIC, stripped of the carrier's frequency and phase
offset, and averaged to one phase value per pulse. A record of 1,024 pulse
phases per channel goes through one 1,024-point complex FFT (channel A as the
real part, channel B as the imaginary part), is split into the two channel
spectra, and is accumulated as a cross spectrum and two autospectra over 512
one-sided bins. Firmware reads the gain-corrected spectra over AXI4-Stream.

The block is implemented in IHP SG13G2 and hardened flat as one level,
``cowlitz_pna``. The ports and registers are specified in the interface
document (Cowlitz-PNA interface). This document is the plan: the units, their
arithmetic, the clocking, the floorplan and the sizes derived from them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``smp_a``
     - port, front-end synthesizer
     - 8.695 ns (115 MHz)
     - mode A sample clock
   * - ``smp_b``
     - port, 10 MHz reference x10
     - 10.0 ns
     - mode B sample clock, asynchronous to ``smp_a``
   * - ``core_clk``
     - clock mux output
     - that of the selected source
     - every pipeline register and SRAM
   * - ``pclk``
     - port, control CPU
     - 20.0 ns
     - APB slave and its registers, asynchronous
   * - ``scan_clk``
     - port, tester
     - 40.0 ns
     - scan shift only

Clock mux
~~~~~~~~~

``core_clk`` is the output of ``pna_clock_mux``. Each source has a clock gate
(``sg13g2_slgcp_1``) whose enable comes from a two-flop synchronizer clocked
on the falling edge of that source. A source's enable request is its select
bit with the other side's acknowledge clear, so each enable waits until the
other has dropped and the output never carries both clocks. The acknowledge of
a source is the output of its synchronizer.

After each clock gate a kill gate clears that side when its clock-alive
monitor reports the source dead. The kill gate, the combining gate and the
test mux are built from NAND2 stages only::

    side_a_n  = NAND2(gated_a, alive_a)
    side_b_n  = NAND2(gated_b, alive_b)
    combined  = NAND2(side_a_n, side_b_n)
    core_clk  = NAND2(NAND2(combined, scan_mode_n), NAND2(scan_clk, scan_mode))

Inverting stages are used because an OR gate and a mux2 delay the falling edge
about 0.1 ns more than the rising one at the slow corner, which alone would
cut the low phase of an 8.695 ns clock to 4.25 ns. With two NAND2 levels in
each path the rise and fall delays alternate and cancel. The duty-cycle
distortion from the clock pin to the test-mux output is budgeted at 40 ps at
every corner against a 50% input duty cycle, so no high or low phase of
``core_clk`` is shorter than 4.3 ns in mode A. The cells of the mux are kept
(no resizing or restructuring by synthesis) and placed next to the two clock
pins with matched routes. Each sample clock reaches the mux through its own
``sg13g2_dlygate4sd1_1``, because the resizer cannot buffer a net into a kept
pin, and because its rising and falling delays match within 3 ps at the slow
corner, where an ``sg13g2_buf_4`` rose 58 ps later than it fell. ``pclk``,
``scan_clk`` and ``scan_mode`` have an ``sg13g2_buf_4`` each. ``pclk`` has its own NAND2 test mux to
``scan_clk``.

Clock-alive monitors
~~~~~~~~~~~~~~~~~~~~

Each source is divided by 8 by a three-bit counter on that source. The
counter's top bit is synchronized to ``pclk`` by two flops, and a change of the
synchronized bit is an edge. A level of the divided clock lasts four source
periods (34.8 ns from ``smp_a``, 40 ns from ``smp_b``), longer than one
``pclk`` period, so every level is sampled and a running source shows an edge
at least every third ``pclk`` cycle whatever the phase relation. The divider comes
before the synchronizer because a plain toggle flop at 100 MHz gives a 50 MHz
square wave which a 50 MHz ``pclk`` samples at almost the same phase every
cycle, so it would look stopped for thousands of cycles.

A source is declared dead after 8 ``pclk`` cycles without an edge. A dead
source is declared alive again only after 4 edges in a row with no gap of 8
cycles, which takes at least 16 source cycles. While a source is dead its
enable synchronizer is held clear through a reset synchronizer on that source,
so no stale acknowledge survives and the kill gate never reopens on one. The
same reset synchronizer is also asserted while both resets are asserted. The
kill gate's enable is the alive flag together with a copy of it synchronized
to the source's falling edge, so it falls at once when the source stops and
reopens only in a low phase of the gated clock.

Both monitors start as alive when ``presetn`` is released, because a kill gate
that fell at reset would cut a pulse of a running clock short. A source that
is really stopped is declared dead 8 ``pclk`` cycles later. Each monitor also
has a flag, cleared by ``presetn``, that records an edge of its source, and a
switch waits for it. The dividers are reset by ``presetn`` through a reset
synchronizer on each source. STATUS shows both monitors and the acknowledged
source.

Switching sources
~~~~~~~~~~~~~~~~~

The requested source is the MODE register. The switch decision runs on
``pclk``: a request is applied only when the pipeline is idle and the target
source is alive, and its monitor has seen an edge of it since ``presetn``. Idle means no record in the engine, no readout or clear
running or pending, and collection stopped for at least 64 cycles so that the
front end has drained. The core state reaches ``pclk`` through the status
snapshot, and a decision waits for two snapshots taken after the last CTRL
write. A core in reset counts as idle. Applying a switch clears CTRL.COLLECT. A request made while busy, or
towards a dead source, stays pending and STATUS shows it. A pending request can
be withdrawn by writing MODE back.

Collection is stopped while a switch is applied, so the sample input register
ignores ``sample_valid`` and ``pulse_present`` stays low from the moment the
switch is applied until firmware starts collection again. A collection start
clears the peak trackers, gate states, NCOs and the slot tracker. This covers
the window of about 100 ns in which the neighbours launch the sample bus on
the new source while it is still captured on the old one.

A switch away from a dead source completes, because the kill gate clears the
dead side and the new side's enable is qualified by the old side's
acknowledge and alive flag together.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Minimum length
   * - ``rst_n``
     - core (``core_clk``)
     - asynchronous
     - synchronized, two flops on ``core_clk``
     - 200 ns with a running source
   * - ``presetn``
     - APB (``pclk``) and the mux dividers
     - asynchronous
     - synchronized, two flops on ``pclk``, ``smp_a`` and ``smp_b``
     - 200 ns

The minimum length covers the slowest clock that each reset must see: a
release through two ``pclk`` flops and one more ``pclk`` cycle for the status
synchronizer is 60 ns, and the core side of each clock-domain handshake
(two ``core_clk`` flops) is 20 ns. 200 ns leaves room for a source
that is being switched. Releasing ``rst_n`` needs a running source, because its
synchronizer runs on ``core_clk``.

``rst_n`` alone resets every core register and both table-valid flags, stops
any readout (the AXI4-Stream output drops ``m_axis_tvalid`` at once), drops the
record in flight and clears the collection state. The APB registers keep their
values. While the core is in reset, APB accesses to core resources (the
twiddle and gain windows, CMD) end at once with PSLVERR. After release the
averager writes zeros to all 512 words of both spectrum SRAMs (512 cycles,
STATUS.CLEARING) before any accumulate step. Collection does not run until
firmware has rewritten both tables and written CMD.TABLES_LOADED, because an
asynchronous reset during an access can disturb SRAM contents that a
functional model keeps.

``presetn`` alone resets the APB registers, the switch logic and the
clock-alive monitors. CTRL.COLLECT returns to 0, so collection stops, and MODE
returns to source A, so the mux switches to ``smp_a`` once the pipeline is
idle. A record already in the engine is finished and accumulated. The core
side of every handshake is reset by ``presetn`` too, so no half-finished
request survives on either side. A CLEAR or READOUT that the core has taken
is carried out through ``presetn``, because the pulses that carry it into the
averager and the readout are reset by ``rst_n`` alone. Its flops are cleared by ``presetn`` directly
and are released at once, but none of them can change until a two-flop arming
synchronizer on ``core_clk`` has seen the release, so the release needs no
synchronizer of its own. The two event flags (readout done, record dropped)
are the exception, as an event that meets the release can leave them set or
clear. They are read three cycles later and have settled by then. While
``presetn`` is low, the APB interface ignores ``apb_sel``.

A twiddle or gain access that the core has already taken is not cut by
``presetn``. It runs to its end with the core's own copy of the address, data
and direction, even while it waits for a free SRAM cycle, and its answer is
dropped. The pclk fields from which that copy is loaded are cleared only
while both resets are asserted, so ``presetn`` alone never changes an input
of the twiddle or gain SRAM between ``core_clk`` edges.

While ``rst_n`` and ``presetn`` are asserted together, as at power-up, the
enable synchronizers of both sources are held clear, so ``core_clk`` stops and
no acknowledge of a source that has not run survives from the start state.
After the release the mux acknowledges ``smp_a`` as soon as its synchronizers
allow.

In scan mode both reset synchronizers are bypassed and the reset ports drive
the flops directly.

Data path
---------

Every front-end stage passes a valid bit with its data each cycle. State
(peaks, gates, NCOs, slot tracker) changes only for a valid sample, so the
results depend on the sequence of valid samples and not on where idle cycles
fall. In what follows *sample n* is the n-th valid sample since collection
started, counted from 0. Arithmetic shifts of signed values are written
``>>>``, ``sext`` is sign extension and ``wrap16`` keeps the low 16 bits.

Sample input and pulse gate (``pna_pulse_gate``, per channel)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sample_data`` is {B_Q, B_I, A_Q, A_I}, 16-bit two's complement each. The
input register takes a sample when ``sample_valid`` is 1 and collection is
running. The stages are:

1. input register (I, Q);
2. magnitude ``mag = max(|I|,|Q|) + (min(|I|,|Q|) >> 1)``, 16 bits unsigned;
3. compare and gate update, in one cycle:
   ``gate' = gate ? (mag >= thr_off) : (mag > thr_on && mag >= level)``.

The peak tracker and the thresholds run beside the compare, updated only for
a valid sample, from registers that hold the values before that sample::

    peak' = mag > peak ? mag : peak - (peak >> decay_shift)
    prod_on'  = peak * on_frac      prod_off' = peak * off_frac
    thr_on'   = prod_on >> 8        thr_off'  = prod_off >> 8

So the thresholds used for sample n come from the peak after sample n-3. All
of peak, products, thresholds and gate start at 0 when collection starts.
``on_frac``, ``off_frac``, ``decay_shift`` and ``level`` come from the GATE and
LEVEL registers.

``pulse_present`` is a register fed by the OR of both gates, or by channel A's
gate alone (CTRL.PP_A_ONLY). A sample at the port at edge 0 is in the input
register after edge 1, gives the gate after edge 3 and ``pulse_present`` after
edge 4, inside the trigger unit's limit of 6 cycles.

Slot tracker (``pna_slot_tracker``, shared)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One slot tracker serves both channels, so slot n of channel A and slot n of
channel B always hold the same pulse. A *rise* is a valid sample whose gate
opens. The pulse period P comes from PERIOD in cycles with 16 fractional bits
(14.375 at 8 MHz in mode A, 14.2857 at 7 MHz in mode B) and H is ``P >> 1``.
The tracker holds ``d``, the time of the current sample relative to the
expected centre of the next slot, with 16 fractional bits. For each valid
sample, in this order::

    if running and d >= -H:               # current slot ends
        close slot k with got_a, got_b
        k = k + 1;  got_a = got_b = 0;  d = d - P
    count_x = rise_x and not got_x        # for x in a, b
    if (count_a or count_b) and not (got_a or got_b):
        d = -P                            # re-centre on the first pulse of the slot
        if not running: running = 1; k = 0
    got_x = got_x or count_x
    d = d + 1.0

Before the first rise nothing is counted as missing. A counted rise starts a
pulse that the carrier tracker averages. A rise that is not counted (a second
pulse in one slot) is ignored by the tracker. A slot closes as present for a
channel if it has a counted pulse in that channel, else as missing. Because the
slot centre is re-centred on each detected pulse, a fractional period gives no
drift and no false missing slot.

CORDIC (``pna_cordic``, per channel)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vectoring CORDIC with ``CORDIC_ITERATIONS`` stages (N, set to 12 after the
first synthesis; 12 to 16 allowed) after a quadrant pre-rotation, one iteration and one adder level per
stage. x and y are 20-bit signed, z is 20-bit unsigned (2 pi = 2^20)::

    if I < 0: x = -I << 2;  y = -Q << 2;  z = 0x80000
    else:     x =  I << 2;  y =  Q << 2;  z = 0
    for j in 0 .. N-1:
        if y >= 0: x, y, z = x + (y >>> j), y - (x >>> j), z + A[j]
        else:      x, y, z = x - (y >>> j), y + (x >>> j), z - A[j]
    phase = wrap16((z + 8) >> 4)

with ``A[j] = round(atan(2^-j) * 2^20 / (2 pi))`` and z kept modulo 2^20. The
phase is in units of 2 pi / 65,536. The latency is N + 2 cycles (pre-rotation,
N stages, rounding), one sample per cycle. The gate bit and the counted-rise
flag travel with the sample.

Carrier tracker (``pna_carrier_tracker``, per channel)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO has a 32-bit phase ``nco_phase`` and a 32-bit signed frequency
``nco_freq``, both in units of 2 pi / 2^32. At collection start ``nco_phase``
is 0 and ``nco_freq`` is the NCO_FREQ register. For every valid sample n with
phase ``theta``::

    r = wrap16(theta - nco_phase[31:16])            # signed residual
    nco_phase' = nco_phase + nco_freq (+ corr_p when an update applies at n)
    nco_freq'  = nco_freq (+ corr_f when an update applies at n)

A pulse starts at a counted rise and ends at the first later sample whose gate
is closed, or at its 16th on-pulse sample, whichever comes first. The residuals
of its on-pulse samples (at most the first 16, the rise included) are summed
into a 20-bit signed ``acc`` and counted in ``cnt``. The pulse's phase is::

    e  = wrap16((acc * R[cnt] + 2^15) >>> 16),   R[c] = round(2^16 / c)
    ok = cnt >= min_on

The NCO registers are kept as two 16-bit halves, with the carry between
them added one sample later, which gives the same values as 32-bit registers.
A pulse that ends at sample m (the closing sample, or the 16th on-pulse sample)
updates the loop at sample m + 3, when ``ok``::

    corr_p = (sext32(e) << 16) >>> kp_shift
    corr_f = (sext32(e) << 16) >>> ki_shift

The result (e, ok) goes to the channel's gap filler, in pulse order, within
16 cycles of the pulse's end. ``kp_shift``, ``ki_shift`` and ``min_on`` come
from TRACK.

Gap filler (``pna_gap_filler``, per channel)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gap filler takes the slot closes in order. A present slot takes the next
tracker result. A present slot whose result has ok = 0 is missing. The value
written for each slot is:

- a present slot: e;
- a missing slot in hold mode, or in a gap longer than GAP.MAX_GAP: the last
  value written (0 after collection start);
- a missing slot in interpolate mode, in a gap of g <= MAX_GAP slots between
  v0 (the value before the gap) and v1 (the present value that ends it), at
  position j = 1 .. g::

      delta = sext(wrap16(v1 - v0))
      value = wrap16(v0 + ((delta * j * R[g + 1] + 2^15) >>> 16))

  with ``R[c] = round(2^16 / c)`` for c = 1 .. 32.

Writes go out in slot order. A gap is written when the present value that ends
it arrives (interpolate) or as each missing slot closes (hold, or once the gap
is longer than MAX_GAP). A gap still open when slot 1,023 closes is filled by
hold, so interpolation never crosses a record end and every record completes.
The next record's gap starts from the last value of the one before. MAX_GAP is
at most 31. The count of missing slots per channel is kept in GAPS.

Record writer (``pna_record_writer``, shared)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot s of a record is kept in word ``s >> 1`` of ``u_record_a`` (channel A)
or ``u_record_b`` (channel B), in bits 15:0 for even s and 31:16 for odd s,
written through port A with the bit mask. Each channel has a write queue of 8
entries. The record is complete when both channels have written slot 1,023,
and the writer then strobes record-complete.

Writes of the next record wait in the queues until the engine has released
the record just completed: it has read word 0, or it has dropped the record.
Without this hold a gap-fill burst at the end of one record delays its strobe
while the other channel already writes slot 0 of the next, which the loader
has not yet read. The hold lasts at most MAX_GAP + 1 + 10 cycles (fill burst,
strobe and loader start), less than three pulse periods, so 8 entries are
enough at every PRF up to 8 MHz and the queue never fills.

Transform engine (``pna_fft_engine``, ``pna_butterfly``, ``pna_twiddle``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Point n of the transform is ``a[n] + j b[n]``, the two channels' 16-bit phases
taken as signed values. Point i of the working set lives in bank
``XOR(i[9:0])`` (the parity of its index) at address ``i[8:0]``, as a 64-bit
word with the real part in bits 31:0 and the imaginary part in bits 63:32,
each a 27-bit value sign-extended to 32 bits.

The engine starts to load a record at most 8 cycles after its strobe, or
drops it if it is busy (DROPPED counts it). The loader reads record word w
(w = 0 .. 511, one per cycle) from port B of both record SRAMs, which gives
points 2w and 2w+1, and writes them to positions ``bitrev10(2w)`` and
``bitrev10(2w+1)``. These differ only in bit 9, so they lie in different banks
at the same address and one cycle writes both.

Ten radix-2 decimation-in-time stages follow, in place. Stage s (s = 0 .. 9,
h = 2^s) has the butterflies (i, i+h) for every i with bit s clear, with the
twiddle index ``k = (i mod h) << (9 - s)``. Both points of a butterfly differ
in one index bit, so they lie in different banks. Even cycles read both banks,
odd cycles write both, one butterfly per two cycles; each stage is 1,024 cycles
and its pipeline drains before the next stage reads.

The twiddle is ``W = c - j s`` with ``c = round(32767 cos(2 pi k / 1024))`` and
``s = round(32767 sin(2 pi k / 1024))``. ``u_twiddle`` holds the quarter wave,
word m = {s(m), c(m)} for m = 0 .. 255, written by firmware. The engine applies the formulas below
to whatever the table holds, so a table of other words of the same magnitude
(for example every word negated) gives a defined result too. For k < 256 the
pair is (c(k), s(k)); for 256 <= k < 512 it is (-s(k-256), c(k-256)). The
butterfly computes, with x = point i+h and u = point i::

    t_re = (x_re * c + x_im * s + 2^14) >>> 15
    t_im = (x_im * c - x_re * s + 2^14) >>> 15
    u' = u + t        x' = u - t

in pipeline stages with at most one carry-propagate adder each. The
products use radix-4 Booth digits of c and s, and both sums of products are
reduced in one carry-save tree. The 42-bit adder after the tree and the
``u +- t`` adders are each split over two stages with a registered carry, and
the rounding of ``u +- t`` is folded into the carry input. After ten stages
X[k] is at position k. Without scaling every value stays within 27 bits,
because 2^15 x 1,024 x sqrt(2) < 2^26.

Averager (``pna_averager``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin k = 0 .. 511 the averager reads X[k] and X[(1024 - k) mod 1024]
in separate cycles (they can share a bank) and splits them::

    ar = X[k].re + X[N-k].re      ai = X[k].im - X[N-k].im
    br = X[k].im + X[N-k].im      bi = X[N-k].re - X[k].re

These are twice the channel spectra A[k] and B[k]. Each is rounded to 18 bits
after the scaling shift ``sh``, with saturation. ``sh`` is the SCALE of the
collection that gave the record, which the engine takes with the record::

    q(v) = sat18((v + (sh > 0 ? 2^(sh-1) : 0)) >>> sh)

From the rounded values it forms, on four 18x18 multipliers over two cycles::

    cross_re = (ar*br + ai*bi) >>> 6      cross_im = (ai*br - ar*bi) >>> 6
    auto_a   = (ar*ar + ai*ai) >> 6       auto_b   = (br*br + bi*bi) >> 6

(each field's two products reduced in one carry-save tree that ends in one
adder, with squarers for the auto terms) and adds them by read-modify-write to ``u_cross_spectrum`` (word k =
{cross_im, cross_re}) and ``u_auto_spectrum`` (word k = {auto_b, auto_a}),
one bin per two cycles. The cross fields saturate as signed 32-bit values, the
auto fields as unsigned 32-bit values. RECORDS counts the records accumulated.

After every ``rst_n`` release and on CMD.CLEAR the averager writes zeros to all
512 words of both spectrum SRAMs (512 cycles) before the next accumulate step.
Clears, readouts and accumulate steps never overlap, and run in the order of
their requests. The request of an accumulate step counts from the completion
of its record, so a CLEAR or READOUT written while a record is in the engine
comes after that record's accumulate step. Clears wait on two sides, those
written before the record in the engine completed and those written after. A
clear written while a clear waits on the same side is merged with it unless a
READOUT was written between the two, so up to two clears can wait on each
side, one before and one after the waiting readout. Records that complete
while a clear waits or runs are loaded and transformed and are accumulated
after it.

Readout (``pna_readout``)
~~~~~~~~~~~~~~~~~~~~~~~~~

CMD.READOUT requests a readout, which starts in the order given under
Averager. A request that arrives while a record is in the engine is held until
that record has been accumulated, and a waiting request moves behind a record
that enters the engine, unless a CLEAR written after the request must follow
it. A READOUT written while another waits to start is merged with it. Once a
readout has started, a new record is loaded and transformed as usual, and its
accumulate step waits until the readout is done. So a readout starts right
after an accumulate step, after a clear or in idle time, and it has the load
and transform of the next record (about 10,900 cycles, less the 512 of a
clear) to finish; a DMA that accepts one beat in ten keeps up. Only a readout
that waited behind another readout or a clear, with a CLEAR written after it,
can start later in a transform.

Each bin is streamed as two 64-bit beats: first {cross_im, cross_re}, then
{auto_b, auto_a}, each field multiplied by the bin's gain ``g`` from
``u_gain`` (16 bits unsigned, 1.0 = 0x4000) on two 32x16 multipliers::

    cross field: sat32s((v * g + 2^13) >>> 14)
    auto field:  sat32u((v * g + 2^13) >> 14)

The bin is cleared behind the read, ``m_axis_tlast`` marks the last beat (bin
511, second beat), and the output holds while ``m_axis_tready`` is low. The
output register has a skid buffer of two beats. A bin whose beats find the
buffer full is read again, and a bin is cleared only after both its beats are
queued, so back-pressure never loses a beat. The
record count is latched into READOUT_RECORDS when the readout starts, and
RECORDS restarts from 0. With ``m_axis_tready`` high a readout takes about
1,030 cycles.

Throughput
----------

Cycles of ``core_clk`` per record:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - strobe to load start
     - at most 8
   * - load, two points per cycle
     - 512 + 3
   * - 10 FFT stages, 1,024 cycles and 7 of drain each
     - 10,310
   * - split and accumulate, 2 cycles per bin
     - 1,024 + 11
   * - control and handover
     - about 50
   * - total
     - about 11,900 of the 14,000 allowed

A record at 8 MHz PRF takes 1,024 x 14.375 = 14,720 cycles to collect in
mode A (14,629 at 7 MHz in mode B), so the engine is idle again before the
next record completes. While record r is processed, record r+1 is written into
the same record SRAMs through the other port. The loader reads word w no later
than w + 8 cycles after the strobe. The first write of the next record comes
after the loader has read word 0 (see the record writer), and word w of it no
sooner than 28w cycles after that, so the writer never overtakes the loader.
The workload run of the testbench prints ``FIGURE record_cycles N``, from the
record-complete strobe to the last accumulate write.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - User
   * - ``u_record_a``, ``u_record_b``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - record writer (port A), loader (port B)
   * - ``u_fft_bank0``, ``u_fft_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - FFT engine and averager
   * - ``u_cross_spectrum``, ``u_auto_spectrum``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - averager and readout
   * - ``u_gain``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.3
     - readout, APB window
   * - ``u_twiddle``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - twiddle unit, APB window

Each macro sits behind a ``pna_sram_*`` wrapper, and its read data is
registered by flops at its DOUT pins in the cycle after the read. BIST pins
are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1, and bit masks that a user
does not need are tied to all ones. Macro area is 0.9965 mm2.

Read-path slack. Clock to DOUT of the 512-word macros is 6.4 to 6.6 ns at the
slow corner. With 0.26 ns of setup uncertainty, 5% late derate on the macro
(0.33 ns) and about 0.1 ns of flop setup, a DOUT flop clocked at the same time
as the macro has 8.695 - 6.6 - 0.26 - 0.33 - 0.1 = 1.4 ns in mode A. After
placement, with ideal clocks, the worst of these paths has 0.06 to 0.2 ns
(Runs, placement), so the early SRAM clock below is needed. Hold at
the macro inputs is 1.02 to 1.05 ns (DIN, BM) and 0.88 to 0.94 ns (ADDR) at
the slow corner and about 0.4 ns at the fast one, so hold repair adds about
one delay cell per SRAM input bit (about 550 cells). The macro clock pins may
be scheduled up to 0.3 ns ahead of the flops' mean arrival, inside the skew
limit, which eases both the read path and the input hold. Any such skew is
reported by the latency report.

Clock tree and insertion delay
------------------------------

The limits are 2.7 ns of insertion delay from the ``smp_a`` or ``smp_b`` pin
to every flop and SRAM clock pin at the slow corner, modes A and B within
150 ps of each other, and 0.6 ns of skew within ``core_clk``. The budget at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
   * - pin to mux
     - 0.25
   * - clock gate, kill gate, combining gate and test mux
     - 0.45
   * - trunk to the farthest corner (about 2.8 mm, ``sg13g2_buf_16`` repeaters)
     - 0.90
   * - unit clock gate
     - 0.30
   * - leaf levels
     - 0.60
   * - margin
     - 0.20
   * - total
     - 2.70

The mux sits next to the two clock pins with matched routes, so A and B
differ only in the pin-to-mux segment. The trunk is three ``sg13g2_buf_16``
repeaters deep. A root repeater beside the mux drives a centre repeater in
the butterfly channel, which drives one branch repeater for each quarter of
the core width, at the channel's height. The trunk nets carry a
double-width, double-spacing rule, and clock nets are routed on Metal4 and
Metal5. Each branch feeds two taps (``sg13g2_buf_8``) placed at the centroid
of the north and south flops of its quarter, one tap for each SRAM, and the
unit clock gates of its quarter. The four unit clock gates with the most
registers (averager, both CORDICs and the butterfly) hang on the centre
repeater instead, as their own trees add the gate's delay. The tree builder
grows the leaves below every tap and unit clock gate, with at most eight
sinks a buffer, the kit's fanout limit. Each unit clock gate
(``pna_clock_gate``) heads its enable group, with its test enable driven by
``scan_en``.

The groups are then balanced by delay buffers ahead of their roots. Each
SRAM clock pin is scheduled 0.2 to 0.3 ns ahead of the flops' mean arrival,
which eases both the read path and the hold at the macro inputs, and no flop
group is left more than 0.3 ns below the latest one. The latest groups are
never delayed, so the insertion delay stays inside its cap.

After routing, the latest flop (in the butterfly) arrives about 0.36 ns after
the flops' mean, so an SRAM clock pin more than 0.24 ns ahead of the mean
breaks the skew limit before it reaches the lead limit of 0.3 ns. The routed
repair therefore puts one delay buffer (about 0.1 ns) between each SRAM tap
and its macro when the tap leads the mean by more than 0.23 ns on its own
extraction. The read path of the worst SRAM keeps about 0.17 ns of slack with
the later clock. The latency report of every run gives the schedule as built,
timed on the extraction of each corner with the capacitance scaled as in
sign-off.

Floorplan
---------

The die is a 3:2 rectangle, wide side horizontal, sized so that standard cells
and macros fill 52% of the core. Data flows west to east: the front end, clock
mux, reset synchronizers and loader in the west, the FFT banks as an island at
mid-height with the butterfly in the channel between them, and the averager
and readout in the east.

- ``u_record_a``, ``u_twiddle`` and ``u_cross_spectrum`` sit flush with the
  north core edge (R0); ``u_record_b``, ``u_gain`` and ``u_auto_spectrum``
  flush with the south edge (MX), so every macro's pin edge faces the logic.
- ``u_fft_bank0`` (R0) and ``u_fft_bank1`` (MX) face each other across a
  butterfly channel of about 200 um, with corridors of at least 200 um above
  and below the island.
- Channels between macros are at least 40 um wide and soft placement
  blockages keep logic out of their mouths. A halo of 20 um surrounds each
  macro.
- Pins: the sample bus, ``pulse_present``, ``rst_n`` and the two sample clocks
  at mid-height on the west edge, the clocks adjacent on Metal4; AXI4-Stream at
  mid-height on the east edge; APB on the north edge between ``u_twiddle`` and
  ``u_cross_spectrum``; scan and test on the south edge between ``u_record_b``
  and ``u_gain``.

The outline is fixed at RTL freeze from the measured cell area. Run route-1
(Runs, routing) had 1.094 mm2 of standard cells after global routing and its
repair, antenna diodes included, so (0.9965 + 1.094) / 0.52 = 4.02 mm2 of
core. As 3:2 on the row and site grid that is a core of 2,460.96 x 1,640.52 um
and a die of 2,480.16 x 1,663.20 um (1.50). The routed design of run route-3
fills 52.1% of that core (1.106 mm2 of cells and 0.997 mm2 of macros, fill
left out). The first outline, 2,500.8 x 1,667.0 um from the synthesized area
with 25% of growth, came out at 50.2% after routing.

As built
~~~~~~~~

.. figure:: figures/routed.png

   The routed design of run release-2: macros in the north and south rows
   and the FFT-bank island at mid-height, the clock trunk in black from the
   mux at the west clock pins east through the butterfly channel, and the
   rest of the clock tree in grey.

The figures of run release-2 (Runs, release) against the plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - release-2
   * - Utilization of the core, fill left out
     - 52%
     - 52.3% (1.115 mm2 of cells, 0.997 mm2 of macros)
   * - Placed cells, fill left out
     - about 59,000 logic cells and the tree and repairs on top
     - 74,244
   * - Hold cells
     - about 550, one a bit at the SRAM inputs
     - 1,196 delay cells, every hold repair included
   * - Clock buffers and inverters
     - trunk of three levels, a tap for each SRAM, leaves of eight sinks
     - 1,835 driving clock nets, and 707 dummy loads that balance the leaves
   * - Insertion delay, slow corner, ``func_a``
     - 2.7 ns at most, 0.2 ns of it margin
     - 2.029 to 2.599 ns (2.027 to 2.598 ns in ``func_b``)
   * - Skew within ``core_clk``, slow corner
     - 0.6 ns at most
     - 0.571 ns
   * - SRAM clock pins ahead of the flops' mean
     - 0.2 to 0.3 ns at the tree, 0.3 ns at most
     - 0.071 to 0.194 ns
   * - Setup slack, ``func_a``, slow corner
     - 1.4 ns on an SRAM read path before clock skew and wires
     - +0.174 ns, ``u_fft_bank1`` read path
   * - Hold slack, worst mode and corner
     - met
     - +0.059 ns, twiddle SRAM data input, ``func_a`` at the fast corner

The insertion delay used about half of the planned margin, and the read
path of ``u_fft_bank1`` kept less slack than planned because its tap had to
be delayed to hold the skew limit.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``6c3d469``, with the outline above. The last
changes came from the clock-domain crossing list of the first sign-off run:
SCALE and CTRL.PP_A_ONLY are copied at each collection start. A later RTL
change needs a reason from a report, a review finding or a failing test.

Power
-----

One supply, VDD at 1.2 V and VSS, with ``VDDARRAY!`` of the SRAMs on VDD.
Standard-cell rails run on Metal1, the core grid on TopMetal1 (vertical) and
TopMetal2 (horizontal), and Metal5 straps over each SRAM cross its Metal4
supply pins and join TopMetal1. The block's supply pins are the TopMetal2
straps. Signals route on Metal1 to Metal5 only. Static IR drop is at most 3%
per rail (36 mV) at the workload's power; in the chip this share is the
block's own, and the chip-level grid drop adds to it.

Decoupling
~~~~~~~~~~

Every clock edge draws the tree's charge within the insertion window, faster
than the chip's grid and package can resupply it, so that charge must come
from capacitance inside the block. The decap is sized from the workload's
power at the typical corner in ``func_a`` (run release-2: 60.99 mW, of which
27.31 mW in the clock tree) at 1.2 V and 115 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Charge per cycle, whole block
     - 60.99 mW / (1.2 V x 115 MHz) = 442 pC
   * - Charge per cycle, clock tree
     - 27.31 mW / (1.2 V x 115 MHz) = 198 pC
   * - Droop allowance at the clock edge
     - 10% of VDD, 120 mV
   * - Capacitance needed
     - 198 pC / 120 mV = 1.65 nF
   * - ``sg13g2_decap_8``, typical corner at 1.2 V
     - 35.47 fF on 12.70 um2, 2.79 fF/um2
   * - ``sg13g2_decap_4``
     - 17.92 fF on 7.26 um2, 2.47 fF/um2
   * - Area of 1.65 nF in ``sg13g2_decap_8``
     - 0.59 mm2, 15% of the core

The logic's charge (the other 244 pC) is drawn over the rest of the cycle
and is resupplied through the grid. No capacitance is credited for the quiet
logic, the SRAM arrays or the grid itself, so 1.65 nF errs high. The cell
figures come from an AC run of the kit's cell netlists in ngspice
(``scripts/decap_capacitance.py``).

The decap is placed after global routing and ahead of detailed routing, where
the flow's static IR analysis finds the most drop, because decap cells placed
as fill after routing can break the kit's M1.b rule. Every other cell keeps two
sites clear on each side while the decap goes in, so that the router's antenna
diodes and the routed repair's buffers still find sites next to the cells
that need them. Dynamic IR drop is not analysed at block level.

Scan
----

Full scan in 8 balanced chains of 841 or 842 flops (run release-2), inserted after synthesis
and stitched by placement. No chain ends on a synchronizer's first
stage. The clock mux's enable synchronizers and dividers run on the raw sample
clocks and are left out of the chains: they must keep the mux glitch-free while
``scan_clk`` is selected. The reset synchronizers are bypassed in scan mode.

Spare cells
-----------

Spare cells let a fix after tape-out be made in the metal layers alone. The
mix follows the fixes that this design is likely to need: a missed or wrong
term in a control decode (NAND, NOR and AOI/OAI gates, inverters), a changed
select or compare (MUX2, XOR2), a long or weak net (a buffer), and an extra
register stage with its reset (the scan flop with asynchronous reset that
every register of the block uses).

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Area (um2)
   * - ``sg13g2_inv_2``
     - 2
     - 14.5
   * - ``sg13g2_buf_4``
     - 1
     - 14.5
   * - ``sg13g2_nand2_1``
     - 2
     - 14.5
   * - ``sg13g2_nor2_1``
     - 2
     - 14.5
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.1
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 127.0
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - 36.3
   * - Cluster
     - 18 cells
     - 272.2

A cluster must lie within about 150 um of any point of the standard-cell
area, so that the wires of a fix stay short. The core is cut into a grid of
12 columns by 9 rows, cells of 205.1 x 182.3 um, whose farthest point is
137 um from its centre. Each grid cell with at least a fifth of its area in
placement rows gets one cluster, at the row point nearest the centroid of
those rows, so that a cluster in a grid cell that macros partly cover sits in
the middle of what is left. The macros leave 23 of the 108 grid cells without
one. The channels between the south SRAMs lie under soft blockages that keep
logic out, and no cluster serves them. The 85 clusters take 23,100 um2, 2.0%
of the cell area.

A grid of 12 by 8 (205 um square, 81 clusters) was tried first. Detailed
placement spreads each cluster round its point, and in run dev-6 the north
core edge between ``u_twiddle`` and ``u_cross_spectrum`` was left 164 um
from the nearest cluster. With 9 rows a trial legalization of release 1.0's
placement left 150.5 um at most, against 158.4 um with 8 (Runs, release 1.1
layout).

- Every instance is named ``spare_cCC_rRR_KIND_N`` (ties
  ``spare_cCC_rRR_tielo_N`` and ``spare_cCC_rRR_tiehi``) after its grid cell,
  so that an ECO and a ``[frozen]`` table (``except = ["spare*"]``) find them.
- Inputs are tied low through the cluster's own ``sg13g2_tielo`` cells, at
  most 8 loads each. The flops' ``RESET_B`` is tied high, their ``SCE``,
  ``SCD`` and ``D`` low. Outputs are left open.
- The combinational spares and the ties are ``dont_touch``. The flops are
  not, because a ``dont_touch`` flop stops the tree builder.
- The spare flops' ``CLK`` joins ``core_clk`` before the tree is built, so
  the tree builder clocks and balances them like every other register. An
  ECO that uses one reconnects ``D``, ``Q`` and ``RESET_B`` only, and its clock
  arrival and the skew stay as signed off. The 170 spare flops add 2.5% to the
  block's 6,752 registers on the tree. A spare flop used on ``pclk`` must be moved to that tree
  by the ECO, and then changes its leaf's load by one clock pin.
- The spare flops are not in the scan chains.

Antennas at the block's edge
----------------------------

The chip's wires reach the block's input pins from outside, where the block's
own antenna check cannot see them. Every input port's net therefore gets one
``sg13g2_antennanp`` (2.0154 um2 of diffusion) inside the block, named
``input_diode_PORT``, ahead of global routing. Each diode takes the free row
site nearest its pin within 40 um, or else the nearest site there that no
fixed cell or other diode covers, and is held there (FIRM) while detailed
placement moves the logic round it, so that it ends within 50 um of its pin
(centre to centre), the reach that the final-database check holds it to.
That is 129 diodes and 700 um2. The LEF abstract gives every
signal pin the gate area that the pin reaches inside the block and the
diffusion behind it (``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``, in the form
of the kit's own cell LEFs), so that the chip's antenna check counts both.

The port's diode guards the gates near the pin. A gate farther along the
port's net, such as a port buffer placed by the logic it feeds or a hold
delay cell of the routed repair, can carry more metal while that metal is
etched than the technology LEF allows, where its wire reaches the diode only
over a higher metal. So after each step of the routed repair, every
standard-cell input on an input port's net with no diode on that net within
50 um gets one at its pin (``port_diode_eco_STEP_N``), which the step's
legalization places. The final-database check holds every such input to a
diode on its net within 50 um.

Antennas at the SRAMs
---------------------

Global routing's antenna repair and signoff's ``antenna`` check read the
SRAMs' LEF abstracts, which show neither the metal and gates inside an SRAM
nor the metal on which an SRAM output's driver joins its pin. On the GDS an
SRAM input whose wire reaches it over a higher metal than the one that joins
its driver, and a gate that an SRAM output drives, can carry more metal
while that metal is etched than the technology LEF allows (a cumulative ratio
of 200 for a gate without a diode). An SRAM's own wire takes up to 41% of that
limit. So, ahead of global routing and after the input ports' diodes:

- every input pin of an SRAM that is on a signal net gets one
  ``sg13g2_antennanp``, named ``macro_diode_N``;
- every standard-cell input that an SRAM output drives gets one, named
  ``load_diode_N``.

Each takes the free row site nearest its pin within 40 um, or else the
nearest one there that no fixed cell or other diode covers, and is held there
(FIRM) through detailed placement, as at the block's edge. The nearest rows
lie a halo (20 um) from an SRAM pin. A buffer that the routed repair puts at
an SRAM pin takes the pin onto a net of its own, so after each repair step a
pin of either kind with no diode on its net within 50 um gets a new one at
the pin (``macro_diode_eco_STEP_N``, ``load_diode_eco_STEP_N``), which the
step's legalization places. The final-database check holds every
such pin to a diode on its net within 50 um, and the antenna check of the GDS
(``make antenna-gds``) runs the kit's antenna deck with the SRAMs' metal and
gates and with a diffusion counted on a metal only where the metal up to that
one joins it, holding every gate to the ratio for a gate without a diode.


Size
----

The plan estimated about 32,000 cells (signoff's ``logic_cells`` of the
synthesized netlist) with 14 CORDIC iterations. The first synthesis gave
60,503 cells with 14 iterations, because the multipliers cost about three
times the plan's figure of 2.7 cells per partial-product bit in this kit, and
one CORDIC iteration costs about 385 cells per channel, not 250. The largest
units are the FFT engine with its butterfly (10,994), the averager (8,811),
the readout (6,032) and each CORDIC (5,414). No setting within 12 to 16
iterations comes near 32,000, so CORDIC_ITERATIONS is set to 12, the nearest,
and the planned size is corrected to about 59,000 cells, inside the ceiling of
64,000. The function is unchanged. The count by unit is in the run records
(Runs, first synthesis).
