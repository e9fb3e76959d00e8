# An antenna diode on every input port's net, beside its pin (specification, Antennas at the block's edge).
#
# The chip's wires reach the block's input pins from outside, where the block's antenna check cannot see
# them, so each input port's net gets one sg13g2_antennanp inside the block, named input_diode_PORT. The
# diode's diffusion is the one that the hand-off LEF names behind the pin (ANTENNADIFFAREA).
#
# The diode goes on the row site nearest the pin that no cell covers within the search distance, or else on
# the nearest site there that no fixed cell, macro, hard blockage or other diode covers, and is set FIRM
# there, so that detailed placement moves the logic round it and not the diode. Left to detailed placement, a diode at the core's
# edge beside full rows was moved 40 um along its row, beyond the reach below. A free site, even a farther
# one, is taken first, since on dev-10's tree database that moved 59 cells by at most 18.9 um, where taking
# the nearest site within 15 um moved 164 cells by up to 33.6 um. Every diode is then measured: one that
# ends beyond the reach stops the stage.

# Reach from a pin's centre to its diode's centre, in um (specification, Antennas at the block's edge)
set ::cowlitz_diode_reach 50.0
# Sites are looked for within this distance, in um, which leaves the reach some room
set ::cowlitz_diode_search 40.0
# Bucket size for the search's cell lists, in um
set ::cowlitz_diode_bucket 20.0

proc ::cowlitz_diode_buckets {boxes dbu} {
  set size [expr {int($::cowlitz_diode_bucket * $dbu)}]
  set buckets [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $size}]} {$bx <= ($x1 - 1) / $size} {incr bx} {
      for {set by [expr {$y0 / $size}]} {$by <= ($y1 - 1) / $size} {incr by} {
        dict lappend buckets "$bx,$by" $box
      }
    }
  }
  return $buckets
}

proc ::cowlitz_diode_free {buckets box dbu} {
  set size [expr {int($::cowlitz_diode_bucket * $dbu)}]
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $size}]} {$bx <= ($x1 - 1) / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= ($y1 - 1) / $size} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} {
        continue
      }
      foreach other [dict get $buckets "$bx,$by"] {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
          return 0
        }
      }
    }
  }
  return 1
}

proc ::cowlitz_diode_add {bucketsName box dbu} {
  upvar $bucketsName buckets
  set size [expr {int($::cowlitz_diode_bucket * $dbu)}]
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $size}]} {$bx <= ($x1 - 1) / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= ($y1 - 1) / $size} {incr by} {
      dict lappend buckets "$bx,$by" $box
    }
  }
}

proc ::cowlitz_input_diodes {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set search [expr {$::cowlitz_diode_search * $dbu}]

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

  # Rows: origin, orientation, site width and count
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set site [[$row getSite] getWidth]
    lappend rows [list $rx $ry [$row getOrient] $site [$row getSiteCount]]
  }

  set count 0
  set ::cowlitz_diode_list {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "input diodes: port [$bterm getName] has no net"
    }
    set box [$bterm getBBox]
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
    if {$chosen eq {}} {
      error "input diodes: no free site within $::cowlitz_diode_search um of port [$bterm getName]"
    }
    lassign $chosen distance x y orient
    set rect [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    ::cowlitz_diode_add every $rect $dbu
    ::cowlitz_diode_add fixed $rect $dbu

    set name input_diode_[string map {[ _ ] ""} [$bterm getName]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbITerm_connect [$inst findITerm A] $net
    lappend ::cowlitz_diode_list [list $inst $bterm $x $y]
    incr count
  }
  puts "input diodes: $count input ports, one sg13g2_antennanp each"
  global_connect
  detailed_placement
  check_placement -verbose

  # MEASURE
  set farthest 0.0
  foreach entry $::cowlitz_diode_list {
    lassign $entry inst bterm x y
    lassign [$inst getLocation] ix iy
    if {$ix != $x || $iy != $y} {
      error "input diodes: [$inst getName] moved from ($x, $y) to ($ix, $iy)"
    }
    set box [$bterm getBBox]
    set cell [$inst getBBox]
    set distance [expr {hypot(([$cell xMin] + [$cell xMax] - [$box xMin] - [$box xMax]) / 2.0,
                              ([$cell yMin] + [$cell yMax] - [$box yMin] - [$box yMax]) / 2.0) / $dbu}]
    if {$distance > $::cowlitz_diode_reach} {
      error "input diodes: [$inst getName] is [format %.1f $distance] um from its pin (at most $::cowlitz_diode_reach)"
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts "input diodes: farthest [format %.1f $farthest] um from its pin (at most $::cowlitz_diode_reach)"
}

::cowlitz_input_diodes
