# The mux keeps its kit cells as drawn: the alternating edges of the NAND2 stages hold the duty cycle.
set block [ord::get_db_block]
set mux_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_mux\.u_[a-z_]+$} [$inst getName]]} {
    lappend mux_cells $inst
  }
}
if {[llength $mux_cells] != 12} {
  error "expected the 12 kit cells of the clock mux, found [llength $mux_cells]"
}
foreach inst $mux_cells { $inst setDoNotTouch 1 }

# The nets into the kit cells stay unbuffered too, since the resizer cannot insert a buffer before a kept pin.
# Port nets get a feed buffer after the floorplan, and tie nets are left to the tie repair.
set kept_nets {}
foreach inst $mux_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getBTerms]]} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { dict set kept_nets $net 1 }
  }
}
foreach net [dict keys $kept_nets] { $net setDoNotTouch 1 }
puts "dont_touch on [llength $mux_cells] clock mux cells and [dict size $kept_nets] nets into them"
