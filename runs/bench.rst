First runs of the top-level bench
=================================

Run: ``signoff run signoff/cowlitz_pna.toml --only design,bench`` with the 12
runs of ``design.json``, first on the RTL of ``2c7d492``.

Nine runs passed. Three failed, and each failure was traced to the design:

- ``+test=resets``: an APB access whose setup phase fell in the two ``pclk``
  cycles of the ``presetn`` release was still waiting after 41 wait states.
  The access sequencer only started on a setup phase. It now also takes an
  access phase that has no answer yet.
- ``+test=reset_sweep``: a window read cut by ``rst_n`` two or three ``pclk``
  cycles after the core answered returned 0 without PSLVERR, because the core
  reset cleared the read data after the done toggle had left. The read data
  register is no longer reset.
- ``+test=apb_collide``: DROPPED never counted, because nothing drove it. A
  counter on the engine's drop strobe was added.

After the fixes (``bd30bf4``) the tool printed::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    figures: bench_record_cycles=11897

The throughput figure runs from the capture of the sample that closes slot
1,023 to the first APB read that shows RECORDS incremented, so it is an upper
bound of the strobe-to-last-write figure (it adds the tracker latency and the
status snapshot delay). Not run: gate-level simulation.

Resets during table accesses
----------------------------

The directed test ``table_resets`` runs at the end of ``+test=resets``,
because the bench already has its twelve runs. It can also be run alone with
``+test=table_resets``. It follows the collisions table of the interface
(resets during twiddle, gain and CMD accesses, and an access in the first
``pclk`` cycle after each reset).

The test asserts ``presetn`` for its minimum length of 200 ns at four points
in every ``pclk`` cycle of a transfer: just after the rising edge, at a random
phase, just after the falling edge and just before the next rising edge. Each
write gets eight more points in the 8 ns after the end of the second wait
state. The transfers are the following:

- twiddle writes and reads while the engine transforms a record
- gain writes and reads during readouts with ``m_axis_tready`` high seven
  cycles in eight
- CMD writes of READOUT, which show whether the command was carried out

Each cut transfer is followed by a core access in the first ``pclk`` cycle
after the release, a STATUS read and a read of the word. When all points are
done, all 768 table words are compared. Then ``rst_n`` alone is asserted ten
times and with ``presetn`` five times during window and CMD transfers, each at
its minimum length. Finally the tables are reloaded as after a core reset and
collection is started. A write cut 50 ns or more after its setup phase is
driven must hold the new word.

The first run, on the frozen RTL at ``6f84a4d``, also failed every core
access in the first cycle after ``presetn`` alone, which ended with PSLVERR
after two wait states. That outcome is the documented one for an access while
no source is acknowledged: the acknowledge passes the APB reset synchronizer
and its own synchronizer again after ``presetn``. The collisions table first
said such an access was served, which was wrong, so the row was corrected and
the test now requires PSLVERR there. With that test, ``signoff run
signoff/cowlitz_pna.toml --only design,bench`` on the frozen RTL gives::

    FAIL  bench        17 of 18 items passed, 36 s
            fail run/test=resets,seed=1: BENCH FAIL at 1649018.374 ns: twiddle window: 4 of 48 writes cut
                 by presetn did not end as the collisions table gives

and the bench printed::

      twiddle write cut by presetn 50.2 ns after its setup (later): word 242 reads 7f860afb, old 7f860afb, new 807af505
      twiddle write cut by presetn 56.5 ns after its setup (later): word 117 reads 54326068, old 54326068, new abce9f98
      twiddle write cut by presetn 50.8 ns after its setup (later): word 53 reads 28e5794a, old 28e5794a, new d71b86b6
      twiddle write cut by presetn 51.0 ns after its setup (later): word 252 reads 7ff50324, old 7ff50324, new 800bfcdc
    BENCH FAIL at 1649018.374 ns: twiddle window: 4 of 48 writes cut by presetn did not end as the collisions table gives
    twiddle window: 88 core accesses in the first cycle after presetn, 88 ended with PSLVERR
      gain write cut by presetn 53.6 ns after its setup (later): word 303 reads 000046d9, old 000046d9, new 00001880
      gain write cut by presetn 55.8 ns after its setup (later): word 445 reads 000038bc, old 000038bc, new 00008de0
    BENCH FAIL at 2141298.374 ns: gain window and CMD: 2 of 88 writes cut by presetn did not end as the collisions table gives
    gain window and CMD: 128 core accesses in the first cycle after presetn, 128 ended with PSLVERR
    BENCH FAIL: 2 errors in test resets

A window write whose request had reached the core is lost when ``presetn``
comes before its SRAM cycle. ``presetn`` cleared the core's pending request
and the pclk registers that held the address, data and direction, which fed
the SRAM directly, so a pending write became a read of word 0. With the SRAM
busy (the engine or a readout) the window of loss reached about 60 to 65 ns
after the setup phase, and an asynchronous change of those registers in the
SRAM's own cycle could also disturb the access itself. Reads, CMD writes,
TABLES_VALID, the comparison of all table words, ``rst_n`` alone, both resets
together and the reload passed.

The fix keeps a taken table access running through ``presetn``: the core
holds its own copy of the fields, loaded while no access runs, and its busy
flag is cleared only by ``rst_n``. The pclk fields are cleared only when both
resets are asserted. With the fix the same bench passes, 18 of 18 items, and
``+test=resets`` prints ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the test
     - With the test
   * - ``+test=resets`` run
     - 1.10 s
     - 2.02 s
   * - sum of the 12 runs (``rtl_simulation_s``)
     - 12.6 s
     - 12.5 s
   * - bench check, with the build
     - 33 s
     - 42 s

The sum of the runs varies by about 1 s between runs of the tool.

Specified rates and the full-queue stress test
----------------------------------------------

A section at the highest specified pulse rates, 8 MHz in mode A (inside the
``gaps_interp`` run) and 7 MHz in mode B (inside the ``mode_b`` run), with
MAX_GAP at 31, exercises the queue-depth assertions of the gap fillers and
the record writer (runs/mutants.rst, mutants-6). The ``queue_fill`` test of
the ``mode_b`` run is a stress test at 28.75 MHz, outside the specified
rates, and is kept as such. The 12 runs passed at ``b747cad``.

Return of ``smp_a`` while selected
----------------------------------

Survivor 19 of the mutation check (Mutants and coverage on RTL, mutants-7),
``u_clock_mux.u_dead_reset_a.stage1`` never reset, lived because the
``dead_clock`` run switched to B before ``smp_a`` returned. The run now ends
with a directed check of the restart that Cowlitz-PNA interface, Collisions,
gives for a source that stops and returns while selected. It runs
twice, with ``smp_a`` stopped high and then low, on the RTL of ``fd7f07d``:

1. One ``workload_a`` record is collected on A, and its readout starts with
   ``m_axis_tready`` low. The held beat must be beat 0 of the model.
2. ``smp_a`` stops until STATUS shows it dead and ACK_A low, and runs again.
   Once ACK_A is back the held beat must still be beat 0.
3. ``smp_a`` stops again and ``presetn`` is asserted for 200 ns while it is
   stopped, so the monitor starts as alive. ``m_axis_tready`` rises, and
   ``smp_a`` runs again 0 to 50 ns after the release.
4. The first change of the AXI4-Stream beat, which is the first ``core_clk``
   edge, must come on the fourth rising edge of ``smp_a`` after its return.
   The rest of the readout is compared with the model, and IRQ_STATUS must
   not show SOURCE_DEAD.

The bench pauses its AXI4-Stream sink during step 4, because the first
rising edges of ``smp_a`` move no beat, and takes it back after the edge that
moved beat 0.

The mutant was put into a copy of the RTL outside the repository, where
``pna_reset_sync_mutant`` is ``pna_reset_sync`` without ``stage1 <= 1'b0`` in
its reset branch and only ``u_dead_reset_a`` of the copied ``pna_clock_mux``
uses it. The bench was built as signoff builds it, from the cell models that
signoff writes beside its bench build and the files of ``design.json`` in
their order (``pna_reset_sync_mutant.sv`` added for the copy), and run from
the repository root::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $OBJ \
      --cc --main --exe --prefix Vbench --top-module cowlitz_pna_tb -o bench \
      --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
      -Itb -I$RTL -I. $MODELS $RTL_FILES tb/cowlitz_pna_tb.sv
    make -s -C $OBJ -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
    $OBJ/bench +verilator+seed+1 +test=dead_clock +seed=1 +period_ns=8.695

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds
     - Result
   * - design
     - 1 to 9
     - ``BENCH PASS``, ``core_clk`` restarted on rising edge 4 in all 18 returns
   * - mutant copy
     - 1 to 9
     - ``BENCH FAIL: 2 errors in test dead_clock``, rising edge 3 in all 18 returns

With seed 1 the mutant copy printed::

    BENCH FAIL at 2590632.624 ns: smp_a returns stopped high: core_clk restarted on rising edge 3 of smp_a after presetn, expected 4
    BENCH FAIL at 2850082.729 ns: smp_a returns stopped low: core_clk restarted on rising edge 3 of smp_a after presetn, expected 4
    BENCH FAIL: 2 errors in test dead_clock

and the design::

    smp_a returns stopped high: core_clk restarted on rising edge 4 of smp_a, 38.1 ns after presetn
    smp_a returns stopped low: core_clk restarted on rising edge 4 of smp_a, 22.6 ns after presetn
    BENCH PASS

The time in these lines is the delay from the ``presetn`` release to the
return of ``smp_a``. ``make bench SIGNOFF_CORES=2`` then gave::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        18 of 18 items passed, 78 s

The ``dead_clock`` run went from 2.1 s to 2.8 s of simulation on the same
machine, and the sum of the 12 runs (``rtl_simulation_s``) was 23.2 s, against
22.7 s in the last bench check before, both with other flows running.

The edge is checked only after ``presetn``, where the monitor starts as
alive and the bench knows when the source counts as alive. On a return
without ``presetn`` the bench cannot see when the monitor declares the
source alive, so there it checks only that ``core_clk`` restarts and that the
readout keeps its beat. A return of ``smp_b`` while selected is not checked.

RTL repairs of release 1.1
--------------------------

Simulation at the ports found seven faults in the RTL of release 1.0, each on
an input that the interface and the specification allow. Each was mended at
its cause (commits ``d7a3f6c`` and ``018b51e``), with a directed section in
the bench, hosted in an existing run (the bench has its twelve). Every
section was run on the RTL before the repair, where it failed, and on the
repaired RTL, where it passed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Section (run)
     - Before the repair
     - Cause and repair
   * - A CLEAR written after a waiting READOUT ran first, and the record was
       lost
     - ``test_held_readout_clear`` (``start_offset``)
     - ``READOUT_RECORDS of the readout held behind record 0: register 01c
       reads 00000000, expected 00000001``
     - The scheduler let a held clear go before a held readout. Clears,
       readouts and accumulate steps now run in the order of their requests.
   * - A record that completed while a CLEAR was held was accumulated and
       then cleared; the same after a CLEAR written during a clear
     - ``test_held_clear_records`` (``gaps_interp``)
     - ``READOUT_RECORDS of record 0, completed after a CLEAR written during
       a clear: register 01c reads 00000000, expected 00000001``
     - An accumulate step did not look at a held clear. Same repair: a
       record's accumulate step counts from its completion.
   * - A collection start gave its SCALE to a record still in the engine
     - ``test_restart_scale`` (``mode_b``)
     - ``restart: record 0 against its SCALE of collection: 1024 of 1024
       beats differ``
     - SCALE was copied at each start and used at the accumulate step. The
       engine now takes it with each record.
   * - ``presetn`` in the ``core_clk`` cycle after the take of a CMD write
       dropped the command
     - COMMANDS TAKEN JUST BEFORE PRESETN (``reset_sweep``)
     - ``CMD 2 in mode A with presetn 51.5 ns after the setup phase starts:
       READOUT dropped``, and CLEAR and CLEAR with READOUT in both modes
     - The command pulses were reset by the handshake reset. They are now
       reset by ``rst_n`` alone.
   * - ``presetn`` in mode B with ``smp_a`` dead could move ``core_clk`` to
       ``smp_a``
     - PRESETN IN MODE B WITH SMP_A DEAD (``dead_clock``)
     - ``33 of 35 STATUS reads leave smp_b or apply the switch to A``, at
       ``pclk`` 20.05 ns, 9.175 ns after ``smp_b``
     - The switch used a monitor that had not yet had its 8 ``pclk`` cycles.
       A switch now waits until the target's monitor has seen an edge.
   * - Power-up with ``smp_b`` stopped left a stale ``smp_b`` acknowledge
       and a false SOURCE_DEAD
     - POWER-UP WITH A SOURCE STOPPED (``switch``)
     - ``4 of 19 STATUS reads after the release show an acknowledge``, and
       ``IRQ_STATUS: register 044 reads 00000004``
     - The enable synchronizers were cleared only through the alive flag,
       which ``presetn`` sets. Both resets together now hold them clear.
   * - A twiddle word with s(m) = -32768 gave the wrong twiddle for k = m + 256
     - ``test_twiddle_edge`` (``gaps_hold``), case ``twiddle_edge``
     - ``1022 of 1024 beats differ``
     - -s was formed in 16 bits. The multiplier now takes s with a flag that
       negates its Booth digits.

The ``presetn`` section sweeps the moment of the reset: before the repair
commands were dropped up to 53.2 ns after the start of the setup phase in
mode A and 58.7 ns in mode B, and after it none of the 48 points was. The
mode B section runs at four phases of ``pclk`` against ``smp_b``; a sweep
outside the bench of 500 phases in 20 ps steps found the fault only between
9.152 and 9.198 ns before the repair and nowhere after it. The power-up
section makes the stale state through the ports (a source stopped a few
``pclk`` cycles before both resets), since the bench cannot set internal
state, and drives the resets high first so that every asynchronous clear
sees an edge in Verilator.

``make bench`` on the merged bench at ``14916da``::

    PASS  bench        18 of 18 items passed, 83 s

with ``rtl_simulation_s`` 28.6 s for the twelve runs (machine loaded by a
layout run), against about 25 s before the new sections.

The order of clears, readouts and accumulate steps that the repair set has
six more sections. The first four were each seen to fail on a copy of the
RTL broken to the wrong order (outside the repository's history), and the
last two on the RTL of ``2c20b10``, before the averager was mended:

.. list-table::
   :header-rows: 1

   * - Order
     - Section (run)
     - Printed by the broken RTL
   * - CLEAR, then READOUT, both held behind a record: the record, the
       clear, a readout of zeros
     - ``test_clear_then_readout`` (``readout_random +seed=1``)
     - ``READOUT_RECORDS of the readout behind the clear: register 01c reads
       00000001, expected 00000000`` (a clear that runs at once)
   * - Two READOUTs while one waits: one readout
     - ``test_readout_merge`` (``readout_random +seed=1``)
     - ``two READOUTs written while one waited gave 2 readouts, expected
       exactly 1`` (a copy that queues the second)
   * - A READOUT waiting behind a clear moves behind a record that enters
       the engine
     - ``test_readout_moves`` (``start_offset``)
     - ``the READOUT did not wait behind record 0 after the clear`` (a
       readout that never moves)
   * - READOUT, then CLEAR, both waiting behind a stalled readout, with a
       record completing: the readout without the record, then the clear,
       then the record
     - ``test_readout_clear_waiting`` (``start_offset``)
     - ``the clear did not wait for the waiting readout`` (a readout that
       moves past a later CLEAR, and a clear that always goes first)
   * - CLEAR, READOUT and CLEAR behind a stalled readout, with a record
       completing after them: the readout without the record, then the
       second clear, then the record
     - ``test_readout_between_clears`` (``readout_random +seed=1``)
     - ``READOUT_RECORDS of the readout written between the two CLEARs:
       register 01c reads 00000001, expected 00000000`` (the two clears
       merged and the readout moved behind the record)
   * - CLEAR, READOUT and CLEAR held behind a record that waits on a
       stalled readout, with the next record entering the engine during the
       first clear: the readout without that record, then the second clear,
       then the record
     - ``test_readout_between_held_clears`` (``readout_random +seed=1``)
     - ``held clears and readout: READOUT_RECORDS of the readout written
       between the two CLEARs: register 01c reads 00000001, expected
       00000000`` (the same merge on the side after the record)

On the RTL of ``2c20b10`` the run ends after six errors in
``test_readout_between_clears``, before ``test_readout_between_held_clears``
starts, so the message of the last row was taken from a copy of the bench
without the earlier section. The present averager with only the merge after
the record put back (outside the repository's history) printed the same
message, and the earlier section passed on it. The new section releases the
sink 2,300 samples before record 1 completes. On all three RTLs record 1
entered the engine 262 core cycles after record 0 left it, 250 before the
first clear ends, and the section adds about 0.37 ms of simulated time to
the run.

``signoff run`` with design and bench on the bench with this section::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        18 of 18 items passed, 70 s

with ``rtl_simulation_s`` 24.6 s.

Mutation testing on the repaired RTL with the first four left survivor
109 in control logic: the core's copy of READOUT_RECORDS taken every cycle
instead of at each status snapshot. ``test_readout_snapshots`` at the end of
``apb_collide`` catches it. It holds a readout behind a clear or a record at
four phases of ``pclk`` against ``smp_b``, polls READOUT_RECORDS until the new
count shows, and then reads STATUS, which must no longer show the readout
waiting. The mutant, applied by hand to a copy of the RTL, printed::

    BENCH FAIL at 1702362.689 ns: snapshot order 1, readout behind a clear: STATUS 000008cb shows the readout waiting after READOUT_RECORDS showed its count 0

in three of the eight readouts (all behind a clear); the other five fall
outside the mutant's window, and why was not traced.

``make bench`` on the merged bench at ``850b0c1``::

    PASS  bench        18 of 18 items passed, 72 s

with ``rtl_simulation_s`` 25.6 s.

Weaknesses left in these sections:

- The held-clear checks judge a clear by STATUS.CLEARING, which the design
  raises for a clear that waits as well as one that runs (the interface
  says "being cleared"), so a clear lost after a readout would not be seen,
  as the readout already clears each bin behind it.
- The mode B section depends on a phase window of about 46 ps of the RTL
  before the repair; it guards that fault, but little else.
- The power-up section creates its start states through the ports, not
  from random states, and its limit of 8 ``pclk`` cycles for ACK_A is the
  bench's own count of the synchronizer chain (the design takes 6).
- The SCALE section covers mode B and one SCALE pair only, and PP_A_ONLY is
  not covered across a restart.
- The design shows STATUS.CLEARING for a clear that waits as well as one
  that runs, while the interface says "being cleared". The order sections
  therefore judge a clear by READOUT_RECORDS, the data and RECORDS, and the
  check named "the held CLEAR after the readout" is also met by a clear that
  only waits.
- ``test_readout_snapshots`` rests on two properties that the interface does
  not state: the fields of one snapshot are captured together, and a later
  read never returns an older snapshot.
- The merge and move sections cover one variant each (a merge behind a
  record, a move behind a running clear), and their margins to the record's
  completion are fixed by the generated cases.
- ``test_readout_between_held_clears`` places the first clear from two
  STATUS reads (record 0 leaving the engine) and the 512 cycles of a clear,
  because CLEARING stays high while the second clear waits. Its timing rests
  on a fixed release of the sink and the latency of the generated case.
