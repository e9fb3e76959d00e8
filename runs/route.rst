Routing and the first sign-off
==============================

route-1: the first full pass
----------------------------

Commit ``bdc1211`` (RTL of ``01e9626``), the placed database of place-3, the
clock tree of cts-5, 8 threads, seed 1117. Global routing left no overflow,
with Metal2 at 37.9% and Metal3 at 34.3% of their adjusted capacity::

    Metal2          289695        109878           37.93%             0 /  0 /  0
    Metal3          506818        173745           34.28%             0 /  0 /  0
    Metal4          713024         79616           11.17%             0 /  0 /  0
    Metal5          865328         71355            8.25%             0 /  0 /  0

``make timing STAGE=5_1_grt`` read -0.025 ns on
``m_axis_tready -> u_readout.next_beat[10]``, the port budget into the
readout.

With the fill cells placed before detailed routing, the router's antenna
repair could not place its diodes and the run stopped after 12:52 minutes::

    [ERROR DPL-0036] Detailed placement failed.

The fill now follows detailed routing. The second detailed routing took 37
minutes, of which about 20 went to five antenna rounds on one net that the
repair could not mend (no diode was placed in any round)::

    Net: u_fft_engine.u_butterfly.select_c_digits\[21\]
      Pin:   u_averager.spectrum_write_bin\[8\]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
      Cumulative area ratio:  213.80
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The rounds are now limited to three.

Sign-off of route-1
-------------------

``signoff run signoff/cowlitz_pna.toml -j 6`` on the routed, filled layout.
What failed, and what was done about it:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - Yosys could not read the netlist
     - A tie cell and its net, and the clock feed buffers and their nets,
       shared names. The nets are now named apart where they are made, and
       the finish stage renames any that still clash.
   * - structure
     - ``apb_addr[0]``, ``apb_addr[1]`` unread
     - Registers are word aligned; listed under ``[[allow]]``.
   * - crossings
     - 3,077 crossings with no entry
     - A crossing list was written (``signoff/cowlitz_pna.crossings.toml``).
       Two were faults: SCALE and CTRL.PP_A_ONLY were read by ``core_clk``
       logic with no synchronized qualifier. Both are now copied at each
       collection start.
   * - antenna
     - the net above, ratio 213.8 against 200
     - Left to the routing of the next run.
   * - electrical
     - ``smp_a`` and ``smp_b`` with 12 loads (limit 8);
       ``u_twiddle.u_macro/A_DOUT[23]`` at 84.4 fF (limit 64)
     - The tree step clones the falling-edge inverter beside each of its
       registers; the port loads are now split over two buffers after the
       tree. Repair keeps 25% capacitance margin.
   * - clocks
     - clock-pin slew 234 ps at typical (limit 150) at four registers;
       ``smp_a`` and ``smp_b`` drive 7 registers with no tree
     - The tree builder had left registers on branch nets far from their
       driver; each now gets a buffer beside it. The port split puts a
       buffer ahead of the raw-clock registers.
   * - slack
     - hold -0.040 ns at ``u_record_a.u_macro/A_DIN[31]`` (func_a, slow);
       in scan_shift, hold -0.624 ns at ``u_twiddle.u_macro/A_DIN[19]`` (34
       endpoints) and removal -0.003 ns at ``u_core_reset_sync.stage1``
     - The flow's hold margin went from 0.05 to 0.12 ns. The table SRAMs'
       input hold against the APB registers is not timed in shift (reason
       in ``constraints/scan_shift.sdc``). The removal miss is left to the
       next run.
   * - parasitics
     - 7 nets without parasitics
     - The same clashing names.

Passed: lock, design, size, bench, coverage, placement, grid, corners,
constrained, sdc, exceptions, routing, lvs, macros.

The switch-over simulation on the views of the clock-tree database found
the high phase of ``core_clk`` at 4.266 ns at the slow corner, against 4.3 ns.
From ``smp_a`` to the test-mux output the rising edge took 0.743 ns and the
falling edge 0.662 ns, 81 ps of distortion against the 40 ps budget: 38 ps in
the ``sg13g2_buf_4`` feed, 19 ps on the pin's wire and 31 ps in the clock
gate. On route-1's extracted layout, STA gave these high phases at the clock
gate's output for candidate feed cells::

    sg13g2_buf_4           4.258 ns
    sg13g2_buf_16          4.271 ns
    sg13g2_dlygate4sd1_1   4.318 ns
    sg13g2_dlygate4sd2_1   4.326 ns

The feed of each sample clock is now ``sg13g2_dlygate4sd1_1``, which adds
about 0.07 ns of insertion delay.

route-3: the frozen RTL from a clean checkout
---------------------------------------------

``make finish views`` on a clean clone of ``6c3d469``, 8 threads, seed 1117,
with the outline fixed from route-1's cell area, the delay-cell clock feeds,
the port split and the branch-sink buffers. Synthesis to GDS took 38 minutes
(route-2, the same flow at ``4247beb``, was stopped in detailed routing when
the crossing list and the switch-over simulation called for the RTL and feed
changes). Global routing left no overflow (Metal5 at 8.6%, 18.9% in all).
Detailed routing ended with 0 markers, and its antenna rounds left none.

signoff on route-3 (all checks but bench, coverage, mutants and equiv, which
ran on RTL in mutants-3 or need the synthesis netlist of this run)::

    PASS  lock design size structure placement antenna parasitics corners grid
          routing power constrained exceptions sdc lvs ir macros gatesim rtl
    FAIL  crossings    SCALE and PP_A_ONLY copies named cfg_scale and cfg_pp_a_only
                       by synthesis, not the RTL's names in the entry
    FAIL  electrical   slew up to 3.74 ns (limit 2.51) on 22 pins in the butterfly
                       channel; u_record_b.u_macro/B_DOUT[11] at 68.95 fF (limit 64);
                       13 scan ports with no buffer
    FAIL  clocks       clock-pin slew 151.5 ps at typical (limit 150) at six
                       u_fft_bank0.rdata registers
    FAIL  slack        hold -0.034 ns in scan_shift at the fast corner,
                       u_apb_regs.snapshot_seen to u_apb_regs.u_snapshot_ack_sync.stage1

Worst slacks (signoff, ns)::

    mode        corner   setup    hold
    func_a      slow     +0.202   +0.214
    func_a      fast     +2.819   +0.016
    func_b      slow     +1.467   +0.214
    func_b      fast     +3.871   +0.016
    scan_shift  slow     +3.059   +0.130
    scan_shift  fast     +3.819   -0.034

The worst setup path is the SRAM read, ``u_fft_bank0.u_macro/A_DOUT[46]`` to
``u_fft_bank0.rdata[46]``, as the specification estimated.

The own checks on route-3's database and views:

- ``make latency-report``: insertion 2.442 ns (func_a) and 2.436 ns (func_b),
  skew 0.579 ns, A-to-B 6 ps, and a miss: ``u_auto_spectrum`` and
  ``u_cross_spectrum`` clocked 0.329 ns ahead of the flops' mean of 2.191 ns.
- ``make check-final``: utilization 52.1%, outline 1.5001:1, floorplan and
  scan checks pass (8 chains of 835 or 836 flops).
- ``make scan-sim``: every chain flushed at its length with 0 mismatches.
- ``make four-state``: no X or Z on any control output after reset.
- ``make switch-sim``: the RTL run passes (4.347 ns high, 4.348 ns low).

The routed repair stage (``flow/eco.tcl``) was written for these misses: one
delay buffer for each SRAM tap more than 0.3 ns ahead, a buffer beside each
register whose clock slew exceeds 0.16 ns at the slow corner, buffers at the
scan ports, ``repair_design`` with 15% margins and hold repair in func_a and
scan_shift, on nominal extraction, then global and detailed routing of the
changed nets. Extraction runs in a session of its own, as it rewrote the
router's wires (DRT-1010, non-orthogonal wires, in the first trial).

A note on the stamps: the first ``make signoff`` on route-3 was given
``SIGNOFF_CORES=8`` on the command line, which the stamps then counted as an
input of every stage, and it began again from synthesis. It was stopped; the
synthesis netlist was written again by the flow's own synthesis step, whose
stamp hash came out equal to the one recorded for route-3 (``b332cd84``), and
the stage stamps were restored from their recomputed hashes. The stamps now
ignore such settings.

signoff-1: the first make signoff
---------------------------------

``make signoff`` in the clean clone of route-3, at ``2425205`` (the routed
repair stage added; flow inputs unchanged up to routing). The repair on
route-3's nominal extraction found 20 slew and 3 capacitance violations and
inserted 7 buffers in 25 nets; it buffered the 13 scan ports and 18 registers
whose clock slew exceeded 0.16 ns; it delayed the ``u_auto_spectrum`` and
``u_cross_spectrum`` taps by one ``sg13g2_buf_2`` each (0.34 and 0.33 ns ahead,
derated); and it inserted 2 hold buffers in func_a and 21 in scan_shift. 253
and 88 nets were routed again.

signoff, all modes at three corners (``build/signoff_full``)::

    PASS  design size structure bench equiv crossings coverage antenna grid corners
          power constrained clocks exceptions sdc gatesim macros
    FAIL  routing      4 open nets: clk_trunk_net_0, clk_trunk_net_1, _066324_,
                       u_fft_engine.u_butterfly.low_u_im[1]; Min_Area on Metal4 and
                       Metal5 on the trunk nets (4), Metal2 spacing at clk_delay_10 (1)
    FAIL  parasitics   the same 4 nets partly extracted
    FAIL  electrical   slew 2.918 ns (limit 2.507) at 17 pins in the butterfly channel;
                       u_record_b.u_macro/B_DOUT[11] 69.01 fF, u_fft_bank0.u_macro/A_DOUT[56]
                       66.45 fF (limit 64); u_fft_bank0.u_macro/A_DIN[39] slew 0.592 ns at
                       typical (limit 0.476)
    FAIL  slack        hold -0.0008 ns at the fast corner, 1 endpoint in each mode,
                       u_record_b.b_rdata[27] to u_fft_engine.u_butterfly.out_im1[11]
    ERROR lvs          magic exited with -11 at start-up

Worst slacks (signoff, ns)::

    mode        corner   setup    hold
    func_a      slow     +0.244   +0.205
    func_a      fast     +2.800   -0.001
    func_b      slow     +1.509   +0.205
    func_b      fast     +3.871   -0.001
    scan_shift  slow     +3.059   +0.205
    scan_shift  fast     +3.819   -0.001

The own checks on the final database and views (``build/own_checks``):

- ``latency``: insertion 2.594 ns (func_a) and 2.588 ns (func_b), A-to-B
  6 ps, skew 0.725 ns and SRAM lead up to 0.363 ns at ``u_twiddle`` (both
  misses). The clock-slew buffers made their 18 registers about 0.15 ns later,
  and the twiddle tap, 0.29 ns ahead with derates, was left alone.
- ``final_database``: utilization 52.1%, outline 1.5001:1, all floorplan and
  scan checks pass.
- ``scan_shift``: all 8 chains flush at their lengths with 0 mismatches.
- ``four_state``: 0 X or Z in 14,464 samples after reset.
- ``switch_over``: RTL passes; the gate-level runs were still going.

Diagnosis, as first written: the repair's detailed routing does not finish
nets that carry the trunk's non-default rule once their wires are destroyed,
and a buffer in front of a late register trades clock-pin slew for skew. Run
eco-2 below corrected the first half.

Excerpts of signoff-1
---------------------

Global routing of route-3 (``5_1_grt.log``), with Metal2 and Metal3 derated
by 0.65 and 0.5 and clock nets on Metal4 and Metal5. No routing cell
overflowed, so no congestion map hot spot is left to show::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          278276        110147           39.58%             0 /  0 /  0
    Metal3          485122        174373           35.94%             0 /  0 /  0
    Metal4          687955         80828           11.75%             0 /  0 /  0
    Metal5          829057         72491            8.74%             0 /  0 /  0
    Total          2280410        437839           19.20%             0 /  0 /  0

The worst setup path, func_a at the slow corner (``timing/func_a/slow_1p08V_125C/setup.rpt``).
The SRAM's clock arrives 2.075 ns after the edge and its read takes 6.879 ns;
the capture register's clock arrives at 10.629 ns, 0.554 ns after the SRAM's::

      2.0748 ^ u_fft_bank0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
      8.9536 ^ u_fft_bank0.u_macro/A_DOUT[46]
      9.8807 ^ u_fft_bank0.rdata[46]$_DFFE_PN0P_/D        data arrival time
     10.6288 ^ u_fft_bank0.rdata[46]$_DFFE_PN0P_/CLK
     -0.2600   clock uncertainty
      0.1220   clock reconvergence pessimism
     -0.3661   library setup time
     10.1246   data required time
      0.2440   slack (MET)

signoff-1, completed
--------------------

A second ``make signoff`` in the same clone, at ``6b38065`` (documents and
pending rows changed only), found every stage up to date and ran signoff and
the own checks again on the signoff-1 database. This time magic did not crash,
and LVS failed only on the same four opens::

    OPEN  lvs          12 of 13 items passed
            fail opens: 4 opens: u_fft_engine.u_butterfly.low_u_im[1] is in 2 pieces, ...
                 _066324_ is in 2 pieces, ... clk_trunk_net_0 is in 2 pieces, ...
                 clk_trunk_net_1 is in 3 pieces

DRC finished after 10,023 s and found only what the router's checker had
marked::

    FAIL  drc          3 of 6 items passed
            fail rule/M2.b: 1 at (1547.71, 827.80)
            fail rule/M4.d: 2 at (936.48, 1234.80), (813.12, 516.18)
            fail rule/M5.d: 2 at (319.68, 897.96), (896.16, 515.34)
            note: density was not checked
    ERROR record       runs/signoff.csv has no row for cowlitz_pna
    SIGNOFF FAIL cowlitz_pna (not signed off): 22 passed; failed: drc, record;
          open: routing, lvs, parasitics, slack, electrical

The routing check placed the opens: ``_151576_/A2`` and ``_151576_/Y`` do not
reach their nets, ``u_pulse_gate_b.u_clock_gate.u_cell/CLK`` does not reach
``ANTENNA_149/A`` on ``clk_trunk_net_0``, and ``clk_tap_1_n/A`` does not reach
``clk_delay_1719905/A`` on ``clk_trunk_net_1``.

eco-2: the repair rewritten
---------------------------

Development runs of ``flow/eco.tcl`` in ``build/eco2``, on the signoff-1
clone's ``5_3_fillcell.odb`` and its nominal extraction, with signoff's
routing, parasitics, electrical, slack and clocks checks on the result.

What the signoff-1 database showed:

- ``_151576_`` had been resized from ``sg13g2_a21oi_1`` to ``a21oi_2`` in
  place. The repair rerouted only nets of new or moved cells, so both nets of
  the resized cell kept wires that ended at the old pins.
- No cell of ``clk_trunk_net_0`` or ``clk_trunk_net_1`` had been changed. In
  the first eco-2 run, which touched no trunk net at all, the same two nets
  were open at the same two places, with the same four Min_Area markers. Their
  wire lengths fell from 1,343 to 1,321 um and from 1,466 to 1,058 um: the
  router had ripped them up beside the changed cells and routed them again
  only in part. The input database passed the routing check.
- The clock-slew offenders were fourteen ``u_fft_bank0/1.rdata`` registers on
  two leaf nets whose ``sg13g2_buf_16`` drivers stood 250 um south of all
  their sinks (0.17 ns at the slow corner), and the four unit clock gates on
  the centre trunk net. Buffering all eighteen delayed the butterfly's and
  averager's groups, and the skew rose.
- The worst slew nets in the butterfly channel carry 0.2 pF for a 250 um
  span, a detour around the crowded channel. ``repair_design`` saw none of
  them, since it works from placement estimates (EST-0027, wire load models
  after a SPEF), and it resized cells instead.
- The SRAM output nets ran 240 um to a repair buffer (59.7 fF nominal, 66.5
  fF at signoff's slow corner); the ``u_fft_bank0`` data inputs were driven
  from 435 um away.

The repair now:

- starts incremental global routing from the guides in the database in each
  repair session, locks every unchanged cell during legalization, reroutes the
  nets of every new, moved or resized cell, and ends the incremental routing,
  so that the route step runs only the detailed router;
- delays an SRAM tap more than 0.27 ns ahead (derated) by one ``sg13g2_buf_2``
  between the tap and the macro, so the trunk net above the tap keeps its
  wires;
- moves a leaf clock buffer whose registers see more than 0.16 ns of slew to
  the centroid of its sinks, which leaves them at the same depth of the tree;
- buffers a macro input whose slew exceeds 0.45 ns and a macro output net over
  51.2 fF (80% of 64) beside the pin, and every net whose slew on the
  extracted wires exceeds 1.75 ns (70% of the limit) beside its driver;
- repairs hold with a margin of 0.08 ns (0.06 before);
- takes the wires off every net with a non-default rule ahead of each
  detailed routing pass, so that the router routes them whole;
- extracts the routed result and reports its timing in func_a and scan_shift.

A length test that rerouted only the rule nets whose wires changed flagged all
113 of them in every pass, so the plain rule was kept. In the final eco-2 run
the repair buffered 20 macro pins and 14 long nets, moved the two leaf
buffers, delayed the twiddle, autospectrum and cross-spectrum taps, and added
5 hold buffers in func_a and 35 in scan_shift. The router needed two antenna
rounds. signoff on the result (``build/eco2/so``, not finished and not
renamed, so only these checks)::

    PASS  parasitics   3 of 3
    PASS  electrical   28 of 28
    PASS  slack        63 of 63      setup +0.223 ns (func_a slow), hold +0.082 ns (fast)
    PASS  routing      6 of 6        0 router markers
    PASS  clocks       21 of 21      clock-pin slew 62.9 ps at most

The latency report on its extraction (``build/eco2/latency2.txt``):
insertion 2.417 ns in func_a and 2.412 ns in func_b, skew 0.463 ns, SRAM lead
0.097 to 0.233 ns, A-to-B 6 ps, all within their limits.

The clean clones are not alike. The synthesis netlists of route-3 (the
working checkout) and of the signoff-1 clone differ past their source
attributes, which carry the checkout's path, and every later database
differs too. So the flow's result depends on where the checkout sits, and
route-3's figures are not those of a clean rebuild elsewhere.

signoff-2: make signoff with the rewritten repair
-------------------------------------------------

``make signoff`` at ``87bea04`` in a clean clone that held the signoff-1
clone's results up to routing, whose stamps matched, so the routed repair,
finishing, views, signoff and the own checks ran (``build/signoff_full``,
``build/own_checks``). The repair did as in eco-2, with two routing passes
(one antenna round); its own extraction after routing read +0.311 ns of setup
and +0.085 ns of hold in func_a and +0.081 ns of hold in scan_shift.

signoff, all modes at three corners::

    PASS  design size structure bench equiv crossings placement antenna coverage
          grid corners exceptions power constrained clocks sdc gatesim macros ir
          lvs rtl mutants
    FAIL  parasitics electrical slack routing   only for their signoff-1 pending
          rows ("nothing fails under the pending row: remove the row")
    PASS  drc          3 of 3 items passed, 8569 s   (density not checked)
    ERROR record       runs/signoff.csv has no row for cowlitz_pna
    SIGNOFF FAIL cowlitz_pna (not signed off): 24 passed; failed: routing,
          parasitics, slack, electrical, record

The rows were taken out at ``5afc04d``, and ``signoff run --only
routing,parasitics,electrical,slack,lvs`` on the same database
(``build/signoff_recheck``) passed all five: 0 router markers, no opens, no
slew or capacitance misses, LVS clean. ``runs/signoff.csv`` was then written
by ``signoff run --only design,bench,size,structure,placement,routing,power,
slack,constrained,parasitics,electrical --record`` on the same database
(``build/signoff_record``, all eleven checks passing).

Worst slacks (signoff, ns)::

    mode        corner   setup    hold
    func_a      slow     +0.231   +0.215
    func_a      fast     +2.819   +0.082
    func_b      slow     +1.496   +0.215
    func_b      fast     +3.635   +0.082
    scan_shift  slow     +3.059   +0.215
    scan_shift  fast     +3.819   +0.081

The worst setup path is still the SRAM read, now with its clock 0.537 ns
ahead of the capture register's::

      2.1008 ^ u_fft_bank0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
      8.9768 ^ u_fft_bank0.u_macro/A_DOUT[46]
      9.9032 ^ u_fft_bank0.rdata[46]$_DFFE_PN0P_/D        data arrival time
     10.6381 ^ u_fft_bank0.rdata[46]$_DFFE_PN0P_/CLK
     -0.2600   clock uncertainty
      0.1218   clock reconvergence pessimism
     -0.3662   library setup time
     10.1338   data required time
      0.2306   slack (MET)

The own checks all passed on their own terms; the latency entry was marked
failing only because signoff/pending still listed it:

- ``latency``: insertion 2.418 ns (func_a) and 2.413 ns (func_b), A-to-B 6 ps,
  skew 0.467 ns, SRAM lead 0.100 to 0.237 ns.
- ``final_database``: utilization 52.1%, outline 1.5001:1, floorplan and scan
  checks pass.
- ``scan_shift``: all 8 chains flush with 0 mismatches.
- ``four_state``: 0 X or Z in 14,464 samples after reset.
- ``switch_over``: RTL 4.347 / 4.348 ns; netlist with SDF and wire delays
  4.326 / 4.369 ns at slow and 4.339 / 4.356 ns at fast (shortest high / low),
  50 switches each way and 4 from a stopped source in each run.

Before and after the rewritten repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - open nets, router markers
     - 4, 5
     - 0, 0
   * - slew / capacitance misses
     - 17 / 2
     - 0 / 0
   * - worst hold (ns)
     - -0.0008
     - +0.081
   * - setup func_a slow (ns)
     - +0.244
     - +0.231
   * - skew within core_clk (ns)
     - 0.725
     - 0.467
   * - SRAM lead (ns)
     - 0.235 to 0.363
     - 0.100 to 0.237
   * - insertion func_a (ns)
     - 2.594
     - 2.418

dev-1: the fixed RTL through the whole flow
-------------------------------------------

``make finish views`` and then ``make signoff`` in a clean clone at
``/var/cache/cowlitz_dev/main``, at ``6f84a4d`` with the flow inputs of
``4b724d8`` laid over it (the fixed RTL, the synthesis setting that drops
source attributes, the fixed-outline limit and the new crossing entries), 8
threads. The flow took about 60 minutes from synthesis to the final views.
Its placed database is the one of repro-1 (runs/reproducibility.rst).

Every signoff check passed, DRC included, but ``record``, since
``runs/signoff.csv`` still held signoff-2's figures and lacked three that
signoff 1.6d records::

    PASS  drc          3 of 3 items passed, 8769 s
            note: density was not checked
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
                 exceptions, max_delays_ns
    SIGNOFF FAIL cowlitz_pna (not signed off): 28 passed; failed: record; not applicable: lock, frozen,
                 rebuilt, levels, faults

The own checks all passed. The new table fields added 46
scan flops, so the chains are 841 or 842 flops long. The signoff figures
against signoff-2::

    slack func_a slow  setup +0.167  u_fft_bank1.u_macro/A_DOUT[57] -> u_fft_bank1.rdata[57]/D
    slack scan_shift fast hold +0.048  u_apb_regs.apb_rdata[3]/Q -> apb_rdata[3] (output hold)
    slack func_a fast hold +0.057  u_apb_regs.tbl_wdata[0]/Q -> u_twiddle.u_macro/A_DIN[0]

The read path of ``u_fft_bank1`` lost 0.13 ns because the repair had delayed
that SRAM's tap (0.274 ns of measured lead, over the 0.27 threshold), which
brought its clock 0.1 ns later. The hold figures were 20 to 30 ps below the
repair's own extraction after routing (0.066 and 0.068 ns), which the hold
margin of 0.08 ns did not cover.

dev-2 and dev-3: the routed repair again
----------------------------------------

Both ran only the repair and the later stages, from dev-1's filled routed
database, in a copy at ``/var/cache/cowlitz_dev2/main``, with selected signoff
checks (all but drc, coverage, mutants, equiv and rtl, which the repair does
not change) and the own checks.

dev-2 raised the tap threshold to 0.30 ns, which left the taps of
``u_fft_bank1`` and ``u_gain`` undelayed, and the hold margin to 0.11 ns.
Setup rose to +0.281 ns and hold to +0.060 ns, but the latency report failed
skew::

    FAIL skew_func_a: 0.622 ns over 6406 core_clk sinks, u_gain.u_macro/A_CLK earliest (at most 0.6)

The gain SRAM's clock pin, 0.281 ns ahead of the flops' mean, was 0.622 ns
ahead of the latest flop. The skew limit, not the lead limit, binds the
schedule, and ``u_fft_bank1`` left undelayed would have stood within about
10 ps of it too. So dev-3 returned the threshold to 0.27 ns and kept the
hold margin of 0.11 ns.

dev-3 passed every check it ran, and every own check, hand-off build
included. Its figures are those of ``runs/signoff.csv``, which signoff wrote
with ``--record`` from this run. ``signoff run --only drc`` on its GDS was
stopped before it ended, with the extra rule decks 0 and 4 still running
(each took 1.5 and 2.4 hours in dev-1), so signoff gave no DRC verdict for
dev-3. The report files of the decks that had ended (front, back, wells and
extra decks 1, 2, 3 and 5) held no marker when read, and had the same sizes as
dev-1's clean ones. That reading is ours, not signoff's.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (frozen RTL)
     - dev-1
     - dev-2
     - dev-3
   * - setup func_a slow (ns)
     - +0.231
     - +0.167
     - +0.281
     - +0.173
   * - worst hold (ns)
     - +0.081
     - +0.048
     - +0.060
     - +0.059
   * - worst hold in scan_shift, fast (ns)
     - +0.081
     - +0.048
     - +0.080
     - +0.081
   * - skew within core_clk (ns)
     - 0.467
     - 0.579
     - 0.622 (miss)
     - 0.588
   * - SRAM lead (ns)
     - 0.100 to 0.237
     - 0.084 to 0.244
     - 0.088 to 0.281
     - 0.085 to 0.244
   * - insertion func_a / func_b (ns)
     - 2.418 / 2.413
     - 2.529 / 2.529
     - 2.534 / 2.534
     - 2.537 / 2.537
   * - cell area (mm2), utilization
     - 1.107, 52.1%
     - 1.113, 52.3%
     - 1.115, 52.3%
     - 1.115, 52.3%
   * - power (mW)
     - 59.47
     - 60.96
     - 60.97
     - 60.97

The table fields' copy and its 46 scan flops moved placement, so the later
databases are not those of signoff-2 and lost setup on the SRAM read path
and hold margin. The worst hold of dev-3 is the new path from the core's copy
of the table data to ``u_twiddle.u_macro/A_DIN[0]`` (+0.059 ns, func_a fast).
The repair's own extraction after routing read +0.069 ns there, and its hold
repair had read it above its 0.11 ns margin before routing: the repair
inserts the twiddle tap's delay buffer in the same step, and the new clock
net carries no parasitics until it is routed (EST-0027), so the later SRAM
clock was not yet seen. A hold round on the routed extraction would close
that gap; it is not in the flow yet. No check fails on it.

dev-4 and dev-5: skew on the corner extractions
-----------------------------------------------

The hand-off's latency report of dev-3, timed on the extraction of each
corner with its capacitance scaled as sign-off scales its own (1.12 at slow,
0.88 at fast), failed skew where the own check had passed::

    FAIL skew_func_a: 0.604 ns over 6406 core_clk sinks, u_fft_bank0.u_macro/A_CLK earliest (at most 0.6)
    PASS sram_lead_func_a: SRAM clock pins 0.071 to 0.246 ns ahead of the flops' mean 2.244 ns, ...

The own check had read the flow's nominal extraction at both corners, which
put the flops' mean 51 ps early at the slow corner (2.193 against 2.244 ns;
sign-off's own mean arrival of ``core_clk`` was 2.242 ns). Its skew of
0.588 ns, and the skew, lead and insertion figures of dev-1 to dev-3 above,
were therefore optimistic. The own check, and the SDF of the gate-level
views, now take the hand-off's extraction of each corner.

The earliest sink was the clock pin of ``u_fft_bank0``, whose tap the routed
repair had measured at 0.264 ns of lead, under its threshold of 0.27 ns. The
latest flop, in the butterfly, is 0.36 ns after the flops' mean, so an SRAM
pin more than 0.24 ns ahead of that mean breaks the skew limit. dev-4
lowered the threshold to 0.25 ns, which delayed ``u_fft_bank0``, and met
skew by 3 ps with ``u_record_b`` (0.244 ns at the repair) now earliest.
dev-5 lowered it to 0.23 ns, so that every SRAM tap gets its delay buffer.
The read paths of the record SRAMs had 0.36 ns (``u_record_b``) and 0.51 ns
(``u_record_a``) in dev-3, and ``u_fft_bank0``'s 0.50 ns, so the later clock
costs no setup at the worst path. Both runs started from dev-1's routed
database with the repair and every later stage run again, and with the
signoff checks of dev-3.

.. list-table::
   :header-rows: 1

   * - Figure (corner extractions)
     - dev-3
     - dev-4
     - dev-5
   * - tap threshold (ns)
     - 0.27
     - 0.25
     - 0.23
   * - skew within core_clk, slow (ns)
     - 0.604 (miss)
     - 0.597
     - 0.571
   * - earliest sink
     - ``u_fft_bank0.u_macro/A_CLK``
     - ``u_record_b.u_macro/B_CLK``
     - ``u_fft_bank1.rdata[53]`` (a flop)
   * - SRAM lead (ns)
     - 0.071 to 0.246
     - 0.071 to 0.238
     - 0.071 to 0.194
   * - insertion func_a, slow (ns)
     - 2.603
     - 2.603
     - 2.599
   * - setup func_a slow (ns)
     - +0.173
     - +0.173
     - +0.174
   * - worst hold (ns)
     - +0.059
     - +0.059
     - +0.059
