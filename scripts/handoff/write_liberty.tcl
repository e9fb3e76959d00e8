source [file join [file dirname [info script]] session.tcl]

set odb    [handoff_require_file HANDOFF_ODB]
set spef   [handoff_require_file HANDOFF_SPEF]
set sdc    [handoff_require_file HANDOFF_SDC]
set slews  [handoff_require_file HANDOFF_INPUT_SLEWS]
set corner [handoff_require HANDOFF_CORNER]
set out    [handoff_require HANDOFF_OUT]

read_db $odb
handoff_read_liberty $corner [handoff_database_macros]

# MODEL CONSTRAINTS
set reader [open $sdc]
set lines [split [read $reader] \n]
close $reader
set model_sdc [file rootname $out].model.sdc
set writer [open $model_sdc w]
foreach line [handoff_model_constraints $lines $slews] {
  puts $writer $line
}
close $writer

read_sdc $model_sdc
read_spef $spef

# MODEL
write_timing_model -library_name cowlitz_pna_$corner -cell_name cowlitz_pna $out
puts "LIBERTY wrote $out"
