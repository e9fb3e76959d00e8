Release runs
============

release-2: the release run of 1.0
---------------------------------

Release 1.0 is commit ``457862c``. Its run, release-2, was made as a new user
would make it: a clean clone of the repository, checked out at that commit,
with an empty build folder and an empty home folder, and only ``PATH`` and the
installation's variables (``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``) in the
environment::

    git clone REPOSITORY /var/cache/cowlitz_release/main
    cd /var/cache/cowlitz_release/main && git checkout 457862c
    env -i PATH=... HOME=EMPTY PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... \
        make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release
    make handoff

clean-2 was the same ``make signoff`` without ``--release``, in a second
clone at ``/var/cache/cowlitz_clean/main``, started at the same time. Both
flows ran with the pinned 8 threads, side by side on the 15 cores. They began
at 21:40 and wrote the final database at 23:51 (UTC); signoff and the own
checks then ran in each clone.

An earlier pair of runs of ``c0b091f`` (release-1 and clean-1) was cut off
when its machine was shut down during signoff's run, so neither gave a
verdict; the hashes of their databases are in runs/reproducibility.rst
(repro-2). ``457862c`` adds to ``c0b091f`` only ``make integration-figures``
and its scripts, which no flow stage or check reads.

The flow
~~~~~~~~

The two runs gave the hashes of repro-2 for ``1_2_yosys.v``, every database
through ``4_cts.odb``, ``5_3_fillcell.odb``, ``6_final.odb`` (``b21b824a``)
and ``6_final.v`` (``1635111e``), on a different machine from repro-2's
(runs/reproducibility.rst, repro-3).

signoff
~~~~~~~

``make signoff`` exited 0. signoff 1.6d, all checks at once on 6 cores
(``build/signoff_full.log``), began when the views were written and ended
after 51 minutes::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no specification lock beside the clone, so nothing was compared)
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  antenna      1 of 1 items passed, 282 s
    PASS  placement    3 of 3 items passed, 288 s
    PASS  crossings    30 of 30 items passed, 316 s
    PASS  bench        18 of 18 items passed, 338 s
    PASS  grid         7 of 7 items passed, 378 s
    PASS  coverage     3 of 3 items passed, 391 s
    PASS  parasitics   3 of 3 items passed, 1266 s
    PASS  electrical   28 of 28 items passed, 1270 s
    PASS  slack        63 of 63 items passed, 1286 s
    PASS  power        6 of 6 items passed, 1290 s
    PASS  corners      15 of 15 items passed, 1298 s
    PASS  routing      6 of 6 items passed, 1609 s
    PASS  lvs          13 of 13 items passed, 2584 s
    PASS  drc          3 of 3 items passed, 2614 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  macros       19 of 19 items passed, 2637 s
    PASS  gatesim      24 of 24 items passed, 2641 s
    PASS  clocks       21 of 21 items passed, 2763 s
    PASS  constrained  26 of 26 items passed, 2763 s
    PASS  exceptions   3 of 3 items passed, 2764 s
            note: not proved here, and so in need of the project's proof or assertion:
            the multicycle paths, or false paths inside one clock, at constraints/scan_shift.sdc:41
    PASS  sdc          32 of 32 items passed, 2766 s
    PASS  rtl          6 of 6 items passed, 2824 s
    PASS  ir           2 of 2 items passed, 2919 s
    PASS  mutants      2 of 2 items passed, 3037 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cowlitz_pna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone that stands alone; in the
working checkout ``signoff lock`` gave ``LOCK PASS`` (0 of 1 locked files
missing or changed) on the same limits file.

The release bars named in the report (``build/signoff_full/report.json``,
``release: true``): mutants 93.3% of the whole draw (28 of 30, at least 85;
survivors 1 and 14) and 85% of the control draw (17 of 20, at least 70;
survivors 90, 97 and 99), coverage 97.3% of lines and 93.5% of branches (at
least 90 each), IR drop 0.125% (VSS) and 0.115% (VDD) against 3%, the die
area goal (4,125,002 um2 within 4,123,000 to 4,127,000), the record cycles
goal (11,897, at most 14,000), and 0 DRC markers from 590 rules. The five
survivors have kept proofs (``make proofs``, runs/mutants.rst); the note on
the shift-mode exception is answered by ``make shift-table-paths`` below.

Own checks
~~~~~~~~~~

The own checks ran beside signoff (``build/own_checks/summary.txt``)::

    latency          make latency-report      401 s  PASS
    final_database   make check-final          49 s  PASS
    scan_shift       make scan-sim            380 s  PASS
    four_state       make four-state           25 s  PASS
    switch_over      make switch-sim         1973 s  PASS
    shift_table_paths make shift-table-paths     38 s  PASS
    handoff          make handoff-check       691 s  PASS
    OWN CHECKS PASS: 7 run, 0 failing

Their main lines::

    PASS insertion_func_a: 2.599 ns from smp_a to u_fft_engine.u_butterfly.out_im1\[9\]$_DFF_PN0_/CLK (at most 2.7)
    PASS skew_func_a: 0.571 ns over 6406 core_clk sinks, u_fft_bank1.rdata\[53\]$_DFFE_PN0P_/CLK earliest (at most 0.6)
    PASS sram_lead_func_a: SRAM clock pins 0.071 to 0.194 ns ahead of the flops' mean 2.244 ns, most at u_cross_spectrum.u_macro/A_CLK (at most 0.3)
    PASS a_to_b: 1 ps at dropped_count\[0\]$_DFFE_PN0P_/CLK (2.281 in A, 2.280 in B) (at most 150)
    PASS utilization_final: 52.3% of the core: 1.115 mm2 of cells and 0.997 mm2 of macros over 4.037 mm2, 1.731 mm2 of fill and decap left out (target 52 +- 2)
    PASS scan_chains: 8 chains of [841, 842, 841, 841, 841, 842, 841, 841] flops
    PASS scan_shift: 8 chains, 2824 shift cycles, netlist .../build/flow/views/cowlitz_pna.v
    PASS four_state outputs: 14464 samples of every output after reset release, 0 with X or Z
    PASS switch-over rtl: ... shortest high 4.347 ns, low 4.348 ns ...
    PASS switch-over gate-slow: ... shortest high 4.333 ns, low 4.362 ns ...
    PASS switch-over gate-fast: ... shortest high 4.342 ns, low 4.353 ns ...
    PASS shift_table_paths: no twiddle or gain SRAM output reaches a pin that a register samples in scan_shift (96 paths end at D pins of scan flops with SCE held at 1)

The lines of the hand-off read-back are under Hand-off.

Hand-off
~~~~~~~~

``make signoff`` builds the hand-off before the gate-level views, and its own
check ``handoff`` read that build back (``make handoff-check``)::

    PASS lef_size: CLASS BLOCK, 2480.160 x 1663.200 um (die 2480.160 x 1663.200 um)
    PASS lef_pins: 239 signal pins, every one on the database's layer and shapes
    PASS lef_supply: VDD POWER 66 shapes on TopMetal2; VSS GROUND 66 shapes on TopMetal2
    PASS lef_obstructions: 7 layers used, obstructed: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    PASS lef_pin_access: no obstruction overlaps a pin shape of its layer
    PASS lef_cover: each obstructed layer is closed everywhere but within two pitches of a pin
    PASS gds_top: top cells cowlitz_pna (expected cowlitz_pna)
    PASS gds_bbox: top cell (0.000, 0.000, 2480.160, 1663.200) um, die (0.000, 0.000, 2480.160, 1663.200) um
    PASS gds_macros: 8 SRAMs of 4 masters, each at its database place with its layout
    PASS sdc_timing_func_a_slow: between registers, setup 0.1740 / 0.1740, hold 0.1715 / 0.1715 ns; ...
    PASS sdc_timing_func_a_fast: between registers, setup 3.6273 / 3.6273, hold 0.0592 / 0.0592 ns; ...
    PASS sdc_timing_scan_shift_fast: between registers, setup 3.8199 / 3.8199, hold 0.0723 / 0.0723 ns;
         all paths, ... hold WNS 0.0723 / 0.0319 ... (committed / hand-off)
    PASS liberty_slow_sample_bus: 65 ports, model minus flat at most +0.1 ps setup, +0.0 ps hold
    PASS liberty_slow_pulse_present: 1 ports, model minus flat at most +0.0 ps setup, +6.1 ps hold
    PASS liberty_slow_AXI4-Stream: 67 ports, model minus flat at most +1.0 ps setup, +6.1 ps hold
    PASS liberty_slow_APB: 82 ports, model minus flat at most +2.4 ps setup, +2.3 ps hold
    PASS liberty_fast_sample_bus: 65 ports, model minus flat at most +0.0 ps setup, -0.1 ps hold
    PASS liberty_fast_pulse_present: 1 ports, model minus flat at most +0.4 ps setup, +1.7 ps hold
    PASS liberty_fast_AXI4-Stream: 67 ports, model minus flat at most +0.9 ps setup, +1.9 ps hold
    PASS liberty_fast_APB: 82 ports, model minus flat at most +2.5 ps setup, +1.1 ps hold

All 35 items passed; the six standalone SDC files each read alone, and the
port slacks moved by the same amounts per clock as in runs/handoff.rst
(``core_clk`` 76 ps slow and 35 ps fast, ``pclk`` 88 to 112 ps and 42 to
44 ps, ``scan_clk`` 111 ps and 49 ps). The figures differ from dev-3's in
runs/handoff.rst by at most 0.1 ps in the Liberty comparison, and by the
database: func_a slow setup +0.1740 ns (+0.1730 in dev-3) and hold
+0.1715 ns (+0.2012). The worst hold with the hand-off SDC is again a
``scan_shift`` port path at the fast corner, +0.032 ns.

``make handoff`` then ran as the release asks. The target always builds,
so it wrote the views again from the same final database into the same
folder (601 s with 4 sessions at once, its latency lines as above, ``PASS
handoff``). ``make handoff-check`` on that second build passed all 35 items
again with the same figures (its log, like every log, is not committed).
``make integration-figures`` then read the run (312 s); its output is the
source of every table marked release-2 in the Cowlitz-PNA integration notes,
and no figure there differed from it. A first try of it, made while the
second read-back was still running, stopped with one figure missing (the
read-back's Liberty logs were older than the rebuilt models), as it should.

The copy of the latency report in ``doc/clock_latency.txt`` is this run's
``build/handoff/clock_latency.txt`` with one line on top naming the run.

Figures against the README and the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README's table of targets was read from this run:
signoff's report (``build/signoff_full/report.json``: slacks, utilization,
areas, cells, IR drop, power, mutants, coverage), the own checks' summary
(insertion, skew, lead, A-to-B, chains, four-state, switch-over) and the
latency report of the hand-off. They are the figures that stood in the
README before the run, which came from dev-5's database (the same final
database, by its hash). None had to change.

signoff's ``record`` check compared the run with ``runs/signoff.csv``, which
was written from dev-5 with ``--record``: 16 of 16 items passed, each within
2%; setup slack 0.174047 ns, hold slack 0.059244 ns, power 60.986 mW, cell
area 1.115e6 um2, 62,617 timed endpoints and 11,897 record cycles equal
the recorded values.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
   * - setup slack, worst (``func_a``, slow)
     - +0.174 ns (``u_fft_bank1`` read path)
   * - setup slack, ``func_b`` / ``scan_shift``, slow
     - +1.439 / +3.059 ns
   * - hold slack, worst (``func_a`` and ``func_b``, fast)
     - +0.059 ns (``u_twiddle.u_macro/A_DIN``)
   * - hold slack, ``scan_shift``, fast
     - +0.072 ns (``u_record_b.u_macro/A_DIN[21]``)
   * - clock-pin slew, worst
     - 87.2 ps (typical corner), limit 150 ps
   * - utilization, cell area, placed cells
     - 52.3%, 1.115 mm2, 74,244
   * - logic cells (``logic_cells``), registers
     - 61,864, 6,752
   * - power, ``func_a`` workload, typical
     - 60.99 mW (clock 27.31, SRAMs 7.45, leakage 0.018)
   * - static IR drop VDD / VSS
     - 1.38 mV (0.115%) / 1.50 mV (0.125%)
   * - wire length, vias, router markers
     - 3.167 m, 481,156, 0

Against signoff-2
~~~~~~~~~~~~~~~~~

signoff-2 (runs/route.rst) was the last run of the frozen RTL. The release
run keeps less margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - release-2
     - Cause
   * - setup, ``func_a``, slow (ns)
     - +0.231
     - +0.174
     - the table fields' copy and its 46 scan flops (the RTL change after
       freeze) moved placement, and the SRAM taps led by more than 0.23 ns
       now get a delay buffer so that skew stays within 0.6 ns; the
       ``u_fft_bank1`` read path bears the later clock (runs/route.rst, dev-1
       to dev-5)
   * - worst hold (ns)
     - +0.081 (``scan_shift``, fast)
     - +0.059 (``func_a``, fast)
     - the new path from the core's copy of the table data to the twiddle
       SRAM's data input; the routed repair inserts the tap's delay buffer
       and repairs hold in one step, before the new clock net has parasitics
       (runs/route.rst, dev-3)
   * - skew within ``core_clk``, slow (ns)
     - 0.467 (nominal extraction)
     - 0.571 (corner extraction)
     - the SRAM taps' schedule and a different reading: signoff-2's figure
       came from the flow's nominal extraction, which read the flops' mean
       51 ps early (runs/route.rst, dev-4 and dev-5)
   * - power (mW)
     - 59.47
     - 60.99
     - the added flops and delay buffers

clean-2
~~~~~~~

clean-2 built the same final database as release-2 (runs/reproducibility.rst,
repro-3). Without the release bars, signoff also runs the kit's extra rule
decks in its DRC check, which took 1.5 and 2.4 hours for two of them in
dev-1. Its own checks all passed (``OWN CHECKS PASS: 7 run, 0 failing``). At
02:45 UTC, about 2 h 55 min into its signoff run, 26 checks had passed, 3
were not applicable, none had failed, and the DRC check was still running
the kit's extra decks 0 and 4 (started at 00:35 and 00:44). signoff had not
reached ``drc``, ``goals`` or ``record`` and gave no verdict by the time this
record was written, so clean-2 has no verdict here. release-2 is the run
that signs off; clean-2 shows the same database and adds only the extra
decks, which remain unread.

release-6: the release run of 1.1
---------------------------------

Release 1.1 is commit ``f2ad0ae``. Its run, release-6, was made as
release-2 was: a clean clone at ``/var/cache/cowlitz_rel6/main`` checked out
at that commit, an empty build folder and an empty home folder, only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment,
then ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``. It began
at 16:00 (UTC).

Two earlier release runs of 1.1 were stopped in their first 20 minutes,
each because the routed repair gained a step in the next commit: release-4
(``466ace0``), for the rewriting of wires that the extraction splits
(``58670e0``), and release-5 (``58670e0``), for the setup round ahead of the
hold round (``a677219``; runs/layout_1_1.rst, split-2 and setup-1).

The flow
~~~~~~~~

Up to global routing, release-6 built exactly what dev-8 built in the
working checkout at commit ``cd3931c`` (the same flow inputs up to that
stage; dev-8 was stopped after global routing), SHA-256 by file:

.. list-table::
   :header-rows: 1

   * - File
     - dev-8 and release-6
   * - ``1_2_yosys.v``
     - ``71015acdac897784...``
   * - ``2_floorplan.odb``
     - ``fb00c0cc8f1f2d01...``
   * - ``3_place.odb``
     - ``0eaac5c66f92f3c6...``
   * - ``4_cts.odb``
     - ``4371d40044e0ba04...``
   * - ``5_1_grt.odb``
     - ``290274075359142a...``

The global-route databases agree again, as those of dev-6 and release-3 did
(runs/layout_1_1.rst); the 1,023-byte difference of repro-3 has not
recurred in the two pairs of runs of 1.1 that reached global routing
twice, and its cause was not found.

The routed repair of release-6 (from ``make signoff``'s log of the stage,
``5_4_eco.log``), with setup and hold as the repair's STA read them (the
hold round on the corner extractions scaled as sign-off scales its own,
the check on the nominal extraction):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - ``hold_func`` before
     - +0.161
     - +0.025
   * - after the setup round (2 cells sized up)
     - +0.231
     - +0.025
   * - ``hold_func`` after the hold repair
     - +0.231
     - +0.130
   * - ``hold_scan`` before
     - +3.053
     - +0.104
   * - ``hold_scan`` after
     - +3.053
     - +0.130
   * - ``check`` after routing, ``func_a``
     - +0.277
     - +0.117
   * - ``check_scan`` after routing
     - +3.071
     - +0.118

The check's first extraction split one net, again the tie of a spare
cluster: ``spare_c09_r03_tielo_1_net`` (the tie and one NOR2 input against
seven inputs of a NOR2, an A21OI and an O21AI). ``reorder_wires.py`` wrote
its 22 paths again with the via paths first (21 shapes and 1 patch
unchanged), and the second extraction found 0 of 74,342 nets split.

release-6 wrote its final database at 19:25: ``6_final.odb``
``e3cf0846879e1c4a...``, ``6_final.gds`` ``2fef622a1441d2e6...`` (SHA-256).
The picture at the top of the README is drawn from that database.

drc-11: the kit's full DRC on release-6's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

drc-11 is ``signoff run signoff/cowlitz_pna.toml --only drc -j 6 --out
build/signoff_drc_full`` without ``--release``, in release-6's clone on the
same GDS, started at 19:25 as soon as the GDS was written, beside
release-6's own signoff run. On 1.0's GDS the same run took 5 h 45 min
(drc-10, runs/layout_1_1.rst). Its verdict for each deck is to be recorded
here when it ends.

signoff and the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff``'s signoff run (6 cores, beside drc-11) ended at about
20:35 with::

    SIGNOFF FAIL cowlitz_pna (not signed off): 27 passed; failed: clocks, record;
    not applicable: lock, frozen, rebuilt, levels, faults

- ``clocks``: ``slew/MODE/typ_1p20V_25C: 237.37 ps (at most 150),
  scan_lockup_0/GATE_N; 3 of 6925 pins over`` in all three modes. The tree's
  repair (``clock_tree_synthesis -repair_clock_nets``) put a wire buffer,
  ``wire19866``, on ``clknet_4_8_0_apb_clk`` and left the three scan lockup
  latches alone on its net, from x = 72 to 1,278 um. The flow gives a
  register far from its driver a buffer of its own only on the tree's
  ``clknet_*`` nets, so these stayed; in release-2 and dev-6 the same three
  latches sat on tree nets and each had its buffer. From commit ``423e443``
  the step also takes the net of a repeater fed from a tree net; on
  release-6's tree database it then isolates exactly these three latches.
- ``record``: ``excepted_endpoints: 3179, recorded as 3181 (within 0.02)``.
  That figure must equal the record, and dev-7's layout (whose figures the
  record holds) differs from the release's. The record has to be written
  from a run of the release layout itself, as 1.0's was (dev-5 before
  release-2).
- Every other check passed, ``parasitics`` included (the routed repair had
  written the one split net's wires again), and ``drc`` (0 markers, the
  kit's extra rules left out at a release). Figures: setup +0.213 ns
  (``func_a``, slow, ``u_fft_bank1`` read path), hold +0.0994 ns (``func_a``
  and ``func_b`` at the fast corner, the port path ``apb_addr[11]`` to
  ``u_apb_regs.access_gain``; +0.121 ns in ``scan_shift``), cell area
  1.1396 mm2, power 61.75 mW, wire 3.200 m, 62,611 timed endpoints.

Hold is 0.6 ps under the +0.10 ns that 1.1 aims at, on an input port's path,
which the hold round repairs with the same margin as the rest; setup is
39 ps above 1.0's. The own checks' main lines (``build/own_checks``):
every item of ``make check-final`` passed, among them ``spare_clusters`` (85
of 85 grid cells of 12 x 9), ``spare_mix`` (1,105 spare cells and 425 ties,
23,134 um2, 2.03%), ``spare_reach`` (150.4 um, at most 160),
``input_diodes`` (129 of 129, farthest 45.5 um) and ``decap`` (1,650.0 pF);
the latency report passed (insertion 2.499 ns, skew 0.516 ns, SRAM lead
0.084 to 0.154 ns, A to B 6 ps); the scan flush (8 chains, 0 mismatches)
and the four-state run (0 X or Z in 14,464 samples) passed. The switch-over
simulation, the shift-mode table paths and the hand-off read-back had not
ended when this was written, nor had ``make handoff``.

release-6 is therefore not the release. release-7, the same run of commit
``423e443`` in ``/var/cache/cowlitz_rel7``, started at 20:34, with drc-12 set
to run the kit's full DRC on its GDS as soon as it is written. drc-11 goes on
on release-6's GDS, whose layout differs from release-7's only by the clock
tree's step.

release-7, drc-11 and drc-12: ended unfinished
----------------------------------------------

The session that ran them ended at 20:42 and its processes ended with it:
release-7 was in global placement (``3_3_place_gp``, iteration 910), drc-11
had run 77 minutes and written no deck's report, and drc-12 was still
waiting for release-7's GDS. None gave a verdict. Each later run is started
so that it can end inside the session that starts it, and a full DRC, about
six hours, is started as soon as its GDS exists.

release-6's own checks, read after its end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks that had not ended when release-6 was recorded had written
these lines before 20:42 (``build/own_checks`` of its clone):

- shift-mode table paths: PASS (96 paths end at D pins of scan flops with
  SCE held at 1; no twiddle or gain SRAM output reaches a pin that a
  register samples in ``scan_shift``).
- hand-off read-back: the LEF's antenna data (239 signal pins, 15 recounted)
  and the GDS passed, and all 18 SDC items passed (``SDC read-back
  passed``); the comparison of the nine timing models with the block's STA
  had not ended.
- switch-over: the RTL run passed; the netlist runs with SDF failed at both
  corners with ``765 SDF messages (0 instances not found), first: SDF
  ERROR: ... Unable to match ModPath B -> Y in
  switch_over_tb.dut.spare_c08_r06_nor2_1_1``. Every message is on a spare
  cell: the second tied input of each NAND2 (two a cluster), NOR2, XOR2,
  A21OI (two), O21AI and MUX2 (two), 9 a cluster over 85 clusters. A spare
  cell's inputs are on one tie net and its output is open; the simulator
  matches a delay path by the net of its input pin, so the second input on
  the same net matches no path. The switches themselves passed (shortest
  phase 4.332 ns high, 4.363 ns low at the slow corner).

From commit ``8d08bf7`` the switch-over check leaves out of the SDF that it
converts each arc into an output that the netlist leaves open, and counts
them; any other SDF message still fails it. An arc into an open output
delays nothing that the bench can see. The same holds for the clock tree's
dummy loads (inverters and buffers whose outputs drive nothing), which gave
no message.

sw-1, on release-6's netlist and SDF with 4 switches in place of 100, ran a
first version of the change and passed at both corners::

    PASS switch-over gate-slow: 4 A-to-B and 4 B-to-A switches, 4 from a stopped
    source (+2 returns), shortest high 4.332 ns, low 4.363 ns, pin to mux
    0.726..0.746 ns, phase bins 3/4 of 10, 1654 s, SDF 71944 of 75653 instances
    annotated (max of each triple), 0 SRAM macros left out, 3317 arcs into open
    outputs left out (1788 cells with no other arc), ...

with the fast corner at 4.342 / 4.353 ns. That version matched the SRAMs'
bus pins to no connection and so counted the 8 SRAMs among the cells with
open outputs; the committed one leaves them out as SRAM macros first, as
before, and writes the same SDF. Of the 1,780 other cells left out, 1,105
are spares and 675 are the tree's dummy loads. sw-2, ``bad_arc.sdf`` on the
same netlist (tests/cases/switch_over), left the spare NOR2 out and gave
``SDF ERROR: ... Unable to match ModPath C -> Y in
switch_over_tb.dut.u_clock_mux_u_test_out`` at both corners, and the check
printed ``FAIL switch-over gate-slow: 1 SDF messages (0 instances not
found)`` and the same for gate-fast.

Hold: the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt at hold of at least +0.10 ns everywhere was the routed
repair's hold round on sign-off's scaled extraction, with a margin of
0.13 ns (release-6: +0.0994 ns at sign-off). Its one miss is an input port's
path, ``apb_addr[11]`` to ``u_apb_regs.access_gain`` (``func_a`` and
``func_b``, fast). The port's budget counts from the register that
``at_mean_arrival`` (signoff's SDC helpers) picks: the register whose
arrival lies nearest the mean over the corners loaded. sign-off loads one
corner a session; the routed repair loads slow and fast together, so it can
time such a path from another register than sign-off does. Its last check
read +0.117 ns as the worst hold in ``func_a``, where sign-off read
+0.0994 ns on this path. The second attempt
(commit ``c8bfaf2``) raises the hold round's margin to 0.15 ns, 20 ps over the
difference found, with setup still held at 0.15 ns in the same round. It is
judged in dev-9 below.

drc-13: the kit's full DRC on release-6's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

drc-11 started again: ``signoff run signoff/cowlitz_pna.toml --only drc -j 6
--out build/signoff_drc_full`` without ``--release``, in release-6's clone on
its final GDS (``2fef622a1441d2e6...``, database ``e3cf0846879e1c4a...``),
from 21:22 to 23:55, beside dev-9's flow. It ended with ``PASS drc 3 of 3
items passed, 9208 s``: 862 KLayout rules, 0 markers, the GDS holding every
shape and cell of the database. Markers per deck (``<item>`` entries in
``drc/*.lyrdb``), with the time each report was written:

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Written
   * - main deck: front end, wells, back end (tiled)
     - 0, 0, 0
     - 22:22, 22:14, 22:27
   * - extra deck 1
     - 0
     - 22:01
   * - extra deck 2
     - 0
     - 22:08
   * - extra deck 5
     - 0
     - 22:37
   * - extra deck 3
     - 0
     - 22:52
   * - extra deck 0
     - 0
     - 23:55
   * - extra deck 4 (latch-up)
     - 0
     - 23:55

signoff notes that it did not check inside the SRAMs (the kit's black boxes)
and did not check density. The run took 2 h 33 min where drc-10 on 1.0's GDS
took 5 h 45 min, with the same decks and rules; the cause of the difference
was not looked into. This is release-6's layout, not the release's;
the full DRC of the release layout is drc-14 below.

dev-9: the flow of ``c8bfaf2``
------------------------------

``make finish`` in a clone at commit ``c8bfaf2`` (the hold round's margin at
0.15 ns, the clock tree's step of ``423e443``), with an empty home folder and
the installation's variables only, 8 threads. Its build folder started with
release-6's stages up to placement, whose inputs ``c8bfaf2`` leaves as they
were (the stages' content stamps matched, so make began at the clock tree).
The flow ran from 21:21 to 00:46; the routed repair took 85 minutes. The
final database: ``6_final.odb`` ``b1640337fb5c1b67...``, ``6_final.gds``
``5799d074d2622660...`` (SHA-256).

The routed repair's log (worst slack of the step's own timing; the hold
round and the checks on the routed wires at sign-off's two corners):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - ``func`` before, nominal extraction
     - +0.288
     - +0.056
   * - ``hold_func`` before, routed wires
     - +0.122
     - +0.011
   * - ``hold_func`` after the setup round (2 cells sized up)
     - +0.234
     - +0.011
   * - ``hold_func`` after the hold round (341 endpoints, 71 buffers)
     - +0.234
     - +0.150
   * - ``hold_scan`` before / after (40 endpoints, 25 buffers)
     - +3.053
     - +0.103 / +0.150
   * - ``check`` after routing, ``func_a``
     - +0.287
     - +0.127
   * - ``check_scan`` after routing
     - +3.069
     - +0.127

The check's first extraction split one net, ``spare_c09_r03_tielo_1_net``, as
in release-6; ``reorder_wires.py`` wrote its 22 paths again with the via paths
first (21 shapes and 1 patch unchanged), and the second extraction found 0 of
74,537 nets split.

The record
~~~~~~~~~~

``signoff run signoff/cowlitz_pna.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j 8
--out build/signoff_record`` on dev-9's final database passed its 8 checks and
wrote ``runs/signoff.csv`` (commit ``a02ef51``)::

    bench_record_cycles=11897 synth_cells=1.2985e+05 die_area_um2=4.125e+06
    core_area_um2=4.0373e+06 cell_area_um2=1.1426e+06 wire_length_um=3.2047e+06
    power_mw=61.812 period_ns=8.695 setup_slack_ns=0.22392 hold_slack_ns=0.10209
    timed_endpoints=62613 exceptions=34 excepted_endpoints=3181 max_delays_ns=138.74

Hold is +0.102 ns, the worst over every mode and corner, and setup +0.224 ns:
the second attempt reached the aim of +0.10 ns with setup 50 ps above 1.0's.
Why release-6's excepted endpoints (3,179) differed from dev-7's (3,181):
the lists of timed endpoints in signoff's timing audit (``audit.tsv`` at the
slow corner, each mode, names taken once) differ only in the router's antenna
diodes, whose pins are timed endpoints: ``ANTENNA_180/A`` and
``ANTENNA_181/A`` in dev-7, ``ANTENNA_178/A`` in release-6. How the counts of
timed (62,613 and 62,611) and excepted endpoints follow from these pins was
not traced further. The diodes follow the routing, so the record has to come
from the release layout itself.

dev-9 sign-off
~~~~~~~~~~~~~~

In dev-9's clone, checked out at ``a02ef51`` (the renewed record; no flow
input changed, so make reran no stage), ``make handoff views`` beside the
record run and then ``make signoff SIGNOFF_FLAGS=--release``, from 01:06 to
02:08. make reused the views (``handoff: inputs unchanged since the views in
build/handoff were built, views reused``). This is not a release run: the
build folder was not empty. It ended with::

    SIGNOFF PASS cowlitz_pna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OWN CHECKS PASS: 7 run, 0 failing

- ``clocks`` passed (21 of 21 items; the worst clock slew 130.5 ps at
  typical against 150): the clock tree's step of ``423e443`` gave the three
  lockup latches their buffers.
- ``record``: 16 of 16 items.
- ``drc``: 590 rules, 0 markers (the kit's extra decks left out at a
  release; drc-14 runs them).
- Figures: setup +0.224 ns (``func_a`` slow), hold +0.102 ns (``func_a`` and
  ``func_b`` fast), +0.130 ns in ``scan_shift``; cell area 1.1426 mm2
  (utilization 53.0%); power 61.81 mW (clock 27.18 mW, SRAMs 7.45 mW); IR
  drop VDD 1.55 mV (0.129%), VSS 1.30 mV (0.108%); mutants 28 of 30 and 17
  of 20; coverage 97.3% of lines, 93.5% of branches.

The own checks: latency (insertion 2.511 ns in ``func_a``, skew 0.529 ns,
SRAM lead 0.088 to 0.170 ns, A to B 5 ps), the final database (every item;
85 of 85 clusters, 1,105 spares and 425 ties, 2.02%, reach 150.4 um, 129 of
129 diodes, 1,650.0 pF of decap in 44,418 ``decap_8`` and 4,157 ``decap_4``),
scan flush (8 chains, 0 mismatches), four-state (0 X or Z in 14,464
samples), switch-over (RTL, and the netlist at both corners with 1,780 cells'
arcs into open outputs left out: shortest phase 4.332 / 4.363 ns slow,
4.341 / 4.354 ns fast), shift-mode table paths, and the hand-off read-back,
whose comparison of the nine timing models with the block's STA passed in
every mode and corner (36 items; model minus flat at most +2.5 ps of setup,
and of hold at most +7.3 ps, within the check's 10 ps for output hold).

``make integration-figures`` then read this run (``Sign-off verdict: PASS,
release True``); the integration notes give its figures.

drc-14: the kit's full DRC on dev-9's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cowlitz_pna.toml --only drc -j 6 --out
build/signoff_drc_full`` without ``--release`` in dev-9's clone, on its GDS
``5799d074d2622660...`` (database ``b1640337fb5c1b67...``), from 00:53.
It was still running when this record was written (03:00), and it ends
with the session that runs it: at 03:00 the reports of the main deck's three
parts and of extra decks 1, 2, 3 and 5 had been written, each with 0
markers; extra decks 0 and 4 (latch-up) had not ended. A report written
before a run ends is no verdict: the run has to be made again, to its end,
on the same GDS (dev-9's, or a release run's whose final database equals
dev-9's).

drc-14 ended with the session that ran it, unfinished. dev-9 is no longer the
1.1 layout (dev-10 below), so it is not run again.

dev-10: the layout of the repaired RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL repairs of release 1.1 (runs/bench.rst) change the netlist, so the
layout was built again from synthesis in a clean clone with an empty build
folder, at 8 threads, by ``make all``.

The first try at ``d7a3f6c`` was stopped after ten minutes, when ``018b51e``
changed the averager once more. The second, at ``018b51e``, ran from 11:50;
synthesis through global routing took 27 minutes and detailed routing about
35. The routed repair then stopped in its hold round on the routed wires::

    eco hold_func before:
    worst slack max -0.187
    ...
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_194168_/Y' and net '_107737_' at grid (1436400, 766800): found route to 1 pins, expected 2

The setup round that opens that step had tried a buffering move on the
worst path, which builds the net's tree from its global route, and the
resizer could not build that net's tree (three pins, the driver and one load
in one gcell; its guides were read and look connected). The worst path, at
-0.187 ns on the scaled routed extraction, is a butterfly product path,
``u_fft_engine.u_butterfly.select_c_digits[9]`` to ``partial_carry[22]``,
whose time goes to weak drivers on long wires: the scan flop drives 0.158 pF
(slew 1.0 ns), a ``buf_1`` after it 0.128 pF, and the placement buffer
``place13095`` (``buf_1``) 0.210 pF to the endpoint (slew 1.33 ns, 1.06 ns of
delay). dev-9's corresponding reading before its setup round was +0.122 ns.

A placement estimate for the changed nets (``estimate_parasitics -placement``
ahead of the SPEF) stopped the same step on ``EST-0104 inconsistent
parasitics state``. The round now resizes and swaps pins only (``-sequence
"sizeup,swap"``, commit ``1e17de7``). Run alone on dev-10's routed database
(outside make, 8 threads) it took setup from -0.187 to +0.178 ns with 11
cells sized up, and the hold round that follows took hold from +0.030 to
+0.145 ns, with 1,517 nets to route again. The eco stage was then run again
by make from the routed database, from 13:34.

The eco stage then ended (``check``: setup +0.203 ns and hold +0.133 ns on
the nominal extraction after routing, 0 of 74,949 nets split), and finish
wrote ``6_final.odb`` ``0e55fd08f85afcc0...`` (GDS ``7c057c56ef4562ce...``).
That layout, called dev-10a here, was read by three signoff runs, none a
full sign-off:

- the record checks (``--only
  bench,size,placement,routing,power,slack,constrained,exceptions --record``):
  all 8 passed, with setup +0.169 ns, hold +0.126 ns, cell area 1.1514 mm2,
  power 63.86 mW, 36 exceptions (the two new bounds from ``rst_n`` to the
  sample clocks) and 3,217 excepted endpoints;
- ``crossings,sdc,structure,equiv,clocks,rtl``: ``crossings`` failed (27 of
  30), because the handshake-reset entry's new target list named the two
  synchronizers by their instance (``u_apb_regs.u_request_sync``) where the
  check wants the flops (``...u_request_sync.stage1`` and ``.q``), so their
  crossings stood unlisted in ``func_a`` and ``func_b``. With the flops named
  (``68d8381``) the check passed, 30 of 30, and every crossing from
  ``u_apb_reset_sync.stage2`` went to a flop of the handshake reset, the
  arming synchronizer or the two event flags: none to a flop that ``rst_n``
  alone resets;
- ``clocks`` failed, 18 of 21: ``222.41 ps (at most 150),
  spare_c06_r02_sdfrbpq_1_0/CLK; 2 of 6940 pins over`` at typical in each
  mode. The leaf buffer ``clkbuf_4_8__f_clk_tap_net_2_s`` sat beside the two
  spare flops of cluster c06_r02 after the tree was built, with four bank
  read registers of the same net 330 um away across ``u_fft_bank1``. The
  routed repair moved it to the centroid of its six sinks, (1338.0, 667.3),
  which lies on the bank, and legalization put it at (1204.3, 835.4), 200 um
  from the spares. Commit ``3ee4687`` keeps such a buffer in place and gives
  its far sinks one buffer at their own centroid.

``sdc``, ``structure``, ``equiv`` and ``rtl`` passed. The eco stage was run
again from the routed database, from 14:42.

The eco stage of ``3ee4687``, from the same routed database (14:42 to
15:52), then finish and the views:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Change
   * - ``func`` before (nominal extraction)
     - +0.294
     - +0.060
     - ``clkbuf_4_8__f_clk_tap_net_2_s`` kept, its four far sinks given
       ``clk_far_1`` at (1330.0, 779.8); two other leaf buffers moved; 24
       macro pins and 17 slow nets buffered; 73 hold buffers
   * - ``scan``
     - 
     - -0.044 before
     - 130 hold buffers
   * - ``hold_func`` before (scaled extraction)
     - -0.159
     - +0.030
     -
   * - ``hold_func`` after the setup round
     - +0.179
     - +0.030
     - cells sized up
   * - ``hold_func`` after the hold round
     - +0.179
     - +0.145
     - 1 hold buffer; 1,518 nets to route again
   * - ``hold_scan``
     -
     - +0.096 to +0.150
     - 48 hold buffers
   * - ``check`` after routing (nominal extraction)
     - +0.210
     - +0.135
     - 0 of 74,956 nets split

The final database is ``6_final.odb``
``a0d06aaebb1acd4aba1d8cc9225f1dd8933e40b47ce557c7a5d27521b587c4a5``, the
GDS ``6e028eda74536240195836294b0833ef5dc59c9f5c0a6b3910cd6fd2c51e27ce``.
The hold round's single buffer and 1,518 nets to route again were not traced:
the round reached its margin mostly without new buffers, and the nets come
from the cells that the setup round sized and the legalization around them.

dev-10 sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/cowlitz_pna.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j 6
--out build/signoff_record`` on dev-10's final database (15:56 to 16:13)
passed its 8 checks and wrote ``runs/signoff.csv`` (commit ``01768df``)::

    bench_record_cycles=11897 synth_cells=1.3029e+05 die_area_um2=4.125e+06
    core_area_um2=4.0373e+06 cell_area_um2=1.1516e+06 wire_length_um=3.2363e+06
    power_mw=63.826 period_ns=8.695 setup_slack_ns=0.1761 hold_slack_ns=0.13888
    timed_endpoints=62726 exceptions=36 excepted_endpoints=3217 max_delays_ns=138.74

A separate ``--only clocks,crossings`` run on the same database passed both
(``clocks`` 21 of 21, the worst clock slew 90.2 ps at typical; ``crossings``
30 of 30). In dev-10's clone at ``01768df`` (no flow input changed),
``make signoff SIGNOFF_FLAGS=--release`` ran from 16:14 to 17:14 with the
views reused. This is not a release run: the build folder was not empty. It
ended with::

    SIGNOFF PASS cowlitz_pna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OWN CHECKS FAIL: 7 run, 1 failing

The failing own check is ``make check-final``::

    FAIL input_diodes: 129 of 129 input ports with their diode, farthest 50.3 um from its pin (sample_data[26], at most 50); 1 wrong: ['input_diode_sample_data_26 50.3 um from its pin']

The diode ``input_diode_sample_data_26`` stands at (49.92, 695.52) um in the
global-route database already, and no later stage moved it: the input-diode
step puts it at the core point nearest the pin, and detailed placement moved
it 40 um east, where the rows along the west edge are full. dev-9, with
release-6's placement, had its farthest diode at 45.5 um. The step has to
keep the diodes within reach, and the layout has to be built again from
global routing; that did not fit in the session that ran dev-10.

Figures of the sign-off: setup +0.176 ns (``func_a`` slow,
``u_record_a.u_macro/B_DOUT[8]`` to ``b_rdata[8]``), +1.441 ns in ``func_b``;
hold +0.139 ns at the fast corner in every mode
(``u_auto_spectrum.rdata[32]`` to ``u_readout.operand[0]``); 62,074 logic
cells; utilization 53.2% (1.152 mm2 of cells); power 63.83 mW (clock
29.18 mW, SRAMs 7.45 mW); IR drop VDD 1.42 mV (0.118%), VSS 1.61 mV (0.135%);
DRC 590 rules, 0 markers (the kit's extra decks left out at a release);
mutants 28 of 30 and 17 of 20; coverage 97.4% of lines, 93.6% of branches;
``crossings`` 30 of 30; ``record`` 16 of 16.

The other own checks passed: latency (insertion 2.568 ns in ``func_a``,
skew 0.574 ns, SRAM lead 0.088 to 0.211 ns, A to B 4 ps), scan flush (8
chains of 842 or 843 flops, 0 mismatches), four-state (0 X or Z in 14,464
samples), switch-over (shortest phase 4.333 / 4.362 ns slow, 4.345 / 4.350 ns
fast on the netlist), shift-mode table paths, and the hand-off read-back,
with the nine timing models within +2.1 ps of setup and +7.5 ps of hold of
the block's STA. The final-database check's other items passed: 85 of 85
spare clusters, 1,105 spares and 425 ties (2.01%), reach 149.9 um, 1,650.0 pF
of decap in 44,343 ``decap_8`` and 4,305 ``decap_4``.

drc-15: the kit's full DRC on dev-10's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cowlitz_pna.toml --only drc -j 3 --out
build/signoff_drc_full`` without ``--release``, at the lowest priority, on
dev-10's GDS ``6e028eda...`` (database ``a0d06aae...``), from 16:01. It ended
unfinished with the session that ran it, after about 100 minutes: its log
holds only the opening line, and a report written before a run ends is no
verdict. dev-10's GDS was not read to the end by the kit's full DRC; drc-16
below reads the layout that replaced it.

dev-11: the input diodes placed within reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``fe13d58`` changes the input-diode step before global routing. Each
diode takes the free row site nearest its pin within 40 um (else the nearest
site there that no fixed cell or other diode covers), is held FIRM while
detailed placement moves the logic round it, and is measured against the
50 um reach, which stops the stage when it is broken (seen to stop it with
the reach set to 10 um on a copy: ``input_diode_apb_addr_0 is 12.9 um from
its pin (at most 10.0)``). Tried on dev-10's tree database outside the flow,
a free site looked for within 15 um of the pin only (else the nearest site
free of fixed cells) made detailed placement move 164 cells by up to
33.6 um, with the farthest diode at 16.7 um; within 30 um, 116 cells by up
to 29.8 um; within the whole 40 um, 59 cells by at most 18.9 um, with the
farthest diode at 39.9 um. The step looks within the whole 40 um, which
disturbs the logic least and leaves the reach 10 um of room.

dev-11 copied dev-10's build folder into a clean clone of ``fe13d58`` and
ran ``make all`` at 8 threads from 18:01 to 20:00. Only the changed stage and
the stages after it ran: global routing (no overflow, 19.50% of the
resources), detailed routing, the routed repair, finish and the views. The
step's log::

    input diodes: 129 input ports, one sg13g2_antennanp each
    total displacement        487.3 u
    max displacement           18.9 u
    input diodes: farthest 39.9 um from its pin (at most 50.0)

The routed repair, step by step:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Change
   * - ``func`` before (nominal extraction)
     - +0.273
     - +0.066
     - ``clkbuf_4_8__f_clk_tap_net_2_s`` kept, its four far sinks given
       ``clk_far_1`` at (1330.0, 779.8); two other leaf buffers moved; 24
       macro pins and 13 slow nets buffered; 72 hold buffers
   * - ``scan``
     -
     - -0.043 before
     - 128 hold buffers
   * - ``hold_func`` before (scaled extraction)
     - -0.029
     - +0.072
     -
   * - ``hold_func`` after the setup round
     - +0.225
     - +0.072
     - 11 cells sized up
   * - ``hold_func`` after the hold round
     - +0.225
     - +0.150
     - 50 hold buffers; 1,431 nets to route again
   * - ``hold_scan``
     -
     - +0.102 to +0.150
     - 51 hold buffers
   * - ``check`` after routing (nominal extraction)
     - +0.250
     - +0.135
     - 0 of 74,957 nets split

The final database is ``6_final.odb``
``432ae65a6fc812915314777444ea4d3bdf81c58af7567d7086782a54edf7c0c4``, the
GDS ``0ca9120cac1de8039e461c9defb0127583b747a5167e2d556336ffb7b0618ad5``.
``make check-final`` on it passed every item, among them::

    PASS input_diodes: 129 of 129 input ports with their diode, farthest 39.9 um from its pin (sample_data[29], at most 50)
    PASS spare_mix: 1105 spare cells (13 a cluster) and 425 ties in 85 clusters, 23134 um2, 2.01% of the standard-cell area
    PASS spare_reach: spare reach 149.9 um outside the soft blockages, ... (at most 160); ...
    PASS decap: 1650.0 pF in 44343 sg13g2_decap_8, 4305 sg13g2_decap_4 (target 1650 pF, at least 1649.96)

``signoff run signoff/cowlitz_pna.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j 6
--out build/signoff_record`` (20:01 to 20:12) passed its 8 checks and wrote
``runs/signoff.csv`` (commit ``af59907``)::

    bench_record_cycles=11897 synth_cells=1.3029e+05 die_area_um2=4.125e+06
    core_area_um2=4.0373e+06 cell_area_um2=1.1517e+06 wire_length_um=3.2374e+06
    power_mw=63.821 period_ns=8.695 setup_slack_ns=0.21878 hold_slack_ns=0.1285
    timed_endpoints=62728 exceptions=36 excepted_endpoints=3219 max_delays_ns=138.74

Setup is 43 ps better than dev-10's (+0.219 against +0.176 ns): the setup
round began at -0.029 ns here and at -0.159 ns in dev-10, and sized 11 cells
in both. Hold is 10 ps lower (+0.129 against +0.139 ns), above the 0.10 ns
that 1.1 aims at. Neither change was traced to single paths beyond the 59
cells that the diode step moved, which change the placement that the routed
repair starts from.

release-8: the 1.1 layout from an empty build folder, signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

release-8 is a clean clone of ``fe13d58`` at another path, with an empty
build folder and an empty home folder, started beside dev-11 at 18:01. Its
``make all`` (8 threads) ended at 20:10, and built every stage the same as
dev-10 and dev-11::

    1_2_yosys.v, 1_synth.odb      as dev-10's   (5484bfec..., b66b0791...)
    4_cts.odb                     as dev-10's   (ae3c792d...)
    5_1_grt.odb                   as dev-11's   (3ed15b52...)
    6_final.odb                   as dev-11's   (432ae65a6fc81291...)

The GDS files differ from the 18th byte on, where the stream records its
date; KLayout's ``strmcmp`` found no difference between the layouts of
dev-11 and release-8 (exit status 0). The global-route databases agree, so
the 1,023-byte difference of repro-3 did not show again.

The clone was then checked out at ``af59907`` (``git pull --ff-only``), whose
one change is ``runs/signoff.csv``, written from dev-11. No flow input
changed, and ``make signoff SIGNOFF_FLAGS=--release`` (20:12 to 20:56) ran
no stage again: its log shows no stage whose inputs changed, and the
hand-off's views were reused. It ended with::

    SIGNOFF PASS cowlitz_pna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OWN CHECKS PASS: 7 run, 0 failing

``make handoff`` then reused the views (20:56). Since the flow began at
``fe13d58`` and not at the commit that was signed off, release-8 is not
counted as the release run of 1.1; release-9 is.

Figures of the sign-off: setup +0.219 ns (``func_a`` slow,
``u_record_a.u_macro/B_DOUT[7]`` to ``u_record_a.b_rdata[7]``), +1.484 ns in
``func_b``; hold +0.129 ns (``scan_shift`` fast, ``sample_data[35]`` to
``u_pulse_gate_b.sample_i[3]``) and +0.143 ns in ``func_a`` and ``func_b``
fast (``u_auto_spectrum.rdata[35]`` to ``u_averager.auto_total[4]``); 62,074
logic cells; utilization 53.2% (1.152 mm2 of cells); power 63.82 mW (clock
29.19 mW, SRAMs 7.45 mW); IR drop VDD 1.50 mV (0.125%), VSS 1.60 mV
(0.134%); DRC 590 rules, 0 markers (the kit's extra decks left out at a
release); clock slew at most 86.1 ps; mutants 28 of 30 and 17 of 20;
coverage 97.4% of lines (1,580 of 1,622), 93.6% of branches (619 of 661);
``crossings`` 30 of 30; ``record`` 16 of 16.

The own checks: latency (insertion 2.552 ns in ``func_a``, 2.565 ns in
``func_b``, skew 0.584 ns, SRAM lead 0.094 to 0.181 ns, A to B 13 ps), the
final database (every item, the farthest input diode 39.9 um from its pin),
scan flush (8 chains of 842 or 843 flops, 0 mismatches), four-state (0 X or
Z in 14,464 samples), switch-over (shortest phase 4.336 / 4.359 ns slow,
4.346 / 4.349 ns fast on the netlist, 4.347 / 4.348 ns on RTL), shift-mode
table paths (96 paths, each to a scan flop's D pin with SCE at 1), and the
hand-off read-back (64 items), with the nine timing models within +2.3 ps
of setup and +8.6 ps of output hold of the block's STA.

Against dev-10: setup +43 ps and hold -10 ps, as in dev-11 above; skew
+10 ps (0.574 to 0.584 ns) and A to B 13 ps against 4 ps, from the same
routed repair on a placement that differs in 59 cells; the clock slew fell
from 90.2 to 86.1 ps. None of these was traced to single cells.

drc-16: the kit's full DRC on dev-11's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cowlitz_pna.toml --only drc -j 3 --out
build/signoff_drc_full`` without ``--release``, at the lowest priority, in
dev-11's clone on its GDS ``0ca9120c...`` (database ``432ae65a...``, the
layout of release-8 by ``strmcmp``), from 20:00. It was running when this
record was written; a report written before the run ends is no verdict.
