[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 4
bmc: mode bmc
bmc: depth 8

[engines]
smtbmc yices

[script]
prove: read_slang --threads 1 -D INVARIANTS --blackboxed-module RM_IHPSG13_1P_256x32_c2_bm_bist --top twiddle_read_miter RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v pna_twiddle.sv pna_sram_1p_256x32.sv pna_sram_1p_256x32_mutant.sv twiddle_read_miter.sv
bmc: read_slang --threads 1 --blackboxed-module RM_IHPSG13_1P_256x32_c2_bm_bist --top twiddle_read_miter RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v pna_twiddle.sv pna_sram_1p_256x32.sv pna_sram_1p_256x32_mutant.sv twiddle_read_miter.sv
prep -top twiddle_read_miter
delete t:RM_IHPSG13_1P_256x32_c2_bm_bist
memory_map
chformal -remove a:src=pna_*

[files]
kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/pna_twiddle.sv
rtl/pna_sram_1p_256x32.sv
mutant/pna_sram_1p_256x32_mutant.sv
formal/twiddle_read_miter.sv
