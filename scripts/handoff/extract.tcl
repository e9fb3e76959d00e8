source [file join [file dirname [info script]] session.tcl]

set odb   [handoff_require_file HANDOFF_ODB]
set rules [handoff_require_file HANDOFF_RULES]
set scale [handoff_require HANDOFF_CAPACITANCE_SCALE]
set out   [handoff_require HANDOFF_OUT]

read_db $odb

# EXTRACTION
# The kit's rules are nominal. A corner scales every capacitance, to ground and coupling alike, and keeps the
# resistance, which is how sign-off derives its max and min RC from the same rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
if {$scale != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $out
puts "EXTRACT capacitance x$scale, wrote $out"
