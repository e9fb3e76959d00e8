[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 4
bmc: mode bmc
bmc: depth 16

[engines]
smtbmc yices

[script]
prove: read_slang --threads 1 -D INVARIANTS --empty-blackboxes --top record_release_miter sg13g2_slgcp_1.sv pna_clock_gate.sv pna_butterfly.sv pna_fft_engine.sv pna_record_writer.sv pna_record_writer_mutant.sv record_release_miter.sv
bmc: read_slang --threads 1 --empty-blackboxes --top record_release_miter sg13g2_slgcp_1.sv pna_clock_gate.sv pna_butterfly.sv pna_fft_engine.sv pna_record_writer.sv pna_record_writer_mutant.sv record_release_miter.sv
prep -top record_release_miter
memory_map
chformal -remove a:src=pna_*

[files]
rtl/pna_clock_gate.sv
rtl/pna_butterfly.sv
rtl/pna_fft_engine.sv
rtl/pna_record_writer.sv
mutant/pna_record_writer_mutant.sv
formal/record_release_miter.sv
formal/sg13g2_slgcp_1.sv
