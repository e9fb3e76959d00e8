Release 1.1 layout
==================

Release 1.1 keeps 1.0's outline and adds spare cells, an antenna diode on
every input pin and decap to the layout, and a hold round on the routed wires
to the routed repair (Cowlitz-PNA specification, Spare cells, Decoupling and
Antennas at the block's edge). The runs below decided how, on 1.0's RTL; the
RTL repairs that 1.1 carries as well, and the layout of the repaired RTL
(dev-10, dev-11 and release-8), are recorded in bench.rst and release.rst.

eco-3: the hold round on release 1.0's routed database
-------------------------------------------------------

Release 1.0 closed hold at +0.059 ns (``func_a``, fast corner, twiddle SRAM
data input) because the routed repair adds the delay buffers of the SRAM
taps and repairs hold in the same session, before the new clock nets have
wires. 1.1 adds a round after routing: the routed database is extracted
with the kit's rules, its capacitance scaled by 1.12 and 0.88 as sign-off
scales its own, each corner reads its own SPEF, and hold is repaired in
``func_a`` and then in ``scan_shift`` before the changed nets are routed
again (``flow/eco.tcl``, steps ``extract_routed``, ``hold_func``,
``hold_scan`` and ``route_hold``).

eco-3 ran those steps alone on release-2's routed database (its
``5_route.odb``), at 4 threads, from 05:39 to 06:45.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Change
   * - ``hold_func`` before, scaled extraction
     - +0.174
     - +0.059
     - 57 endpoints under the 0.12 ns margin
   * - ``hold_func`` after
     - +0.174
     - +0.120
     - 50 hold buffers
   * - ``hold_scan`` before
     - +3.059
     - +0.094
     - 42 endpoints under the margin
   * - ``hold_scan`` after
     - +3.059
     - +0.120
     - 35 hold buffers
   * - ``check`` after routing, nominal extraction, ``func_a``
     - +0.242
     - +0.109
     -
   * - ``check_scan`` after routing, nominal extraction
     - +3.077
     - +0.109
     -

Before the repair the scaled extraction gave exactly sign-off's figures of
release-2 (+0.174 ns of setup, +0.059 ns of hold), so the round times what
sign-off times. After routing, the nominal extraction read +0.109 ns in both
modes. On release-2 that extraction read 10 ps above sign-off (+0.069 against
+0.059 ns), so a margin of 0.12 ns would leave about +0.10 ns at sign-off with
nothing to spare. The flow's margin for the round is therefore 0.13 ns. The
round costs one more detailed routing pass (about 35 minutes at 4 threads
here, with its antenna repair).

Decap insertion
---------------

``insert_decap`` was tried on release-2's global-route database with a target
of 1,650 pF (Cowlitz-PNA specification, Decoupling), after
``analyze_power_grid`` on VDD.

- Unconstrained, it placed 49,643 cells (43,327 ``sg13g2_decap_8``, 6,316
  ``sg13g2_decap_4``) in 3 s, after 96 s of IR analysis. It follows the drop,
  so the cells gather in the east and at the south middle. One grid cell of
  205 um (column 11, row 5) got 2,990 cells, about 37,000 um2 of its
  42,000 um2, and 15,948 decap sides abutted a logic cell. Such a region has
  no site left for the router's antenna diodes or the routed repair's
  buffers.
- ``set_placement_padding`` on every logic master changed nothing:
  ``insert_decap`` ignores padding (the same 49,643 cells in the same places).
- ``insert_decap`` refuses to run while fill cells are placed (DPL-0054), so
  fill cells cannot hold sites for it.
- ``flow/hooks/decap.tcl`` therefore puts a three-site placeholder (an
  ``sg13g2_antennanp`` master, unconnected) at each end of every run of free
  sites beside a cell, runs ``insert_decap``, and removes the placeholders.
  On release-2's database that gave 48,656 cells (44,335 and 4,321) for the
  same 1,650 pF, none closer than three sites to a logic cell, in 140 s.

release-3: a first release run, stopped
---------------------------------------

release-3 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit ``e9e2311`` with an empty build folder and an empty home folder,
started at 07:39 beside dev-6. It was stopped at 09:15, in detailed routing's
antenna repair, because its signoff could not have passed: the ``record``
check holds the run's figures within 2% of ``runs/signoff.csv``, which still
held release 1.0's figures, and the spare cells alone add 2.0% to the cell
area. The record is renewed from the first 1.1 sign-off run (``--record``)
and committed before the release run.

Up to global routing it built exactly what dev-6 built in the working
checkout (another path, its build folder a link):

.. list-table::
   :header-rows: 1

   * - Result
     - dev-6 and release-3, SHA-256
   * - ``1_2_yosys.v``
     - ``71015acdac897784...`` (also release 1.0's)
   * - ``2_floorplan.odb``
     - ``fb00c0cc8f1f2d01...``
   * - ``3_place.odb``
     - ``456b76b9b66259ae...``
   * - ``4_cts.odb``
     - ``f46baa2f561ade10...``
   * - ``5_1_grt.odb``
     - ``85d1c639b39982a6...``

The global-route databases agree, so the 1,023-byte difference between two
global-route databases in repro-3 did not show again here. Its cause was not
found.

dev-6: the first 1.1 layout through the flow
---------------------------------------------

dev-6 ran every stage of commit ``05bddd0`` in the working checkout (build
folder a link), from synthesis at 05:57 to the GDS at 09:34, beside release-3
and eco-3. Synthesis, floorplan, placement, tree and global routing gave the
same databases as release-3 (above). Global routing had no overflow (19.26% of
the resources used, 19.14% in release-2). ``make check-final`` on its final
database:

.. code-block:: text

   PASS utilization_final: 52.9% of the core: 1.141 mm2 of cells and 0.997 mm2 of macros over 4.037 mm2, ...
   PASS spare_clusters: 81 of 81 planned grid cells of 12 x 8 hold a cluster, ...
   PASS spare_mix: 1053 spare cells (13 a cluster) and 405 ties in 81 clusters, 22045 um2, 1.93% of the standard-cell area
   FAIL spare_reach: spare reach 164.1 um outside the soft blockages, from row point (1209.8, 1651.9) ... (at most 160)
   FAIL input_diodes: 129 of 129 input ports with their diode, ... 8 wrong: ["input_diode_scan_in_0 is off scan_in[0]'s net", ...
   FAIL decap: 0.0 pF in 0 sg13g2_decap_8, 0 sg13g2_decap_4 (target 1650 pF, at least 1649.96)

Three misses, each with its cause:

- decap: detailed routing placed 48,465 decap cells (44,530 ``sg13g2_decap_8``
  and 3,935 ``sg13g2_decap_4``, 1,650 pF), but the routed repair starts with
  ``remove_fillers``, which takes every spacer cell, decaps included, and
  refills with plain fill. The repair now removes only the ``sg13g2_fill_*``
  cells (commit ``8aea9eb``).
- input_diodes: the routed repair buffers the eight ``scan_in`` ports and moved
  every load of the port's net behind the buffer, the diode too. It now leaves
  ``input_diode_*`` on the port's net (``8aea9eb``).
- spare_reach: detailed placement spreads each cluster of 18 cells round its
  point. The cluster of grid cell c05_r07 moved 17 um away from the north core
  edge, which left the edge between ``u_twiddle`` and ``u_cross_spectrum``
  164.1 um from it, against 154.2 um at global placement.

The routed repair's hold round, on the corner extractions, read:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - ``hold_func`` before
     - +0.179
     - +0.039
   * - ``hold_func`` after (12 hold buffers)
     - +0.179
     - +0.130
   * - ``hold_scan`` before
     - +3.061
     - +0.093
   * - ``hold_scan`` after (42 hold buffers)
     - +3.061
     - +0.130
   * - ``check`` after routing, nominal extraction, ``func_a``
     - +0.239
     - +0.122
   * - ``check_scan`` after routing, nominal extraction
     - +3.079
     - +0.122

The router's antenna check found no violation after the second pass.

Spare grid
~~~~~~~~~~

To see what legalization does to the clusters without a whole run, the
spares were created on release-2's global-placement database and
``detailed_placement`` run on it, which legalizes every cell as the flow does.

.. list-table::
   :header-rows: 1

   * - Grid
     - Clusters
     - Spare area (um2)
     - Reach after legalization (um)
   * - 12 x 8 (205 um square)
     - 81
     - 22,045
     - 158.4
   * - 12 x 9 (205 x 182 um)
     - 85
     - 23,134
     - 150.5

The trial read 158.4 um where dev-6 read 164.1 um for 12 x 8, since the
tree, repair and ECO cells move the spares again. A point chosen to minimise
the farthest row point of its own grid cell (in place of the centroid) read
157.2 um already at global placement, worse than the centroid's 154.2 um,
and was dropped. The grid is now 12 x 9.

drc-10: the kit's full DRC on release 1.0's GDS
-----------------------------------------------

signoff's release run leaves the kit's extra rule decks out of a block of
over 10,000 cells. drc-10 ran ``signoff run signoff/cowlitz_pna.toml --only
drc -j 6 --out build/signoff_drc_full`` without ``--release`` in release-2's
clean clone (``457862c``, final GDS ``c0456d934f5914ab...``, database
``b21b824a...``), from 05:31. signoff runs each deck single-threaded in flat
mode. The report databases, with the time each was written:

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Written
   * - main deck, front end, back end and wells (tiled)
     - 0, 0, 0
     - 06:35 and 06:48
   * - extra deck 1
     - 0
     - 06:17
   * - extra deck 2
     - 0
     - 06:19
   * - extra deck 5
     - 0
     - 06:52
   * - extra deck 3
     - 0
     - 07:21
   * - extra deck 0 (181 rules, NWell and the rest of the maximal set)
     - 0
     - 09:10
   * - extra deck 4 (latch-up, LU.c and LU.c1)
     - 0
     - 11:16, after 5 h 45 min

drc-10 ended at 11:16 with ``PASS drc 3 of 3 items passed, 20712 s`` (862
KLayout rules, ``drc_violations`` 0; the GDS held every shape of the database
and the same cells) and ``SIGNOFF PARTIAL``, as ``--only`` leaves the other
checks out. Every deck of the kit, the extra ones included, found no marker
on release 1.0's GDS. signoff notes that it did not check inside the SRAMs
(the kit's black boxes) and did not check density. The latch-up deck is the
long pole: a full DRC of a 1.1 GDS takes about six hours from the GDS, longer
than the rest of a release run, so it is started as soon as the GDS exists.

dev-6 at sign-off, and split-1
------------------------------

After dev-6's flow, ``signoff run signoff/cowlitz_pna.toml --release -j 8``
in the working checkout (``make signoff`` cannot pass ``--record`` with the
release bars) ended with ``SIGNOFF FAIL``: 28 checks passed, ``parasitics``
and ``record`` failed, and frozen, rebuilt, levels and faults were not
applicable. Its figures: setup +0.171 ns, hold +0.122 ns (worst over every
mode and corner), cell area 1.1408 mm2, power 62.44 mW, wire 3.194 m,
62,623 timed endpoints.

- ``record``: cell area, power and excepted endpoints against
  ``runs/signoff.csv``, which still held dev-5's figures of 1.0 (1.115 mm2,
  60.99 mW, 3,185).
- ``parasitics``: ``1 of 74360 loaded nets have no or partial parasitics
  (unrouted or open?): spare_c06_r05_tielo_0_net``, at all three corners.

The net is the tie of a spare cluster: one ``sg13g2_tielo`` and eight inputs
(two NAND2 with both inputs tied, an inverter pair, a NOR2 and a BUF4).
signoff's ``lvs`` and ``routing`` passed, so its wires connect every pin.
``scripts/spef_split_nets.py`` finds the same split in the flow's own
extraction of the routed repair's first input and of its result, and
nowhere else: the SPEF's resistors form two groups, the tie with one NAND2
and an inverter, and the other five inputs.

The extraction first orders each net's wires into trees from the driver
(``odb::orderWires``), and the order is what it extracts. Run on the final
database alone, ``odb::orderWires`` gave this net two trees: the first from
the tie's pin up Metal2 to the point (1343.52, 1184.82) um, the second from
the NOR2's pin, along Metal3 and down Metal2 to the same point, where it
ends without a junction. Five shapes meet there: the Metal2 wire from the
tie, the Metal2 wire on to the BUF4, two one-track Metal2 jogs to the NAND2's
other input and the inverter, and the via to the NAND2's input. The router
wrote each of them as a path of its own, and the ordering did not join the
second tree to the first at that point.

split-1 took the net's wires off on dev-6's final database, with its global
route redone incrementally, and routed it again with the flow's router
settings (``detailed_route -or_seed 1117``). The router drew the same wires
at the same points, and the extraction split the net again. Routing again is
therefore no cure (split-2 below found one). The same run also
showed why the routed repair routes the trunk's rule nets whole: left in
place, five of them came out of the partial routing split as well.

The split is the extraction's reading of a connected net, not an open.

split-2: the same wires in another order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wire of a net is a list of paths in the order the router wrote them,
and ``odb::orderWires`` builds its trees from that list. The net's paths were
decoded and written again with ``odb::dbWireEncoder``, the same points, vias
and patches in another order, and ``odb::orderWires`` was run on the result
(one Python session each, on dev-6's final database):

.. list-table::
   :header-rows: 1

   * - Order of the paths
     - Trees after ordering
   * - as the router wrote them
     - 2
   * - the same, patches left out
     - 2
   * - reversed
     - 1
   * - paths that hold a via first, then the plain wires
     - 1

The fault lies in the ordering's handling of the router's order, not in the
geometry. A full extraction of the database with the net's paths written
vias first (``extract_parasitics`` with the kit's rules, as the routed repair
runs it) found 0 of 74,360 nets split, against 1 before.

The routed repair now does this (``flow/eco.sh``): after its ``check`` step
extracts the final routed database, ``scripts/spef_split_nets.py`` lists the
nets whose extracted resistors fall into groups, ``scripts/reorder_wires.py``
writes their wires again with the via paths first, and the check extracts
again; a net still split is tried once more in reverse order, and one split
after both is named in the log for sign-off's ``parasitics`` check to find.
``reorder_wires.py`` fails when the shapes or patches it writes differ from
those it read (layer, via and box, as a multiset), so the layout and the GDS
stay as routed. Its cases are in tests/cases/reorder_wires, those of
``spef_split_nets.py`` in tests/cases/spef_split.

The release run (release-4) had started from commit ``466ace0`` before this
step existed, so it does not have it.


dev-7: the routed repair again, with decap kept
-----------------------------------------------

dev-7 took a clone of commit ``8aea9eb`` at another path, with a copy of
dev-6's build folder, and ran the routed repair and finishing again on
dev-6's routed database (09:37 to 11:30, 8 threads). The repair now removes
only the plain fill cells. Its hold round and check read:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - ``hold_func`` before
     - +0.147
     - +0.041
   * - ``hold_func`` after
     - +0.147
     - +0.130
   * - ``hold_scan`` before
     - +3.061
     - +0.092
   * - ``hold_scan`` after
     - +3.061
     - +0.130
   * - ``check`` after routing, nominal extraction, ``func_a``
     - +0.218
     - +0.123
   * - ``check_scan`` after routing, nominal extraction
     - +3.079
     - +0.123

``make check-final`` on its final database passed every item but
``spare_reach``, which dev-7 keeps from dev-6's placement (12 x 8 grid,
164.1 um):

.. code-block:: text

   PASS utilization_final: 52.9% of the core: 1.141 mm2 of cells and 0.997 mm2 of macros over 4.037 mm2, 1.705 mm2 of fill and decap left out (target 52 +- 2)
   PASS spare_scan: 162 of 162 spare flops left out of the chains, their SCE and SCD tied low
   PASS spare_clusters: 81 of 81 planned grid cells of 12 x 8 hold a cluster, 15 with less than 0.2 of their area in rows get none
   FAIL spare_reach: spare reach 164.1 um outside the soft blockages, ... (at most 160)
   PASS input_diodes: 129 of 129 input ports with their diode, farthest 43.1 um from its pin (sample_data[42], at most 50)
   PASS decap: 1650.0 pF in 44530 sg13g2_decap_8, 3935 sg13g2_decap_4 (target 1650 pF, at least 1649.96)
   FIGURE decap_spread: by row band from the south, r00 7.0 pF 50 pF/mm2, r01 404.2 pF 857 pF/mm2, r02 295.4 pF 712 pF/mm2, r03 165.5 pF 413 pF/mm2, r04 182.9 pF 456 pF/mm2, r05 259.4 pF 625 pF/mm2, r06 259.8 pF 549 pF/mm2, r07 75.8 pF 578 pF/mm2

The decap now stays where detailed routing placed it, and every input diode
sits on its port's net. Its routed-repair extraction splits the same tie net
as dev-6's (the repair did not touch it).

``signoff run signoff/cowlitz_pna.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j 4``
on dev-7's final database (15:05 to 15:45) passed those eight checks and
wrote their 14 figures to ``runs/signoff.csv``: setup +0.147 ns at the slow
corner in ``func_a`` (``u_fft_bank1.u_macro/A_DOUT[53]`` to
``u_fft_bank1.rdata[53]``, the read path that bound 1.0), hold +0.120 ns in
every mode at the fast corner (``u_auto_spectrum.rdata[58]`` to
``u_averager.auto_total[27]``), cell area 1.1406 mm2 (fill and decap left
out), power 62.48 mW, wire 3.194 m, 62,613 timed endpoints, 3,181 excepted.
Setup is 27 ps below 1.0's +0.174 ns, 7 ps beyond the 20 ps that 1.1 allows;
dev-6, on the same routed database but without decap, read +0.171 ns. The
release run's own figure decides; its record says which path binds.

Why dev-7's setup is 24 ps below dev-6's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both final databases were timed in one STA session each on their nominal
extraction (``6_final.spef``) at the slow corner in ``func_a``, with the
path through ``u_fft_bank1.u_macro/A_DOUT[53]`` reported with its clock
paths expanded (``report_checks -format full_clock_expanded``). The data
path after the SRAM and the capture clock are the same to a picosecond; the
launch clock differs at its last two stages:

.. list-table::
   :header-rows: 1

   * - On the SRAM's clock
     - dev-6
     - dev-7
   * - ``clk_sram_tap_u_fft_bank1_u_macro`` load
     - 42 fF, 129 ps
     - 52 fF, 132 ps
   * - wire to the routed repair's delay buffer
     - 8 ps
     - 12 ps
   * - ``clk_delay_eco_u_fft_bank1_u_macro21076``, at
     - (1234.56, 763.56) um, 128 ps
     - (1239.84, 763.56) um, 138 ps
   * - ``A_CLK`` arrival
     - 2.167 ns
     - 2.184 ns
   * - slack on this extraction
     - +0.239 ns
     - +0.218 ns

The routed repair puts a delay buffer before each SRAM's clock pin to hold
the skew within 0.6 ns. The one difference between the two repairs is that
dev-7 kept the decap, whose cells hold sites that dev-6's repair had free;
the buffer was legalized 5.3 um further east, and its input wire from the
tap buffer 370 um away came out 10 fF heavier. That the decap displaced the
buffer is read from the two placements, not shown by a run without it. The SRAM then launches its
read data 17 ps later, and the read path to ``u_fft_bank1.rdata`` loses that
much. The cause is the routed repair's placement of the delay buffer among
decap; no change to the flow has been tried for it yet.

setup-1: a setup round ahead of the hold round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

setup-1 ran the hold round again on dev-7's routed repair (its routed
database and the two scaled extractions, 6 threads), with ``repair_timing
-setup -setup_margin 0.22`` in ``func_a`` ahead of the hold repair in the
``hold_func`` step. On the slow corner's scaled extraction, which read the
same +0.147 ns as sign-off on dev-7:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - ``hold_func`` before
     - +0.147
     - +0.041
   * - after the setup repair (6 cells sized up, no buffer)
     - +0.228
     - +0.041
   * - ``hold_func`` after the hold repair
     - +0.228
     - +0.130
   * - ``hold_scan`` after (42 hold buffers)
     - +3.061
     - +0.130
   * - ``check`` after routing, nominal extraction, ``func_a``
     - +0.242 (dev-7: +0.218)
     - +0.123
   * - ``check_scan`` after routing, nominal extraction
     - +3.079
     - +0.123

The changed nets routed with no violation left, and the extraction split
``spare_c06_r05_tielo_0_net`` as before until the new step wrote its wires
with the via paths first; the check's second extraction then found 0 of
74,353 nets split. This was the first run of both steps together. The
routed repair has this round from commit ``a677219``
(``ECO_SETUP_TARGET_ROUTED`` = 0.22 ns in ``flow/eco.sh``).

1.0 against 1.1
---------------

Each figure of the README's table of targets for release 1.0 (release-2,
runs/release.rst) and for release 1.1 (release-8, whose figures release-9,
the release run, repeated on the same final database; runs/release.rst), with
the cause of each change of more than a few picoseconds or a tenth of a
percent. 1.1 carries the seven RTL repairs (runs/bench.rst) as well as the
layout changes above. "Not traced" marks a change whose cause was not
followed to a single source.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release-2)
     - 1.1 (release-8)
     - Cause of the change
   * - Throughput (cycles)
     - 11,897
     - 11,897
     - none (the repairs change the order of clears and readouts, not the accumulate step)
   * - Bench items, mutants
     - 18 of 18; 28 of 30, 17 of 20
     - 18 of 18; 28 of 30, 17 of 20
     - none in the counts; the bench gained the sections of the repairs
   * - Coverage, lines / branches
     - 97.3% (1,534 of 1,576) / 93.5% (591 of 632)
     - 97.4% (1,580 of 1,622) / 93.6% (619 of 661)
     - the repairs added 46 lines and 29 branches of RTL; 46 more lines and 28 more branches are covered
   * - Logic cells
     - 61,864
     - 62,074
     - +210 cells (+0.3%): the RTL repairs (request order in the averager, the per-record SCALE, the seen flags, the twiddle negate flag); spares, diodes and repair cells are added after synthesis
   * - Setup, ``func_a`` slow (ns)
     - +0.174 (``u_fft_bank1`` read path)
     - +0.219 (``u_record_a`` read path)
     - the routed repair's setup round in ``func_a`` (sizing only since dev-10) took -0.029 to +0.225 ns on its own extraction, with 11 cells sized up
   * - Hold, worst (ns)
     - +0.059 (``func_a`` fast, twiddle SRAM data input)
     - +0.129 (``scan_shift`` fast, input ``sample_data[35]``); +0.143 in ``func_a`` and ``func_b``
     - the hold round on the routed wires at sign-off's two corners, margin 0.15 ns (eco-3, release-6, dev-9); the round read +0.150 ns on its own extraction and sign-off 21 ps less. Not traced further
   * - Standard-cell area (mm2), utilization
     - 1.115, 52.3%
     - 1.152, 53.2%
     - +36,600 um2 (+3.3%): the spares and their ties (23,134 um2), the 129 input diodes (700 um2), the RTL repairs' 210 cells, and the hold rounds' buffers (1,616 delay cells in release-8; 1.0's count was not read); the split among the last two was not counted
   * - Die area (um2)
     - 4,125,002
     - 4,125,002
     - none (outline kept)
   * - Insertion, slow, ``func_a`` min / max (ns)
     - 2.029 / 2.599
     - 1.968 / 2.552
     - the tree is built on a different placement (spares, input diodes, decap sites kept clear, the repaired netlist); the latest arrival is 47 ps earlier. Not traced further
   * - Insertion, slow, ``func_b`` / ``scan_shift`` max (ns)
     - 2.598 / 2.556
     - 2.565 / 2.642
     - as for ``func_a``; ``scan_shift``'s path from ``scan_clk`` is 86 ps longer. Not traced further
   * - Insertion, fast, ``func_a`` min / max (ns)
     - 0.899 / 1.187
     - 0.868 / 1.170
     - as at the slow corner
   * - Skew within ``core_clk``, slow (ns)
     - 0.571
     - 0.584
     - the earliest sinks came earlier (min -61 ps, max -47 ps). Not traced further
   * - Modes A and B at one sink (ps)
     - 1
     - 13
     - 12 ps at one counter flop; not traced
   * - SRAM clock lead (ns)
     - 0.071 to 0.194
     - 0.094 to 0.181
     - the routed repair sets the SRAM taps' delays on each run's own tree (its log's ``sram lead`` lines); not traced further
   * - Static IR drop VDD / VSS (mV)
     - 1.38 / 1.50
     - 1.50 / 1.60
     - the worst points moved (VDD at a tree dummy load, VSS at a leaf clock buffer); the decap does not enter a static analysis. Not traced further
   * - Power (mW)
     - 60.99 (clock 27.31, SRAMs 7.45)
     - 63.82 (clock 29.19, SRAMs 7.45)
     - +2.83 mW (+4.6%), +1.88 mW of it in the clock. Not traced; the 170 spare flops on the clock tree, the added hold buffers and the repaired RTL's registers are the likely sources, not counted
   * - Spares, diodes, decap
     - none
     - 85 clusters, 1,105 spares and 425 ties; 129 diodes, the farthest 39.9 um from its pin; 1,650.0 pF
     - new in 1.1 (specification, Spare cells, Antennas at the block's edge, Decoupling)
   * - Scan, four-state
     - 8 chains of 841 or 842 flops, 0 mismatches; 0 X or Z
     - 8 chains of 842 or 843 flops, 0 mismatches; 0 X or Z
     - the repaired RTL's added registers make the chains about one flop longer (6,742 scan flops in release-8; 1.0's total was not read); spare flops stay out of the chains
   * - Switch-over phases, netlist slow / fast (ns)
     - 4.333 / 4.362; 4.342 / 4.353
     - 4.336 / 4.359; 4.346 / 4.349
     - 3 to 4 ps
   * - signoff checks
     - 29 passed, SIGNOFF PASS
     - 29 passed, SIGNOFF PASS with the release bars
     - none
   * - DRC
     - 590 rules, 0 markers; full DRC 862 rules, 0 markers (drc-10)
     - 590 rules, 0 markers; full DRC 862 rules, 0 markers (drc-16)
     - the extra decks now run on the 1.1 layout
   * - Own checks
     - 7 of 7
     - 7 of 7
     - the hand-off read-back now compares nine timing models, the final-database check counts spares, diodes and decap
   * - Record
     - 16 of 16 (dev-5's figures)
     - 16 of 16 (dev-11's figures, the same final database)
     - the record was written again from the 1.1 layout
