source [file join [file dirname [info script]] session.tcl]

set odb    [handoff_require_file HANDOFF_ODB]
set spef   [handoff_require_file HANDOFF_SPEF]
set mode   [handoff_require HANDOFF_MODE]
set corner [handoff_require HANDOFF_CORNER]
set out    [handoff_require HANDOFF_OUT]
set work   [handoff_require HANDOFF_WORK]
set sdc    [file join [handoff_require COWLITZ_ROOT] constraints $mode.sdc]

read_db $odb
handoff_read_liberty $corner [handoff_database_macros]

# DROPPED BY WRITE_SDC
# write_sdc leaves out set_disable_inferred_clock_gating, so the cells it names are kept here and written back.
set gating_disabled {}
rename set_disable_inferred_clock_gating handoff_real_disable_gating
proc set_disable_inferred_clock_gating {objects} {
  foreach object $objects { lappend ::gating_disabled [get_full_name $object] }
  handoff_real_disable_gating $objects
}

# CONSTRAINTS
# The SPEF is read before the SDC so that the reference pins are chosen on the extracted tree, as sign-off does,
# and again after it, because a load set later is timed wrongly until the parasitics are read again.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# MEAN CLOCK ARRIVAL
# The mean arrival at each clock's registers, counted from the clock's own source pin. The timer adds a generated
# clock's source latency to every port delay of that clock, so the midpoint of that latency is taken off here.
set means {}
set clock_sources {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[$clock is_virtual]} continue
  set source 0.0
  if {[$clock is_generated]} {
    set vertex [lindex [[lindex [$clock sources] 0] vertices] 0]
    set times {}
    foreach side {max min} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $name} { lappend times [expr {$time * 1e9}] }
      }
    }
    if {[llength $times] != 2} {
      error "handoff: no source latency found for $name"
    }
    set source [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  set mean [mean_clock_arrival $name]
  dict set means $name [expr {$mean - $source}]
  dict set clock_sources $name [list $mean $source]
  puts [format "MEAN %s %s %.4f source %.4f" $corner $name $mean $source]
}

# INPUT SLEWS
# The slew that each input's driving cell gives, so that a timing model can be made at the same slew at the
# clock ports without that driver's delay.
set slews [open [file join $work $mode.$corner.input_slews] w]
foreach port [all_inputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  puts $slews "[get_full_name $port] [lmap {edge side} {rise max fall max rise min fall min} { handoff_ns [$vertex slew $edge $side] }]"
}
close $slews

# PLAIN BUDGETS
# Each port delay against a reference pin becomes the same budget against the clock edge, moved by the clock's
# mean arrival at this corner.
set raw [file join $work $mode.$corner.raw.sdc]
write_sdc -no_timestamp -digits 6 $raw
set lines {}
set converted 0
set reader [open $raw]
while {[gets $reader line] >= 0} {
  while {[string index $line end] eq "\\" && [gets $reader next] >= 0} {
    set line "[string range $line 0 end-1] [string trimleft $next]"
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*) -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports .*\])$} \
          $line -> command delay clock flags ports]} {
    lappend lines $line
    continue
  }
  if {![dict exists $means $clock]} {
    error "handoff: no mean arrival for $clock in: $line"
  }
  set mean [dict get $means $clock]
  set value [expr {$command eq "set_input_delay" ? $delay + $mean : $delay - $mean}]
  lappend lines [format "%s %.6f -clock \[get_clocks {%s}\] %s %s" $command $value $clock $flags $ports]
  incr converted
}
close $reader

# COMMITTED TIMING
# A search from a port that feeds the clock ahead of its own reference pin never ends in OpenSTA, so those
# ports are left out here; the written SDC has no reference pin and times them.
set reader [open $raw]
set references [lsort -unique [lmap {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $reader]] { set pin }]]
close $reader
set ahead {}
set waiting {}
foreach pin $references { lappend waiting {*}[[get_pins $pin] vertices] }
while {[llength $waiting]} {
  set vertex [lindex $waiting end]
  set waiting [lrange $waiting 0 end-1]
  if {[dict exists $ahead $vertex]} continue
  dict set ahead $vertex 1
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} { lappend waiting [[$edges next] from] }
  $edges finish
}
set looped {}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach vertex [[sta::get_port_pin $port] vertices] {
    if {[dict exists $ahead $vertex]} { lappend looped [get_full_name $port] }
  }
}
puts "SDC ports ahead of a reference pin: [lsort -unique $looped]"
handoff_figures committed [lsort -unique $looped]

lappend lines "# Kill gates: no inferred clock gating check"
foreach cell $gating_disabled {
  lappend lines "set_disable_inferred_clock_gating \[get_cells {$cell}\]"
}

set writer [open $out w]
puts $writer "# cowlitz_pna $mode, $corner corner, written by scripts/handoff/write_sdc.tcl from constraints/$mode.sdc"
puts $writer "# Port budgets count from the mean clock arrival at the registers of each clock, at this corner."
dict for {name values} $clock_sources {
  puts $writer [format "# %s: registers' mean arrival %.4f ns, of which %.4f ns is source latency, which the timer adds." $name {*}$values]
}
puts $writer "# Read this file before the SPEF."
puts $writer [join $lines \n]
close $writer

# STANDALONE
set text [join $lines \n]
foreach pattern {/opt/signoff {env\(} -reference_pin {^\s*source\s} mean_clock_arrival at_mean_arrival} {
  if {[regexp -line -- $pattern $text]} {
    error "handoff: the written SDC still matches '$pattern'"
  }
}
puts "SDC $mode $corner: $converted port delays made plain, [llength $gating_disabled] gating checks disabled, wrote $out"
