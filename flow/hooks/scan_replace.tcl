source [file join [file dirname [info script]] scan_common.tcl]

# The clock mux's synchronizers and dividers run on the raw sample clocks and must keep the mux glitch-free
# while scan_clk is selected, so they stay plain flops and out of the chains.
set excluded [::cowlitz::raw_clock_flops]
foreach inst $excluded { $inst setDoNotTouch 1 }

# scan_replace also skips a flop on a kept net, such as the acknowledge synchronizers on the mux's enables,
# so the kept nets are released around it.
set kept_nets [lmap net [[ord::get_db_block] getNets] { if {![$net isDoNotTouch]} continue; set net }]
foreach net $kept_nets { $net setDoNotTouch 0 }
scan_replace
foreach net $kept_nets { $net setDoNotTouch 1 }
foreach inst $excluded { $inst setDoNotTouch 0 }

set plain 0
set scanned 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scanned } elseif {[::cowlitz::is_flop $inst]} { incr plain }
}
if {$plain != [llength $excluded]} {
  error "scan_replace left $plain plain flops, expected the [llength $excluded] on the raw sample clocks"
}
set report [open $::env(REPORTS_DIR)/scan_excluded.txt w]
puts $report "# flops left out of scan: they run on the raw sample clocks inside the clock mux"
foreach inst $excluded { puts $report [$inst getName] }
close $report
puts "scan flops: $scanned; left out on the raw sample clocks: [llength $excluded]"
