Cowlitz-PNA interface
=====================

This document gives what is seen at the ports and registers of
``cowlitz_pna``. The arithmetic of each unit is in the Cowlitz-PNA
specification, under Data path.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``smp_a``
     - in
     - 1
     -
     - west, mid-edge
     - mode A sample clock, 115 MHz
   * - ``smp_b``
     - in
     - 1
     -
     - west, mid-edge
     - mode B sample clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``sample_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - a sample pair is on ``sample_data``
   * - ``sample_data``
     - in
     - 64
     - ``core_clk``
     - west
     - {B_Q, B_I, A_Q, A_I}, 16 bits two's complement each
   * - ``pulse_present``
     - out
     - 1
     - ``core_clk``
     - west
     - gate of channel A, or of A or B (CTRL.PP_A_ONLY)
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - east
     - readout beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - east
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - east
     - last beat of a readout
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - east
     - DMA accepts the beat
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - north
     - APB reset, active low
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB select, enable and direction
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - north
     - end of the access phase
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - north
     - error, valid with ``apb_ready``
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - north
     - interrupt, level, active high
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - selects ``scan_clk`` for ``core_clk`` and ``pclk``, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south
     - chain outputs (tied low until the chains are stitched)

Timing budgets at the ports count from the mean clock arrival at the
registers: sample bus input 3.5 ns, ``pulse_present`` output 3.9 ns,
AXI4-Stream 4.3 ns in and out, APB 10 ns in and out, scan ports 16 ns. Minimum
delays are 0 ns. Every port is budgeted for an ``sg13g2_buf_4`` driver and a
20 fF load.

Sample bus
~~~~~~~~~~

A sample pair is taken on each rising edge of ``core_clk`` with
``sample_valid`` high while collection runs, and ignored otherwise. There is no
back-pressure. ``pulse_present`` follows the gate of the sample that entered
three edges earlier (four edges from the port) and is low while collection is
stopped.

AXI4-Stream
~~~~~~~~~~~

A readout is 1,024 beats, two for each bin k = 0 .. 511:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``m_axis_tdata[63:32]``
     - ``m_axis_tdata[31:0]``
   * - 2k
     - cross spectrum, imaginary, times gain
     - cross spectrum, real, times gain
   * - 2k + 1
     - autospectrum B, times gain
     - autospectrum A, times gain

``m_axis_tlast`` is 1 on beat 1,023. ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tvalid`` hold while ``m_axis_tready`` is low. ``m_axis_tvalid`` is low
outside a readout, and drops at once when ``rst_n`` is asserted.

APB
~~~

APB3 with ``apb_ready`` and ``apb_slverr``. Register accesses take no wait
state. ``apb_rdata`` is 0 except in the last cycle of a read that ends
without an error. Accesses to the two memory windows and writes to CMD reach the core
through a handshake and take wait states, at most 12 wait states while
the core runs. They end at once with ``apb_slverr`` while the core is in reset,
while the acknowledged source is dead, or while the mux has acknowledged no
source. An access that is waiting when one of these happens ends with
``apb_slverr`` within 12 ``pclk`` cycles of it. A core access while an aborted
one is still outstanding also ends with ``apb_slverr``. So the CPU never waits
on a stopped clock. An access that ends with ``apb_slverr`` because the
acknowledged source stopped while it waited stays outstanding, and the core
carries it out once ``core_clk`` runs again (a refused gain write lands, a
refused READOUT starts a readout).

Registers
---------

Registers are 32 bits at word addresses from 0x000 to 0x3FF. Unlisted
addresses read 0 and ignore writes. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504E4131
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] COLLECT, [1] INTERP (gap filling: 0 hold, 1 interpolate), [2] PP_A_ONLY
   * - 0x008
     - MODE
     - RW
     - 0
     - [0] SOURCE requested: 0 ``smp_a``, 1 ``smp_b``
   * - 0x00C
     - CMD
     - WO
     -
     - [0] CLEAR, [1] READOUT, [2] TABLES_LOADED; write 1 to request; reads 0
   * - 0x010
     - STATUS
     - RO
     -
     - see below
   * - 0x014
     - DROPPED
     - RO
     - 0
     - [15:0] records dropped since the core reset. The counters wrap.
   * - 0x018
     - RECORDS
     - RO
     - 0
     - [15:0] records accumulated since the last clear or readout start. The counters wrap.
   * - 0x01C
     - READOUT_RECORDS
     - RO
     - 0
     - [15:0] RECORDS latched at the start of the last readout. The counters wrap.
   * - 0x020
     - GATE
     - RW
     - 0x00064080
     - [7:0] ON_FRAC, [15:8] OFF_FRAC, [19:16] DECAY_SHIFT (threshold = peak x FRAC / 256)
   * - 0x024
     - LEVEL
     - RW
     - 0x00000400
     - [15:0] smallest magnitude that opens a gate
   * - 0x028
     - TRACK
     - RW
     - 0x00010602
     - [4:0] KP_SHIFT, [12:8] KI_SHIFT, [19:16] MIN_ON
   * - 0x02C
     - PERIOD
     - RW
     - 0x000E6000
     - [23:0] pulse period in cycles, 16 fractional bits
   * - 0x030
     - NCO_FREQ
     - RW
     - 0
     - [31:0] starting NCO frequency, 2 pi / 2^32 per sample
   * - 0x034
     - GAP
     - RW
     - 0x00000008
     - [4:0] MAX_GAP
   * - 0x038
     - SCALE
     - RW
     - 0x00000004
     - [3:0] scaling shift before the 18-bit rounding
   * - 0x03C
     - GAPS_A
     - RO
     - 0
     - [15:0] missing slots of channel A since collection started. The counters wrap.
   * - 0x040
     - GAPS_B
     - RO
     - 0
     - [15:0] missing slots of channel B since collection started. The counters wrap.
   * - 0x044
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] READOUT_DONE: the last beat of a readout has been taken.
       [1] RECORD_DROPPED: a record was dropped. [2] SOURCE_DEAD: the
       acknowledged source was declared dead.
   * - 0x048
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] enables for IRQ_STATUS

Address bits 1:0 are ignored. ``apb_irq`` is 1 when a bit is set in both
IRQ_STATUS and IRQ_ENABLE, one ``pclk`` cycle after either changes.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ALIVE_A
     - ``smp_a`` is running
   * - 1
     - ALIVE_B
     - ``smp_b`` is running
   * - 2
     - ACK_A
     - the mux has acknowledged ``smp_a``
   * - 3
     - ACK_B
     - the mux has acknowledged ``smp_b``
   * - 4
     - SWITCH_PENDING
     - MODE differs from the applied source
   * - 5
     - CORE_RESET
     - the core is in reset
   * - 6
     - TABLES_VALID
     - TABLES_LOADED was written since the last core reset
   * - 7
     - CLEARING
     - a clear runs or waits
   * - 8
     - ENGINE_BUSY
     - a record is being loaded, transformed or accumulated
   * - 9
     - READOUT_BUSY
     - a readout runs
   * - 10
     - COLLECTING
     - collection runs
   * - 11
     - READOUT_PENDING
     - a readout was requested and has not started
   * - 12
     - IDLE
     - the pipeline is idle (a source switch can be applied)

The counters and the core's status bits reach STATUS through a snapshot
handshake and are at most 12 ``pclk`` cycles old. CORE_RESET, ALIVE and ACK
come through their own synchronizers.

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addresses
     - SRAM
     - Word
     - Data
   * - 0x400 to 0x7FF
     - ``u_twiddle``, 256 words
     - (address - 0x400) / 4
     - [15:0] c(m), [31:16] s(m), as in the specification under Transform engine
   * - 0x800 to 0xFFF
     - ``u_gain``, 512 words
     - (address - 0x800) / 4
     - [15:0] gain of bin k, 1.0 = 0x4000; reads give 0 in bits 31:16

Collection start and stop
-------------------------

Collection starts when CTRL.COLLECT is 1, STATUS.TABLES_VALID is 1 and no
clear runs, and it runs until CTRL.COLLECT is cleared or the core is reset. A
clear does not stop a running collection. Each start clears the peak trackers, gates, NCOs (the frequency is
loaded from NCO_FREQ), slot tracker, gap fillers and record writer, and the
next record starts with the first pulse. Each start also takes the values of
SCALE and CTRL.PP_A_ONLY for that collection. Each record is accumulated with
the SCALE of the collection that gave it, also when the accumulate step comes
after collection has stopped or started again. Clearing
CTRL.COLLECT stops collection at once and abandons the record being collected.
A record that has already completed is transformed and accumulated.

Firmware writes GATE, LEVEL, TRACK, PERIOD, NCO_FREQ, MAX_GAP and CTRL.INTERP
only while collection is stopped. The core reads them on ``core_clk`` without
a handshake of their own, relying on that order.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB access to the twiddle window while the engine reads ``u_twiddle``
     - The engine keeps priority and the APB access takes the next free SRAM
       cycle (every other cycle is free during a transform). A write during a
       transform lands, and which butterflies of that record use the old or
       new word is not defined. Firmware writes the tables only while
       collection is stopped.
   * - APB access to the gain window during a readout
     - The readout keeps priority and the APB access takes the next free cycle
       of ``u_gain``. A write during a readout lands, and whether that readout
       uses the old or new gain of that bin is not defined.
   * - Readout request while a record is in the engine
     - The request is held (STATUS.READOUT_PENDING) until that record has been
       accumulated, then the readout starts.
   * - Record completes during a readout
     - The record is loaded and transformed. Its accumulate step waits until
       the readout is done.
   * - Readout request during a clear
     - The readout starts after the clear.
   * - READOUT while another readout waits to start
     - The two are merged into one readout, at the place of the first.
   * - CLEAR while collecting
     - The clear is held until every readout and accumulate step requested
       before it is done. Records that complete meanwhile wait, and are
       accumulated after the clear. Collection goes on.
   * - CLEAR while a readout waits, or while a clear runs or waits
     - Requests are carried out in the order in which they were written, and
       the accumulate step of a record in the order in which the record
       completed. A CLEAR written while a clear waits is merged with it unless
       a record completed or a READOUT was written between the two.
   * - CLEAR and READOUT in one write
     - The clear runs first, then the readout, which reads zeros.
   * - Record completes while the engine is busy
     - The record is dropped, DROPPED counts it and IRQ_STATUS.RECORD_DROPPED
       is set.
   * - MODE written while the pipeline is busy
     - The request stays pending (STATUS.SWITCH_PENDING) and is applied when
       the pipeline is idle and the target source is alive. Writing MODE back
       withdraws it.
   * - APB access to a core resource while the core is in reset, the
       acknowledged source is dead or no source is acknowledged
     - Ends at once with ``apb_slverr``. Register accesses are served as usual.
   * - The acknowledged source stops and runs again
     - ``core_clk`` stops when the clock-alive monitor declares the source
       dead, and restarts by itself. It restarts on the fourth rising edge of
       the source after the monitor declares the source alive again. Two
       rising edges release the reset of the source's enable synchronizer, two
       falling edges pass the enable, and the clock gate opens in the low
       phase that follows. The core keeps its state, so a readout that waits
       on ``core_clk`` goes on with its next beat. The neighbours restart
       about 20 source edges earlier, so a readout or collection that meets a
       stop of its source is not defined at the DMA and the DDC; firmware
       discards it.
   * - ``presetn`` while the acknowledged source is stopped
     - The clock-alive monitors start as alive. If the source runs again
       before the release or within 60 ns of it, the monitor does not declare
       it dead again, and ``core_clk`` restarts on the fourth rising edge of
       the source after it runs again. A source that returns later can be
       declared dead once more and then restarts as in the row above. The core
       keeps its state.
   * - ``presetn`` in mode B while ``smp_a`` is stopped
     - MODE returns to A and the switch stays pending, with ``smp_b``
       acknowledged, until the monitor of ``smp_a`` has seen it run.
   * - ``rst_n`` during a readout
     - The readout stops at once, ``m_axis_tvalid`` drops, and the spectra are
       cleared after release.
   * - ``presetn`` during a readout
     - The readout goes on to its last beat. Collection stops.
   * - ``presetn`` during a write to the twiddle or gain window
     - The transfer is cut by the reset and gives no response. A write whose
       request has reached the core is carried out in full, with the address
       and data of that transfer, even when the SRAM is busy and the write
       still waits for a free cycle. A write whose request has not reached the
       core is dropped. The request reaches the core within 50 ns of the start
       of the setup phase (one ``pclk`` cycle and three ``core_clk`` cycles),
       so the word holds its old value if ``presetn`` is asserted in the setup
       phase, either value if it is asserted in the next 30 ns, and the new
       value if it is asserted later. No other word changes and TABLES_VALID
       keeps its value.
   * - ``presetn`` during a read of the twiddle or gain window
     - The transfer is cut by the reset and gives no response. No table word
       changes and TABLES_VALID keeps its value.
   * - ``presetn`` during a write to CMD
     - The transfer is cut by the reset. The command is carried out if its
       request has reached the core and dropped if not, by the same cycle rule
       as a table write. TABLES_LOADED sets TABLES_VALID only if it is carried
       out.
   * - ``rst_n`` during an access to the twiddle or gain window or CMD
     - The transfer ends with ``apb_slverr`` within 12 ``pclk`` cycles, unless
       the core had answered before the reset, in which case it ends normally.
       TABLES_VALID is cleared, and both tables must be written again, because
       a reset during an SRAM access can disturb its contents.
   * - ``rst_n`` and ``presetn`` together during a table access
     - The transfer is cut with no response. TABLES_VALID is cleared and both
       tables must be written again.
   * - An access in the first ``pclk`` cycle after a reset ends
     - Register accesses are served, with up to two wait states while the
       reset synchronizer releases the interface. After ``presetn`` alone the
       source acknowledge passes the reset synchronizer and its own
       synchronizer again, so an access to a core resource whose setup phase
       starts on the first, second or third rising edge of ``pclk`` after
       ``presetn`` rises ends with ``apb_slverr``, and one that starts on the
       fourth or later is served as usual. After ``rst_n``, an access to a core
       resource ends with ``apb_slverr`` until STATUS.CORE_RESET reads 0.

Switching the sample source
---------------------------

Firmware switches the block, the down-converter (DDC) and the trigger unit in
this order:

1. clear CTRL.COLLECT and wait for STATUS.IDLE;
2. switch the DDC and the trigger unit to the new source;
3. write MODE and wait until STATUS shows the new source acknowledged;
4. set CTRL.COLLECT.

Steps 2 and 3 may be swapped, because the sample bus is ignored until
collection restarts. In mode B the same steps return to mode A, and they also
move away from a stopped source, since a dead source is cleared by its kill
gate. With the current source stopped, the status snapshots stop with
``core_clk`` and STATUS.IDLE never follows the CTRL write, so firmware skips
the wait of step 1 when STATUS shows the current source dead.

Tables after a core reset
-------------------------

Every assertion of ``rst_n`` clears STATUS.TABLES_VALID. Firmware then writes
all 256 twiddle words and all 512 gain words, and writes CMD.TABLES_LOADED.
Collection does not start while TABLES_VALID is 0.
