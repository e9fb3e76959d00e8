# CORNERS
# Kit Liberty by corner: standard cells, then the SRAM suffix
set handoff_corners [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  typ  {typ_1p20V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]

proc handoff_read_liberty {corner macros} {
  if {![dict exists $::handoff_corners $corner]} {
    error "handoff: unknown corner $corner"
  }
  lassign [dict get $::handoff_corners $corner] stdcell sram
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell.lib
  foreach master $macros {
    read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram.lib
  }
}

proc handoff_database_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
  }
  return [dict keys $macros]
}

proc handoff_require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
  return $::env($name)
}

proc handoff_require_file {name} {
  set path [handoff_require $name]
  if {![file exists $path]} {
    error "handoff: $name names no file: $path"
  }
  return $path
}

# TIMING FIGURES
# Worst and total slack, and the worst slack through every signal port, in ns
proc handoff_ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc handoff_figures {tag {skipped {}}} {
  # Clocks of unrelated periods are cut by exceptions, so the common-period warning says nothing here.
  if {[info commands suppress_message] ne ""} { suppress_message STA 1010 } else { sta::suppress_msg_id 1010 }
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach side {max min} {
    puts "FIGURE $tag wns_$side [handoff_ns [sta::worst_slack_cmd $side]]"
    puts "FIGURE $tag tns_$side [handoff_ns [sta::total_negative_slack_cmd $side]]"
    puts "FIGURE $tag inner_$side [handoff_inner_slack $side]"
  }
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in $skipped} {
      puts "PORT $tag $port skipped"
      continue
    }
    handoff_port_figure $tag $port
  }
}

# The worst slack of a path that neither starts nor ends at a port, which no port budget moves.
proc handoff_inner_slack {side} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port] || [[$end pin] is_top_level_port]} continue
    set worst [$end slack]
    break
  }
  return [expr {$worst eq "" ? "none" : [handoff_ns $worst]}]
}

proc handoff_port_figure {tag name} {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction ni {input output}} return
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach end [sta::find_timing_paths $key $port -path_delay $side -group_path_count 1] {
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [handoff_ns $worst]}]
  }
  puts "PORT $tag $name [join $slacks]"
}

# MODEL CONSTRAINTS
# A combinational generated clock of divide 1 is folded into its master: write_timing_model makes arcs only
# for clocks defined on ports, and the master carries the same edges through the clock mux. The timer adds
# the generated clock's source latency to its port delays, so they move by that latency, which the hand-off
# SDC states in its header.
proc handoff_fold_clocks {lines} {
  set folded {}
  set uncertainty {}
  set sources {}
  foreach line $lines {
    if {[regexp {^create_generated_clock -name (\S+) -source .* -master_clock \[get_clocks \{([^\}]+)\}\] -combinational -divide_by 1 \[get_pins} \
           $line -> clock master]} {
      dict set folded $clock $master
    }
    if {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value clock]} {
      dict set uncertainty $clock $side $value
    }
    if {[regexp {^# (\S+): registers' mean arrival \S+ ns, of which (\S+) ns is source latency} $line -> clock latency]} {
      dict set sources $clock $latency
    }
  }
  dict for {clock master} $folded {
    if {[dict get $uncertainty $clock] ne [dict get $uncertainty $master]} {
      error "handoff: $clock has another uncertainty than $master and can't be folded into it"
    }
  }
  set kept {}
  foreach line $lines {
    set skip 0
    dict for {clock master} $folded {
      if {[regexp "^create_generated_clock -name $clock |^set_clock_uncertainty \\S+ \\S+ $clock\$|^set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]\$" $line]} {
        set skip 1
      }
      if {[regexp "^(set_input_delay|set_output_delay) (\\S+) (-clock \\\[get_clocks \\{$clock\\}\\\] .*)\$" $line -> command value rest]} {
        if {![dict exists $sources $clock]} {
          error "handoff: the SDC states no source latency of $clock"
        }
        set shift [dict get $sources $clock]
        set line [format "%s %.6f %s" $command [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}] $rest]
      }
      set line [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {$master}\]"] $line]
    }
    if {!$skip} { lappend kept $line }
  }
  return $kept
}

# Input slews measured at the ports: {port {rise_max fall_max rise_min fall_min}}
proc handoff_read_slews {file} {
  set reader [open $file]
  set slews {}
  foreach line [split [string trim [read $reader]] \n] {
    dict set slews [lindex $line 0] [lrange $line 1 end]
  }
  close $reader
  return $slews
}

proc handoff_print_slews {tag} {
  foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    puts "SLEW $tag [get_full_name $port] [lmap {edge side} {rise max fall max rise min fall min} { handoff_ns [$vertex slew $edge $side] }]"
  }
}

# Driving cells of the given ports give way to the slew that they gave, with no delay.
proc handoff_replace_drivers {lines slews ports} {
  set kept {}
  foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $ports} {
      if {![dict exists $slews $port]} {
        error "handoff: no slew measured at the port $port"
      }
      lassign [dict get $slews $port] rise_max fall_max rise_min fall_min
      lappend kept "set_input_transition -rise -max $rise_max \[get_ports {$port}\]"
      lappend kept "set_input_transition -fall -max $fall_max \[get_ports {$port}\]"
      lappend kept "set_input_transition -rise -min $rise_min \[get_ports {$port}\]"
      lappend kept "set_input_transition -fall -min $fall_min \[get_ports {$port}\]"
      continue
    }
    lappend kept $line
  }
  return $kept
}

# Every input keeps the slew that its driving cell gave in the block's own timing, and loses the driver: the top
# drives the clock ports with its own tree and the data ports with its own cells, and write_timing_model would
# count a driver into every arc. The driver would also see no load there, since the model is made without
# the port loads.
proc handoff_model_constraints {lines slews_file} {
  set slews [handoff_read_slews $slews_file]
  return [handoff_replace_drivers [handoff_fold_clocks $lines] $slews [dict keys $slews]]
}
