yosys -import

set stdcell_lib $::env(UNIT_STDCELL_LIB)
read_liberty -lib $stdcell_lib {*}$::env(UNIT_MACRO_LIBS)
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top cowlitz_pna {*}$::env(UNIT_VERILOG_FILES)
hierarchy -check -top cowlitz_pna

# Hierarchical, so that each unit keeps its own cells; mapped with the flow's ABC script and load.
synth -top cowlitz_pna
dfflibmap -liberty $stdcell_lib
set constraints [open $::env(UNIT_STAT_JSON).constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(UNIT_ABC_SCRIPT) -liberty $stdcell_lib -constr $::env(UNIT_STAT_JSON).constr -D 8695
opt_clean -purge
tee -q -o $::env(UNIT_STAT_JSON) stat -json -liberty $stdcell_lib
