First synthesis and the CORDIC setting
======================================

Run: ``make synth`` (flat synthesis of the flow, ``abc_area`` script, slow
library) and the hierarchical count of ``scripts/unit_cells.tcl``, on the RTL
of ``2c7d492`` with 14 CORDIC iterations.

Cell count by unit (logic cells, flops)::

    u_fft_engine             pna_fft_engine               10994     684
    u_averager               pna_averager                  8811     783
    u_readout                pna_readout                   6032     474
    u_cordic_a               pna_cordic                    5414     795
    u_cordic_b               pna_cordic                    5414     795
    u_carrier_tracker_b      pna_carrier_tracker           3239     181
    u_carrier_tracker_a      pna_carrier_tracker           3235     181
    u_gap_filler_a           pna_gap_filler                2600     378
    u_pulse_gate_a           pna_pulse_gate                2587     197
    u_pulse_gate_b           pna_pulse_gate                2581     197
    u_gap_filler_b           pna_gap_filler                2572     378
    u_record_writer          pna_record_writer             2289     496
    u_apb_regs               pna_apb_regs                  2009     457
    ...
    total                                                 60503    6612

The plan's unit estimates added to about 34,000. The difference lies in the
multipliers (butterfly, averager, readout, pulse-gate thresholds and tracker
averages), which cost about three times the 2.7 cells per partial-product bit
that the plan assumed, and in the CORDIC, at about 385 cells per iteration
and channel instead of 250.

Decision: 12 iterations is the allowed setting nearest to 32,000, so
``CORDIC_ITERATIONS`` was set to 12 (commit ``0058f49``) and the cases were
regenerated. The flat netlist then gave 59,518 logic cells. After the
pipelining of ``01e9626`` the count is 61,842 (flat) or 60,404 (by unit). The
planned size in the specification was corrected; the function is unchanged,
and the count stays under the ceiling of 64,000.
