# Repairs the routed database on extracted parasitics and routes the changed nets again, one step a session.
set root $::env(COWLITZ_ROOT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
set inputs [dict create extract $::env(ECO_IN) func $::env(ECO_IN) scan $work.func.odb route $work.scan.odb \
  extract_routed $work.route.odb hold_func $work.route.odb hold_scan $work.hold_func.odb route_hold $work.hold_scan.odb \
  check $::env(ECO_OUT) check_scan $::env(ECO_OUT)]
if {![dict exists $inputs $step]} {
  error "eco: unknown step $step"
}

# DESIGN
read_db [dict get $inputs $step]
set block [ord::get_db_block]

# PARASITICS
# Nominal extraction, as sign-off's corners scale its capacitance by 1.12 and 0.88; the hold margin covers it.
# Extraction rewrites the router's wires, so it runs in a session of its own.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work.spef
  exit
}
# The hold round reads the routed wires at sign-off's two corners, each capacitance scaled as sign-off
# scales its own, so that the delay buffers of the SRAM taps and the first hold buffers are timed as routed.
if {$step eq "extract_routed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work.routed_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $work.routed_$corner.spef
    adjust_rc -res_factor 1.0 -cc_factor [expr {1.0 / $scale}] -gndc_factor [expr {1.0 / $scale}]
  }
  exit
}
if {$step eq "check"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work.routed.spef
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
}
define_corners slow fast
foreach {corner stdcell sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib
  foreach master [dict keys $macros] {
    read_liberty -corner $corner $sram_lib/${master}_$sram.lib
  }
}
set ::clock_tree_built 1
read_sdc $root/constraints/[expr {$step in {scan hold_scan check_scan} ? "scan_shift" : "func_a"}].sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc report_state {label} {
  puts "eco $::step $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# ROUTING LAYERS
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $root/flow/hooks/grt_layers.tcl

# ROUTING
# The repair steps left guides for the nets they changed, so the router starts from the routed nets as they
# are and from those guides.
# The router also rips up clock nets that carry the trunk's rule beside changed cells, and what it routes
# again of such a net can stay open (clk_trunk_net_0 and clk_trunk_net_1 in runs signoff-1 and eco-2). Rule
# nets that the router routed whole came out clean (the flow's own routing, and clk_trunk_net_centre in run
# signoff-1), so their wires are taken off ahead of each routing pass.
proc route_with_rule_nets_whole {arguments} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco route: $count nets with a non-default rule to route whole"
  detailed_route {*}$arguments
}

if {$step in {route route_hold}} {
  global_connect
  set route_args [list -or_seed 1117 -droute_end_iter 64 -verbose 1 -output_drc $work.drc.rpt]
  route_with_rule_nets_whole $route_args
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas
    route_with_rule_nets_whole $route_args
  }
  check_antennas -report_file $work.antenna.rpt
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_placement
  write_db [expr {$step eq "route" ? "$work.route.odb" : $::env(ECO_OUT)}]
  exit
}

# CHECK OF THE ROUTED REPAIR
# Extracted again after routing, so that what the repair left is in the log ahead of sign-off.
if {$step in {check check_scan}} {
  read_spef $work.routed.spef
  report_state "after routing, extracted"
  report_checks -path_delay min -group_path_count 5 -digits 3 -format end
  exit
}

# FILL
# remove_fillers takes every spacer cell, the decaps too, and the decaps must stay where detailed routing
# found them, so only the plain fill cells go.
proc remove_fill_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "eco $::step: $count fill cells removed, decaps kept"
}

# INCREMENTAL GLOBAL ROUTING
# Started from the guides in the database, so that only the nets that the repair changes get new ones.
global_route -start_incremental

# REPAIR
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

proc net_capacitance {net_name} {
  sta::redirect_string_begin
  report_net -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *[0-9.]+-?([0-9.]*)} $text -> high] || $high eq ""} {
    regexp {Total capacitance: *([0-9.]+)} $text -> high
  }
  if {![info exists high] || $high eq ""} {
    error "eco: no capacitance for net $net_name"
  }
  return $high
}
if {$step eq "func"} {
  read_spef $work.spef
  report_state before
  remove_fill_cells

  # Scan ports added after the flow's port buffering get a buffer each.
  foreach port [get_ports {scan_in[*]}] {
    set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    # The port's own antenna diode stays on the port side of the buffer.
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {![string match input_diode_* [get_full_name $pin]]} {
        lappend loads $pin
      }
    }
    set name [string map {[ _ ] _} [get_full_name $port]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads -buffer_name port_buffer_$name \
      -net_name port_buffer_${name}_net
  }
  foreach port [get_ports {scan_out[*]}] {
    set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    set name [string map {[ _ ] _} [get_full_name $port]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
  }

  # SRAM clock schedule
  # On extracted wires an SRAM tap can sit more than 0.3 ns ahead of the flops' mean (0.329 ns in run
  # route-3). Such a tap gets one delay buffer, about 0.1 ns, between it and the macro, so that the trunk
  # net that feeds the tap keeps its wires. Arrivals here carry the 5% late derate. The skew limit binds
  # first: with the gain SRAM's tap left at 0.289 here, its pin was 0.622 ns ahead of the latest flop at
  # sign-off in run dev-2, with u_fft_bank0's at 0.264 it was 0.604 ns in run dev-3, and with u_record_b's
  # at 0.244 it was 0.597 ns in run dev-4, against 0.6. Every SRAM tap led by more than 0.23 ns is delayed,
  # as the read paths of the record SRAMs had 0.36 ns and more to spare in run dev-3.
  source $root/flow/hooks/clock_balance.tcl
  set groups [cowlitz_clock::groups]
  set measured [cowlitz_clock::measure $groups]
  set weighted 0.0
  set flops 0
  foreach group $groups {
    lassign $group name root sinks kind
    lassign [dict get $measured $name] mean low high count
    if {$kind eq "flop"} {
      set weighted [expr {$weighted + $mean * $count}]
      incr flops $count
    }
  }
  set flop_mean [expr {$weighted / $flops}]
  foreach group $groups {
    lassign $group name root sinks kind
    set lead [expr {$flop_mean - [lindex [dict get $measured $name] 0]}]
    puts [format "eco sram lead: %s %.3f ns" $name $lead]
    if {$kind ne "sram" || $lead <= 0.23} {
      continue
    }
    set tap [$block findInst $name]
    set net [[$tap findITerm X] getNet]
    set macro_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set macro_pin $iterm }
    }
    set label clk_delay_eco_[string map {. _} [[$macro_pin getInst] getName]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location [pin_center $macro_pin] \
      -buffer_name $label -net_name ${label}_net
  }

  # Clock-pin slew
  # The tree builder left some leaf buffers 250 um from all of their registers (0.17 ns of slew at the
  # slow corner in run route-3, 151.5 ps at typical against 150). Such a buffer is moved to the centroid
  # of its sinks, which leaves the registers at the same depth of the tree. Where the centroid falls on a
  # macro, the buffer stays and its sinks more than 60 um away get one buffer at their own centroid: in
  # run dev-10 a leaf buffer beside two spare flops, with four bank read registers 330 um away across
  # u_fft_bank1, was moved onto the bank and legalized 200 um from the spares, which then saw 222 ps of
  # clock slew at typical.
  set moved_drivers [dict create]
  set far_buffers 0
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] / $unit - $::env(COWLITZ_HALO)}] [expr {[$box yMin] / $unit - $::env(COWLITZ_HALO)}] \
        [expr {[$box xMax] / $unit + $::env(COWLITZ_HALO)}] [expr {[$box yMax] / $unit + $::env(COWLITZ_HALO)}]]
    }
  }
  proc on_macro {x y} {
    foreach box $::macro_boxes {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        return 1
      }
    }
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    if {[get_property [get_pins "[$inst getName]/CLK"] slew_max] <= 0.16} {
      continue
    }
    set net [$clock getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [cowlitz_clock::is_repeater [[$iterm getInst] getMaster]]} {
        dict set moved_drivers [[$iterm getInst] getName] $net
      }
    }
  }
  foreach {driver_name net} $moved_drivers {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_center $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
      }
    }
    set driver [$block findInst $driver_name]
    if {![on_macro [expr {$x / $count}] [expr {$y / $count}]]} {
      $driver setLocation [expr {round($x / $count * $unit)}] [expr {round($y / $count * $unit)}]
      $driver setPlacementStatus PLACED
      puts [format "eco func: leaf clock buffer %s moved to the centroid of its %d sinks (%.1f, %.1f)" \
        $driver_name $count [expr {$x / $count}] [expr {$y / $count}]]
      continue
    }
    lassign [pin_center [$driver findITerm X]] driver_x driver_y
    set far_pins {}
    set far_x 0.0
    set far_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_center $iterm] pin_x pin_y
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > 60.0} {
          lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set far_x [expr {$far_x + $pin_x}]
          set far_y [expr {$far_y + $pin_y}]
        }
      }
    }
    if {[llength $far_pins] == 0} {
      continue
    }
    set far_x [expr {$far_x / [llength $far_pins]}]
    set far_y [expr {$far_y / [llength $far_pins]}]
    set label clk_far_[incr far_buffers]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far_pins -location [list $far_x $far_y] \
      -buffer_name $label -net_name ${label}_net
    puts [format "eco func: leaf clock buffer %s kept, its centroid lies on a macro; %d sinks over 60 um away get %s at (%.1f, %.1f)" \
      $driver_name [llength $far_pins] $label $far_x $far_y]
  }

  # Macro pins
  # Inputs whose wire is so long that their slew nears the macro's limit (0.6 ns at the slow corner), and
  # outputs that carry more than 80% of their 64 fF limit, get a buffer beside the pin.
  set macro_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set label macro_buffer_$macro_buffers
      if {[$iterm isInputSignal] && [get_property [get_pins $pin_name] slew_max] > 0.45} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $pin_name]] -location [pin_center $iterm] \
          -buffer_name $label -net_name ${label}_net
        incr macro_buffers
      } elseif {[$iterm isOutputSignal] && [net_capacitance [$net getName]] > 0.0512} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [pin_center $iterm] \
          -buffer_name $label -net_name ${label}_net
        incr macro_buffers
      }
    }
  }
  puts "eco func: $macro_buffers macro pins buffered"

  # Long nets
  # The placer's estimate that repair_design works from misses the detours that routing took in the butterfly
  # channel (3.36 ns on a 0.23 pF net in run route-3). Every net whose slew on the extracted wires exceeds 70%
  # of the limit gets a buffer beside its driver.
  set_max_transition 1.75 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set slow_nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    # The net is mapped from the timer's object, since findNet wants the brackets of a bus bit escaped
    # (u_apb_regs.snapshot_counts[21] in run dev-12).
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set slow_nets [$net getName] $driver
  }
  set long_buffers 0
  foreach {net_name driver} $slow_nets {
    set label long_net_buffer_[incr long_buffers]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -location [pin_center $driver] \
      -buffer_name $label -net_name ${label}_net
  }
  puts "eco func: [dict size $slow_nets] nets over 70% of the slew limit buffered at their driver"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
} elseif {$step eq "scan"} {
  # Nets that the func step added have no parasitics, which errs on the side of fewer hold buffers.
  read_spef $work.spef
  report_state before
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
} else {
  # HOLD ROUND ON THE ROUTED WIRES
  # Each corner reads its own scaled extraction. Nets that hold_func adds have none in hold_scan.
  read_spef -corner slow $work.routed_slow.spef
  read_spef -corner fast $work.routed_fast.spef
  report_state before
  remove_fill_cells
  # Setup in func_a first, on the same routed wires: the routed repair's delay buffers ahead of the SRAM
  # clock pins, placed among the decap, cost the u_fft_bank1 read path 24 ps in run dev-7 (+0.147 ns against
  # dev-6's +0.171), and resizing on this extraction took it to +0.228 in run setup-1.
  # The round only resizes: a buffering move builds the net's tree from its global route, and in run dev-10
  # the tree of one routed net could not be built from its guides (RSZ-0074 on _107737_, the driver's net in
  # the worst path), which stopped the stage at the round's first move. A pin swap leaves the swapped nets
  # without their extracted wires, so the round counted its gain on bare pins: in run dev-12 four swaps read
  # u_carrier_tracker_b.phase_carry[0] from +0.130 to +0.258 ns, and a session of its own on the same
  # database and extraction read +0.094 (sign-off +0.103).
  if {$step eq "hold_func"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET_ROUTED) -sequence "sizeup" -verbose
    report_state "after setup"

    # Capacitance
    # The func step reads the nominal extraction, where a net can sit just under its driver's limit that the
    # slow corner's capacitance, 1.12 times as much, breaks (place17897, sg13g2_buf_1 on a 710 um net, 308 fF
    # against 300 at sign-off in run dev-12). Such a driver takes the next drive strength whose limit, in
    # proportion to the drive, covers the load with 10% to spare.
    set routed_macro_buffers 0
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit load]} {
        continue
      }
      set inst [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
      set master [[$inst getMaster] getName]
      # An SRAM output gets a buffer beside its pin, as in the func step: in run dev-15 the routed wires put
      # u_fft_bank1.u_macro/A_DOUT[47] just over its 64 fF here (the same net and loads as in run dev-14,
      # which read no violator), and the stage stopped.
      if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm [lindex [split $pin_name /] end]]
        set label macro_buffer_${step}_[incr routed_macro_buffers]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin_name]] \
          -location [pin_center $iterm] -buffer_name $label -net_name ${label}_net
        puts [format "eco %s: %s %.1f fF (at most %.1f), buffered by %s" $step $pin_name [expr {$load * 1000}] \
          [expr {$limit * 1000}] $label]
        continue
      }
      if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
        error "eco: $pin_name over its capacitance limit, and $master has no stronger drive"
      }
      set chosen ""
      foreach size {2 4 8 16} {
        if {$size > $drive && $limit * $size / $drive > 1.1 * $load && [get_lib_cells -quiet $stem$size] ne ""} {
          set chosen $stem$size
          break
        }
      }
      if {$chosen eq ""} {
        error "eco: $pin_name over its capacitance limit, and $master has no stronger drive"
      }
      replace_cell [$inst getName] $chosen
      puts [format "eco %s: %s %.1f fF (at most %.1f), %s now %s" $step $pin_name [expr {$load * 1000}] \
        [expr {$limit * 1000}] $master $chosen]
    }
    report_check_types -max_capacitance -violators
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_ROUTED) -setup_margin $::env(ECO_SETUP_MARGIN_ROUTED) -verbose
  report_state after
}
# DIODES AT SRAM PINS AND AT INPUT PORTS' LOADS
# A buffer that the repair puts at an SRAM input (the macro pins above, hold buffers) takes the pin onto a net
# of its own, and one at an SRAM output leaves the output driving the buffer alone, so the diodes placed ahead
# of global routing (specification, Antennas at the SRAMs) stay behind on the other net: in run dev-14, 20
# SRAM inputs ended without a diode on their net. After each step, every SRAM input pin and every cell input
# that an SRAM output drives with no sg13g2_antennanp on its net within the reach gets a new one at the pin,
# which the legalization below moves to the nearest free site; a diode left behind protects the buffer's input.
# Every cell input on an input port's net is held to the same reach (specification, Antennas at the block's
# edge): the port's own diode stands beside the pin, and a load far from it can carry more metal than the
# limit where the wire reaches the diode only over a higher metal (in run dev-15, the hold delay cell on
# apb_addr[6], 102 um from the port's diode, at 202.3 on Metal2 in the GDS antenna check).
set added_diodes 0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
proc needs_diode {iterm} {
  lassign [pin_center $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set box [$inst getBBox]
    if {hypot(([$box xMin] + [$box xMax]) / 2.0 / $::unit - $x, ([$box yMin] + [$box yMax]) / 2.0 / $::unit - $y) <= 50.0} {
      return 0
    }
  }
  return 1
}
set diode_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]
        && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend diode_pins [list port $iterm]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend diode_pins [list macro $iterm]
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "INPUT" && ![[[$other getInst] getMaster] isBlock]
            && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend diode_pins [list load $other]
        }
      }
    }
  }
}
foreach entry $diode_pins {
  lassign $entry kind iterm
  if {![needs_diode $iterm]} {
    continue
  }
  lassign [pin_center $iterm] x y
  set diode [odb::dbInst_create $block $diode_master ${kind}_diode_eco_${step}_$added_diodes]
  $diode setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $diode setPlacementStatus PLACED
  odb::dbITerm_connect [$diode findITerm A] [$iterm getNet]
  incr added_diodes
}
if {$added_diodes > 0} {
  global_connect
}
puts "eco $step: $added_diodes diodes added at SRAM pins, loads of SRAM outputs and loads of input ports"

# LEGALIZATION
# Cells that the repair did not change are locked, so that only new, moved and resized cells move and the
# wires of every other net stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net is routed again when one of its cells is new, moved or resized, since a new master moves the pins.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco $step: [dict size $touched] nets to route again"
global_route -end_incremental
write_db $work.$step.odb
