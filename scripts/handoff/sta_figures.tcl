source [file join [file dirname [info script]] session.tcl]

set netlist [handoff_require_file HANDOFF_NETLIST]
set sdc     [handoff_require_file HANDOFF_SDC]
set top     [handoff_require HANDOFF_TOP]
set tag     [handoff_require HANDOFF_TAG]

# LIBRARIES
# The kit's Liberty of the corner with the SRAMs of the netlist, or the given files alone.
if {[info exists ::env(HANDOFF_LIBERTY)] && $::env(HANDOFF_LIBERTY) ne ""} {
  foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
} else {
  set reader [open $netlist]
  set macros [lsort -unique [regexp -all -inline -line {^\s*RM_IHPSG13_\w+} [read $reader]]]
  close $reader
  handoff_read_liberty [handoff_require HANDOFF_CORNER] [lmap macro $macros { string trim $macro }]
}
read_verilog $netlist
link_design $top

# CONSTRAINTS AND PARASITICS
# Generated clocks can be folded into their masters, as the timing model has them. Around a model only the
# ports exist, so commands on inner pins and cells are left out too. With measured input slews, every driving
# cell gives way to its slew.
set fold [expr {[info exists ::env(HANDOFF_FOLD)] ? $::env(HANDOFF_FOLD) : ""}]
set slews_file [expr {[info exists ::env(HANDOFF_INPUT_SLEWS)] ? $::env(HANDOFF_INPUT_SLEWS) : ""}]
if {$fold ne "" || $slews_file ne ""} {
  set reader [open $sdc]
  set lines [split [read $reader] \n]
  close $reader
  if {$fold ne ""} {
    set lines [handoff_fold_clocks $lines]
  }
  if {$fold eq "ports"} {
    set lines [lmap line $lines {
      if {[regexp {\[get_(pins|cells) |^current_design } $line]} continue
      set line
    }]
  }
  if {$slews_file ne ""} {
    set slews [handoff_read_slews $slews_file]
    set lines [handoff_replace_drivers $lines $slews [dict keys $slews]]
  }
  set sdc [handoff_require HANDOFF_SDC_COPY]
  set writer [open $sdc w]
  puts $writer [join $lines \n]
  close $writer
}
read_sdc $sdc
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  read_spef [handoff_require_file HANDOFF_SPEF]
}
handoff_print_slews $tag
handoff_figures $tag

# The same without the on-chip variation derates.
unset_timing_derate
handoff_figures ${tag}_underated
puts "FIGURES DONE $tag"
