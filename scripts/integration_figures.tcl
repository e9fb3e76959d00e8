# SESSION AS SIGN-OFF SETS IT UP
set here [pwd]
suppress_message STA 1212
foreach library $::env(FIGURES_LIBS) { read_liberty $library }
read_db $::env(FIGURES_ODB)

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FIGURES_SPEF)] 1]
  read_spef $::env(FIGURES_SPEF)
  sta::set_path_divider /
}
read_parasitics

source $::env(FIGURES_SDC_PROCS)
set ::clock_tree_built 1

# Sign-off drops a clock latency on a pin, which is meant for the tree builder, and any load on a supply port.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} { real_clock_latency_cmd $clock $pin {*}$args }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
  } $command]
}

foreach {name value} $::env(FIGURES_VARS) {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(FIGURES_ROOT)
source $::env(FIGURES_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for arrivals, which leaves each net's reduced model in place, so the parasitics are read again.
read_parasitics

# WORST SLACK THROUGH EACH GROUP OF PORTS
# A port's own slack is the worst of the paths through it. A search with -from would not end in scan_shift, where
# presetn resets the clock mux's dividers ahead of the reference register of its own input delay.
# A port whose net meets no cell but diodes has no path, although the timer gives it a slack.
set block [ord::get_db_block]
foreach group $::env(FIGURES_GROUPS) {
  lassign $group label direction patterns
  set ports [get_ports $patterns]
  foreach side $::env(FIGURES_SIDES) {
    set worst ""
    set timed 0
    foreach port $ports {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      if {$net eq "NULL"} continue
      set cells [lmap pin [$net getITerms] { if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue; set pin }]
      if {![llength $cells]} continue
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      incr timed
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $port]] }
    }
    if {$worst eq ""} {
      puts [format "PORTS\t%s\t%s\t%d\t0\tnone" $label $side [llength $ports]]
    } else {
      puts [format "PORTS\t%s\t%s\t%d\t%d\t%.4f\t%s" $label $side [llength $ports] $timed {*}$worst]
    }
  }
}
puts "PORT SLACK DONE"
