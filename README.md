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
of run dev-3.

## Status

The design is not signed off: no `make signoff` from an empty build has given
SIGNOFF PASS yet. Only SIGNOFF PASS of the installed `signoff` command counts
as signed off. The last development runs (dev-1 to dev-3, runs/route.rst)
passed every signoff check that they ran and every own check, on the RTL with
its one change after freeze, with the flow inputs of commit `a9bc966`. dev-1,
a full `make signoff` in a clean clone, failed only `record`, as
`runs/signoff.csv` then held the frozen RTL's figures; its DRC passed. DRC of
the final database (dev-3), whose repair differs from dev-1's only in its hold
margin, has not finished, and the clean run that would give the verdict has
not been made.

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

Runs are described in [runs/](runs/README.rst). dev-3 is the final flow: the
stages of `make signoff` up to the views run in a clean clone (dev-1, with the
flow inputs of `4b724d8`), then the routed repair, finishing, views and
hand-off run again with the repair of `a9bc966`. Its figures come from
`signoff run --only` (every check but drc, coverage, mutants, equiv and rtl)
and the own checks on that database; equiv and rtl come from dev-1 on the
same RTL and synthesis, and mutants and coverage from mutants-6 at
`b747cad`. signoff-2 is the last full run on the frozen RTL
(`87bea04`).

| Target | Specification | dev-3 (fixed RTL) | signoff-2 (frozen RTL) |
|---|---|---|---|
| Throughput, strobe to last accumulate write | 14,000 cycles at most | 11,897 cycles (upper bound, see the bench) | 11,897 |
| Bench runs on RTL | all pass | 12 of 12 (signoff bench 18 of 18 items) | 12 of 12 |
| Mutants, whole draw / control logic | 85% / 70% | 90.0% / 85.0% (mutants-6) | 86.7% / 85.0% |
| Coverage, lines / branches | 90% / 90% | 97.3% / 93.5% (mutants-6) | 97.2% / 93.2% |
| Logic cells (signoff's `logic_cells`) | planned 32,000, ceiling 64,000 | 61,864 | 61,816 |
| Setup slack, slow corner | met | +0.173 ns func_a (`u_fft_bank1` read path) | +0.231 ns |
| Hold slack | met at every corner | +0.059 ns (func_a fast, twiddle SRAM data input); +0.081 ns in scan_shift | +0.081 ns |
| Utilization, cells and macros over the core | 52% | 52.3% (1.115 mm2 of cells, 0.997 mm2 of macros) | 52.1% |
| Die area | 4,123,000 to 4,127,000 um2 | 4,125,002 um2 | same |
| Insertion delay, slow corner, min / max | 2.7 ns at most | see the latency report: max 2.537 ns in func_a and func_b | 2.418 / 2.413 ns max |
| Skew within `core_clk` | 0.6 ns at most | 0.588 ns | 0.467 ns |
| Modes A and B | within 150 ps | 0 ps | 6 ps |
| SRAM clock lead on the flops' mean | 0.3 ns at most | 0.085 to 0.244 ns | 0.100 to 0.237 ns |
| Static IR drop, each rail | 3% at most | 1.50 mV, 0.125% (worst rail) | 0.109% |
| Power on the workload | reported | 60.97 mW | 59.47 mW |
| Scan | 8 balanced chains, flushed | 8 chains of 841 or 842 flops, 0 mismatches | 835 or 836 |
| No control output unknown after reset | none | 0 X or Z in 14,464 samples | same |
| `core_clk` phases through switch-overs (R5) | 4.3 ns at least | RTL 4.347 / 4.348 ns; netlist with SDF 4.331 / 4.364 ns slow, 4.343 / 4.352 ns fast | 4.326 / 4.369, 4.339 / 4.356 |
| Crossings, equivalence, RTL match, structure, gatesim | pass | pass (equivalence and RTL match in dev-1) | pass |
| Routing, electrical, clocks, antenna, grid, power, IR, macros, sdc, LVS | pass | pass | pass |
| DRC | clean | dev-1 pass (signoff notes that density was not checked); dev-3 not finished | pass |
| Reproducible at any checkout path | identical results | identical netlists and placed databases at two paths (repro-1) | not so |

## What is closed and what is open

Closed: the specification, interface document and review table; the
bit-accurate model and its cases; the RTL with its one change after freeze;
the top-level bench with mutants and coverage, including resets during table
accesses; the constraints of the three modes; the flow from synthesis through
scan, clock tree, routing, routed repair, fill and GDS as make stages, with
the same netlist and placed database at any checkout path (repro-1); the
hand-off views (`make handoff`) and their read-back (`make handoff-check`);
the project's own checks (latency report, final-database checks, scan flush,
four-state run, switch-over simulation, shift-mode table paths, hand-off
read-back), each seen to fail on the bad inputs in tests/cases.

Open:

- The design is not signed off. The next step is `make signoff` from an empty
  build at the current commit; `runs/signoff.csv` holds dev-3's figures,
  which that run must repeat within 2%.
- signoff gave no DRC verdict for dev-3: its run was stopped with two extra
  rule decks unfinished (runs/route.rst).
- Setup and hold margins are below signoff-2's: +0.173 ns of setup (+0.231
  before) and +0.059 ns of hold (+0.081 before). The worst hold is the new
  path from the core's copy of the table data to the twiddle SRAM, which the
  repair misjudges because the tap's new delay buffer has no parasitics when
  hold is repaired (runs/route.rst, dev-3). A hold round on the routed
  extraction is the planned fix. Raising the SRAM tap threshold to recover
  setup broke skew (dev-2).
- The timing models of the hand-off carry no on-chip variation in their
  checks and cover func_a only (doc/integration.rst, Hand-off views).
- The routed repair takes the wires off all nets with the trunk's rule and
  routes them whole in every routing pass, since the router's partial reroute
  of such nets left opens. It rests on that behaviour of the router.
- The planned size of 32,000 cells could not be reached; 61,864 cells with 12
  CORDIC iterations, inside the ceiling of 64,000.
- Three survivors of the whole draw (1, 14, 19) are argued equivalent in
  runs/mutants.rst, not proved. The three control survivors (90, 97, 99) are
  proved equivalent by kept proofs (`make proofs`, outside CI), two of them
  under assumptions on queue levels that the bench checks at the specified
  rates by simulation only.
- The full-queue test (`queue_fill`) is a stress test at 28.75 MHz, outside
  the specified pulse rates.
- The throughput figure is an upper bound measured at the ports.
- The crossing list rests partly on entries that signoff takes on their
  reason alone (kill gates, resets into the handshake flops, PERIOD, the
  core's copy of the table fields), and its `qualified` entries passed even
  with a wrong qualifier in a trial, so they rest on the RTL as read, not on
  the tool.
- In scan_shift the table SRAMs' input hold is not timed. STA shows every path
  from their outputs ends at a scan flop's D pin with SCE held at 1, not at a
  sampled pin; STA does not show "no path" (runs/exceptions.rst).
- A metastable split between the core's table busy flag and a `presetn`
  asserted within a flop's setup window of the take edge is left: the access
  then runs or not, with complete fields either way.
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
| `make signoff SIGNOFF_FLAGS=--release` | the same with signoff's release bars (nothing may be open) |
| `make bench`, `make mutants` | signoff's bench checks, and with coverage and mutants |
| `make synth` ... `make route`, `make eco`, `make finish`, `make views` | the flow stages; each runs again only when the content of its inputs changed |
| `make latency-report`, `make check-final` | clock latency report; floorplan, utilization and scan checks on the final database |
| `make scan-sim`, `make four-state`, `make switch-sim` | gate-level scan flush, four-state run after reset, switch-over on RTL and netlist with SDF |
| `make handoff`, `make handoff-check` | every hand-off view of the final database in build/handoff, and their read-back |
| `make shift-table-paths` | paths from the table SRAM outputs in scan_shift |
| `make integration-figures` | the run's figures for each table of the Cowlitz-PNA integration notes, from a finished `make signoff` (FIGURES_SIGNOFF, FIGURES_HANDOFF, FIGURES_OWN_CHECKS), into build/integration_figures.txt |
| `make proofs`, `make proof-variants` | the equivalence proofs of the surviving control mutants (SymbiYosys), and the variants each must reject |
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
