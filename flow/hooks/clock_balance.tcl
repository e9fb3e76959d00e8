# Aligns the mean clock arrival of each trunk tap group by delay buffers ahead of its root.

namespace eval cowlitz_clock {}

# SCHEDULE
# SRAM clock pins are scheduled this far ahead of the flops' mean arrival (Memories, read-path slack).
# A flop group more than flop_window below the latest group is raised to within flop_raise of it;
# the latest groups are never delayed, so that the insertion delay stays inside its cap.
set cowlitz_clock::sram_lead     0.25
set cowlitz_clock::flop_window   0.30
set cowlitz_clock::flop_raise    0.25
set cowlitz_clock::tolerance     0.04
set cowlitz_clock::delay_cell    sg13g2_buf_2
set cowlitz_clock::rounds        4

proc cowlitz_clock::is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

# Sinks below an iterm's output net, through buffers and inverters only
proc cowlitz_clock::sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[cowlitz_clock::is_repeater $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set sinks [concat $sinks [cowlitz_clock::sinks_below [$out getNet]]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Latest rising arrival of core_clk at a pin, over the loaded corners
proc cowlitz_clock::arrival {pin_name} {
  set pin [get_pins $pin_name]
  sta::redirect_string_begin
  if {[llength [sta::scenes]] > 1} {
    set failed [catch { report_arrival -scene slow $pin } message]
  } else {
    set failed [catch { report_arrival $pin } message]
  }
  set text [sta::redirect_string_end]
  if {$failed} {
    error "clock balance: report_arrival $pin_name: $message"
  }
  set best ""
  foreach line [split $text "\n"] {
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> low high]} {
      if {$best eq "" || $high > $best} {
        set best $high
      }
    }
  }
  if {$best eq ""} {
    error "clock balance: no core_clk arrival at $pin_name"
  }
  return $best
}

# Groups: name, root pin, sinks, kind
proc cowlitz_clock::groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^clk_tap_} $name]} {
      set sinks [cowlitz_clock::sinks_below [[$inst findITerm X] getNet]]
      lappend groups [list $name "$name/A" $sinks flop]
    } elseif {[regexp {^clk_sram_tap_} $name]} {
      set sinks [cowlitz_clock::sinks_below [[$inst findITerm X] getNet]]
      lappend groups [list $name "$name/A" $sinks sram]
    } elseif {[string match *slgcp* [$master getName]] && ![string match u_clock_mux.* $name]} {
      set sinks [cowlitz_clock::sinks_below [[$inst findITerm GCLK] getNet]]
      lappend groups [list $name "$name/CLK" $sinks flop]
    }
  }
  return $groups
}

proc cowlitz_clock::measure {groups} {
  set result {}
  foreach group $groups {
    lassign $group name root sinks kind
    set sum 0.0
    set low ""
    set high ""
    foreach sink $sinks {
      set value [cowlitz_clock::arrival $sink]
      set sum [expr {$sum + $value}]
      if {$low eq "" || $value < $low} { set low $value }
      if {$high eq "" || $value > $high} { set high $value }
    }
    set count [llength $sinks]
    if {$count == 0} {
      error "clock balance: group $name has no sinks"
    }
    dict set result $name [list [expr {$sum / $count}] $low $high $count]
  }
  return $result
}

proc cowlitz_clock::report {groups measured label} {
  puts "clock balance $label:"
  puts [format "  %-44s %5s %6s %7s %7s %7s" group kind sinks mean min max]
  foreach group $groups {
    lassign $group name root sinks kind
    lassign [dict get $measured $name] mean low high count
    puts [format "  %-44s %5s %6d %7.3f %7.3f %7.3f" $name $kind $count $mean $low $high]
  }
}

proc cowlitz_clock::balance {} {
  set groups [cowlitz_clock::groups]
  estimate_parasitics -placement
  set measured [cowlitz_clock::measure $groups]
  cowlitz_clock::report $groups $measured "before"
  set step 0.105
  set added 0
  for {set round 0} {$round < $cowlitz_clock::rounds} {incr round} {
    set latest ""
    set weighted 0.0
    set flops 0
    foreach group $groups {
      lassign $group name root sinks kind
      if {$kind eq "flop"} {
        lassign [dict get $measured $name] mean low high count
        if {$latest eq "" || $mean > $latest} { set latest $mean }
        set weighted [expr {$weighted + $mean * $count}]
        incr flops $count
      }
    }
    set flop_mean [expr {$weighted / $flops}]
    puts [format "clock balance round %d: latest flop group %.3f ns, flop mean %.3f ns" $round $latest $flop_mean]
    set inserted {}
    foreach group $groups {
      lassign $group name root sinks kind
      set mean [lindex [dict get $measured $name] 0]
      if {$kind eq "sram"} {
        set deficit [expr {$flop_mean - $cowlitz_clock::sram_lead - $mean}]
        if {$deficit <= $cowlitz_clock::tolerance} {
          continue
        }
      } else {
        if {$mean >= $latest - $cowlitz_clock::flop_window} {
          continue
        }
        set deficit [expr {$latest - $cowlitz_clock::flop_raise - $mean}]
      }
      set count [expr {max(1, int(round($deficit / $step)))}]
      set pin [get_pins $root]
      set inst [[ord::get_db_block] findInst [lindex [split $root /] 0]]
      set box [$inst getBBox]
      set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set location [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}]]
      for {set i 0} {$i < $count} {incr i} {
        set net [get_nets -of_objects $pin]
        set label "clk_delay_${added}"
        insert_buffer -buffer_cell $cowlitz_clock::delay_cell -net $net -load_pins [list $pin] \
          -location $location -buffer_name $label -net_name ${label}_net
        incr added
      }
      lappend inserted [list $name $count $mean]
    }
    if {[llength $inserted] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set measured [cowlitz_clock::measure $groups]
    # Learn the delay of one cell from this round
    set total 0.0
    set cells 0
    foreach entry $inserted {
      lassign $entry name count before
      set total [expr {$total + [lindex [dict get $measured $name] 0] - $before}]
      incr cells $count
    }
    if {$total > 0} {
      set step [expr {$total / $cells}]
    }
    puts [format "clock balance round %d: %d cells, %.3f ns a cell" $round $cells $step]
  }
  cowlitz_clock::report $groups $measured "after ($added delay cells)"
}

# The tree builder hangs a few registers on a branch net beside its buffers, hundreds of microns from the
# driver, where the clock slew at typical reached 234 ps against 150 (run route-1). Each such register gets a
# buffer of its own beside it.
# Its repair can also put a wire buffer on a branch and leave registers on that buffer's net alone, which
# the tree's names do not mark: in run release-6 a buffer on clknet_4_8_0_apb_clk drove the three scan
# lockup latches, 1,200 um apart, at 237 ps of slew at typical. A net driven by a repeater whose input is a
# tree net counts as a branch too.
proc cowlitz_clock::isolate_branch_sinks {reach} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set isolated 0
  foreach net [$block getNets] {
    set driver ""
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[cowlitz_clock::is_repeater [$inst getMaster]]} {
        incr buffers
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {[string match clknet_* [$net getName]]} {
      if {$buffers == 0} {
        continue
      }
    } else {
      # Off the tree's names: only the net of a repeater fed from a tree net.
      set fed_from_tree 0
      if {[cowlitz_clock::is_repeater [$driver getMaster]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"
              && [string match clknet_* [[$input getNet] getName]]} {
            set fed_from_tree 1
          }
        }
      }
      if {!$fed_from_tree} {
        continue
      }
    }
    set origin [$driver getLocation]
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set place [$inst getLocation]
      set distance [expr {(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / $unit}]
      if {$distance <= $reach} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
        -location [list [expr {[lindex $place 0] / $unit}] [expr {[lindex $place 1] / $unit}]] \
        -buffer_name clk_isolate_$isolated -net_name clk_isolate_${isolated}_net
      incr isolated
    }
  }
  puts "clock balance: $isolated registers on branch nets given their own buffer"
}
