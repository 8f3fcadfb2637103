source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl
source $::env(FLOW_DIR)/brolga_kf/route_settings.tcl

set corners {slow fast}
read_timing_corners $corners
foreach lib [block_libs] {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
  }
}
load_stage 8_eco
set ::clock_tree_built 1
setup_timing $::env(SHIFT_SDC)
set_routing_layers -signal [join $signal_layers -]

# the last repair's own extraction, whose nets are those of the database it wrote
foreach corner $corners {
  read_spef -corner $corner $::out_dir/8_eco_signoff_$corner.spef
}
report_corner_slack "shift ports start" $corners

proc port_hold_slack {port} {
  set slacks {}
  foreach path [find_timing_paths -to $port -path_delay min -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    error "shift ports: no hold path to [get_full_name $port]"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# the pin that a delay cell goes in front of: the input of a one-input driver, where the load is small,
# else the port itself
proc delay_load_pin {port} {
  set net [get_nets -of_objects $port]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] == 1} {
      return $inputs
    }
  }
  return {}
}

# scan outputs in shift
global_route -start_incremental
set added 0
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set start [port_hold_slack $port]
  set slack $start
  set count 0
  while {$slack < $shift_port_hold_margin && $count < $shift_port_delays} {
    set load [delay_load_pin $port]
    if {$load eq ""} {
      set net [get_full_name [get_nets -of_objects $port]]
      insert_buffer -buffer_cell $shift_port_delay_cell -net $net -buffer_name shift_delay -net_name shift_delay
    } else {
      insert_buffer -buffer_cell $shift_port_delay_cell -load_pins $load -buffer_name shift_delay -net_name shift_delay
    }
    incr count
    set slack [port_hold_slack $port]
  }
  if {$count > 0} {
    puts [format "shift ports: %s, %d delay cells, hold from %.3f to %.3f ns before routing" $name $count $start $slack]
    incr added $count
  }
  if {$slack < $shift_port_hold_margin} {
    puts [format "shift ports: %s short of the %.2f ns margin at %.3f ns" $name $shift_port_hold_margin $slack]
  }
}
puts "shift ports: $added delay cells added"

detailed_placement
global_route -end_incremental
detailed_route -output_drc $::out_dir/8_eco_shift_drc.rpt -verbose 1
check_antennas
check_placement -verbose
save_stage 8_eco

extract_corner_wires $::platform_dir/rcx_patterns.rules $cut_resistances $extraction_corner_scales $::out_dir/8_eco_shift
report_corner_slack "shift ports, extracted" $corners
foreach port [get_ports scan_out*] {
  puts [format "shift ports: %s hold %.3f ns, extracted" [get_full_name $port] [port_hold_slack $port]]
}
