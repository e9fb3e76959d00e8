namespace eval ::cowlitz {
  # The cell that drives a clock pin, found back through buffers, inverters and clock gates:
  # port:NAME, mux:INSTANCE for the two test muxes, cell:INSTANCE for anything else.
  proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
      }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      if {[$inst getName] in {u_clock_mux.u_test_out u_clock_mux.u_pclk_out}} { return "mux:[$inst getName]" }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        continue
      }
      return "cell:[$inst getName]"
    }
    return ""
  }

  proc is_flop {inst} {
    regexp {^sg13g2_s?dfrbpq?_\d$} [[$inst getMaster] getName]
  }

  # Flops on the raw sample clocks: the clock mux's enable synchronizers, dividers and their resets.
  proc raw_clock_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_flop $inst]} continue
      if {[string match port:smp_* [clock_root [$inst findITerm CLK]]]} { lappend found $inst }
    }
    return $found
  }
}
