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

The routed design (die 2,480.2 x 1,663.2 um): macros in the north and south
rows and the FFT-bank island at mid-height, the clock trunk in black from the
mux at the west clock pins east through the butterfly channel, the rest of the
clock tree in grey. Drawn by `scripts/draw_layout.py` from the final database
of run signoff-2.

## RTL freeze

The RTL is frozen at commit `6c3d469`. The outline is fixed from the routed
cell area of run route-1 (1.094 mm2) at 52% utilization: core 2,460.96 x
1,640.52 um, die 2,480.16 x 1,663.20 um, 3:2 (1.50). A later RTL change needs
a reason from a report, a review finding or a failing test.

## Targets and results

Runs are described in [runs/](runs/README.rst). signoff-2 is `make signoff` in
a clean clone at commit `87bea04`, whose routed repair was rewritten after
signoff-1; its figures are the final database's and come from that run's
signoff and own checks, with the checks that its stale pending rows failed
run again at `5afc04d` (the rows taken out, nothing else changed). signoff-1
is `make signoff` at `2425205`, completed at `6b38065` with no stage run
again.

| Target | Specification | signoff-2 | signoff-1 |
|---|---|---|---|
| Throughput, strobe to last accumulate write | 14,000 cycles at most | 11,897 cycles (upper bound, see the bench) | same RTL |
| Bench runs on RTL | all pass | 12 of 12 (signoff bench 18 of 18 items) | 12 of 12 |
| Mutants, whole draw / control logic | 85% / 70% | 86.7% / 85.0% (mutants-4) | 86.7% / 75.0% (mutants-3) |
| Coverage, lines / branches | 90% / 90% | 97.2% / 93.2% (mutants-4) | 97.2% / 93.2% |
| Logic cells (signoff's `logic_cells`) | planned 32,000, ceiling 64,000 | 61,816 | 61,816 |
| Setup slack, slow corner | met | +0.231 ns func_a (`u_fft_bank0` read path), +1.496 ns func_b | +0.244, +1.509 ns |
| Hold slack | met at every corner | +0.081 ns (scan_shift, fast) | -0.0008 ns at the fast corner, 1 endpoint (miss) |
| Utilization, cells and macros over the core | 52% | 52.1% (1.107 mm2 of cells, 0.997 mm2 of macros) | 52.1% |
| Insertion delay from `smp_a` / `smp_b`, slow corner | 2.7 ns at most | 2.418 / 2.413 ns | 2.594 / 2.588 ns |
| Skew within `core_clk` | 0.6 ns at most | 0.467 ns | 0.725 ns (miss) |
| Modes A and B | within 150 ps | 6 ps | 6 ps |
| SRAM clock lead on the flops' mean | 0.3 ns at most | 0.100 to 0.237 ns | 0.235 to 0.363 ns (miss) |
| Scan | 8 balanced chains, flushed | 8 chains of 835 or 836 flops, each flushed with 0 mismatches | same |
| No control output unknown after reset | none | 0 X or Z in 14,464 samples | same |
| `core_clk` phases through switch-overs (R5) | 4.3 ns at least | RTL 4.347 / 4.348 ns; netlist with SDF 4.326 / 4.369 ns slow, 4.339 / 4.356 ns fast (high / low) | gate runs not finished |
| Crossings, equivalence, RTL match, structure, gatesim | pass | pass | pass |
| Routing | no opens, no markers | clean | 4 opens, 5 markers (miss) |
| Electrical (slew, capacitance) | within limits | pass | 17 slew and 2 capacitance misses (miss) |
| Clocks (tree, clock-pin slew) | pass | pass | pass |
| Antenna, grid, power, IR drop, macros, sdc | pass | pass | pass |
| LVS | clean | pass | the 4 opens (miss) |
| DRC | clean | pass (signoff notes that density was not checked) | 1 Metal2 spacing, 4 minimum-area markers on the trunk nets (miss) |

## What is closed and what is open

Closed: the specification, interface document and review table; the
bit-accurate model and its cases; the RTL, frozen; the top-level bench with
mutants and coverage; the constraints of the three modes; the flow from
synthesis through scan, clock tree, routing, routed repair, fill and GDS as
make stages; the project's own checks (latency report, final-database checks,
scan flush, four-state run, switch-over simulation), each seen to fail on the
bad inputs in tests/cases. In signoff-2 every signoff check but DRC passes,
and every own check passes.

Open:

- The design is not signed off. signoff-2 ended in SIGNOFF FAIL with every
  check passing but two kinds of item: the pending rows that signoff-1 had
  left for routing, parasitics, slack and electrical, which the run showed
  stale, and `record`, as `runs/signoff.csv` did not exist yet. Both were
  mended after the run: the rows were taken out at `5afc04d`, and
  `runs/signoff.csv` was written by `signoff run --only
  design,bench,size,structure,placement,routing,power,slack,constrained,parasitics,electrical
  --record` on the same database (it is generated; write it again the same
  way after a change that moves its figures). No full `make signoff` has run
  since, so no SIGNOFF PASS is on record. signoff's DRC notes that density was
  not checked.
- The flow's result depends on where the checkout sits. The synthesis netlist
  carries the checkout's path in its source attributes, and the netlists and
  every later database of two clean checkouts at different paths differed
  (runs/route.rst). route-3's figures are therefore not those of a rebuild
  elsewhere, and a rebuild may meet its own routing problems.
- The routed repair takes the wires off all 113 nets with the trunk's rule and
  routes them whole in every routing pass, since the router's partial reroute
  of such nets left opens. It rests on that behaviour of the router.
- The planned size of 32,000 cells could not be reached; 61,816 cells with 12
  CORDIC iterations, inside the ceiling of 64,000.
- Four mutants of the whole draw survive (runs/mutants.rst): three argued
  equivalent, one a behaviour the documents do not state. Of the control
  draw, three survive and are argued equivalent; one of those arguments rests
  on a proof that was run in a scratch build and is not kept here. The
  full-queue test runs above the specified pulse rate and is tuned to the
  RTL's internal latencies.
- The throughput figure is an upper bound measured at the ports.
- The crossing list rests partly on entries that signoff takes on their
  reason alone (kill gates, resets into the handshake flops, PERIOD), and its
  `qualified` entries passed even with a wrong qualifier in a trial, so they
  rest on the RTL as read, not on the tool.
- Found by reasoning and not fixed: `presetn` clears the table access fields
  at once, while the core's pending table request is cleared only by `rst_n`,
  so a `presetn` that meets a table access can disturb that SRAM access, and
  TABLES_VALID stays set.
- In scan_shift the table SRAMs' input hold is not timed. signoff marks that
  false path as needing the project's proof: it rests on the reasoning in
  `constraints/scan_shift.sdc` (with scan_en held no SRAM output reaches a
  register) and on the scan flush, which passes with those inputs toggling.
- The gate-level switch-over simulation runs the SRAMs at zero delay (Icarus
  cannot read their bus arcs) and does no timing checks; wire delays on pins
  without cell arcs are dropped.
- The scan flush and four-state runs are zero-delay with 0.1 ns on flop
  outputs; Icarus could not annotate SDF on the flat names.

## Use

The tools are those installed on the machine: `signoff` (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, bench with mutants and coverage, flow through placement with its checks, and signoff's early run |
| `make signoff` | every flow stage from the committed files, then `signoff run signoff/cowlitz_pna.toml` beside the own checks |
| `make bench`, `make mutants` | signoff's bench checks, and with coverage and mutants |
| `make synth` ... `make route`, `make eco`, `make finish`, `make views` | the flow stages; each runs again only when the content of its inputs changed |
| `make latency-report`, `make check-final` | clock latency report; floorplan, utilization and scan checks on the final database |
| `make scan-sim`, `make four-state`, `make switch-sim` | gate-level scan flush, four-state run after reset, switch-over on RTL and netlist with SDF |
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
