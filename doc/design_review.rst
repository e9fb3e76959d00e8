Cowlitz-PNA design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below held for the plan, and the plan was changed
before design work. The last column names the test or run that shows the
fix. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In mode B the reference is removed and ``smp_b`` stops. ``core_clk``
       stops, a switch to A waits for the B enable forever, and the next APB
       access to a memory window is never acknowledged, so ``apb_ready``
       stays low.
     - high
     - Clock-alive monitor per source on ``pclk``, a kill gate after each
       clock gate, the switch decision on ``pclk``, and PSLVERR at once for
       core resources while the core is in reset, the source is dead or no
       source is acknowledged.
     - ``+test=dead_clock``; the switch-over simulation
   * - R2
     - The spectrum SRAMs start from power-up contents, and a ``rst_n`` in
       mid-readout leaves the unread bins uncleared, so the first readout is
       wrong.
     - high
     - After every ``rst_n`` release and on CLEAR the averager writes zeros to
       all 512 words of both spectrum SRAMs before any accumulate step.
     - ``+test=resets``; gate-level runs from random memory contents
   * - R3
     - A readout that starts inside an accumulate step returns bins with n
       and n-1 records, and a read-modify-write in flight can write an old
       sum into a cleared bin.
     - high
     - A readout starts only between accumulate steps, the next step waits
       for it, and the record count is latched at its start.
     - ``+test=readout_random``
   * - R4
     - In interpolate mode a gap that reaches slot 1,023 waits for the next
       record's slot 0, and the next record's writes then overwrite words
       that the loader has not read.
     - high
     - A gap still open at slot 1,023 is filled by hold; the loader starts
       at most 8 cycles after the strobe or the record is dropped.
     - ``+test=gaps_interp``; assertion in the record writer
   * - R5
     - An OR gate and a mux2 in the clock path delay the falling edge about
       0.1 ns more than the rising edge, so the low phase of ``core_clk`` in
       mode A is 4.25 ns.
     - high
     - Kill gate, combining gate and test mux built from NAND2 stages, with a
       duty-cycle budget of 40 ps from pin to test-mux output.
     - switch-over simulation on the netlist with SDF at both corners
   * - R6
     - During a source switch the sample bus is launched on one clock and
       captured on the other for about 100 ns, and one corrupt full-scale
       sample pins the tracked peak.
     - medium
     - The sample input ignores ``sample_valid`` until collection restarts,
       ``pulse_present`` stays low, and the restart clears peaks, gates and
       NCOs. The switch order with the neighbours is in the interface
       document.
     - ``+test=switch``
   * - R7
     - Full 27-bit products in the averager and 32x16 multipliers in the
       readout take the cell count to about 36,000.
     - medium
     - The channel spectra are rounded to 18 bits after a scaling shift, on
       four 18x18 multipliers over two cycles.
     - cell count by unit of the first synthesis, in the run records
   * - R8
     - Read as bank = i[0], the FFT bank rule puts both points of a stage-1
       butterfly, and both points of a load word, in one bank.
     - medium
     - Point i lives in bank XOR(i[9:0]) at address i[8:0].
     - assertion in the FFT engine; transform results against the model
   * - R9
     - At 8 MHz the pulse period is 14.375 cycles, so a 14-cycle slot counter
       drifts one slot every 38 pulses and reports about 27 false gaps per
       record.
     - medium
     - A slot tracker with 16 fractional bits, re-centred on each detected
       pulse.
     - ``+test=workload`` and ``+test=mode_b`` count zero gaps
   * - R10
     - The SRAM input hold was taken as 0.85 ns; at realistic slews it is
       1.02 to 1.05 ns at the slow corner.
     - low
     - Figures corrected, about 550 hold cells allowed, SRAM clocks may be
       scheduled early within the skew limit.
     - hold slack at both corners in the sign-off run; hold-cell count in
       the run records

Second review
-------------

A second reading of the plan worked five more cases through it. Each held for
the plan as it stood, and each rule below was written into the specification
before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Interpolation on at 8 MHz, channel B misses slots 1,003 to 1,022.
       B's fill burst delays record-complete by about 20 cycles, while A
       writes slot 0 of the next record 14 cycles after slot 1,023, before
       the loader reads word 0.
     - high
     - Writes of the next record wait in per-channel queues of 8 entries
       until the engine has read word 0 or dropped the record.
     - ``+test=gaps_interp``; assertion in the record writer
   * - S2
     - Each channel tracks its own slots, so if channel A's gate first opens
       on pulse 1 and B's on pulse 0, A's slot n holds pulse n+1 for the
       whole record. The cross spectrum turns by 2 pi k / 1,024 while both
       autospectra look right.
     - high
     - One slot tracker serves both channels. Each channel only reports a
       phase or a missing pulse for a slot, and a record completes when both
       channels have written slot 1,023.
     - ``+test=start_offset``
   * - S3
     - A toggle flop on ``smp_b`` gives 50 MHz, which the 50 MHz ``pclk``
       samples at almost the same phase, so a running ``smp_b`` looks dead
       for thousands of cycles.
     - high
     - Each source is divided by 8 before its ``pclk`` synchronizer, so a
       level lasts 35 to 40 ns and a running source shows an edge at least
       every third ``pclk`` cycle.
     - ``+test=dead_clock`` (``smp_b`` at exactly 10.0 ns and ``pclk`` at
       exactly 20.0 ns)
   * - S4
     - A readout taken late in a transform, with a DMA that accepts one beat
       in four, holds off the accumulate step past 14,000 cycles, and the
       next record is dropped.
     - medium
     - A request made while a record is in the engine waits until it has
       been accumulated, and a waiting request moves behind a record that
       enters the engine. Only a readout that must run before a CLEAR written
       after it can start in a transform.
     - ``+test=readout_random``
   * - S5
     - An asynchronous ``rst_n`` in mid-transform can change the twiddle
       SRAM's address inside its setup and hold window and disturb stored
       words, which are never rewritten. The same holds for ``u_gain``.
     - medium
     - Every ``rst_n`` clears the table-valid flag, and collection does not
       start until firmware has rewritten both tables and written
       CMD.TABLES_LOADED.
     - ``+test=resets``

Later findings
--------------

These were found after RTL freeze. Each changed the RTL, with its failing
test as the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``presetn`` alone while a twiddle or gain write waits for its SRAM
       cycle clears the core's pending request and the pclk registers that
       hold the address, data and direction, which feed the SRAM directly.
       The write that the core has taken becomes a read of word 0, and an
       asynchronous change in the SRAM's own cycle can disturb the access,
       while TABLES_VALID stays set. Found by reasoning, then shown by the
       test below, which lost writes cut 50 to 65 ns after their setup.
     - medium
     - A taken table access runs to its end through ``presetn``. The core
       keeps its own copy of the fields and its busy flag is cleared only by
       ``rst_n``. The pclk fields are cleared only while both resets are
       asserted.
     - ``+test=resets`` (its table-access part, also ``+test=table_resets``)
