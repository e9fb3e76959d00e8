# Cowlitz-PNA

Cowlitz-PNA is the pulsed-carrier phase noise analyzer block of a signal source
analyzer chip, in IHP SG13G2 at 115 MHz. Two channels of complex baseband
samples are gated to the on-pulse part, converted to phase by CORDICs, stripped
of the carrier offset and averaged to one phase per pulse. Records of 1,024
pulses go through a 1,024-point FFT and are accumulated as a cross spectrum and
two autospectra over 512 bins, which firmware reads over AXI4-Stream. The block
is one flat level, `cowlitz_pna`, with eight SRAMs and three timing modes
(`func_a`, `func_b`, `scan_shift`).

![Placed design](doc/figures/placed.png)

The placed design (die 2,520 x 1,690 um): macros in the north and south rows
and the FFT-bank island at mid-height, registers coloured by unit, the clock
mux in green beside the west clock pins. Drawn by `scripts/draw_layout.py` from
the database of `make place`.

## Targets and results

Figures are from commit `d84f581` (RTL of `01e9626` unless a row says otherwise. Runs are
described in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, strobe to last accumulate write | 14,000 cycles at most | 11,897 cycles (upper bound, see the bench) | `make bench`, workload run |
| Bench runs on RTL | all pass | 12 of 12 pass | `make bench` |
| Mutants, whole draw / control logic | 85% / 70% | 26 of 30 / 16 of 20 | `make mutants` |
| Coverage, lines / branches | 90% / 90% | 97.3% / 93.8% | `make mutants` |
| Setup slack after placement, `func_a`, slow corner | WNS no worse than -0.43 ns (5% of the period) | +0.212 ns after global placement, +0.061 ns after detailed placement, TNS 0 (ideal clocks) | `make place`, `make timing` |
| Logic cells (signoff's `logic_cells`) | planned 32,000, ceiling 64,000 | 61,842 with 12 CORDIC iterations | `make synth` |
| Utilization, cells and macros over the core | 52% | 52.0% planned at floorplan, 47.8% after placement (before tree and hold repair) | `make floorplan`, `make place` |
| Outline | 3:2, wide side horizontal | core 2,500.8 x 1,667.0 um, die 2,520.0 x 1,689.7 um (1.50) | `make floorplan` |
| Scan | 8 balanced chains | 8 chains of 835 or 836 flops, none ending on a synchronizer | `make place` |
| Insertion delay, skew, A-to-B difference | 2.7 ns, 0.6 ns, 150 ps | not built yet (no clock tree) | |
| Routing, DRC, LVS, IR drop, hold | | not built yet | |

## What is closed and what is open

Closed: the specification, interface document and review table; the
bit-accurate model and its cases; the RTL of every unit; the top-level bench
with mutants and coverage; the constraints of the three modes; the flow
through placement on the designed floorplan.

Open:

- The flow stops after placement. Clock tree, routing, GDS and the whole
  sign-off run are the next work, and the design is not signed off.
- The planned size of 32,000 cells could not be reached: the first synthesis
  gave 60,503 cells at 14 CORDIC iterations, and 12 iterations, the nearest
  allowed setting, gives 61,842 after the pipelining that placement called for. The specification records the corrected size.
- Four mutants survive (see runs/mutants.rst); three are argued equivalent,
  and one (how soon `core_clk` restarts when a stopped `smp_a` returns) is a
  behaviour the documents do not state.
- The throughput figure is an upper bound measured at the ports, because the
  bench may not look inside the design.
- No gate-level simulation, switch-over simulation, scan shift simulation or
  latency report has been run yet.

## Use

The tools are those installed on the machine: `signoff` (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, bench with mutants and coverage, flow through placement with its checks, and signoff's early run |
| `make bench` | signoff's lock, design and bench checks |
| `make mutants` | the same with coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow stages; each runs again only when the content of its inputs changed |
| `make ci-flow` | placement, then the checks of constraints, macros, supplies and the floorplan |
| `make timing STAGE=3_place MODE=func_a` | setup slack of a stage's database |
| `make cases` | regenerates tests/cases from the model |

`build/` holds every result and may be a link to a folder elsewhere. On a clean
checkout with an empty HOME, `.ci/run` (which calls `make ci`) took 14.5
minutes on 15 cores at commit `d84f581`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and the generator of tests/cases |
| tests/cases/ | vectors written by the model |
| constraints/ | SDC by mode, clock and interface |
| flow/ | flow configuration, floorplan scripts and hooks |
| scripts/ | checks and reports of the project's own |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table and records |
