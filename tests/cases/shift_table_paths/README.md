# Shift table paths case

`scripts/shift_table_paths.tcl` must fail where the registers behind the twiddle and gain SRAMs sample their
D pins. The bad input is the functional mode on the same final database, where `scan_en` is held at 0:

    make shift-table-paths TABLE_MODE=func_a

Expected verdict: `FAIL shift_table_paths: 96 paths from a twiddle or gain SRAM output end at a pin that a
register samples in func_a` (48 outputs, one register each, at both path delays).
