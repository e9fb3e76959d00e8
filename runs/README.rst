Runs
====

One row for each run that decided something. Slack is setup slack in
``func_a`` at the slow corner with 0.26 ns of uncertainty and 5% derates: with
ideal clocks on placement parasitics for the placement runs, with the built
tree for the later ones (the stage named), and signoff's for the routed runs.
Hold is signoff's worst hold slack over the three modes and three corners.
Area is the standard-cell area, fill left out.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - place-1
     - before ``bd30bf4`` (working tree)
     - detailed placement
     - -4.049
     - -1,210
     - not run
     - not run
     - not run
     - about 1.0
     - place.rst
   * - place-2
     - ``0058f49``
     - global placement
     - -1.12
     - not kept
     - not run
     - not run
     - not run
     - about 1.0
     - place.rst
   * - place-3
     - ``01e9626``
     - detailed placement
     - +0.212 after global placement, +0.061 after detailed placement
     - 0
     - not run
     - not run
     - not run
     - 0.998
     - place.rst
   * - cts-1 to cts-5
     - ``01e9626``
     - clock tree
     - +0.033 (cts-5, after repair)
     - 0
     - 546 hold buffers
     - not run
     - not run
     - 1.07
     - clock_tree.rst
   * - route-1
     - ``01e9626``
     - routed, filled, GDS
     - -0.025 at global route
     - -0.025 at global route
     - -0.624 (scan_shift), -0.040 (func_a)
     - 0
     - 0 after routing; 1 antenna net
     - 1.094 after global route
     - route.rst
   * - route-3
     - ``6c3d469`` (frozen)
     - routed, filled, GDS, signoff
     - +0.202
     - 0
     - -0.034 (scan_shift, fast, 3 endpoints); +0.016 in func
     - 0
     - 0 router markers; antenna clean
     - 1.106
     - route.rst
   * - signoff-1
     - ``6c3d469`` with the routed repair (``f3a03b0``)
     - routed repair, finishing, ``make signoff``
     - see route.rst
     - see route.rst
     - see route.rst
     - 0
     - see route.rst
     - see route.rst
     - route.rst
   * - eco-2
     - ``6c3d469`` with the rewritten routed repair (``87bea04``)
     - routed repair on the signoff-1 input, selected signoff checks
     - +0.223
     - 0
     - +0.082
     - 0
     - 0 router markers; no opens
     - about 1.107
     - route.rst
   * - signoff-2
     - ``6c3d469`` with the routed repair of ``87bea04``
     - routed repair, finishing, ``make signoff``
     - +0.231
     - 0
     - +0.081 (scan_shift, fast)
     - 0
     - 0 router markers; signoff drc clean
     - 1.107
     - route.rst
   * - dev-1
     - fixed RTL, flow inputs of ``4b724d8``
     - ``make finish views``, ``make signoff`` in a clean clone
     - +0.167
     - 0
     - +0.048 (scan_shift, fast)
     - 0
     - 0 router markers; signoff drc see route.rst
     - 1.113
     - route.rst
   * - repro-1
     - ``4b724d8``
     - ``make place`` in two clean clones at two paths
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - identical databases
     - reproducibility.rst
   * - dev-2
     - fixed RTL, tap threshold 0.30 ns, hold margin 0.11 ns
     - routed repair on dev-1's input, selected signoff checks
     - +0.281
     - 0
     - +0.060 (func_a, fast)
     - 0
     - 0 router markers; skew 0.622 ns (miss)
     - 1.115
     - route.rst
   * - dev-3
     - fixed RTL, repair of ``a9bc966``
     - routed repair, finishing, views, hand-off, all signoff checks but drc, coverage, mutants, equiv, rtl
     - +0.173
     - 0
     - +0.059 (func_a, fast)
     - 0
     - 0 router markers; drc not finished
     - 1.115
     - route.rst, handoff.rst
   * - dev-4
     - tap threshold 0.25 ns, latency on the corner extractions
     - routed repair on dev-1's input, views, hand-off, the signoff checks of dev-3, own checks
     - +0.173
     - 0
     - +0.059 (func_a, fast)
     - 0
     - 0 router markers; skew 0.597 ns
     - 1.115
     - route.rst
   * - dev-5
     - ``9f2f443`` (tap threshold 0.23 ns)
     - as dev-4; ``runs/signoff.csv`` recorded from it
     - +0.174
     - 0
     - +0.059 (func_a, fast)
     - 0
     - 0 router markers; skew 0.571 ns
     - 1.115
     - route.rst
   * - release-1
     - ``c0b091f``
     - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout, empty build
     - not read
     - not read
     - not read
     - not read
     - cut off: the machine was shut down during signoff's run
     - 1.115
     - reproducibility.rst
   * - clean-1
     - ``c0b091f``
     - ``make signoff``, clean checkout, empty build
     - not read
     - not read
     - not read
     - not read
     - cut off: the machine was shut down during signoff's run
     - 1.115
     - reproducibility.rst
   * - release-2
     - ``457862c``
     - ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff``, clean checkout, empty build, another machine
     - +0.174
     - 0
     - +0.059 (func_a, fast)
     - 0
     - 0 markers of 590 rules, the kit's extra rules not run at a release; SIGNOFF PASS with the release bars
     - 1.115
     - release.rst
   * - clean-2
     - ``457862c``
     - ``make signoff``, clean checkout, empty build, beside release-2
     - +0.174
     - 0
     - +0.059 (func_a, fast)
     - 0
     - no verdict: the kit's extra DRC decks were still running when recorded; 26 checks and 7 own checks had passed, none failed
     - 1.115
     - release.rst
   * - eco-3
     - ``457862c`` with the hold round of ``730b7e7``
     - the routed repair's hold round alone, on release-2's routed database
     - +0.242 (flow, nominal extraction)
     - 0
     - +0.109 (flow, nominal extraction)
     - not run
     - not run
     - 1.115
     - layout_1_1.rst
   * - dev-6
     - ``05bddd0`` (working checkout)
     - the whole flow with spares, diodes, decap and the hold round; ``signoff run`` with the release bars
     - +0.171
     - 0
     - +0.122
     - 0
     - 0 markers, the kit's extra rules not run; SIGNOFF FAIL on parasitics (one net split by the extraction) and record (1.0's figures)
     - 1.141
     - layout_1_1.rst
   * - release-3
     - ``e9e2311``
     - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout, empty build; stopped after global route
     - not reached
     - not reached
     - not reached
     - 0 (same global-route database as dev-6)
     - not run
     - not reached
     - layout_1_1.rst
   * - dev-7
     - ``8aea9eb`` on dev-6's routed database
     - routed repair and finishing again, decap kept; ``runs/signoff.csv`` recorded from it
     - +0.218 (flow, nominal extraction)
     - 0
     - +0.123 (flow, nominal extraction)
     - 0
     - not run
     - see layout_1_1.rst
     - layout_1_1.rst
   * - drc-10
     - ``457862c``
     - ``signoff run --only drc`` without the release bars on release-2's GDS
     - not run
     - not run
     - not run
     - not run
     - 0 markers in the main deck and all six extra decks, 862 rules, 5 h 45 min
     - 1.115
     - layout_1_1.rst
   * - split-1, split-2
     - ``c6d09bb`` to ``58670e0`` on dev-6's final database
     - the net that the extraction split: routed again (split-1), its wires written in another order (split-2)
     - not run
     - not run
     - not run
     - not run
     - split-1: same wires, same split; split-2: 0 of 74,360 nets split
     - 1.141
     - layout_1_1.rst
   * - dev-8
     - ``cd3931c`` (working checkout)
     - the flow through global routing with the 12 x 9 spare grid, then stopped for release-4
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not reached
     - release.rst
   * - release-4, release-5
     - ``466ace0``, ``58670e0``
     - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout, empty build; each stopped in its first 20 minutes for the next commit's repair step
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - layout_1_1.rst
   * - release-6
     - ``f2ad0ae``
     - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout, empty build
     - +0.213
     - 0
     - +0.0994 (func_a, fast, port ``apb_addr[11]``)
     - 0
     - 0 markers, the kit's extra rules not run; SIGNOFF FAIL on clocks (lockup latches' clock slew) and record (excepted endpoints)
     - 1.140
     - release.rst
   * - release-7, drc-11, drc-12
     - ``423e443``; ``f2ad0ae``
     - release-7 as release-6; drc-11 the kit's full DRC on release-6's GDS, drc-12 queued for release-7's; all three ended unfinished at 20:42, when the session that ran them ended (release-7 in global placement, drc-11 after 77 minutes)
     - not reached
     - not reached
     - not reached
     - not reached
     - no verdict
     - not reached
     - release.rst
   * - dev-9
     - ``c8bfaf2`` (hold round at 0.15 ns); sign-off at ``a02ef51``
     - the flow from the clock tree on (placement from release-6, same inputs), the record, then ``make signoff SIGNOFF_FLAGS=--release`` in its clone
     - +0.224
     - 0
     - +0.102 (func_a, fast)
     - 0
     - 0 markers from 590 rules at sign-off; SIGNOFF PASS, 7 of 7 own checks (not a release run)
     - 1.143
     - release.rst
   * - drc-13
     - ``f2ad0ae`` (release-6's GDS)
     - the kit's full DRC, drc-11 started again
     - not run
     - not run
     - not run
     - not run
     - 0 markers from 862 rules, every deck (9,208 s)
     - not run
     - release.rst
   * - drc-14
     - ``c8bfaf2`` (dev-9's GDS)
     - the kit's full DRC
     - not run
     - not run
     - not run
     - not run
     - no verdict: 7 of 9 deck reports written (0 markers) when recorded; ends with its session
     - not run
     - release.rst
   * - sw-1, sw-2
     - ``8d08bf7`` (switch-over check), release-6's netlist
     - the switch-over check with arcs into open outputs left out; sw-2 on ``bad_arc.sdf``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release.rst
   * - dev-10 (first tries)
     - ``d7a3f6c``, then ``018b51e`` (the repaired RTL)
     - the first stopped after synthesis when the averager changed again; the second stopped in the routed repair's setup round (RSZ-0074 on one net's global route)
     - -0.187 before the setup round (scaled extraction, slow)
     - not kept
     - +0.030 before the hold round
     - 0
     - not run
     - not kept
     - release.rst
   * - dev-10a
     - ``1e17de7`` (setup round sizes only)
     - the flow to the final database, then signoff's record checks and six more checks, not a full sign-off
     - +0.169
     - 0
     - +0.126
     - 0
     - not run; ``clocks`` failed (two spare flops at 222 ps of clock slew), ``crossings`` failed until the handshake entry named the synchronizers' flops
     - 1.151
     - release.rst
   * - dev-10
     - ``3ee4687`` (far clock sinks of a leaf buffer on a macro get a buffer); sign-off at ``01768df``
     - the flow from an empty build folder (eco stage again from the routed database), the record, then ``make signoff SIGNOFF_FLAGS=--release`` in its clone
     - +0.176
     - 0
     - +0.139 (every mode, fast)
     - 0
     - 0 markers from 590 rules at sign-off; SIGNOFF PASS; own checks fail on one input diode 50.3 um from its pin (not a release run)
     - 1.152
     - release.rst
   * - drc-15
     - ``3ee4687`` (dev-10's GDS)
     - the kit's full DRC
     - not run
     - not run
     - not run
     - not run
     - no verdict: ended unfinished with the session that ran it
     - not run
     - release.rst
   * - dev-11
     - ``fe13d58`` (input diodes on free sites within 40 um, held through detailed placement)
     - the flow from global routing on dev-10's tree database, the final-database check, the record (``af59907``)
     - +0.219
     - 0
     - +0.129 (``scan_shift``, fast)
     - 0
     - not run here; the farthest input diode 39.9 um from its pin
     - 1.152
     - release.rst
   * - release-8
     - flow of ``fe13d58`` from an empty build folder; sign-off at ``af59907``
     - ``make all``, then ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` in the same clone (no stage ran again)
     - +0.219
     - 0
     - +0.129 (``scan_shift``, fast)
     - 0
     - 0 markers from 590 rules at sign-off; SIGNOFF PASS, own checks 7 of 7; dev-11's final database
     - 1.152
     - release.rst
   * - release-9
     - ``af59907`` (release 1.1)
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` in a clean clone, empty build and home folders
     - +0.219
     - 0
     - +0.129 (``scan_shift``, fast)
     - 0
     - 0 markers from 590 rules at sign-off; SIGNOFF PASS, own checks 7 of 7; the final database of dev-11 and release-8
     - 1.152
     - release.rst
   * - drc-16
     - ``fe13d58`` (dev-11's GDS, the layout of release-8)
     - the kit's full DRC
     - not run
     - not run
     - not run
     - not run
     - 0 markers from 862 rules, every deck (82 minutes)
     - not run
     - release.rst
   * - bench-7
     - ``5e40cd6`` with the bench of ``c70f8da``
     - bench; the two sections on a READOUT written between two CLEARs (before and after the record in the engine)
     - not run
     - not run
     - not run
     - not run
     - not run; both sections fail on the RTL of 1.1 and pass on ``5e40cd6``; signoff bench 18 of 18
     - not run
     - bench.rst
   * - mutants-9
     - ``5e40cd6`` with the bench of ``c70f8da``
     - mutants and coverage
     - not run
     - not run
     - not run
     - not run
     - not run; 28 of 30 and 17 of 20 caught, lines 97.4%, branches 93.7%
     - not run
     - mutants.rst
   * - dev-12
     - ``5e40cd6`` (flow), ``465c996`` (routed repair), record ``c364889``
     - final database; make signoff with the release bars
     - +0.103
     - 0
     - +0.118 (``scan_shift``, fast)
     - 0
     - SIGNOFF FAIL on ``electrical`` (``place17897/X`` 308.1 fF against 300); own checks 7 of 7
     - 1.145
     - release.rst
   * - dev-13
     - ``e107ce5`` (routed repair: sizing only, capacitance repair), record ``c34848b``
     - final database; make signoff with the release bars
     - +0.291
     - 0
     - +0.119 (``scan_shift``, fast)
     - 0
     - 0 markers from 590 rules at sign-off; SIGNOFF PASS with the release bars, own checks 7 of 7
     - 1.145
     - release.rst
   * - antenna-1
     - ``05dc54c`` (dev-13's flow, rebuilt), checked by ``2eee12a``
     - final database; the GDS antenna check
     - not read
     - not read
     - not read
     - 0
     - GDS antenna check FAIL: 8 markers, two gates in ``u_fft_bank1.u_macro`` at ``A_ADDR[4]``, cumulative ratio 244.4 on Metal4 (at most 200)
     - not read
     - release.rst
   * - dev-14
     - ``68561c1`` (diodes at the SRAMs)
     - final database; check-final; the GDS antenna check (antenna-2)
     - not read (+0.321 in the repair's check)
     - not read
     - not read (+0.121 in the repair's check)
     - 0
     - check-final FAIL on ``sram_diodes`` (20 SRAM pins left without their diode by the routed repair's buffers); GDS antenna check 0 markers of 31 rules
     - 1.158
     - release.rst
   * - dev-15
     - ``e5928bc`` (diodes restored after each repair step; SRAM outputs over their capacitance buffered), record ``f36a9ba``
     - final database; make signoff with the release bars
     - +0.080
     - 0
     - +0.126
     - 0
     - 0 markers from 590 rules at sign-off; SIGNOFF PASS with the release bars; own checks: GDS antenna check FAIL (12 markers, ``hold21223`` on ``apb_addr[6]`` at 202.3 on Metal2, at most 200), the other seven pass
     - 1.158
     - release.rst
   * - dev-16
     - ``4194fd3`` (diodes at the input ports' loads after each repair step), record ``d4e2590``
     - final database; make signoff with the release bars
     - +0.290
     - 0
     - +0.124
     - 0
     - 0 markers from 590 rules at sign-off; SIGNOFF PASS with the release bars; own checks 8 of 8 pass, the GDS antenna check with 0 markers of 31 rules
     - 1.158
     - release.rst
   * - setup-1
     - ``58670e0`` with the setup round, on dev-7's routed repair
     - the hold round with a setup repair in ``func_a`` ahead of it
     - +0.228 (scaled extraction, slow)
     - 0
     - +0.130 (scaled extraction)
     - not run
     - not run
     - see layout_1_1.rst
     - layout_1_1.rst

Verification runs on RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - bench-1
     - ``2c7d492`` with the bench added
     - 9 of 12 runs pass; three design faults found
     - bench.rst
   * - bench-2
     - ``bd30bf4``
     - 12 of 12 pass, ``bench_record_cycles`` 11,897
     - bench.rst
   * - bench-3
     - ``6f84a4d`` with the reset test, frozen RTL
     - 11 of 12 pass; ``resets`` loses window writes cut by ``presetn``
     - bench.rst
   * - bench-4
     - ``8bfe95e``
     - 12 of 12 pass
     - bench.rst
   * - mutants-5
     - ``b0ab234``
     - 27 of 30 and 17 of 20 caught, lines 97.3%, branches 93.4%
     - mutants.rst
   * - mutants-6
     - ``b747cad``
     - 27 of 30 and 17 of 20 caught, lines 97.3%, branches 93.5%; three control survivors proved equivalent
     - mutants.rst
   * - mutants-1
     - ``32db854``
     - 20 of 30 caught in the whole draw (fail), control passed
     - mutants.rst
   * - mutants-2
     - ``518a8f7``
     - 26 of 30 and 16 of 20 caught, lines 97.3%, branches 93.8%
     - mutants.rst
   * - synth-1
     - ``2c7d492`` with 14 CORDIC iterations
     - 60,503 logic cells
     - synthesis.rst
   * - mutants-3
     - ``6c3d469`` (frozen RTL)
     - see mutants.rst
     - mutants.rst
   * - mutants-4
     - ``6c3d469`` with the bench of ``560eece``
     - 26 of 30 and 17 of 20 caught, lines 97.2%, branches 93.2%
     - mutants.rst
   * - mutants-7
     - ``fd7f07d``
     - kept proofs of survivors 1 and 14 (``make proofs``, five proofs pass; six variants rejected)
     - mutants.rst
   * - bench-6
     - ``850b0c1`` and ``31b41aa`` (the repaired RTL with the new sections)
     - 12 of 12 pass; the seven faults' sections fail on the RTL before the repair; the order and snapshot sections fail on broken copies
     - bench.rst
   * - mutants-8
     - ``850b0c1``
     - 28 of 30 and 17 of 20 caught, lines 97.4%, branches 93.6%; survivors 1, 14, 90, 97 and 99 with kept proofs
     - mutants.rst
   * - bench-5
     - ``c0b091f``
     - ``dead_clock`` checks the restart edge of ``core_clk``; fails on a copy with survivor 19, passes on the design
     - bench.rst
