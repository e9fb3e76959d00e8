[tasks]
prove
cover
bmc
deep

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 30
bmc: mode bmc
bmc: depth 12
deep: mode bmc
deep: depth 24

[engines]
smtbmc yices

[script]
prove: read_slang --threads 1 -D INVARIANTS --top head_slot_miter pna_slot_tracker.sv pna_gap_filler.sv pna_gap_filler_mutant.sv head_slot_miter.sv
deep: read_slang --threads 1 -D INVARIANTS --top head_slot_miter pna_slot_tracker.sv pna_gap_filler.sv pna_gap_filler_mutant.sv head_slot_miter.sv
cover: read_slang --threads 1 --top head_slot_miter pna_slot_tracker.sv pna_gap_filler.sv pna_gap_filler_mutant.sv head_slot_miter.sv
bmc: read_slang --threads 1 --top head_slot_miter pna_slot_tracker.sv pna_gap_filler.sv pna_gap_filler_mutant.sv head_slot_miter.sv
prep -top head_slot_miter
memory_map
chformal -remove a:src=pna_*

[files]
rtl/pna_slot_tracker.sv
rtl/pna_gap_filler.sv
mutant/pna_gap_filler_mutant.sv
formal/head_slot_miter.sv
