Mutants and coverage on RTL
===========================

Runs: ``signoff run signoff/cowlitz_pna.toml --only mutants,coverage``, at
commit ``32db854`` (first) and ``518a8f7`` (second).

First run
---------

The tool's verdict::

    PASS  coverage     3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)

The control draw passed. Of the ten survivors in the whole draw, four showed
behaviour that no run looked at: a stopped ``smp_a`` (only ``smp_b`` was ever
stopped), the time to declare a source dead, ``apb_rdata`` outside the last
cycle of a read, and a CLEAR against a collection start. One showed a gap in
the stimulus: the butterfly's Booth digit for a negative twiddle sine never
occurred, because the standard table gives the butterfly only non-negative
``s`` values.

Fix
---

The bench gained checks, and the design was left as it was: ``apb_rdata`` is 0
in every cycle but the last of a read (the interface document now states it);
``smp_a`` is stopped high and low while selected, and eight short pauses that
a correct monitor must not declare dead; CLEAR is issued at a collection start
and during a record; and one record is built in the bench from the
specification with every twiddle word negated.

Second run
----------

::

    mutants: all 26 of 30 caught, control 16 of 20 caught
    coverage: lines 97.3 %, branches 93.8 %

Survivors left in the whole draw, and why no documented behaviour shows them:

- ``u_cordic_b.z`` bit 0 of an inner stage stuck at 0. The angle register
  starts even and every stage adds or subtracts an even sum of table entries
  (the sum of A[0..8] is 290,278), so the bit is always 0. Equivalent.
- ``u_twiddle.read_pending`` stuck at 1. The macro's read port is off during
  writes, so DOUT changes only on a read and the read register loads the same
  values. Equivalent with the kit's model.
- ``u_apb_regs.access_state[0]`` stuck at 0 in the write-data register's
  logic. It reloads ``apb_wdata`` during a wait state, which APB holds
  stable. Equivalent for a legal APB master.
- ``u_clock_mux.u_dead_reset_a.stage1`` never reset. It changes only how many
  ``smp_a`` cycles pass before ``core_clk`` restarts when a stopped ``smp_a``
  returns while selected, which the documents do not state. Listed as a
  weakness of the bench.

Not run: gate-level simulation and coverage on netlists.

mutants-3: the frozen RTL
-------------------------

``make mutants`` at ``6c3d469``, after SCALE and PP_A_ONLY were made copies
taken at collection start::

    mutants: all 26 of 30 caught (86.7%), control 15 of 20 caught (75.0%)
    coverage: lines 97.2 %, branches 93.2 %

The whole draw keeps the four survivors above. The changed RTL changed the
control draw, and five of its twenty survive:

- ``u_averager.acc_active`` stuck at 0
- ``u_slot_tracker.close_valid`` inverted in the logic of ``u_gap_filler_b.head_slot``
- ``u_fft_engine.record_release`` stuck at 1 in the logic of ``u_record_writer.release_seen``
- ``u_record_writer.push[0]`` stuck at 1 in the logic of ``g_channel[1].queue_slot``
- ``u_apb_regs.snapshot_new`` inverted in the logic of ``snapshot_counts``

They were analysed in mutants-4 below.

mutants-4: tests for the control survivors
------------------------------------------

``signoff run signoff/cowlitz_pna.toml --only lock,design,bench,coverage,mutants``
on the frozen RTL with the bench of this change::

    mutants: all 26 of 30 caught (86.7%), control 17 of 20 caught (85.0%)
    coverage: lines 97.2 %, branches 93.2 %

The design has 12 bench runs, the most that the bench allows, so both new tests
run inside existing ones. The 12 runs take 11.6 s together (12.9 s before).

Caught by new tests:

- ``u_apb_regs.snapshot_new`` inverted (survivor 109). The counters then skip
  the status snapshot, so DROPPED shows a drop about two pclk cycles ahead of
  IRQ_STATUS.RECORD_DROPPED, where both must arrive in one snapshot. In the
  ``start_offset`` run a readout held by ``m_axis_tready`` makes six records
  drop. After each DROPPED read that shows a new drop, the next IRQ_STATUS
  read must show the flag and ``apb_irq`` must be high. DROPPED must count
  one per drop, the flag must clear, and the record that waited through the
  drops must read out equal to the bench's model. A record lasts 6,399.5 pclk
  cycles there, so the drops meet the polling reads at both pclk phases; the
  mutant failed on drops 3, 4 and 5.
- ``u_record_writer.push[0]`` stuck at 1 in channel B's queue slot (survivor
  107). The head entry of a full, held write queue then takes the last slot's
  address. In the ``mode_b`` run, at a PERIOD of 4.0 in hold mode, channel A's
  last pulse of record 2 is 16 samples long, so A finishes late, while B,
  missing there, queues exactly 8 writes of record 3. The readout is compared
  with a new bench model of the front end in hold mode. On the mutant 390 of
  1,024 beats differ. This test runs above the specified pulse rate (28.75 MHz;
  the specification says the queue never fills at 8 MHz or below) and is tuned
  to the RTL's internal latencies so that both queues reach exactly 8 entries.

Argued equivalent, with no test:

- ``u_averager.acc_active`` stuck at 0 (survivor 90). It is high only from an
  accumulate start to ``acc_done``. In that window the engine is in DONE, so
  ``engine_busy`` is 1 and ``acc_pending`` is 0, as ``fft_done`` has no new
  rising edge in DONE. ``~acc_active`` therefore never changes ``acc_start``,
  ``clear_start`` or ``grant_start``.
- ``u_slot_tracker.close_valid`` inverted in ``u_gap_filler_b.head_slot``
  (survivor 97). While the close queue is empty, ``close_slot`` already equals
  ``head_slot``, except in the cycle after a collection start, where the mutant
  loads a stale slot number once and corrects it in the next cycle, before any
  slot can be taken. A k-induction proof of the slot tracker with the gap
  filler (SymbiYosys, run in a scratch build and not kept in the repository)
  showed the equality under the assumption that the queue level never passes
  8; a difference needs 16 pending closes, when the 4-bit level wraps and the
  slots are lost in the original too.
- ``u_fft_engine.record_release`` stuck at 1 in ``release_seen`` (survivor
  100). The engine answers a record-complete strobe within two cycles, by
  reading word 0 or by dropping the record, so the mutant only lets the next
  record's writes start two cycles earlier. Its earliest SRAM write comes one
  cycle after the loader's read of word 0, and the read port changes only on
  its own reads. The only other effect is a shorter hold, which matters only
  where the original's queue overflows.

The four survivors of the whole draw are those of mutants-2.

mutants-5: the RTL change after freeze
--------------------------------------

``make mutants`` (``signoff run signoff/cowlitz_pna.toml --only
lock,design,bench,coverage,mutants``) at ``b0ab234``, with the fixed access
fields and the bench's test of resets during table accesses::

    PASS  coverage     3 of 3 items passed, 54 s
    PASS  bench        18 of 18 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 281 s
      all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
      control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
      lines 97.272 %, branches 93.354 %

The draw changed only where the RTL did. Survivor 29 of mutants-4, in the
access sequencer of ``u_apb_regs``, is gone with the fields' new block, and
the record writer's survivor is now number 99 (it was 100). The survivors
are 1, 14 and 19 of the whole draw, as in mutants-2, and 90, 97 and 99 of
the control draw, as in mutants-4. The uncovered lines in
``pna_apb_regs.sv`` are the confirm state's return to waiting, when a done
toggle seen one cycle has gone the next, and the sequencer's default arm,
which no state code reaches.

mutants-6: proofs of the equivalent survivors
---------------------------------------------

The three control survivors of mutants-4 and mutants-5 that no test can reach are now
proved equivalent, each by a miter of two copies in ``formal/``. The mutant
copy is made at run time from the RTL by ``formal/prove.sh``, which fails if
the edit no longer matches the source. The proofs use SymbiYosys with
k-induction (``smtbmc yices``, depth 4) and invariants that are proved along
with the outputs. ``make proofs`` runs them in about 33 s on one thread::

    [head_slot_prove] summary: successful proof by k-induction.
    [head_slot_cover] summary:   reached cover statement ... step 12
    [head_slot_cover] summary:   reached cover statement ... step 24
    [acc_active_prove] summary: successful proof by k-induction.
    [record_release_prove] summary: successful proof by k-induction.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Miter
     - Assumptions
   * - 97, ``close_valid`` inverted in ``u_gap_filler_b.head_slot``
     - slot tracker and gap filler, all outputs of the gap filler compared
     - the close queue never holds more than 8 entries
   * - 90, ``u_averager.acc_active`` stuck at 0
     - engine and averager, the three starts that read ``acc_active``
       compared
     - none
   * - 99 (100 in mutants-4), ``record_release`` stuck at 1 in ``release_seen``
     - record writer and the engine's strobe logic, the strobe and every
       loader read compared
     - slots written in order from 0 after a start, no queue overflow, slot
       1,023 written into an empty queue, collection runs only after a start

For survivor 90 the three starts are the only nets that the mutant changes,
so both copies stay in the same state while they agree. The proof needs no
assumption, because the engine holds ``fft_done`` and ``engine_busy`` for the
whole accumulate step.

For survivor 99 the argument of mutants-4 was incomplete. The mutant lets a
channel's queue drain up to two cycles earlier after each release. If the
queue did not drain before the next record's last slot, that record's strobe
would also come earlier. This needs writes in every cycle for a whole record,
far above the specified rates, so the proof assumes that slot 1,023 meets an
empty queue. Collection can also stop while the mutant is ahead, which leaves
up to three slots written only by the mutant. The proof shows that the next
start writes them again before the engine reads them.

The limit on the close queue (97) and the empty queue at a record end (99)
are checked by simulation, not proved. A new section of the bench runs at
the highest specified rates, 8 MHz in mode A (in the ``gaps_interp`` run) and
7 MHz in mode B (in the ``mode_b`` run), with MAX_GAP at 31 in interpolate
mode. Channel A misses the 31 slots before slot 1,023 and has a 12-sample
pulse there, so it writes last, while channel B queues the next record's
writes, and B has a gap of 31 slots in mid-record. The queue assertions of
the gap fillers and the record writer are the check, with GAPS, RECORDS and
DROPPED. Measured once with a copy of the RTL that printed the queue levels,
the section reaches 5 of 8 close-queue entries and 4 of 8 write-queue
entries. A copy of the RTL whose write-queue assertion allowed only 3
entries failed both runs in the new section, and ``gaps_interp`` passed on it
without the section. The two runs take about 0.5 s more.

The ``queue_fill`` test of the ``mode_b`` run stays. It is a stress test at a
period of 4.0 cycles (28.75 MHz), outside the specified rates, and fills the
write queue to exactly 8 entries.

Each proof must fail on the variants in ``tests/cases/formal``, which
``make proof-variants`` runs (about 3 minutes):

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - 97 without the close-queue limit
     - counterexample at step 19: 16 closes wrap the level and the
       mutant's head slot is stale
   * - every close reloads the head slot
     - ``wr_slot`` differs at step 6
   * - 90 with ``fft_done`` and ``engine_busy`` free
     - ``acc_start`` differs at step 514, after the clear
   * - a writer that does not hold a finished channel
     - the mutant writes the word the loader reads, step 13

The first variant fails on an invariant (the head slot), not yet on an
output. The proofs cover the units named above, with the rest of the design
taken as free inputs, and not the whole design.

``make mutants`` at ``b747cad``, with the section at the specified rates in
the bench::

    PASS  bench        18 of 18 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 386 s
      all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
      control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
      lines 97.335 %, branches 93.513 %

signoff still lists 90, 97 and 99 as survivors, since its own equivalence
analysis does not decide them. ``make proofs`` passed all three proofs and
``make proof-variants`` at the same commit printed::

    PASS head_slot deep: counterexample on head_slot_unlimited.patch
    PASS head_slot bmc: counterexample on head_slot_reload.patch
    PASS acc_active bmc: counterexample on acc_active_free_engine.patch
    PASS record_release bmc: counterexample on record_release_no_hold.patch

mutants-7: proofs of the whole draw's survivors
-----------------------------------------------

Survivors 1 and 14 of the whole draw now have kept proofs in the scheme of
mutants-6, ``cordic_angle`` and ``twiddle_read``. ``make proofs`` passed all
five proofs in 42 s, with these lines for the new ones::

    [cordic_angle_prove] summary: successful proof by k-induction.
    [cordic_angle_cover] summary:   reached cover statement ... step 2
    [cordic_angle_cover] summary:   reached cover statement ... step 7
    [twiddle_read_prove] summary: successful proof by k-induction.

``make proof-variants`` gave a counterexample on all six variants in 3 min
39 s::

    PASS acc_active bmc: counterexample on acc_active_free_engine.patch
    PASS cordic_angle bmc: counterexample on cordic_angle_rounded_up.patch
    PASS head_slot bmc: counterexample on head_slot_reload.patch
    PASS head_slot deep: counterexample on head_slot_unlimited.patch
    PASS record_release bmc: counterexample on record_release_no_hold.patch
    PASS twiddle_read bmc: counterexample on twiddle_read_write_answer.patch

.. list-table::
   :header-rows: 1

   * - Survivor
     - Miter
     - Assumptions
   * - 1, ``u_cordic_b.z[7]`` bit 0 stuck at 0 (``z[140]`` in the draw)
     - the CORDIC with 12 iterations as in the top, ``out_valid``,
       ``out_phase`` and ``out_tag`` compared in every cycle
     - the clock gate cell always open
   * - 14, ``u_twiddle.read_pending`` stuck at 1
     - twiddle unit and SRAM wrapper, ``tw_c``, ``tw_s`` and ``tbl_ack`` in
       every cycle, ``tbl_rdata`` on the answer to a table read
     - the macro is a black box whose output is free in each cycle and the
       same in both copies

The argument of the second run for survivor 1 was wrong. Bit 0 of ``z[7]`` is
not always 0: a reset leaves zeros in every stage, and when the first sample
starts the gated clock, a zero in stage 6 or stage 4 reaches ``z[7]`` as an odd
sum (2,607, or 10,417 + 5,213 + 2,607). The cover task reaches it. The mutant
is still equivalent, because entries 7 to 11 add up to 2,526, an even number.
Whenever the mutant's ``z[7]`` is one less, ``z[12]`` of the design is odd and
the mutant's differs from it only in bit 0, which the rounding drops. For the
same reason a single odd entry among 0 to 6, or an odd start value, leaves the
outputs equal (the ``bmc`` task found no counterexample in 20 cycles with entry
6 alone at 2,608), so the variant rounds entries 6 and 11 up. The proof clocks
the gated registers in every cycle; the two copies share one gate, so their
gated registers hold together and this covers the gated design.

Survivor 14 is equivalent whatever the macro returns, so the proof does not
use the kit's model: the twiddle unit takes the read data two cycles after
each read, when both copies have loaded the macro output of that read. The
difference that remains is the answer to a table write before the first read
after ``rst_n``, as when firmware rewrites the tables after every core reset.
The design answers 0, the mutant the macro output, which holds the last read
before the reset or its power-up value. The variant shows it with the macro
output held between reads as the kit's model holds it. The access responder
takes that answer into its read data, but ``apb_rdata`` is 0 for a write, and
a read's own answer reloads the register on the edge that toggles its done
flag. This last step is read from the RTL and not proved. It relies on the
specified minimum ``rst_n`` length, so that the ``pclk`` side sees every core
reset and ends a waiting access with ``apb_slverr``.

Survivor 19 is not equivalent. A simulation of the clock mux alone against a
copy with the mutant, at the bench's clock periods, showed that when a
stopped ``smp_a`` returns while selected, ``core_clk`` restarts on the fourth
rising edge of ``smp_a`` after the monitor declares it alive, and on the third
in the mutant, in six return phases stopped high and low. After ``presetn``
with ``smp_a`` stopped, the count from the return was also four against three.
On a return ``ACK_A`` rose 3 ``pclk`` cycles after the monitor's flag, in the mutant 2 or 3.
With source B selected both copies behaved the same. The dead-source
detection, the return to alive and the switch-over are unchanged, since the
monitors run on ``pclk`` and source A's enable stays clear while B is selected.
The ``dead_clock`` run switched to B before ``smp_a`` returned, so it could
not see the difference, and the documents did not state the restart latency.
Cowlitz-PNA interface, Collisions, now states it, and the ``dead_clock`` run
checks it after a return while A stays selected (Runs, bench, return of
``smp_a`` while selected). The mutation check of the release run judges the
draw with that check in the bench.

mutants-8: the repaired RTL of release 1.1
------------------------------------------

``signoff run signoff/cowlitz_pna.toml --only
lock,design,bench,coverage,mutants -j 4`` at ``850b0c1``, the RTL with the
seven repairs and the bench with their sections::

    PASS  coverage     3 of 3 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 554 s

The whole draw caught 28 of 30 (93.3%, one more proved equivalent) and the
control draw 17 of 20 (85%). Coverage is 97.4% of lines (1,580 of 1,622) and
93.6% of branches (619 of 661). The survivors are the five of release 1.0:
1 and 14 of the whole draw, and 90, 97 and 99 of the control draw, each with
its kept proof (``make proofs``, 7 of 7 pass at ``d879227``; the proof of 90
follows the new scheduler and models the readout request). A first run on the
repaired RTL before the new sections were merged (``018b51e``) had left two
more: 29 (``u_clock_mux.seen_a`` stuck at 1), caught by the section on
``presetn`` in mode B with ``smp_a`` dead, and 109 (the core's copy of
READOUT_RECORDS taken every cycle), caught by the snapshot-order section
(runs/bench.rst).

mutants-9: the request order with a READOUT between two CLEARs
--------------------------------------------------------------

``make mutants SIGNOFF_CORES=5`` (the same checks as mutants-8) on the RTL of
``5e40cd6``, whose averager keeps a CLEAR written after a waiting READOUT
apart from the clear that waits before it, with the bench of ``c70f8da`` and
its two sections for that order::

    PASS  bench        18 of 18 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  mutants      2 of 2 items passed, 418 s

The draws caught 28 of 30 (93.3%, one more proved equivalent) and 17 of 20
(85%), with the same five survivors and their kept proofs. The proof of 90
(``acc_active``) compares the scheduler's two new registers too and passes
by k-induction, and ``make proof-variants`` gives the counterexample of
every variant. Coverage is 97.4% of lines (1,591 of 1,633) and 93.7% of
branches (623 of 665). The new RTL leaves one branch uncovered: a CLEAR
merged into the waiting clear after the record with no READOUT between them.
A first run before the two sections were merged read 97.1% and 93.2%.
