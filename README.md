# Cowlitz-PNA

Cowlitz-PNA is the pulsed-carrier phase noise analyzer block of a signal source
analyzer chip, in IHP SG13G2 at 115 MHz. Two channels of complex baseband
samples are gated to the on-pulse part, converted to phase by CORDICs, stripped
of the carrier offset and averaged to one phase per pulse. Records of 1,024
pulses go through a 1,024-point FFT and are accumulated as a cross spectrum and
two autospectra over 512 bins, which firmware reads over AXI4-Stream. The block
is one flat level, `cowlitz_pna`, with eight SRAMs and three timing modes
(`func_a`, `func_b`, `scan_shift`).

![Routed design](doc/figures/routed.png)

The routed design of release 1.1 (die 2,480.2 x 1,663.2 um): macros in the
north and south rows and the FFT-bank island at mid-height, the clock trunk in
black from the mux at the west clock pins east through the butterfly channel,
the rest of the clock tree in grey, the 85 spare clusters as red squares and
the decap in pale green. Drawn by `scripts/draw_layout.py` from the final
database of run release-6 (commit `f2ad0ae`, `6_final.odb` `e3cf0846...`).

## Status

Cowlitz-PNA 1.0 is signed off. Release 1.1, which changes the layout only,
is not signed off yet. Its first complete release run, release-6 of commit
`f2ad0ae`, ended with SIGNOFF FAIL: 27 checks passed, and `clocks` (three
scan lockup latches left on one wire buffer of the APB tree, 237 ps of clock
slew at typical against 150) and `record` (excepted endpoints 3,179 against
the 3,181 recorded from dev-7) failed (runs/release.rst). The clock tree's
step is fixed in commit `423e443`, and its release run, release-7, was
running when this README was written (at commit `f0885ce` and later).

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `457862c` | release-2 (runs/release.rst) | SIGNOFF PASS with the release bars, 7 of 7 own checks |
| 1.1 (candidates) | `f2ad0ae`; `423e443` | release-6; release-7 (runs/release.rst) | release-6 SIGNOFF FAIL (clocks, record); release-7 running, the kit's full DRC (drc-12) to follow on its GDS |

Run release-2, `make signoff` with signoff's release bars from an empty build
folder in a clean checkout of commit `457862c`, ended with

    SIGNOFF PASS cowlitz_pna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OWN CHECKS PASS: 7 run, 0 failing

and its `record` check found every figure within 2% of the record of the
time (16 of 16 items). Only SIGNOFF PASS of the installed `signoff` command
counts as signed off; `signoff` is a tool that the project needs (see Use).
The table of targets below gives release-2's figures at commit `457862c`,
with the 1.1 development runs beside them where they exist.

## Release 1.0

Release 1.0 is commit `457862c`. Its release run is release-2
(runs/release.rst): a clean clone checked out at that commit, an empty build
folder and an empty home folder, `make signoff SIGNOFF_FLAGS=--release`
(signoff's release bars, under which nothing may be open) and then `make
handoff`. `git checkout 457862c && make signoff` still builds release 1.0.

## Release 1.1

Release 1.1 keeps 1.0's RTL, constraints and outline and adds to the layout
what the base layers need before a metal-only ECO (runs/layout_1_1.rst):

- 85 clusters of spare cells (18 cells each, `spare_*`) on a 12 x 9 grid,
  created after global placement with tied inputs and open outputs, the
  spare flops clocked by the tree and left out of scan (specification, Spare
  cells);
- an antenna diode `input_diode_PORT` beside every input pin, ahead of global
  routing, and the gate and diffusion area behind every signal pin in the
  LEF abstract (specification, Antennas at the block's edge);
- 1.65 nF of decap, placed ahead of detailed routing where the IR analysis
  finds the most drop, with three sites kept clear beside every cell
  (specification, Decoupling);
- a round in the routed repair on the routed wires extracted at sign-off's
  two corners: setup in `func_a` repaired up to 0.22 ns, then hold with a
  margin of 0.15 ns (0.13 ns up to commit `f2ad0ae`);
- nets whose extraction the routed repair finds split, though their wires
  connect, written again with the same shapes in another order;
- timing models for every mode at every corner, and `make handoff` reusing
  the views that `make signoff` built.

`make check-final` counts the spares per grid cell, the input diodes and the
decap against the plan, and is seen to fail on a database with a cluster,
a tie, a diode or a third of the decaps removed (tests/cases/check_final).

dev-6, the whole flow at commit `05bddd0` and then `signoff run` with the
release bars in the working checkout, gave SIGNOFF FAIL with 28 checks
passed and two failed (runs/layout_1_1.rst, dev-6): `record`, since
`runs/signoff.csv` still held 1.0's figures (cell area +2.3%, power +2.4%),
and `parasitics`, where the extraction left one of 74,360 nets,
`spare_c06_r05_tielo_0_net`, in two groups of resistors. That net is
connected in the layout (signoff's `lvs` and `routing` passed): the
extraction first orders each net's wires into a tree from its pins, and on
this net, whose wires meet five at one point over a NAND2's tied inputs, the
order came out as two trees. Routing the net again gave the same wires and
the same split (runs/layout_1_1.rst, split-1); the same wires written in
another order extract whole (split-2), and the routed repair now writes the
wires of any net that its own extraction finds split again in that order,
shapes unchanged (`scripts/reorder_wires.py`). Setup was +0.171 ns and hold
+0.122 ns, the worst over every mode and corner.

The record (`runs/signoff.csv`) was renewed from dev-7's final database by
`signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions
--record` (runs/layout_1_1.rst, dev-7): setup +0.147 ns (`u_fft_bank1` read
path, as in 1.0), hold +0.120 ns, cell area 1.1406 mm2, power 62.48 mW.
Still to do for 1.1: the record written from a run of the release layout
itself (the excepted-endpoint count must equal it), then a release run whose
final database is that layout's (`make signoff SIGNOFF_FLAGS=--release` and
`make handoff` in a clean clone), and the kit's full DRC (`signoff run --only
drc` without `--release`) on that GDS.

## Hand-off

The hand-off (`make handoff`, also built by `make signoff`) is written to
`build/handoff/` from the final database. Nothing of it is committed. It is
described in doc/integration.rst, Hand-off views, and read back by
`make handoff-check` (runs/handoff.rst).

| View | Files |
|---|---|
| GDS, filled, SRAMs merged, top cell `cowlitz_pna` | `cowlitz_pna.gds` |
| LEF abstract, with antenna data on every signal pin | `cowlitz_pna.lef` |
| Liberty timing models, each mode at each corner, one a session | `cowlitz_pna.MODE.CORNER.lib` (MODE `func_a`, `func_b`, `scan_shift`; CORNER `slow`, `typ`, `fast`) |
| Netlist for simulation and STA, and with supply connections for LVS | `cowlitz_pna.v`, `cowlitz_pna.pg.v` |
| SPEF | `cowlitz_pna_slow.spef`, `cowlitz_pna_typ.spef`, `cowlitz_pna_fast.spef` |
| Standalone SDC for each mode and corner | `sdc/cowlitz_pna.MODE.CORNER.sdc` |
| Latency report (a copy of release-2's is doc/clock_latency.txt) | `clock_latency.txt` |

## RTL

The RTL was frozen at commit `6c3d469`. One change followed, at `8bfe95e`,
with a failing test as its reason: the bench's test of resets during table
accesses (`+test=resets`) lost twiddle and gain writes that `presetn` cut
after the core had taken them. A taken table access now runs to its end
through `presetn` (specification, Resets; design review, L1; runs/bench.rst).
The outline is fixed from the routed cell area of run route-1 (1.094 mm2) at
52% utilization: core 2,460.96 x 1,640.52 um, die 2,480.16 x 1,663.20 um,
3:2 (1.50). The specification's limits hold the die area as a goal.

## Targets and results

Runs are described in [runs/](runs/README.rst). release-2 is `make signoff
SIGNOFF_FLAGS=--release` and then `make handoff` in a clean checkout of
`457862c` with an empty build folder and an empty home folder (runs/release.rst).
clean-2, the same `make signoff` without the release bars in a second clone
at another path, built the same final database; its own checks passed, and
its signoff run, which also runs the kit's extra DRC decks, had passed 26
checks and failed none but had not ended when this README was written
(runs/release.rst).

| Target | Specification | release-2 |
|---|---|---|
| Throughput, strobe to last accumulate write | 14,000 cycles at most | 11,897 cycles (upper bound, see the bench) |
| Bench runs on RTL | all pass | 12 of 12 (signoff bench 18 of 18 items) |
| Mutants, whole draw / control logic | 85% / 70% | 93.3% (28 of 30; survivors 1 and 14 have kept proofs) / 85% (17 of 20; survivors 90, 97 and 99 have kept proofs) |
| Coverage, lines / branches | 90% / 90% | 97.3% (1,534 of 1,576) / 93.5% (591 of 632) |
| Logic cells (signoff's `logic_cells`) | planned 32,000, ceiling 64,000 | 61,864 |
| Setup slack, slow corner | met | +0.174 ns in `func_a` (`u_fft_bank1` read path) |
| Hold slack | met at every corner | +0.059 ns in `func_a` at the fast corner (twiddle SRAM data input); +0.072 ns in `scan_shift` (`u_record_b` data input) |
| Utilization, cells and macros over the core | 52% | 52.3% (1.115 mm2 of cells, 0.997 mm2 of macros) |
| Die area | 4,123,000 to 4,127,000 um2 | 4,125,002 um2 |
| Insertion delay, slow corner, min / max | 2.7 ns at most | `func_a` 2.029 / 2.599 ns, `func_b` 2.027 / 2.598 ns, `scan_shift` (from `scan_clk`) 1.986 / 2.556 ns |
| Insertion delay, fast corner, min / max | reported | `func_a` 0.899 / 1.187 ns, `func_b` 0.900 / 1.188 ns, `scan_shift` 0.874 / 1.162 ns |
| Skew within `core_clk`, slow | 0.6 ns at most | 0.571 ns |
| Modes A and B at one sink | within 150 ps | 1 ps |
| SRAM clock lead on the flops' mean | 0.3 ns at most | 0.071 to 0.194 ns |
| Static IR drop, VDD | 3% at most | 1.38 mV, 0.115% |
| Static IR drop, VSS | 3% at most | 1.50 mV, 0.125% |
| Power on the workload (typical corner, `func_a`) | reported | 60.99 mW (clock 27.31 mW, SRAMs 7.45 mW) |
| Scan | 8 balanced chains, flushed | 8 chains of 841 or 842 flops, 0 mismatches |
| No control output unknown after reset | none | 0 X or Z in 14,464 samples |
| `core_clk` phases through switch-overs (R5) | 4.3 ns at least | RTL 4.347 / 4.348 ns; netlist with SDF 4.333 / 4.362 ns slow, 4.342 / 4.353 ns fast |
| signoff checks | all pass | 29 passed, 5 not applicable (lock, frozen, rebuilt, levels, faults): SIGNOFF PASS with the release bars |
| DRC | clean | 0 markers from 590 rules of the kit's deck; the kit's extra rules not run (signoff leaves them out of a release over 10,000 cells); density not checked |
| Own checks | all pass | 7 of 7 pass (latency, final database, scan flush, four-state, switch-over, shift-mode table paths, hand-off read-back) |
| Record, against runs/signoff.csv | within 2% | 16 of 16 items within 2% of dev-5's figures |
| Reproducible at any checkout path | identical results | same netlist, placed database and final database at four paths on two machines (runs/reproducibility.rst, repro-1 to repro-3); one global-route database differed in 1,023 bytes |

The latency figures are timed on the hand-off's extraction of each corner,
with its capacitance scaled as sign-off scales its own. Before commit
`4a183c2` the latency check read the flow's nominal extraction, which put the
flops' mean arrival 51 ps early at the slow corner and passed a skew of
0.604 ns as 0.588 ns (runs/route.rst, dev-4 and dev-5).

## What is closed and what is open

Closed: the specification, interface document and review table; the
bit-accurate model and its cases; the RTL with its one change after freeze;
the top-level bench with mutants and coverage, including resets during table
accesses and the restart of `core_clk` after a source returns; the
constraints of the three modes; the flow from synthesis through scan, clock
tree, routing, routed repair, fill and GDS as make stages, with the same
netlist, placed database and final database at four paths on two machines
(repro-1 to repro-3); the hand-off views (`make handoff`) and their read-back
(`make handoff-check`); the integration notes (doc/integration.rst); the
project's own checks (latency report, final-database checks, scan flush,
four-state run, switch-over simulation, shift-mode table paths, hand-off
read-back), each seen to fail on the bad inputs in tests/cases; kept proofs
of the five surviving mutants that are equivalent (`make proofs`). For 1.1:
the specification's plan of spare cells, decap and input diodes; their flow
steps; their count in `make check-final`, seen to fail on a database with a
cluster, a tie, a diode or a third of the decaps removed; the LEF's antenna
data and its recount in `make handoff-check`, seen to fail on a wrong value;
the nine timing models, each held to the block's STA; the views' reuse by
`make handoff`; the routed repair's hold round.

Open:

- Release 1.1 is not signed off: release-6 failed `clocks` and `record`,
  release-7 of `423e443` was still running, and no full DRC has ended on a
  1.1 GDS (drc-11 on release-6's, drc-12 to follow on release-7's). The
  integration notes' tables still give release-2's figures, except the
  decap by row band (release-6).
- Hold at sign-off in release-6 was +0.0994 ns, 0.6 ps under the +0.10 ns
  aimed at, on the port path `apb_addr[11]` to `u_apb_regs.access_gain` in
  `func_a` and `func_b` at the fast corner (runs/release.rst).
- release-6 is the one run through the whole 1.1 flow at one commit; the
  12 x 9 spare grid passed its reach there (150.4 um against 160). The clock
  tree's step of `423e443` has been run only on release-6's tree database
  (three latches isolated) and in release-7, which had not ended.
- Hold of release 1.0 is +0.059 ns in `func_a` at the fast corner and
  +0.072 ns in `scan_shift`. The 1.1 layout read +0.122 ns at sign-off in
  dev-6 and +0.120 ns in dev-7, worst over every mode and corner.
- Setup of release 1.0 is +0.174 ns, against +0.231 ns in signoff-2: the SRAM
  taps that are delayed to hold skew within 0.6 ns cost the `u_fft_bank1`
  read path (runs/release.rst). dev-7 read +0.147 ns at sign-off, as the
  delay buffer ahead of that SRAM's clock pin came out among the decap with
  a heavier wire; the routed repair's setup round took it to +0.228 ns on
  the same extraction in setup-1 (runs/layout_1_1.rst).
- The extraction that signoff and the flow run splits the network of a few
  connected nets, depending on the order of their wires (one net in dev-6
  and dev-7). The routed repair writes such wires again in another order;
  a net that stays split after both orders it tries is only named in the
  flow's log, and sign-off's `parasitics` check then fails.
- The timing models carry no on-chip variation in their checks; with the
  block's derates they are optimistic by up to 349 ps of setup and 160 ps of
  hold. Their scan ports are shown but not judged against the block's STA
  (doc/integration.rst, Hand-off views).
- The LEF's antenna data gives gate and diffusion area only, no metal or cut
  area of the block's wires (doc/integration.rst, Antenna data).
- The kit's extra DRC rule decks: on release 1.0's GDS, `signoff run --only
  drc` without the release bars found 0 markers in the main deck and in the
  extra decks 0 to 5, 862 rules in 5 h 45 min (runs/layout_1_1.rst,
  drc-10). No full DRC has ended on a 1.1 GDS yet.
- Decap is sized from the clock's charge per cycle and a droop allowance of
  10% of VDD; no dynamic IR analysis checks it.
- The routed repair takes the wires off all nets with the trunk's rule and
  routes them whole in every routing pass, since the router's partial reroute
  of such nets left opens. It rests on that behaviour of the router.
- The planned size of 32,000 cells could not be reached; 61,864 cells with 12
  CORDIC iterations, inside the ceiling of 64,000.
- Two of the kept proofs hold under assumptions on queue levels that the
  bench checks at the specified rates by simulation only, the CORDIC proof
  assumes its clock gate open in both copies, and the last step of the
  argument for survivor 14 (the APB read data after a table write) is read
  from the RTL and not proved (runs/mutants.rst).
- The full-queue test (`queue_fill`) is a stress test at 28.75 MHz, outside
  the specified pulse rates.
- The throughput figure is an upper bound measured at the ports.
- The crossing list rests partly on entries that signoff takes on their
  reason alone (kill gates, resets into the handshake flops, PERIOD, the
  core's copy of the table fields), and its `qualified` entries passed even
  with a wrong qualifier in a trial, so they rest on the RTL as read, not on
  the tool.
- In `scan_shift` the table SRAMs' input hold is not timed. STA shows every
  path from their outputs ends at a scan flop's D pin with SCE held at 1, not
  at a sampled pin; STA does not show "no path" (runs/exceptions.rst).
- A metastable split between the core's table busy flag and a `presetn`
  asserted within a flop's setup window of the take edge is left: the access
  then runs or not, with complete fields either way.
- The restart edge of `core_clk` is checked only when `smp_a` returns after
  `presetn`; a return of `smp_b` while selected is not checked
  (runs/bench.rst).
- The gate-level switch-over simulation runs the SRAMs at zero delay (Icarus
  cannot read their bus arcs) and does no timing checks; wire delays on pins
  without cell arcs are dropped. The scan flush and four-state runs are
  zero-delay with 0.1 ns on flop outputs.
- Not checked at block level: layer density (the GDS has no metal or active
  fill), dynamic IR drop and electromigration, scan capture and fault
  coverage, and a memory test (doc/integration.rst, Not checked, estimates
  and open items).
- The global-route database of one of release 1.0's two release runs
  differed from the other's in 1,023 bytes, though every later result was
  equal (runs/reproducibility.rst, repro-3). dev-6 and release-3, and dev-8
  and release-6, built equal global-route databases; the cause was not found.

## Use

The tools are those installed on the machine: `signoff` (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, bench with mutants and coverage, flow through placement with its checks, and signoff's early run |
| `make signoff` | every flow stage from the committed files, then `signoff run signoff/cowlitz_pna.toml` beside the own checks |
| `make signoff SIGNOFF_FLAGS=--release` | the same with signoff's release bars (nothing may be open) |
| `make bench`, `make mutants` | signoff's bench checks, and with coverage and mutants |
| `make synth` ... `make route`, `make eco`, `make finish`, `make views` | the flow stages; each runs again only when the content of its inputs changed |
| `make latency-report`, `make check-final` | clock latency report; floorplan, utilization and scan checks on the final database |
| `make scan-sim`, `make four-state`, `make switch-sim` | gate-level scan flush, four-state run after reset, switch-over on RTL and netlist with SDF |
| `make handoff`, `make handoff-check` | every hand-off view of the final database in build/handoff, and their read-back |
| `make shift-table-paths` | paths from the table SRAM outputs in scan_shift |
| `make integration-figures` | the run's figures for each table of the Cowlitz-PNA integration notes, from a finished `make signoff` (FIGURES_SIGNOFF, FIGURES_HANDOFF, FIGURES_OWN_CHECKS), into build/integration_figures.txt |
| `make proofs`, `make proof-variants` | the equivalence proofs of the surviving mutants (SymbiYosys), and the variants each must reject |
| `make timing STAGE=... MODE=...` | setup slack of a stage's database |

`build/` holds every result and may be a link to a folder elsewhere. A flow
setting given on make's command line counts as an input of the stages that
read it.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, figures |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the gate-level benches |
| model/ | reference model and the generator of tests/cases |
| tests/cases/ | vectors written by the model, and the bad inputs of the own checks |
| constraints/ | SDC by mode, clock and interface |
| flow/ | flow configuration, floorplan scripts, hooks and the routed repair |
| scripts/ | checks and reports of the project's own |
| signoff/ | sign-off configuration, the specification's limits and the crossing list |
| runs/ | run table and records |
