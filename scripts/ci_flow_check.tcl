# Checks of the placed design for CI: each mode's constraints match, its unconstrained endpoints are listed,
# the macros are legal, and every supply pin is connected. Prints CHECK PASS or CHECK FAIL lines.
set results $::env(CI_RESULTS)
set mode $::env(CI_MODE)
set failures 0

proc verdict {ok name detail} {
  puts "CHECK [expr {$ok ? "PASS" : "FAIL"}] $::mode $name: $detail"
  if {!$ok} { incr ::failures }
}

# OBJECT QUERIES THAT MATCH NOTHING
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}

# DESIGN
read_db $results/3_place.odb
define_corners slow fast
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
}
foreach {corner stdcell sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell.lib
  foreach master [dict keys $macros] {
    read_liberty -corner $corner /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram.lib
  }
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CONSTRAINTS
read_sdc constraints/$mode.sdc
verdict [expr {![llength $::unmatched]}] matched "[llength $::unmatched] queries match nothing[expr {[llength $::unmatched] ? ": [join $::unmatched {; }]" : ""}]"

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_report [sta::redirect_string_end]
# An endpoint counts as unconstrained only if no mode times it; the verdict script compares the modes.
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> unconstrained
foreach line [lrange [split $setup_report "\n"] 1 end] {
  if {[string trim $line] ne ""} { puts "UNCONSTRAINED $mode [string trim $line]" }
}
puts "CHECK INFO $mode endpoints: $unconstrained unconstrained in this mode"
report_worst_slack -max -digits 3

# MACROS AND SUPPLIES
if {$mode eq "func_a"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set bad {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend bad "$name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend bad "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  verdict [expr {![llength $bad]}] macros "[expr {[llength $boxes] / 2}] macros[expr {[llength $bad] ? ": [join $bad {; }]" : " legal"}]"

  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  verdict [expr {![llength $floating]}] supply_pins "[llength $floating] supply pins off VDD and VSS[expr {[llength $floating] ? ": [join [lrange $floating 0 9] {, }]" : ""}]"
  foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict $ok grid_$net [expr {$ok ? "connected" : $message}]
  }

  set ok [expr {![catch {check_placement -verbose} message]}]
  verdict $ok placement [expr {$ok ? "legal" : $message}]
}

puts "CHECKS DONE $mode $failures"
