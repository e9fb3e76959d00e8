Hand-off views
==============

``make handoff`` and ``make handoff-check`` on the final database of run
dev-3 (flow inputs of ``a9bc966``, in the clone of runs/route.rst), 4 cores.
The build took 230 s with four sessions at once, the checks about 9 minutes.
The views were first developed on signoff-2's database, where the same checks
passed with figures within a few picoseconds of these.

Built into ``build/handoff``: ``cowlitz_pna.gds``, ``cowlitz_pna.lef``,
``cowlitz_pna_{slow,typ,fast}.lib``, ``cowlitz_pna.v`` and ``cowlitz_pna.pg.v``,
``cowlitz_pna_{slow,typ,fast}.spef``, ``sdc/cowlitz_pna.MODE.CORNER.sdc`` for
the three modes at three corners, and ``clock_latency.txt``. Each Liberty
model was written in a session with only its corner loaded, from an SDC with
no driving cell on the clock ports. The SPEF corners are the kit's nominal
extraction with capacitance scaled by 1.12 and 0.88, as signoff scales it.

Read-back, with the tool that uses each view:

- LEF (OpenROAD's LEF reader): 2,480.160 x 1,663.200 um, equal to the die;
  all 239 signal pins on the database's layer and shapes (Metal2 103, Metal3
  134, Metal4 2); VDD and VSS with 66 shapes each on TopMetal2; all 7 used
  layers obstructed, no obstruction over a pin, nothing left open more than
  two pitches from a pin.
- GDS (KLayout): one top cell ``cowlitz_pna`` with the die's box, and all 8
  SRAMs at their database places and orientations with their layouts. signoff's
  drc and lvs read the final GDS itself, so this adds only the merge of the
  SRAM layouts and the top cell's name and box.
- SDC (OpenSTA with only the netlist, the kit's Liberty and the SPEF): each of
  the six slow and fast files reads alone. Register-to-register slack equals
  the committed SDC's in every mode and corner (func_a slow setup +0.1730 ns,
  hold +0.2012 ns). Port slacks move uniformly per clock: core_clk by 76 ps
  at slow and 35 ps at fast, pclk by 88 to 112 ps and 42 to 44 ps, scan_clk by
  111 ps and 49 ps, inputs gaining and outputs losing. The committed SDC
  budgets against the reference register's derated arrival with its pessimism
  credit, the hand-off SDC against the mean arrival. So at the fast corner in
  scan_shift the worst hold with the hand-off SDC is a port path at +0.032 ns
  (+0.081 ns with the committed SDC). The ports that feed a clock ahead of its
  reference pin (``pclk``, ``presetn``, ``scan_clk``, ``scan_mode``,
  ``smp_a``, ``smp_b``) were not compared port by port.
- Liberty (OpenSTA, the model in a wrapper, against the block's own STA on
  the same SPEF without derates): largest model-minus-flat difference per
  interface::

      slow  sample bus      65 ports  +0.0 ps setup  +0.0 ps hold
      slow  pulse_present    1 port   +0.0 ps setup  +6.0 ps hold
      slow  AXI4-Stream     67 ports  +1.0 ps setup  +6.1 ps hold
      slow  APB             82 ports  +2.5 ps setup  +2.4 ps hold
      fast  sample bus      65 ports  +0.1 ps setup  +0.0 ps hold
      fast  pulse_present    1 port   +0.4 ps setup  +1.7 ps hold
      fast  AXI4-Stream     67 ports  +1.0 ps setup  +1.9 ps hold
      fast  APB             82 ports  +2.5 ps setup  +1.1 ps hold

  The output hold of up to 6 ps comes from ``write_timing_model``, which
  writes only the late clock-to-output arc, and the top uses it for hold too.
  With the block's 5% derates applied to the flat STA, the model is
  optimistic by up to 342 ps of setup (APB, slow, with drivers) and 159 ps of
  hold, since the model's checks carry no on-chip variation. That stands as an
  open item in the integration notes.

Each check was seen to fail on a bad copy of its view (tests/cases/handoff):
a pin moved by 1 um, obstructions over the pins, an SRAM moved by 1 um, 50 ps
more setup on the sample bus, and unmoved port budgets, as well as the
committed SDC, which sources the sign-off helper. Not read back: the typical
corner's views.

release-2
---------

The release run built the hand-off from its signed-off database, read it
back with every check above passing (35 items), then built it again with
``make handoff`` and read the second build back. The lines and the
comparison with dev-3 are in runs/release.rst, Hand-off.
