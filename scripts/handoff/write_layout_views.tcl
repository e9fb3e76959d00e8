source [file join [file dirname [info script]] session.tcl]

set odb [handoff_require_file HANDOFF_ODB]
set out [handoff_require HANDOFF_OUT]
read_db $odb
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# A master without a signal pin (fill, decap, tap) carries nothing to simulate or time. Antenna diodes stay in
# both netlists: each loads its net by about 1 fF, which the SPEF's pin list expects, and the kit's Verilog
# model of the diode is empty.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} continue
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}
puts "VIEWS physical-only masters: [lsort $physical]"

# NETLISTS
write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v

# ABSTRACT
# Every routing layer that holds a shape of the block is obstructed whole; lef_pin_access.py then cuts the pins out.
write_abstract_lef -bloat_occupied_layers $out.lef
puts "VIEWS wrote $out.v, $out.pg.v and $out.lef"
