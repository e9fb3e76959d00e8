# Antenna diodes at the SRAMs (specification, Antennas at the SRAMs).
#
# Global routing's antenna repair works from the LEF abstracts, which see neither the metal nor the gates
# inside an SRAM, nor whether the metal that reaches an SRAM output joins its driver below the top-level
# wire. On the GDS, with the SRAMs' own metal and gates, an SRAM input whose top-level wire reaches it
# over a higher metal than the one that joins its driver, and a gate that an SRAM output drives, can carry
# more metal than the technology LEF allows while that metal is etched. So every input pin of an SRAM
# gets one sg13g2_antennanp beside it, named macro_diode_N, and every standard-cell input that an SRAM
# output drives gets one beside its cell, named load_diode_N. The diode joins the net on Metal1, below
# any wire of the net.
#
# Sites are chosen as for the input ports' diodes (input_diodes.tcl, whose procedures this file uses):
# the free row site nearest the pin within the search distance, else the nearest one there that no fixed
# cell, macro, hard blockage or other diode covers; the diode is set FIRM, detailed placement moves the
# logic round it, and every diode is measured against the reach, which stops the stage when broken. An
# SRAM pin's nearest row lies a halo away (20 um), so the reach is the input ports' 50 um.

# Reach from a pin's centre to its diode's centre, in um
set ::cowlitz_macro_diode_reach 50.0
# Sites are looked for within this distance of the pin, in um
set ::cowlitz_macro_diode_search 40.0

proc ::cowlitz_macro_diodes {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set search [expr {$::cowlitz_macro_diode_search * $dbu}]

  # Cells and blockages: every cell, and the fixed ones alone (macros, FIRM cells, hard blockages)
  set every {}
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend every $rect
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      lappend fixed $rect
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend every $rect
      lappend fixed $rect
    }
  }
  set every [::cowlitz_diode_buckets $every $dbu]
  set fixed [::cowlitz_diode_buckets $fixed $dbu]

  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set site [[$row getSite] getWidth]
    lappend rows [list $rx $ry [$row getOrient] $site [$row getSiteCount]]
  }

  # The pins that get a diode, in a fixed order: every SRAM input pin on a net, then every standard-cell
  # input on a net that an SRAM output drives
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  set targets {}
  set loads {}
  foreach entry [lsort -index 0 $macros] {
    set inst [lindex $entry 1]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [list [[$iterm getMTerm] getName] $iterm $net]
    }
    foreach pin [lsort -index 0 $pins] {
      lassign $pin name iterm net
      set direction [$iterm getIoType]
      if {$direction eq "INPUT"} {
        lappend targets [list macro $iterm $net]
      } elseif {$direction eq "OUTPUT"} {
        set sinks {}
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[$other getIoType] ne "INPUT" || [[$cell getMaster] isBlock]
              || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          lappend sinks [list "[$cell getName]/[[$other getMTerm] getName]" $other]
        }
        foreach sink [lsort -index 0 $sinks] {
          lappend loads [list load [lindex $sink 1] $net]
        }
      }
    }
  }

  set counts [dict create macro 0 load 0]
  set ::cowlitz_macro_diode_list {}
  foreach target [concat $targets $loads] {
    lassign $target kind iterm net
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]

    # Candidate sites within the search distance, nearest first (ties by position, so runs repeat)
    set candidates {}
    foreach row $rows {
      lassign $row rx ry orient site sites
      set cy [expr {$ry + $height / 2.0}]
      if {abs($cy - $py) > $search} {
        continue
      }
      set first [expr {max(0, int(ceil(($px - $search - $width / 2.0 - $rx) / $site)))}]
      set last [expr {min($sites - $width / $site, int(floor(($px + $search - $width / 2.0 - $rx) / $site)))}]
      for {set i $first} {$i <= $last} {incr i} {
        set x [expr {$rx + $i * $site}]
        set distance [expr {hypot($x + $width / 2.0 - $px, $cy - $py)}]
        if {$distance <= $search} {
          lappend candidates [list $distance $x $ry $orient]
        }
      }
    }
    set candidates [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]]

    set chosen {}
    foreach buckets [list $every $fixed] {
      foreach candidate $candidates {
        lassign $candidate distance x y orient
        set rect [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        if {[::cowlitz_diode_free $buckets $rect $dbu]} {
          set chosen $candidate
          break
        }
      }
      if {$chosen ne {}} {
        break
      }
    }
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$chosen eq {}} {
      error "macro diodes: no free site within $::cowlitz_macro_diode_search um of $label"
    }
    lassign $chosen distance x y orient
    set rect [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    ::cowlitz_diode_add every $rect $dbu
    ::cowlitz_diode_add fixed $rect $dbu

    set name ${kind}_diode_[dict get $counts $kind]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbITerm_connect [$inst findITerm A] $net
    lappend ::cowlitz_macro_diode_list [list $inst $label $iterm $x $y]
  }
  puts "macro diodes: [dict get $counts macro] SRAM input pins and [dict get $counts load] loads of SRAM\
        outputs, one sg13g2_antennanp each"
  global_connect
  detailed_placement
  check_placement -verbose

  # MEASURE
  set farthest [dict create macro {0.0 -} load {0.0 -}]
  foreach entry $::cowlitz_macro_diode_list {
    lassign $entry inst label iterm x y
    lassign [$inst getLocation] ix iy
    if {$ix != $x || $iy != $y} {
      error "macro diodes: [$inst getName] moved from ($x, $y) to ($ix, $iy)"
    }
    # A load's pin is measured where detailed placement left its cell
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set cell [$inst getBBox]
    set distance [expr {hypot(([$cell xMin] + [$cell xMax]) / 2.0 - $px, ([$cell yMin] + [$cell yMax]) / 2.0 - $py) / $dbu}]
    set kind [lindex [split [$inst getName] _] 0]
    if {$distance > $::cowlitz_macro_diode_reach} {
      error "macro diodes: [$inst getName] is [format %.1f $distance] um from $label (at most $::cowlitz_macro_diode_reach)"
    }
    if {$distance > [lindex [dict get $farthest $kind] 0]} {
      dict set farthest $kind [list $distance $label]
    }
  }
  foreach kind {macro load} {
    lassign [dict get $farthest $kind] distance label
    puts "macro diodes: $kind diodes, farthest [format %.1f $distance] um from its pin ($label, at most\
          $::cowlitz_macro_diode_reach)"
  }
}

::cowlitz_macro_diodes
