[tasks]
prove
cover
bmc

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 16
bmc: mode bmc
bmc: depth 20

[engines]
smtbmc yices

[script]
prove: read_slang --threads 1 -D INVARIANTS --empty-blackboxes --top cordic_angle_miter sg13g2_slgcp_1_open.sv pna_clock_gate.sv pna_cordic.sv pna_cordic_mutant.sv cordic_angle_miter.sv
cover: read_slang --threads 1 --empty-blackboxes --top cordic_angle_miter sg13g2_slgcp_1_open.sv pna_clock_gate.sv pna_cordic.sv pna_cordic_mutant.sv cordic_angle_miter.sv
bmc: read_slang --threads 1 --empty-blackboxes --top cordic_angle_miter sg13g2_slgcp_1_open.sv pna_clock_gate.sv pna_cordic.sv pna_cordic_mutant.sv cordic_angle_miter.sv
prep -top cordic_angle_miter
memory_map
chformal -remove a:src=pna_*

[files]
rtl/pna_clock_gate.sv
rtl/pna_cordic.sv
mutant/pna_cordic_mutant.sv
formal/cordic_angle_miter.sv
formal/sg13g2_slgcp_1_open.sv
