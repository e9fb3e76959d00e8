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

The routed design at commit `d4e2590` (die 2,480.2 x 1,663.2 um): macros in
the north and south rows and the FFT-bank island at mid-height, the clock
trunk in black from the mux at the west clock pins east through the
butterfly channel, the rest of the clock tree in grey, the 85 spare clusters
as red squares, the decap in pale green and the halos in yellow. Drawn by
`scripts/draw_layout.py` from the final database of run dev-16 (`6_final.odb`
`14825413...`), the layout with diodes at the SRAMs and at the input ports'
loads.

## Status

Cowlitz-PNA 1.0 and 1.1 are signed off. After release 1.1 the averager's
request order was mended (commit `5e40cd6`, see RTL), and the layout was
given antenna diodes where the block's own antenna check cannot see the
metal: beside every SRAM input pin and every cell input that an SRAM output
drives (specification, Antennas at the SRAMs), and beside every cell input
on an input port's net that lies more than 50 um from a diode on that net
(specification, Antennas at the block's edge). The GDS of commit `05dc54c`,
checked with the SRAMs' own metal and gates and with a diffusion counted on
a metal only where the metal up to that one joins it, held two gates inside
`u_fft_bank1.u_macro` beside its pin `A_ADDR[4]` at a cumulative ratio of
244.4 on Metal4 against the technology LEF's 200 (run antenna-1,
runs/release.rst); with the SRAM diodes, the GDS of run dev-15 held two
gates of `hold21223`, the hold delay cell on input `apb_addr[6]`, 102 um
from the port's diode, at 202.3 on Metal2. Neither signoff's `antenna`
check, which reads the SRAMs' LEF abstracts, nor the kit's antenna deck as
installed, which counts a net as protected on every metal once any
diffusion joins it, shows such a fault. `make antenna-gds` runs that check
on the GDS and is one of the own checks.

The head carries the layout with both kinds of diode, run dev-16
(runs/release.rst): the flow of commit `4194fd3`, final database
`6_final.odb` `14825413...`, record `runs/signoff.csv` written from it at
`d4e2590`. `make signoff SIGNOFF_FLAGS=--release` on it at `d4e2590`
(07:38 to 09:02) ended with

    SIGNOFF PASS cowlitz_pna: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OWN CHECKS PASS: 8 run, 0 failing

and the GDS antenna check among the own checks with

    PASS antenna_gds: 0 markers of 31 antenna rules on 6_final.gds, 57 min

It is a development run, not a release: its stages up to detailed routing
come from earlier runs of the same inputs (a clean checkout's `make cts`,
then dev-14's routing), no release run was made from an empty build
folder, and the kit's full DRC with its extra decks was not run on its GDS.
The dev-16 column of the targets table gives its figures; dev-13's (the
layout of `05dc54c`) and dev-15's are in runs/release.rst.

Release 1.1 is commit `af59907`,
which carries the seven RTL repairs (see RTL) and the layout of 1.1. Its
release run, release-9 (runs/release.rst), was a clean clone of `af59907`
with an empty build folder and an empty home folder, `make signoff
SIGNOFF_FLAGS=--release` and then `make handoff`. It ended with

    SIGNOFF PASS cowlitz_pna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OWN CHECKS PASS: 7 run, 0 failing

and built the final database `6_final.odb` `432ae65a...`, the one that
dev-11 built and from which the record `runs/signoff.csv` was written.

- release-8 built the same final database in another clean clone, from the
  flow of commit `fe13d58` (the same flow inputs), and passed the same
  sign-off at `af59907`. Every figure of the two sign-off reports is equal
  but the bench's run time, so the figures below, read from release-8, are
  release-9's too.
- The input-diode step puts each diode on a free site within 40 um of its
  pin and holds it there through detailed placement: the farthest diode is
  39.9 um from its pin, against 50 um at most. dev-10's diode of
  `sample_data[26]` at 50.3 um was its one failing own check.
- drc-16, the kit's full DRC with its extra decks on dev-11's GDS (the same
  layout as release-8's and release-9's by KLayout's `strmcmp`), found 0
  markers from 862 rules in every deck.

Earlier 1.1 candidates: release-6 (`f2ad0ae`) ended SIGNOFF FAIL on `clocks`
(three scan lockup latches left on one wire buffer, fixed in `423e443`) and
`record` (the excepted-endpoint count follows the router's antenna diodes, so
the record must come from the release layout); its switch-over check also
failed, on the spare cells' SDF (fixed in `8d08bf7`). release-7 ended
unfinished with the session that ran it. Both were of the RTL before the
repairs. dev-10 (`3ee4687`, the repaired RTL) passed signoff but failed
one own check (the input diode above).

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `457862c` | release-2 (runs/release.rst) | SIGNOFF PASS with the release bars, 7 of 7 own checks |
| 1.1 | `af59907` | release-9 (runs/release.rst); full DRC drc-16 on the same layout | SIGNOFF PASS with the release bars, 7 of 7 own checks; drc-16 0 markers from 862 rules |

Run release-2, `make signoff` with signoff's release bars from an empty build
folder in a clean checkout of commit `457862c`, ended with

    SIGNOFF PASS cowlitz_pna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OWN CHECKS PASS: 7 run, 0 failing

and its `record` check found every figure within 2% of the record of the
time (16 of 16 items). Only SIGNOFF PASS of the installed `signoff` command
counts as signed off; `signoff` is a tool that the project needs (see Use).
The table of targets below gives release-2's figures at commit `457862c`
beside release-8's at commit `af59907`, which release-9 repeated.

## Release 1.0

Release 1.0 is commit `457862c`. Its release run is release-2
(runs/release.rst): a clean clone checked out at that commit, an empty build
folder and an empty home folder, `make signoff SIGNOFF_FLAGS=--release`
(signoff's release bars, under which nothing may be open) and then `make
handoff`. `git checkout 457862c && make signoff` still builds release 1.0.

## Release 1.1

Release 1.1 keeps 1.0's outline, carries the RTL repairs described under RTL
(with the constraints of the one new reset path they add), and adds to the
layout what the base layers need before a metal-only ECO
(runs/layout_1_1.rst):

- 85 clusters of spare cells (13 cells and 5 ties each, `spare_*`) on a
  12 x 9 grid, created after global placement with tied inputs and open
  outputs, the spare flops clocked by the tree and left out of scan
  (specification, Spare cells);
- an antenna diode `input_diode_PORT` within 50 um of every input pin, put
  on a free site ahead of global routing and held there, and the gate and
  diffusion area behind every signal pin in the LEF abstract
  (specification, Antennas at the block's edge);
- 1.65 nF of decap, placed ahead of detailed routing where the IR analysis
  finds the most drop, with three sites kept clear beside every cell
  (specification, Decoupling);
- a round in the routed repair on the routed wires extracted at sign-off's
  two corners: setup in `func_a` repaired up to 0.22 ns, then hold with a
  margin of 0.15 ns (0.13 ns up to commit `f2ad0ae`, which left an input
  port's path at +0.0994 ns at sign-off);
- nets whose extraction the routed repair finds split, though their wires
  connect, written again with the same shapes in another order;
- a register far from its driver on a clock net gets a buffer of its own on
  repeater nets of the tree as well as on the tree's own nets;
- timing models for every mode at every corner, and `make handoff` reusing
  the views that `make signoff` built.

`make check-final` counts the spares per grid cell, the input diodes and the
decap against the plan, and is seen to fail on a database with a cluster,
a tie, a diode or a third of the decaps removed (tests/cases/check_final).
In release-8 it found 85 of 85 clusters, 1,105 spare cells and 425 ties
(23,134 um2, 2.01% of the cell area, reach 149.9 um), 129 of 129 input
diodes, the farthest 39.9 um from its pin (at most 50), and 1,650.0 pF of
decap (dev-10: one diode 50.3 um from its pin, a fail).

Release 1.1 is commit `af59907`, and its release run is release-9
(runs/release.rst): a clean clone checked out at that commit, an empty build
folder and an empty home folder, `make signoff SIGNOFF_FLAGS=--release` and
then `make handoff`. The 1.0 and 1.1 figures side by side, with the cause of
each change, are in runs/layout_1_1.rst (1.0 against 1.1). The kit's full
DRC on the layout found 0 markers (drc-16).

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
| Latency report (a copy of dev-16's is doc/clock_latency.txt) | `clock_latency.txt` |

## RTL

The RTL was frozen at commit `6c3d469`. Each change since had a failing test
as its reason:

- `8bfe95e`: a taken table access runs to its end through `presetn`
  (specification, Resets; design review, L1).
- `d7a3f6c` and `018b51e`, for release 1.1: seven faults found by simulation
  at the ports, each on an input that the documents allow. Clears, readouts
  and accumulate steps now run in the order of their requests (a CLEAR after
  a waiting READOUT had run first and lost the record; a record completing
  while a CLEAR waited had been accumulated and then cleared); a record keeps
  the SCALE of its collection across a restart; a CLEAR or READOUT taken just
  before `presetn` is carried out; a switch waits until the target's
  clock-alive monitor has seen its source, so `presetn` in mode B with
  `smp_a` stopped no longer moves `core_clk` to it; `rst_n` and `presetn`
  together hold both enable synchronizers clear, so no stale acknowledge
  survives power-up; and the twiddle for k >= 256 takes -s(m) = +32768 for
  s(m) = -32768. Each fault has a directed section in the bench that failed
  before the repair and passes after it (runs/bench.rst, RTL repairs of
  release 1.1).
- `5e40cd6`, after release 1.1: a CLEAR written while a clear waits, with a
  READOUT written between the two, is no longer merged into that clear. It
  had run ahead of the READOUT, which then moved behind the next record and
  held a record that completed after the CLEAR written behind it. The two
  bench sections on that order, before and after the record in the engine,
  failed on the RTL of 1.1 and pass now (runs/bench.rst).

The outline is fixed from the routed cell area of run route-1 (1.094 mm2) at
52% utilization: core 2,460.96 x 1,640.52 um, die 2,480.16 x 1,663.20 um,
3:2 (1.50). The specification's limits hold the die area as a goal.

## Targets and results

Runs are described in [runs/](runs/README.rst). release-2 is `make signoff
SIGNOFF_FLAGS=--release` and then `make handoff` in a clean checkout of
`457862c` with an empty build folder and an empty home folder (runs/release.rst).
release-8 is the 1.1 layout of the repaired RTL: the flow of commit `fe13d58`
from an empty build folder and an empty home folder, then `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` in its clone at `af59907` with
the stages reused (runs/release.rst, release-8). Every figure of its column
is read from that run at commit `af59907`; release-9, the release run of
1.1, gave the same figures on the same final database. dev-16 is the head's
layout, with the diodes at the SRAMs and at the input ports' loads
(runs/release.rst, antenna-1, dev-14 and dev-15, and dev-16), and its column
is read from `make signoff SIGNOFF_FLAGS=--release` at `d4e2590`.

| Target | Specification | release-2 (1.0) | release-8 (1.1 layout) | dev-16 (head, not a release) |
|---|---|---|---|---|
| Throughput, strobe to last accumulate write | 14,000 cycles at most | 11,897 cycles (upper bound, see the bench) | 11,897 cycles | 11,897 cycles |
| Bench runs on RTL | all pass | 12 of 12 (signoff bench 18 of 18 items) | signoff bench 18 of 18 items, with the sections of the RTL repairs | signoff bench 18 of 18 items |
| Mutants, whole draw / control logic | 85% / 70% | 93.3% (28 of 30; survivors 1 and 14 have kept proofs) / 85% (17 of 20; survivors 90, 97 and 99 have kept proofs) | 93.3% (28 of 30) / 85% (17 of 20), the same survivors and kept proofs | 93.3% (28 of 30) / 85% (17 of 20), the same survivors and kept proofs |
| Coverage, lines / branches | 90% / 90% | 97.3% (1,534 of 1,576) / 93.5% (591 of 632) | 97.4% (1,580 of 1,622) / 93.6% (619 of 661) | 97.4% / 93.7% (signoff's coverage check) |
| Logic cells (signoff's `logic_cells`) | planned 32,000, ceiling 64,000 | 61,864 | 62,074 | 61,622 |
| Setup slack, slow corner | met | +0.174 ns in `func_a` (`u_fft_bank1` read path) | +0.219 ns in `func_a` (`u_record_a` read path); +1.484 ns in `func_b` | +0.290 ns in `func_a` (`u_fft_engine.acc_bank[2]` to `u_averager.sum_plus[23]`); +1.555 ns in `func_b` |
| Hold slack | met at every corner; 1.1 aims at +0.10 ns | +0.059 ns in `func_a` at the fast corner (twiddle SRAM data input); +0.072 ns in `scan_shift` (`u_record_b` data input) | +0.129 ns in `scan_shift` at the fast corner (input `sample_data[35]` to `u_pulse_gate_b`); +0.143 ns in `func_a` and `func_b` at the fast corner (`u_auto_spectrum` read register to `u_averager`) | +0.124 ns in every mode at the fast corner (`u_apb_regs.cfg_nco_freq[30]` to `cfg_nco_freq[25]`, scan data input) |
| Utilization, cells and macros over the core | 52% | 52.3% (1.115 mm2 of cells, 0.997 mm2 of macros) | 53.2% (1.152 mm2 of cells, 0.997 mm2 of macros) | 53.4% (1.158 mm2 of cells, 0.997 mm2 of macros) |
| Die area | 4,123,000 to 4,127,000 um2 | 4,125,002 um2 | 4,125,002 um2 | 4,125,002 um2 |
| Insertion delay, slow corner, min / max | 2.7 ns at most | `func_a` 2.029 / 2.599 ns, `func_b` 2.027 / 2.598 ns, `scan_shift` (from `scan_clk`) 1.986 / 2.556 ns | `func_a` 1.968 / 2.552 ns, `func_b` 1.981 / 2.565 ns, `scan_shift` 2.057 / 2.642 ns | `func_a` 1.980 / 2.558 ns, `func_b` 1.987 / 2.565 ns, `scan_shift` 2.066 / 2.643 ns |
| Insertion delay, fast corner, min / max | reported | `func_a` 0.899 / 1.187 ns, `func_b` 0.900 / 1.188 ns, `scan_shift` 0.874 / 1.162 ns | `func_a` 0.868 / 1.170 ns, `func_b` 0.873 / 1.174 ns, `scan_shift` 0.895 / 1.197 ns | `func_a` 0.870 / 1.169 ns, `func_b` 0.873 / 1.172 ns, `scan_shift` 0.899 / 1.198 ns |
| Skew within `core_clk`, slow | 0.6 ns at most | 0.571 ns | 0.584 ns | 0.578 ns |
| Modes A and B at one sink | within 150 ps | 1 ps | 13 ps | 7 ps |
| SRAM clock lead on the flops' mean | 0.3 ns at most | 0.071 to 0.194 ns | 0.094 to 0.181 ns | 0.089 to 0.228 ns |
| Static IR drop, VDD | 3% at most | 1.38 mV, 0.115% | 1.50 mV, 0.125% | 1.55 mV, 0.129% |
| Static IR drop, VSS | 3% at most | 1.50 mV, 0.125% | 1.60 mV, 0.134% | 1.48 mV, 0.123% |
| Power on the workload (typical corner, `func_a`) | reported | 60.99 mW (clock 27.31 mW, SRAMs 7.45 mW) | 63.82 mW (clock 29.19 mW, SRAMs 7.45 mW) | 63.25 mW (clock 28.67 mW, SRAMs 7.45 mW) |
| Spare cells, input diodes, decap (1.1) | specification, Spare cells, Antennas, Decoupling | none | 85 of 85 clusters, 1,105 spares and 425 ties (2.01%), reach 149.9 um; 129 of 129 diodes, the farthest 39.9 um from its pin (at most 50); 1,650.0 pF | 85 of 85 clusters, 1,105 spares and 425 ties (2.00%), reach 150.5 um; 129 of 129 diodes, the farthest 39.9 um from its pin; 2,006 SRAM input pins and 348 loads of SRAM outputs with a diode within 50 um (the farthest 49.1 and 29.1 um); 139 of 139 cell inputs on input ports' nets with a diode within 50 um (the farthest 49.8 um); 1,650.0 pF |
| Scan | 8 balanced chains, flushed | 8 chains of 841 or 842 flops, 0 mismatches | 8 chains of 842 or 843 flops, 0 mismatches | 8 chains of 843 flops, 0 mismatches |
| No control output unknown after reset | none | 0 X or Z in 14,464 samples | 0 X or Z in 14,464 samples | 0 X or Z in 14,464 samples |
| `core_clk` phases through switch-overs (R5) | 4.3 ns at least | RTL 4.347 / 4.348 ns; netlist with SDF 4.333 / 4.362 ns slow, 4.342 / 4.353 ns fast | RTL 4.347 / 4.348 ns; netlist with SDF 4.336 / 4.359 ns slow, 4.346 / 4.349 ns fast | RTL 4.347 / 4.348 ns; netlist with SDF 4.331 / 4.364 ns slow, 4.341 / 4.354 ns fast |
| signoff checks | all pass | 29 passed, 5 not applicable (lock, frozen, rebuilt, levels, faults): SIGNOFF PASS with the release bars | the same: SIGNOFF PASS with the release bars | 30 passed, 4 not applicable (frozen, rebuilt, levels, faults): SIGNOFF PASS with the release bars |
| DRC | clean | 0 markers from 590 rules of the kit's deck; the kit's extra rules not run (signoff leaves them out of a release over 10,000 cells); density not checked | 0 markers from 590 rules at sign-off; the full DRC with the extra decks, drc-16 on dev-11's GDS (the same layout): 0 markers from 862 rules; density not checked | 0 markers from 590 rules at sign-off; the full DRC with the extra decks not run on this layout; density not checked |
| Antenna ratios on the GDS with the SRAMs' metal and gates, a diffusion counted from the metal that joins it (`make antenna-gds`) | the technology LEF's limits | not run | not run | 0 markers of 31 rules (dev-15, without the diodes at the input ports' loads: 12 markers, `hold21223` on `apb_addr[6]` at 202.3 on Metal2; the layout of `05dc54c`: 244.4 at `u_fft_bank1.u_macro/A_ADDR[4]`) |
| Own checks | all pass | 7 of 7 pass (latency, final database, scan flush, four-state, switch-over, shift-mode table paths, hand-off read-back) | 7 of 7 pass; the nine timing models within +2.3 ps of setup and +8.6 ps of output hold of the block's STA | 8 of 8 pass (GDS antenna check, latency, final database with the SRAM and port-load diodes, scan flush, four-state, switch-over, shift-mode table paths, hand-off read-back with the timing models) |
| Record, against runs/signoff.csv | within 2% | 16 of 16 items within 2% of dev-5's figures | 16 of 16 items (the record was written from dev-11, the same final database) | 16 of 16 items (the record was written from dev-16 itself) |
| Reproducible at any checkout path | identical results | same netlist, placed database and final database at four paths on two machines (runs/reproducibility.rst, repro-1 to repro-3); one global-route database differed in 1,023 bytes | release-8 and release-9 built dev-11's final database from empty build folders at two more paths, every stage's database equal | not repeated at another path |

The latency figures are timed on the hand-off's extraction of each corner,
with its capacitance scaled as sign-off scales its own. Before commit
`4a183c2` the latency check read the flow's nominal extraction, which put the
flops' mean arrival 51 ps early at the slow corner and passed a skew of
0.604 ns as 0.588 ns (runs/route.rst, dev-4 and dev-5).

## What is closed and what is open

Closed: the specification, interface document and review table; the
bit-accurate model and its cases; the RTL with its changes after freeze, the
seven repairs of 1.1 and the request-order mend after it among them, each
with a directed bench section that failed before it; the crossing list, whose handshake-reset entry names its
targets (`crossings` 30 of 30 in release-8);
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
`make handoff`; the routed repair's hold round (+0.129 ns at sign-off in
release-8, the worst of every mode and corner); the input diodes within
50 um of their pins (the farthest at 39.9 um in release-8); the layout of the
repaired RTL with SIGNOFF PASS under the release bars and 7 of 7 own checks
(release-8, and release-9 for release 1.1), and the kit's full DRC on that
layout (drc-16, 0 markers); the switch-over check on a netlist with spare
cells (arcs into open outputs left out, seen to fail on `bad_arc.sdf`).
After 1.1: the diodes at the SRAMs (a diode beside each of the 2,006 SRAM
input pins and 348 cell inputs that SRAM outputs drive, kept through the
routed repair), their count in `make check-final` (`sram_diodes`, seen to
fail with the diodes of one SRAM pin's net removed), and the GDS antenna
check `make antenna-gds`, an own check, seen to fail on the GDS of
`05dc54c` (antenna-1). The diodes at the input ports' loads (a diode within
50 um of each of the 139 cell inputs on input ports' nets, added by the
routed repair after each step) and their count in `make check-final`
(`port_load_diodes`, seen to fail on dev-15's final database and with the
diodes of `apb_addr[6]`'s net removed); with both kinds, the GDS antenna
check passes with 0 markers on dev-16, where dev-15 failed it.

Open:

- The routed repair's setup round only resizes: its buffering moves stopped
  on a net whose tree the resizer could not build from the global routes
  (RSZ-0074, dev-10), and its pin swaps were timed without the swapped nets'
  extracted wires (dev-12: the round read +0.258 ns, sign-off +0.103 ns).
  Sizing alone gave +0.291 ns at sign-off in dev-13, equal to the round's
  own reading, and +0.219 ns in release-8; a path that needs a buffer is
  left to the round's target of 0.22 ns without one. In dev-15 the round
  reached +0.166 ns only; in dev-16 it read +0.283 ns, and sign-off +0.290 ns.
- The routed repair's hold round buffers an SRAM output that its routed
  wires take over the capacitance limit, beside the pin; in dev-15 such a
  buffer at `u_fft_bank1.u_macro/A_DOUT[47]` (65.8 fF against 64) took setup
  down to +0.080 ns, where the repair's own check after routing, on the
  nominal extraction, read +0.176 ns. dev-16 needed no such buffer.
- The head's layout, dev-16, is not a release: no run built it from an
  empty build folder in one go (its stages up to detailed routing are those
  of earlier runs with the same inputs), and the kit's full DRC with its
  extra decks was not run on its GDS. The integration notes and their tables
  give release 1.1's figures (release-8), not dev-16's, and their antenna
  paragraph describes diodes that release 1.1 lacks.
- The SRAM and port-load diodes: the farthest SRAM-input diode in dev-15
  and dev-16 is 49.1 um from its pin against the reach of 50
  (`u_fft_bank1.u_macro/A_ADDR[8]`), and the farthest port-load diode in
  dev-16 49.8 um (`hold20733/A` on `sample_data[12]`), diodes that the
  routed repair added and legalization placed; the placement step moved
  cells by up to 35.5 um where no free site lay within 40 um of a pin. The
  port-load diodes are added only by the routed repair, so global and
  detailed routing run without them. Release 1.1's layout has neither kind,
  and its GDS was not put through the GDS antenna check.
- The GDS antenna check counts a metal as adding nothing once the net up to
  it holds more than 0.16 um2 of diffusion, and holds every gate to the
  ratio for a gate without a diode; it takes about an hour (57 and
  60 minutes on dev-16 at 6 threads), and runs beside the other own checks.
  Only its result on the whole GDS was read; no net was checked apart.
- The routed repair judges capacitance only in its hold round, on the slow
  corner's scaled extraction, and repairs it by drive strength alone, or by a
  buffer at an SRAM output; a net that no drive of its cell covers stops the
  stage.
- A readout that waits behind a clear, with a CLEAR written after it, can
  start up to 512 cycles into the next record's transform and is followed by
  that clear before the record is accumulated, so its DMA has less than the
  transform's time; no test runs that order at a slow DMA.
- The bench's section on that order after the record in the engine places
  the first clear from two STATUS reads and the length of a clear, since
  STATUS.CLEARING also shows a waiting clear; its timing rests on a fixed
  release of the sink and the latency of the generated case.
- The interface does not say that the fields of one status snapshot are
  taken together and that a later read never returns an older snapshot,
  which the bench's snapshot-order section relies on.
- Hold: 1.1 aims at +0.10 ns everywhere. The hold round at a margin of
  0.13 ns left +0.0994 ns in release-6, on the port path `apb_addr[11]` to
  `u_apb_regs.access_gain`, since the repair's two-corner session can time an
  input's budget from another register than sign-off's one-corner sessions;
  at 0.15 ns dev-9 read +0.102 ns, dev-10 +0.139 ns, release-8 +0.129 ns
  (`scan_shift`, the input `sample_data[35]`; the round itself read
  +0.150 ns), dev-13 +0.119 ns and dev-16 +0.124 ns (scan data inputs in
  `u_apb_regs`).
  The margin covers the difference; the difference itself stays
  (runs/release.rst, Hold: the second attempt). Release 1.0 is +0.059 ns in
  `func_a` and +0.072 ns in `scan_shift`.
- Setup of release 1.0 is +0.174 ns: the SRAM taps that are delayed to hold
  skew within 0.6 ns cost the `u_fft_bank1` read path. In 1.1 the routed
  repair's setup round repairs `func_a` up to 0.22 ns on the routed wires;
  dev-9 read +0.224 ns at sign-off, dev-10 +0.176 ns, release-8 +0.219 ns,
  dev-13 +0.291 ns, dev-16 +0.290 ns.
- Margins that passed with little room in release-8 and release-9: skew
  within `core_clk` 0.584 ns against 0.6; the APB input setup slack in
  `func_a` 1.881 ns (4.226 ns in dev-9), on an address-decode path to
  `u_apb_regs.gate[0]` built of weak cells (a `sg13g2_inv_1` driving
  0.171 pF); `m_axis_tready` 0.480 ns. None was traced further. In dev-13
  the skew is 0.549 ns; its port slacks were not read out. In dev-16 the
  skew is 0.578 ns, the APB input setup slack 2.236 ns (`apb_addr[6]`) and
  `m_axis_tready` 0.609 ns (`make integration-figures` on its sign-off run).
- The 12 x 9 spare grid passes its reach with little room: 150.4 um against
  160 in release-6 and dev-9, 149.9 um in dev-10 and release-8, 150.5 um in
  dev-13.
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
- A metastable split between the core's table busy flag, or the CLEAR and
  READOUT pulses, and a `presetn` asserted within a flop's setup window of
  the take edge is left: the access or command then runs or not, with
  complete fields either way.
- The restart edge of `core_clk` is checked only when `smp_a` returns after
  `presetn`; a return of `smp_b` while selected is not checked
  (runs/bench.rst).
- The gate-level switch-over simulation runs the SRAMs at zero delay (Icarus
  cannot read their bus arcs) and does no timing checks; wire delays on pins
  without cell arcs are dropped, and so are the arcs into open outputs (the
  1,105 spare cells and the tree's 675 dummy loads), which Icarus cannot
  match where two inputs share a tie net. The scan flush and four-state runs are
  zero-delay with 0.1 ns on flop outputs.
- Not checked at block level: layer density (the GDS has no metal or active
  fill), dynamic IR drop and electromigration, scan capture and fault
  coverage, and a memory test (doc/integration.rst, Not checked, estimates
  and open items).
- The global-route database of one of release 1.0's two release runs
  differed from the other's in 1,023 bytes, though every later result was
  equal (runs/reproducibility.rst, repro-3). dev-6 and release-3, and dev-8
  and release-6, dev-11 and release-8, built equal global-route databases;
  the cause was not found.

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
| `make antenna-gds` | antenna ratios on the GDS with the SRAMs' metal and gates, a diffusion counted only from the metal that joins it (about an hour) |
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
