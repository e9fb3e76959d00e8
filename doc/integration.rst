Cowlitz-PNA integration
=======================

``cowlitz_pna`` is delivered to the chip as a hard block. It is one flat level
in IHP SG13G2 with eight SRAMs inside, a die of 2,480.16 x 1,663.20 um, one
supply (VDD at 1.2 V and VSS) on TopMetal2 straps, and signal pins on Metal2
to Metal4 along all four edges. Two sample clocks enter on the west edge and
meet in a clock mux inside the block, whose output ``core_clk`` runs the whole
pipeline. The APB interface has its own clock, and the scan chains have a
shift clock of their own.

These notes give what the chip needs in order to place, route, time and test
the block. The ports, registers and collisions are in the Cowlitz-PNA
interface, and the units and their arithmetic in the Cowlitz-PNA
specification. Both are cited here by section.

Every figure that was measured names the run it comes from. That is
release-8, the layout of the repaired RTL of release 1.1: ``make all`` at
commit ``fe13d58`` in a clean clone with an empty build folder and an empty
home folder, then, in that clone checked out at commit ``af59907``, ``make
signoff`` with signoff's release bars and ``make handoff``. ``af59907``
changes only the sign-off record, so no stage ran again and the views were
reused. release-8 gave SIGNOFF PASS with the release bars and 7 of 7 own
checks, and its final database is ``6_final.odb`` ``432ae65a...`` (Runs,
release, release-8). The release run of 1.1, release-9, a clean clone of
``af59907`` run from the start, built the same final database and gave the
same sign-off figures, so the figures here are those of release 1.1 (Runs,
release, release-9). Where a figure of release 1.0 is given, it comes from
release-2, ``make signoff`` with signoff's release bars in a clean checkout
of commit ``457862c`` (Runs, release). ``make integration-figures`` prints
each table's figures from such a run, so they are kept in tables with a
column for the run, and the text refers to the tables rather than repeating
them. Values without a run are design values, fixed by the constraints, the
floorplan scripts or the documents.

Outline and pins
----------------

The outline was fixed at RTL freeze (Cowlitz-PNA specification, Floorplan):
a 3:2 rectangle sized so that standard cells and macros fill 52% of the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,480.16 x 1,663.20 um, origin at the lower-left corner
   * - Core
     - 2,460.96 x 1,640.52 um, from (9.60, 11.34) to (2,470.56, 1,651.86)
   * - Margin, die edge to core
     - 9.60 um west and east (20 sites), 11.34 um south and north (three rows)
   * - Rows
     - 3.78 um high, site 0.48 um

.. list-table:: Outline figures
   :header-rows: 1

   * - Figure
     - release-8
   * - Utilization of the core (fill left out)
     - 53.2%
   * - Standard-cell area
     - 1.152 mm2
   * - Macro area
     - 0.997 mm2

Pins
~~~~

Each interface has an edge, and the pin placer spreads its pins inside a
field of that edge. The fields are set by ``flow/floorplan/pins.tcl`` from the
die's mid-height (831.60 um) and from the macro places. The two sample clocks
are the exception and are placed at fixed spots, side by side on Metal4 next
to the clock mux.

.. list-table:: Pin fields
   :header-rows: 1

   * - Interface
     - Edge
     - Field (um)
     - Layer
   * - sample bus, ``pulse_present``, ``rst_n``
     - west
     - y = 681.60 to 981.60
     - Metal3
   * - ``smp_a``, ``smp_b``
     - west
     - centres at y = 833.70 and 829.50
     - Metal4
   * - AXI4-Stream
     - east
     - y = 681.60 to 981.60
     - Metal3
   * - APB, ``pclk``, ``presetn``
     - north
     - x = 1,191.73 to 1,666.08 (between ``u_twiddle`` and
       ``u_cross_spectrum``, less the 20 um halo)
     - Metal2
   * - scan and test
     - south
     - x = 715.09 to 1,369.28 (between ``u_record_b`` and ``u_gain``, less the
       halo)
     - Metal2

The pin placer may move pins inside their fields from one run to the next, so
the exact places below belong to the run. The LEF abstract of the hand-off
holds every pin's shape.

.. list-table:: Pins by interface
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge and layer
     - Centres in release-8 (um)
   * - Sample clocks
     - ``smp_a``, ``smp_b``
     - 2
     - west, Metal4, 1.0 x 0.4 um
     - y = 833.70 (``smp_a``), 829.50 (``smp_b``)
   * - Sample bus
     - ``sample_data[63:0]``, ``sample_valid``
     - 65
     - west, Metal3, 0.72 x 0.2 um
     - y = 681.66 to 735.42, ``sample_valid`` at 735.42
   * - Trigger
     - ``pulse_present``
     - 1
     - west, Metal3
     - y = 736.26
   * - Core reset
     - ``rst_n``
     - 1
     - west, Metal3
     - y = 838.74
   * - AXI4-Stream
     - ``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tvalid``
     - 67
     - east, Metal3, 0.72 x 0.2 um
     - data at y = 681.66 to 764.82; ``m_axis_tlast`` 769.02,
       ``m_axis_tready`` 780.78, ``m_axis_tvalid`` 781.62
   * - APB
     - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``,
       ``apb_slverr``, ``apb_irq``
     - 82
     - north, Metal2, 0.2 x 0.72 um
     - x = 1,191.84 to 1,666.08
   * - APB clock and reset
     - ``pclk``, ``presetn``
     - 2
     - north, Metal2
     - x = 1,267.68 (``pclk``), 1,268.64 (``presetn``)
   * - Scan
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 19
     - south, Metal2, 0.2 x 0.72 um
     - x = 715.68 to 732.96; ``scan_mode`` 718.56, ``scan_clk`` 724.32,
       ``scan_en`` 725.28

That is 239 signal pins, each starting at the die edge.

Macros and layers
~~~~~~~~~~~~~~~~~

The SRAMs sit in a north row, a south row and an island at mid-height
(Cowlitz-PNA specification, Floorplan). Their places follow from the core
outline by ``flow/floorplan/plan.py``, so they change only with the outline.

.. list-table:: SRAM places in release-8 (um, lower left to upper right)
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Box
   * - ``u_record_a.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - (9.60, 1,432.09) to (695.09, 1,651.86)
   * - ``u_twiddle.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - R0
     - (755.09, 1,533.08) to (1,171.73, 1,651.86)
   * - ``u_cross_spectrum.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - (1,686.08, 1,460.52) to (2,470.56, 1,651.86)
   * - ``u_fft_bank0.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - (847.84, 931.60) to (1,632.32, 1,122.94)
   * - ``u_fft_bank1.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX
     - (847.84, 540.26) to (1,632.32, 731.60)
   * - ``u_record_b.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - MX
     - (9.60, 11.34) to (695.09, 231.11)
   * - ``u_gain.u_macro``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - MX
     - (1,389.28, 11.34) to (1,626.08, 202.68)
   * - ``u_auto_spectrum.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - MX
     - (1,686.08, 11.34) to (2,470.56, 202.68)

The clock mux's cells are placed in a field sized for them beside the two
sample clock pins. In release-8 that field holds 69 cells and runs from
(9.60, 789.45) to (81.99, 861.84). Legalization and the repairs moved some of
them, so they lie within (9.60, 790.02) to (89.76, 865.62).

The SRAMs use Metal1 to Metal4 inside, with their signal pins on Metal2 and
their supply pins on Metal4. The block routes signals on Metal2 to
Metal5 over the whole core, over the SRAMs included, and carries its supply
grid on TopMetal1 and TopMetal2 over the whole die. Every layer from Metal1 to
TopMetal2 therefore holds shapes of the block across its outline, and the LEF
abstract obstructs each of them whole, with the pins cut out. The top routes
no signal over the block. It reaches the signal pins at the edges and joins
the supply pins on TopMetal2.

.. list-table:: Layers inside the block
   :header-rows: 1

   * - Layer
     - Use inside the block
     - Signal wire in release-8
   * - Metal1
     - standard-cell rails, SRAM insides
     - none
   * - Metal2
     - signals, pins on the north and south edges, SRAM insides and pins
     - 891,639 um
   * - Metal3
     - signals, pins on the west and east edges, SRAM insides
     - 1,299,450 um
   * - Metal4
     - signals and clock nets, sample clock pins, SRAM insides and supply pins
     - 568,545 um
   * - Metal5
     - signals and clock nets, supply straps over each SRAM (20 um pitch)
     - 477,770 um
   * - TopMetal1
     - supply straps, upright, 2.2 um wide
     - none
   * - TopMetal2
     - supply straps across, 2.2 um wide, which are the supply pins
     - none

Power
-----

The block has one supply. VDD is 1.2 V nominal, and the SRAM array supply
``VDDARRAY!`` is tied to VDD inside the block, as are the SRAMs' ``VDD!``.
``VSS!`` is on VSS. The standard-cell rails run on Metal1 and join the
TopMetal1 straps, which join the TopMetal2 straps at every crossing. Metal5
straps over each SRAM cross its Metal4 supply pins and join TopMetal1
(``flow/hooks/pdn.tcl``).

The supply pins are the TopMetal2 straps. Each runs the full width of the die,
and the pin has the whole strap and a 2 um piece at each die edge. VDD and VSS
alternate every 37.8 um. The chip's grid connects on TopMetal2, either at the
west and east die edges or on the straps themselves.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch of one net
     - Lowest strap, lower edge in release-8
   * - VDD
     - TopMetal2
     - 22
     - 2.2 um
     - 75.6 um
     - y = 61.64 um
   * - VSS
     - TopMetal2
     - 22
     - 2.2 um
     - 75.6 um
     - y = 23.84 um

The limit for static IR drop is 3% of the supply (36 mV) for each rail at the
workload's power (Cowlitz-PNA specification, Power). Sign-off measures it with
ideal supplies at the block's own TopMetal2 pins, so the figures below are the
block's share only. The chip's grid drop up to those pins adds to them, and
the chip must keep the sum within its own budget.

.. list-table:: Power and static IR drop
   :header-rows: 1

   * - Figure
     - release-8
   * - Power, typical corner, ``func_a``, bench workload run
     - 63.82 mW (clock 29.19 mW, SRAMs 7.45 mW, leakage 0.055 mW)
   * - Static drop on VDD, worst point
     - 1.50 mV (0.125%) at (1,080.46, 1,148.70), at a clock tree dummy load
       (``clkload57``)
   * - Static drop on VSS, worst point
     - 1.60 mV (0.134%) at (812.16, 646.38), at a filler cell (sign-off's
       check names the clock buffer ``clkbuf_3_6_0_clk_tap_net_1_s`` at
       (821.52, 645.99))
   * - Supply pin shapes used as ideal sources
     - 66 on each net

Release 1.1 adds 1,650 pF of decap between VDD and VSS in the kit's
``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells, placed ahead of detailed
routing where the static analysis of the grid finds the most drop, with three
sites left free beside every cell for the router's antenna diodes
(Cowlitz-PNA specification, Decoupling; ``flow/hooks/decap.tcl``). Where it
stands is uneven, since the SRAM rows and the channels hold little of it.
``make check-final`` reports it by band of rows, from the south, each band one
row of grid cells of the spare grid (Cowlitz-PNA specification, Spare cells;
nine bands of 182.3 um):

.. list-table:: Decap by row band, run release-8
   :header-rows: 1

   * - Band
     - r00
     - r01
     - r02
     - r03
     - r04
     - r05
     - r06
     - r07
     - r08
   * - Decap (pF)
     - 0.0
     - 233.2
     - 339.7
     - 117.5
     - 223.2
     - 211.1
     - 303.1
     - 187.4
     - 34.7
   * - Per mm2 of the band's rows (pF/mm2)
     - 0
     - 622
     - 818
     - 394
     - 520
     - 708
     - 730
     - 490
     - 318

In release-8, 44,343 ``sg13g2_decap_8`` and 4,305 ``sg13g2_decap_4`` hold
1,650.0 pF in all (44,452 and 4,089 in release-6). The south band holds
none in release-8. The south and north bands
(r00 and r08) lie along the SRAM rows and have the least row area, about 0.12
and 0.11 mm2.

No dynamic IR analysis has been run on the block: the decap is sized, not
checked, and the chip's own dynamic analysis should read the block with it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Modes
     - Setup uncertainty
     - Hold uncertainty
   * - ``smp_a``
     - ``smp_a``
     - 8.695 ns (115 MHz)
     - all
     - 0.26 ns
     - 0.05 ns
   * - ``smp_b``
     - ``smp_b``
     - 10.0 ns
     - all
     - 0.30 ns
     - 0.05 ns
   * - ``core_clk``
     - generated at the mux output
     - that of its source
     - ``func_a`` from ``smp_a``, ``func_b`` from ``smp_b``
     - 0.26 ns (``func_a``), 0.30 ns (``func_b``)
     - 0.05 ns
   * - ``pclk``
     - ``pclk``
     - 20.0 ns
     - ``func_a``, ``func_b``
     - 0.60 ns
     - 0.05 ns
   * - ``scan_clk``
     - ``scan_clk``
     - 40.0 ns
     - ``scan_shift``
     - 1.2 ns
     - 0.05 ns

``smp_a``, ``smp_b`` and ``pclk`` are asynchronous to one another. The block
was closed at three corners (slow 1.08 V 125 C, typical 1.20 V 25 C, fast
1.32 V -40 C) with propagated clocks, on-chip variation derates of 0.95 early
and 1.05 late on cells and nets, and the uncertainties above. Every crossing
between the clocks passes a synchronizer and is bounded by one period of the
capturing clock, with its hold check cut (``constraints/crossings_*.sdc``).

Clock mux
~~~~~~~~~

``core_clk`` is the output of the block's glitch-free clock mux
(Cowlitz-PNA specification, Clock mux). Each sample clock reaches the mux
through its own delay cell from its pin, passes a clock gate and a kill gate,
and the two sides are combined by NAND2 stages, the last of which is the test
mux to ``scan_clk``. MODE selects the source, and a source that stops is cut
off by its clock-alive monitor. The neighbours restart about 20 source edges
earlier than ``core_clk``, so a readout or collection that meets a stop of its
source is not defined at the DMA and the DDC; firmware discards it. ``pclk``
has its own NAND2 test mux to ``scan_clk``.

The duty-cycle distortion from each sample clock pin to the mux output is
budgeted at 40 ps, so that no phase of ``core_clk`` is shorter than 4.3 ns in
mode A with a 50% duty cycle at the pin. The chip's own duty-cycle error at
the ``smp_a`` and ``smp_b`` pins comes straight off that phase.

.. list-table:: Shortest phase of ``core_clk`` through switch-overs
   :header-rows: 1

   * - Simulation
     - release-8 (high / low)
   * - RTL
     - 4.347 / 4.348 ns
   * - Netlist with SDF and wire delays, slow corner
     - 4.336 / 4.359 ns
   * - Netlist with SDF and wire delays, fast corner
     - 4.346 / 4.349 ns

Balancing the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours on the sample bus, ``pulse_present`` and AXI4-Stream (the
down-converter, the trigger unit and the DMA) run on the same sample clock as
the block. Every port budget counts from the mean arrival of ``core_clk`` at
the block's registers, measured from the ``smp_a`` pin in mode A and from the
``smp_b`` pin in mode B (Port budgets), so the chip balances the neighbours'
registers to that arrival. The APB side balances to the mean arrival of ``pclk``,
and the tester's scan side to that of ``scan_clk``.

The mean arrivals below are sign-off's, midway between early and late with
derates, over every register of the clock with the SRAMs left out. They include the ``sg13g2_buf_4``
that the constraints put in front of each clock pin. The registers at the
ports all lie close to the mean, within the port skew in the table.

.. list-table:: Mean clock arrival at the block's registers, from the clock pin (ns)
   :header-rows: 1

   * - Clock and mode
     - slow, release-8
     - typical, release-8
     - fast, release-8
     - Port registers from the mean, slow, release-8
   * - ``core_clk`` in ``func_a``, from ``smp_a``
     - 2.249
     - 1.457
     - 1.005
     - 0.229 (limit 0.5)
   * - ``core_clk`` in ``func_b``, from ``smp_b``
     - 2.261
     - 1.464
     - 1.010
     - 0.229 (limit 0.5)
   * - ``pclk`` in ``func_a`` and ``func_b``
     - 2.016
     - 1.282
     - 0.867
     - 0.050 (limit 0.6)
   * - ``scan_clk`` in ``scan_shift``
     - 2.324
     - 1.496
     - 1.024
     - 0.332 (limit 1.2)

Insertion delay
~~~~~~~~~~~~~~~

The latency report (``make latency-report``, and ``clock_latency.txt`` of the
hand-off) gives the rising arrival at every flop and SRAM clock pin from the
clock pin, late, with the derates taken off and the ``sg13g2_buf_4`` at the
pin included. It is timed on the hand-off's extraction of each corner, whose
capacitance is scaled as sign-off scales its own. The copy kept as
``doc/clock_latency.txt`` is that of dev-13, the layout of the mended
request order after release 1.1, while the tables below are release-8's, the
layout of release 1.1. The limits are 2.7 ns of
insertion delay at the slow corner, 0.6 ns of skew within ``core_clk``, 150 ps
between modes A and B, and SRAM clock pins at most 0.3 ns ahead of the flops'
mean (Cowlitz-PNA specification, Clock tree and insertion delay).

.. list-table:: Insertion delay from the latency report (ns)
   :header-rows: 1

   * - Mode and sinks
     - slow min, release-8
     - slow max, release-8
     - fast min, release-8
     - fast max, release-8
   * - ``func_a``, ``core_clk``, 6,586 sinks
     - 1.968
     - 2.552
     - 0.868
     - 1.170
   * - ``func_a``, ``core_clk`` flops only (6,576)
     - 1.968
     - 2.552
     - 0.868
     - 1.170
   * - ``func_a``, ``core_clk`` SRAM clock pins (10, two on each record SRAM)
     - 2.072
     - 2.159
     - 0.893
     - 0.957
   * - ``func_b``, ``core_clk``, 6,586 sinks
     - 1.981
     - 2.565
     - 0.873
     - 1.174
   * - ``scan_shift``, ``core_clk`` tree from ``scan_clk``
     - 2.057
     - 2.642
     - 0.895
     - 1.197
   * - ``func_a`` and ``func_b``, ``pclk``, 336 flops
     - 1.987
     - 2.067
     - 0.843
     - 0.895
   * - ``scan_shift``, ``pclk`` tree from ``scan_clk``
     - 1.994
     - 2.074
     - 0.831
     - 0.882

.. list-table:: Clock tree figures from the latency report
   :header-rows: 1

   * - Figure
     - release-8
   * - Skew within ``core_clk``, slow
     - 0.584 ns
   * - SRAM clock pins ahead of the flops' mean
     - 0.094 to 0.181 ns (mean 2.253 ns in ``func_a``, 2.265 ns in ``func_b``)
   * - Modes A and B at one sink, slow / fast
     - 13 ps / 4 ps
   * - Clock-pin slew, typical corner, worst
     - 86.1 ps (limit 150 ps)

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers
(Balancing the neighbours). An input budget is the time after that arrival by
which the data must be at the pin, which the neighbour's launch and wire may
use. An output budget is the time before the next such arrival that the wire
and the neighbour's capture may use. Minimum delays are 0 ns everywhere.

Every input, the clock and reset pins included, is budgeted with an
``sg13g2_buf_4`` driver, and every pin, inputs and outputs alike, with a load
of 20 fF (``constraints/environment.sdc``). A weaker driver, a longer wire or
a larger load at chip level uses up budget and must be timed at chip level
with the hand-off views.

.. list-table:: Budgets (``constraints/ports_func.sdc``, ``constraints/scan_shift.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input max (ns)
     - Output max (ns)
   * - ``sample_data``, ``sample_valid``
     - ``core_clk``
     - ``func_a``, ``func_b``
     - 3.5
     -
   * - ``pulse_present``
     - ``core_clk``
     - ``func_a``, ``func_b``
     -
     - 3.9
   * - ``m_axis_tready``; ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``core_clk``
     - ``func_a``, ``func_b``
     - 4.3
     - 4.3
   * - ``apb_*``
     - ``pclk``
     - ``func_a``, ``func_b``
     - 10.0
     - 10.0
   * - every port but the clocks
     - ``scan_clk``
     - ``scan_shift``
     - 16.0
     - 16.0

The other ports are bounded rather than budgeted. ``rst_n`` is bounded by one
``core_clk`` period to the core's registers, and ``presetn`` by one period of
``pclk``, ``smp_a`` and ``smp_b`` to the registers of each, all with their
hold checks cut, since both resets pass synchronizers. In the functional modes
``scan_in`` and ``scan_out`` carry no data and are bounded by one ``core_clk``
period. ``scan_mode`` and ``scan_en`` are held by case analysis in every mode
(0 in ``func_a`` and ``func_b``, 1 in ``scan_shift``).

The table below gives the worst slack through the ports of each interface,
timed on the release-8 database with sign-off's parasitics and the committed
SDC of each mode. ``m_axis_tready`` and the sample bus have the least setup
slack, in mode A. Two APB address pins whose nets reach only antenna diodes
(``apb_addr[0]`` and ``apb_addr[1]``, unused by the decoder) have no path and
are left out.

.. list-table:: Worst slack through the ports (ns)
   :header-rows: 1

   * - Ports
     - ``func_a`` setup, slow, release-8
     - ``func_a`` hold, fast, release-8
     - ``func_b`` setup, slow, release-8
     - ``func_b`` hold, fast, release-8
   * - sample bus
     - 1.488 (``sample_valid``)
     - 0.170
     - 2.753
     - 0.170
   * - ``pulse_present``
     - 3.769
     - 0.195
     - 5.034
     - 0.195
   * - ``m_axis_tready``
     - 0.480
     - 0.251
     - 1.745
     - 0.251
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 2.998
     - 0.192
     - 4.263
     - 0.192
   * - APB inputs
     - 1.881
     - 0.160
     - 1.881
     - 0.160
   * - APB outputs
     - 7.772
     - 0.416
     - 7.772
     - 0.416
   * - ``rst_n`` (recovery to the synchronizer)
     - 7.025
     -
     - 7.025
     -
   * - ``presetn`` (recovery to the synchronizers)
     - 7.326
     -
     - 7.326
     -

.. list-table:: Worst slack through the test ports in ``scan_shift`` (ns)
   :header-rows: 1

   * - Ports
     - setup, slow, release-8
     - hold, fast, release-8
   * - ``scan_in``
     - 20.557
     - 0.283
   * - ``scan_out``
     - 21.213
     - 0.176
   * - ``rst_n`` (straight to the flops)
     - 4.188
     - 0.224
   * - ``presetn`` (straight to the flops and the dividers)
     - 4.489
     - 0.322

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers (Cowlitz-PNA specification, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Release
     - Minimum length
   * - ``rst_n``
     - core (``core_clk``)
     - two flops on ``core_clk``
     - 200 ns, with a running source
   * - ``presetn``
     - APB (``pclk``) and the clock mux's dividers
     - two flops on each of ``pclk``, ``smp_a`` and ``smp_b``
     - 200 ns

The length covers the slowest clock that each reset must see, with room for a
source that is being switched. Releasing ``rst_n`` needs a running source,
because its synchronizer runs on ``core_clk``. STATUS.CORE_RESET shows when the
core has left reset. In scan mode both synchronizers are bypassed and the
reset pins drive the flops directly.

``rst_n`` alone:

- Resets every core register and clears STATUS.TABLES_VALID.
- Stops a readout at once (``m_axis_tvalid`` drops) and drops the record in
  flight.
- Leaves the APB registers as they were.
- Ends APB accesses to the twiddle and gain windows and to CMD at once with
  ``apb_slverr`` while the core is in reset. An access that was already
  waiting ends with ``apb_slverr`` within 12 ``pclk`` cycles, unless the core
  had answered before the reset.
- After release, has the averager write zeros to all 512 words of both
  spectrum SRAMs (512 cycles, STATUS.CLEARING) before any accumulate step.

``presetn`` alone:

- Resets the APB registers, the switch logic and both clock-alive monitors,
  which start as alive.
- Clears CTRL.COLLECT, so collection stops, and sets MODE back to source A.
  The mux moves to ``smp_a`` once the pipeline is idle.
- Lets a record already in the engine finish and be accumulated, and lets a
  readout run to its last beat.
- Resets the core side of every handshake, so no half-finished request
  survives. A CLEAR or READOUT that the core has taken is carried out.
- Cuts an APB transfer in progress, which gets no response. A twiddle or gain
  access that the core has already taken is not cut. It runs to its end with
  the core's own copy of address, data and direction, even while it waits for
  a free SRAM cycle, and its answer is dropped. A write whose request has not
  reached the core is dropped. STATUS.TABLES_VALID keeps its value.
- Makes the APB interface ignore ``apb_sel`` while it is low.

A table write or a write to CMD cut by ``presetn`` is carried out or dropped by
the rule of the interface (Cowlitz-PNA interface, Collisions), so
TABLES_LOADED sets TABLES_VALID only if it was carried out. With
both resets asserted together during a table access, the transfer is cut with
no response and TABLES_VALID is cleared (Cowlitz-PNA interface, Collisions).
While both resets are asserted, ``core_clk`` stops, and after the release the
mux acknowledges ``smp_a`` as soon as its synchronizers allow.

Firmware sequences
------------------

Switching the sample source
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block, the down-converter (DDC) and the trigger unit are switched in this
order (Cowlitz-PNA interface, Switching the sample source):

.. list-table::
   :header-rows: 1

   * - Step
     - Firmware
     - Wait for
   * - 1
     - clear CTRL.COLLECT
     - STATUS.IDLE, skipped when STATUS shows the current source dead
   * - 2
     - switch the DDC and the trigger unit to the new source
     -
   * - 3
     - write MODE.SOURCE
     - STATUS.ACK_A or ACK_B for the new source
   * - 4
     - set CTRL.COLLECT
     - STATUS.COLLECTING

Steps 2 and 3 may be swapped, because the block ignores the sample bus and
holds ``pulse_present`` low from the moment the switch is applied until
collection starts again. That covers the window of about 100 ns in which the
DDC launches the bus on the new source while the block still captures on the
old one. The same steps move away from a stopped source.

After a core reset
~~~~~~~~~~~~~~~~~~

Every ``rst_n`` clears STATUS.TABLES_VALID, because an asynchronous reset
during an SRAM access can disturb words that are never rewritten by the
engine. Collection does not start until firmware has loaded both tables again.

.. list-table::
   :header-rows: 1

   * - Step
     - Firmware
     - Wait for
   * - 1
     - read STATUS
     - CORE_RESET reads 0 (core accesses end with ``apb_slverr`` until then)
   * - 2
     - write all 256 twiddle words, 0x400 to 0x7FF
     - each access to end without ``apb_slverr``
   * - 3
     - write all 512 gain words, 0x800 to 0xFFF
     - each access to end without ``apb_slverr``
   * - 4
     - write CMD with TABLES_LOADED (0x00C, bit 2)
     - STATUS.TABLES_VALID reads 1
   * - 5
     - write GATE, LEVEL, TRACK, PERIOD, NCO_FREQ, GAP, SCALE and CTRL.INTERP
       if they should change (the APB registers kept theirs through
       ``rst_n``)
     -
   * - 6
     - set CTRL.COLLECT
     - STATUS.COLLECTING, which follows the end of STATUS.CLEARING

A ``rst_n`` during the sequence starts it again from step 1. After a
``presetn`` alone, the tables stay valid, but a table word whose write was cut
may hold either value and must be written again, and a cut TABLES_LOADED is
written again when STATUS.TABLES_VALID reads 0. Firmware writes the
configuration registers only while collection is stopped, because the core
reads them without a handshake. A CMD write that ends with ``apb_slverr``
after wait states, because the acknowledged source stopped, is carried out
once the source runs again and is not written again; one refused at once was
not carried out.

Scan
----

Every flop of the block's logic but the 22 of the clock mux is in one of 8
chains, inserted after synthesis and stitched by placement. The 170 spare
flops are left out too. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The APB registers, on ``pclk``, come first in the chains that
hold them, and a chain passes from them to the ``core_clk`` registers through a
lockup latch.

.. list-table:: Chains in release-8
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 843
     - 1
   * - 1
     - 843
     - 1
   * - 2
     - 842
     - 1
   * - 3
     - 843
     - 1
   * - 4
     - 843
     - 1
   * - 5
     - 843
     - 1
   * - 6
     - 842
     - 0
   * - 7
     - 843
     - 0

The tester holds ``scan_mode`` at 1 for the whole test. It selects
``scan_clk`` for both ``core_clk`` and ``pclk`` through their test muxes and
bypasses both reset synchronizers. ``scan_en`` at 1 makes every scan flop
take its scan input and opens every unit clock gate. ``scan_clk`` shifts at
40 ns (25 MHz), and each port is budgeted at 16 ns against it. Loading a chain
takes 843 shift cycles. In release-8 the gate-level flush passed on every
chain with no mismatch, and 6,742 of 6,742 scan flops were in the chains.

Not scanned:

- The 22 flops of the clock mux (the two 3-bit dividers, the enable
  synchronizers and the reset synchronizers of the dividers and of the dead
  sources). They run on the raw sample clocks and must keep the mux
  glitch-free while ``scan_clk`` is selected, so they stay on ``smp_a`` and
  ``smp_b`` during the test.
- The SRAM contents. No SRAM output reaches a register while ``scan_en`` is
  held, and the BIST pins are tied off (SRAMs). Firmware reloads both tables
  after any scan test, as after a core reset.
- The 170 spare flops (Spare cells). Their ``SCE`` and ``SCD`` are tied low
  and no chain passes through them. An ECO that puts one to use leaves it out
  of the chains unless it also restitches one.

Spare cells
-----------

The block holds 85 clusters of spare cells for fixes made in the metal
layers alone (Cowlitz-PNA specification, Spare cells). Each cluster sits in
one cell of a 12 x 9 grid over the core, 205 x 182 um, and holds two
``sg13g2_inv_2``, one ``sg13g2_buf_4``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one
``sg13g2_mux2_1``, one ``sg13g2_xor2_1`` and two ``sg13g2_sdfrbpq_1``, with
four ``sg13g2_tielo`` and one ``sg13g2_tiehi``.

- Names are ``spare_cCC_rRR_KIND_N`` after the grid column and row (for
  example ``spare_c03_r05_nand2_1_0``), and the ties
  ``spare_cCC_rRR_tielo_N`` and ``spare_cCC_rRR_tiehi``. A ``[frozen]``
  table finds all of them with ``except = ["spare*"]``.
- Every input is tied low through the cluster's own ties, except the flops'
  ``RESET_B``, which is tied high, and their ``CLK``. Outputs are open.
- The flops' ``CLK`` is on the ``core_clk`` tree, balanced like every other
  register, so a spare flop brings its own clock to an ECO. Moving one to
  ``pclk`` means rewiring its clock pin to a ``pclk`` leaf.
- The combinational spares and the ties are ``dont_touch`` in the database.
- The spares carry no function, so the netlist's equivalence with the RTL and
  every timing figure include them as they stand.

SRAMs
-----

The eight SRAMs are the kit's macros, each behind a ``pna_sram_*`` wrapper
whose read data is registered at the DOUT pins. Their BIST pins are tied off
and their delay pins tied high. The chip reaches them only through the
function, and the twiddle and gain SRAMs also through the APB windows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - User
   * - ``u_record_a``, ``u_record_b``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - record writer on port A, loader on port B
   * - ``u_fft_bank0``, ``u_fft_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - FFT engine and averager
   * - ``u_cross_spectrum``, ``u_auto_spectrum``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - averager and readout
   * - ``u_gain``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - readout, APB window 0x800 to 0xFFF
   * - ``u_twiddle``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - twiddle unit, APB window 0x400 to 0x7FF

.. list-table:: Tied pins, as found in the release-8 database
   :header-rows: 1

   * - Pins
     - Tied to
     - Macros
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
       ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0 (``sg13g2_tielo``)
     - all, on every port
   * - ``A_DLY``, ``B_DLY``
     - 1 (``sg13g2_tiehi``)
     - all, on every port
   * - ``A_BM``
     - all ones
     - single-port macros
   * - ``A_REN``
     - 0, as port A only writes
     - ``u_record_a``, ``u_record_b``
   * - ``B_WEN``, ``B_DIN``
     - 0, as port B only reads
     - ``u_record_a``, ``u_record_b``
   * - ``B_BM``
     - all ones
     - ``u_record_a``, ``u_record_b``

Port A of the record SRAMs writes half words, so its bit mask is driven by the
record writer. ``VDD!`` and ``VDDARRAY!`` are on VDD and ``VSS!`` on VSS.

Hand-off views
--------------

``make handoff`` builds the views of the final database into
``build/handoff/``, and ``make signoff`` builds them too. ``make
handoff-check`` reads each view back against the database (Runs, hand-off
views).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - ``cowlitz_pna.gds``
     - the final layout with filler cells, the SRAM layouts merged, top cell
       ``cowlitz_pna``
     - merged into the chip's GDS for DRC, LVS, density fill and tape-out
   * - ``cowlitz_pna.lef``
     - abstract of 2,480.16 x 1,663.20 um with signal pins on Metal2 to
       Metal4 and supply pins on TopMetal2, every layer from Metal1 to
       TopMetal2 obstructed over the outline and the pins cut out
     - chip floorplan, placement and routing
   * - ``cowlitz_pna.MODE.CORNER.lib``
     - timing models of the block, one for each mode (``func_a``, ``func_b``,
       ``scan_shift``) and corner (slow, typ, fast), each written in a
       session of its own from an SDC without driving cells on the clock
       ports (their slew is kept), so that the arcs count from the clock pin
       and the chip's own tree and driver come on top
     - chip synthesis and early chip STA
   * - ``cowlitz_pna.v``
     - netlist without physical-only cells (the filler cells and any other
       cell without a signal pin); antenna diodes are kept
     - chip STA with the SPEF, gate-level simulation
   * - ``cowlitz_pna.pg.v``
     - the same netlist with supply connections
     - chip LVS and power-aware checks
   * - ``cowlitz_pna_slow.spef``, ``cowlitz_pna_fast.spef``
     - parasitics extracted from the final database, capacitance scaled by
       1.12 at slow and 0.88 at fast as sign-off does
     - chip STA with the netlist, in place of the timing models
   * - ``sdc/cowlitz_pna.MODE.CORNER.sdc``
     - one standalone SDC for each mode (``func_a``, ``func_b``,
       ``scan_shift``) and corner (slow, fast): clocks, uncertainties,
       derates, case analysis, exceptions and port budgets. The budgets are
       plain numbers, each moved by the mean clock arrival of the signed-off
       tree at that corner (about 1.24 ns apart between corners), and need
       neither the sign-off installation nor a reference register
     - block-level STA inside the chip's run, and the source of the chip's
       constraints at the block's ports
   * - ``clock_latency.txt``
     - the latency report of the final database, both corners, every mode
     - balancing the neighbours' clocks to the block's mean arrival

Each model is checked against the block's own STA of its mode and corner at
the sample bus, ``pulse_present``, AXI4-Stream and APB ports. The scan ports
are not judged there: in ``func_a`` and ``func_b`` only a max delay that
ignores clock latency bounds them, which a model cannot carry, and in
``scan_shift`` the models' ``scan_out`` was up to 6.3 ps off against the 5 ps
held for the other ports. Time the scan ports, mode B's clock switch and every
path that the models simplify with the netlist, the SPEF and the SDC of the
mode. The models' setup and hold checks carry no on-chip variation, since
``write_timing_model`` sets the derates aside. With the block's 5% derates
applied they are optimistic by up to 474 ps of setup (APB, ``scan_shift``,
slow) and 159 ps of hold (sample bus and APB, ``func_a`` and ``func_b``,
slow) on release-8's database (349 ps and 160 ps on release 1.0's), so a chip
that times against the models must add that margin or use the netlist and
SPEF. Without derates they agreed with the block's own STA within +2.3 ps of
setup and +8.6 ps of hold in release-8, inside the check's 10 ps for output
hold (Runs, release, release-8). The port budgets of the standalone SDC differ from the
committed SDC's by 35 to 113 ps, uniformly per clock, because the committed
SDC takes the reference register's derated arrival with its pessimism credit
and the standalone one the mean arrival (Runs, hand-off views).

``make handoff`` keeps a content hash of what the views are made from (the
final database and GDS, the hand-off scripts, the constraints and the kit's
files that they read). When none has changed since the views were written,
as right after ``make signoff``, it reuses them.

Antenna data
~~~~~~~~~~~~

Every signal pin of the LEF abstract carries ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` on its own layer under ``ANTENNAMODEL OXIDE1``, with
zeros written out. The gate area is the kit's gate area summed over every
cell input on the port's net inside the block. The diffusion area is that of
the cell that drives an output, plus 2.0154 um2 for each ``sg13g2_antennanp``
on the net. Every input pin has its own diode, ``input_diode_PORT``, placed
within 40 um of the pin ahead of global routing and held there through
detailed placement, and the final database is checked against a reach of
50 um (Cowlitz-PNA specification, Antennas at the block's edge).

In the layouts after release 1.1 (run dev-15 on), every SRAM input pin and
every cell input that an SRAM output drives has a diode of its own beside it (``macro_diode_N``,
``load_diode_N``), since the SRAMs' abstracts show neither their own metal
and gates nor the metal on which an output's driver joins its pin
(Cowlitz-PNA specification, Antennas at the SRAMs). From run dev-16 on,
every cell input on an input port's net also has a diode on that net within
50 um, the port's own or one that the routed repair adds at the input
(``port_diode_eco_STEP_N``), since the port's diode alone left a hold delay
cell 102 um along ``apb_addr[6]`` over the limit in dev-15 (Cowlitz-PNA
specification, Antennas at the block's edge). The block's GDS is
checked with the kit's antenna deck changed to count a diffusion on a metal
only where the metal up to that one joins it (``make antenna-gds``), which
found no marker on dev-16's GDS (Runs, release, dev-16). The
kit's deck as installed counts a net as protected on every metal once a
diffusion joins it on any metal, so it passes a gate whose wire reaches its
driver only over a higher metal; a chip-level check that relies on it does
not see such faults either.

The chip's antenna check can rely on these figures for the gates and
diodes that its own wire meets at each pin. The abstract carries no metal
or cut area of the block's wires between pin and gate, so a cumulative check
across the block's edge still needs the merged GDS with the kit's deck.
``apb_addr[0]`` and ``apb_addr[1]`` reach no gate inside the block, since
registers are word aligned, and show only their diode.

Not checked, estimates and open items
-------------------------------------

What was not checked at block level:

- Layer density. Sign-off's DRC notes that density was not checked, and the
  flow inserts no metal or active fill, so the GDS carries filler cells only.
  The chip must check and fill density over the block.
- The SRAM layouts, which DRC and LVS take as the kit's black boxes.
- Dynamic IR drop and electromigration. IR drop is static, with ideal supplies
  at the block's pins, and its activity comes from a simulation without cell
  delays, so glitch power is left out. The decap is sized from the clock's
  charge per cycle and a stated droop allowance (Cowlitz-PNA specification,
  Decoupling), and no dynamic analysis checks that sizing.
- Scan capture. The only test mode signed off is ``scan_shift``. No capture
  timing with ``scan_en`` low was checked and no test patterns were generated
  at block level, so fault coverage is not measured.
- A memory test. The BIST pins are tied off inside the block and no port
  reaches them, so the SRAMs can be tested only through the function and the
  two APB windows.
- The hold of the twiddle and gain SRAM inputs in ``scan_shift``, which is cut
  by an exception. STA in that mode finds every path from those SRAMs'
  outputs ending at a scan flop's D pin with SCE held at 1, so no output is
  sampled in shift (Runs, the shift-mode exception).
- Gate-level timing of the SRAMs in the switch-over simulation, which runs
  them at zero delay. The scan flush and the four-state run are zero-delay
  with 0.1 ns on flop outputs.

- Antennas across the block's edge, in part. The LEF abstract gives each
  pin's gate and diffusion area (Antenna data), but not the metal and cut
  area of the block's own wires, so a cumulative check across the edge
  needs the merged GDS with the kit's deck.

Estimates and open items:

- release-8 gave SIGNOFF PASS with signoff's release bars and 7 of 7 own
  checks. Its flow ran from an empty build folder at ``fe13d58``, and its
  sign-off at ``af59907``, which changes only the sign-off record. release-9,
  the release run of 1.1 from a clean clone of ``af59907``, gave the same
  verdict on the same final database (``6_final.odb`` ``432ae65a...``)
  (Runs, release, release-9). Release 1.0's run, release-2, gave SIGNOFF
  PASS with the same bars from a clean checkout.
- release-8's DRC at sign-off ran the kit's main deck (590 rules) and found
  0 markers. signoff leaves the kit's extra rule decks out of a release of
  over 10,000 cells, and checks no layer density. The kit's full DRC, every extra deck included (862 rules), found
  0 markers on release 1.0's GDS (Runs, release 1.1 layout) and on
  release-6's, a 1.1 layout of the same flow but for the clock tree's step
  and the hold margin, and on release-8's layout (Runs, release, drc-16).
- The flow gives identical netlists and placed databases at any checkout
  path since synthesis drops its source attributes (Runs, reproducibility).
- The pin places inside their fields, the mean clock arrivals and the
  insertion delays belong to the run. Those of release-8, equal to
  release-9's, are the ones to balance the chip's neighbours to for release
  1.1. For release 1.0 they are those of
  release-2.
- The power of 63.82 mW (release-8) is one workload at the typical corner and
  comes from a zero-delay activity.
- The duty-cycle budget of the clock mux (40 ps) assumes a 50% duty cycle at
  the sample clock pins. The chip's own distortion is not budgeted here.
- The port slack table was timed with the committed SDC on the release-8
  database. The chip's real drivers and loads replace the ``sg13g2_buf_4`` and
  20 fF of the budgets.
- The block's timing margin. In release-8 the worst hold slack is +0.129 ns
  in ``scan_shift`` at the fast corner, on the path from the input
  ``sample_data[35]`` to ``u_pulse_gate_b.sample_i[3]``, and +0.143 ns in
  ``func_a`` and ``func_b`` at the fast corner (``u_auto_spectrum.rdata[35]``
  to ``u_averager.auto_total[4]``). The worst setup slack is +0.219 ns, in
  ``func_a`` at the slow corner (``u_record_a`` read data to its register). In release 1.0 (release-2) hold was small at two places: +0.059 ns
  at the twiddle SRAM's data input in ``func_a`` at the fast corner, and
  +0.072 ns at ``u_record_b``'s data input (``A_DIN[21]``) in ``scan_shift``
  at the fast corner. 1.0's routed repair inserted the SRAM taps' delay
  buffers and repaired hold in one step, before the new clock nets had
  parasitics, so it misjudged the later SRAM clock (Runs, routing). The 1.1
  flow adds a hold round on the routed wires, with a margin of 0.15 ns (Runs,
  release).
