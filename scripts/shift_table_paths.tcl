# Paths from the twiddle and gain SRAM outputs to register data pins in one mode, at the slow corner.
# The scan_shift hold exception on those SRAMs' inputs needs none to exist there.
set mode $::env(TABLE_MODE)
read_db $::env(TABLE_ODB)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master [dict keys $macros] {
  read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $::env(COWLITZ_ROOT)/constraints/$mode.sdc

set outputs [get_pins {u_twiddle.u_macro/A_DOUT* u_gain.u_macro/A_DOUT*}]
if {[llength $outputs] != 48} {
  error "expected 48 SRAM data outputs, found [llength $outputs]"
}
puts "mode $mode: [llength $outputs] SRAM outputs"

# A full search first: a search from single pins alone took over 25 minutes in shift.
report_checks -path_delay max -group_path_count 1 -format end

# The kit's scan flops check D whatever SCE is, so a path to D stands in the timing graph. It counts
# only where SCE is not held at 1, since a flop with SCE at 1 samples SCD. Each output is searched on its
# own, which is far quicker in shift than one search from all of them.
set sampled 0
set unsampled 0
foreach delay {max min} {
  set count 0
  foreach output $outputs {
    foreach path [find_timing_paths -path_delay $delay -from $output -group_path_count 10 -endpoint_path_count 1] {
      incr count
      set pin [get_property $path endpoint]
      set inst [get_cells -quiet -of_objects $pin]
      set cell port
      set held ""
      if {[llength $inst] == 1} {
        set cell [get_property $inst ref_name]
        set scan_enable [get_pins -quiet [get_full_name $inst]/SCE]
        if {[llength $scan_enable] == 1} {
          set held [sta::pin_sim_logic_value $scan_enable]
        }
      }
      if {[string match */D [get_full_name $pin]] && $held eq "1"} {
        incr unsampled
        set verdict "not sampled, SCE held at 1"
      } else {
        incr sampled
        set verdict "SAMPLED"
      }
      puts [format "PATH %s %s -> %s (%s) %s" $delay [get_full_name $output] [get_full_name $pin] $cell $verdict]
    }
  }
  puts "$delay paths: $count"
}
if {$sampled == 0} {
  puts "PASS shift_table_paths: no twiddle or gain SRAM output reaches a pin that a register samples in $mode\
 ($unsampled paths end at D pins of scan flops with SCE held at 1)"
} else {
  puts "FAIL shift_table_paths: $sampled paths from a twiddle or gain SRAM output end at a pin that a register\
 samples in $mode"
  exit 1
}
