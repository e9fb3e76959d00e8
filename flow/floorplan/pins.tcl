# Pin fields are set from the macros' places, found by instance name, and from the die's mid-height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(COWLITZ_HALO)
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name.u_macro]
  if {$inst eq "NULL"} { error "no macro $name.u_macro" }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# CLOCKS
# The two sample clocks sit side by side at mid-height on Metal4, next to the clock mux.
# They are placed by their centres without -force_to_die_boundary, which would move an upright layer's pin
# to a corner; each shape still starts at the die edge.
place_pin -pin_name smp_a -layer Metal4 -location [list [expr {$die_x0 + 0.5}] [expr {$middle_y + 2.1}]] -pin_size {1.0 0.4}
place_pin -pin_name smp_b -layer Metal4 -location [list [expr {$die_x0 + 0.5}] [expr {$middle_y - 2.1}]] -pin_size {1.0 0.4}

# WEST: SAMPLE BUS, TRIGGER AND RESET
set west [port_names {sample_valid sample_data[*] pulse_present rst_n}]
set_io_pin_constraint -pin_names $west -region left:[expr {$middle_y - 150}]-[expr {$middle_y + 150}]

# EAST: AXI4-STREAM
set east [port_names {m_axis_*}]
set_io_pin_constraint -pin_names $east -region right:[expr {$middle_y - 150}]-[expr {$middle_y + 150}]

# NORTH: APB, between the twiddle and cross-spectrum SRAMs
set north [port_names {pclk presetn apb_*}]
set from [expr {[lindex [macro_box u_twiddle] 2] + $halo}]
set to [expr {[lindex [macro_box u_cross_spectrum] 0] - $halo}]
set_io_pin_constraint -pin_names $north -region top:$from-$to

# SOUTH: SCAN AND TEST, between the record and gain SRAMs
set south [port_names {scan_*}]
set from [expr {[lindex [macro_box u_record_b] 2] + $halo}]
set to [expr {[lindex [macro_box u_gain] 0] - $halo}]
set_io_pin_constraint -pin_names $south -region bottom:$from-$to
