The shift-mode exception on the table SRAMs
===========================================

``constraints/scan_shift.sdc`` leaves the hold of the twiddle and gain SRAM
inputs untimed in shift, on the reason that no SRAM output reaches a register
there. signoff's exceptions check marks this false path as resting on the
project's proof, so its reason is backed by STA on the routed database.

``make shift-table-paths`` runs ``scripts/shift_table_paths.tcl`` in
``scan_shift`` with the mode's SDC and case analysis at the slow corner. It
searches from each of the 48 data outputs of ``u_twiddle.u_macro`` (32) and
``u_gain.u_macro`` (16) and classifies the end of every path. A search from
all outputs at once, or with unconstrained paths included, had not ended
after 25 minutes, so the script searches constrained paths from one output at
a time after a full timing update (15 s). Unconstrained paths were not
searched.

On the database of run dev-1 (fixed RTL, commit ``4b724d8`` flow inputs)::

    mode scan_shift: 48 SRAM outputs
    PATH max u_twiddle.u_macro/A_DOUT[31] -> u_twiddle.rdata[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1) not sampled, SCE held at 1
    PATH max u_gain.u_macro/A_DOUT[0] -> u_gain.rdata[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1) not sampled, SCE held at 1
    max paths: 48
    min paths: 48
    PASS shift_table_paths: no twiddle or gain SRAM output reaches a pin that a register samples in scan_shift
         (96 paths end at D pins of scan flops with SCE held at 1)

So STA does report a path from every output, each to the D pin of the
wrapper's read-data flop, and none to any other pin. The kit's
``sg13g2_sdfrbpq_1`` has setup and hold checks on D with no condition on SCE,
so the timing graph keeps these paths whatever the case analysis. In shift the
case analysis holds SCE at 1 on all 48 flops (``sta::pin_sim_logic_value``),
so they sample SCD and the SRAM outputs are not observed. The run therefore
backs the reason in the form above, not in the literal form "no path": the
paths exist in STA and end only at pins that are not sampled in shift.

The check was seen to fail on a bad input, the functional mode on the same
database (``make shift-table-paths TABLE_MODE=func_a``, tests/cases)::

    FAIL shift_table_paths: 96 paths from a twiddle or gain SRAM output end at a pin that a register samples in func_a

The same script passed on the signoff-2 database, on the frozen RTL. It is
one of the own checks of ``make signoff``.
