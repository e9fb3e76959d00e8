# CLOCK MUX
# The mux's cells were held next to the clock pins through global placement; the detailed placer may now
# legalize them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clock_mux.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "clock mux: $released cells released for legalization"
