[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 4
bmc: mode bmc
bmc: depth 520

[engines]
prove: smtbmc yices
bmc: abc bmc3

[script]
prove: read_slang --threads 1 -D INVARIANTS --empty-blackboxes --top acc_active_miter sg13g2_slgcp_1.sv pna_clock_gate.sv pna_butterfly.sv pna_fft_engine.sv pna_averager.sv pna_averager_mutant.sv acc_active_miter.sv
bmc: read_slang --threads 1 --empty-blackboxes --top acc_active_miter sg13g2_slgcp_1.sv pna_clock_gate.sv pna_butterfly.sv pna_fft_engine.sv pna_averager.sv pna_averager_mutant.sv acc_active_miter.sv
prep -top acc_active_miter
memory_map
chformal -remove a:src=pna_*

[files]
rtl/pna_clock_gate.sv
rtl/pna_butterfly.sv
rtl/pna_fft_engine.sv
rtl/pna_averager.sv
mutant/pna_averager_mutant.sv
formal/acc_active_miter.sv
formal/sg13g2_slgcp_1.sv
