source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl
source $::env(FLOW_DIR)/kf_partition/route_settings.tcl

set corners {slow fast}
read_timing_corners $corners
load_stage 8_route
set ::clock_tree_built 1
setup_timing $::env(SDC)
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}

# sign-off's own extraction of the finished partition, whose signal nets are those of the routed one
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
report_corner_slack "signoff eco start" $corners
report_checks -path_delay max -group_path_count 5 -format end > $::out_dir/8_eco_signoff_start.rpt

# Sign-off reads the lane's paths about 0.2 ns slower than the flow's extraction, and the repair
# takes back every move on its wires. So the worst path's cells are sized up one at a time, each
# size kept only where it gains at the path's endpoint. A new size keeps the net's extracted wires,
# so each step is timed on sign-off's extraction. A buffer on the path's long nets was tried and
# lost 0.14 ns, because it adds a stage and leaves the wire.
proc larger_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive] || [regexp {dll|lgcp|fill|decap|antenna} $family]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && $size > $drive && [lsearch $sizes $name] < 0} {
      lappend sizes $name
    }
  }
  return [lsort -dictionary $sizes]
}

proc endpoint_slack {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint -group_path_count 1] 0]
  return [sta::time_sta_ui [$path_end slack]]
}

file copy -force $::out_dir/8_route.odb $::out_dir/8_route_flow.odb
global_route -start_incremental
set resized 0
for {set round 0} {$round < $signoff_eco_rounds} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$slack >= $signoff_eco_margin} {
    break
  }
  set endpoint [get_full_name [$path_end pin]]
  set best_slack $slack
  set best {}
  # the clock tree's trunk stays as built: the launching register and the cells after it are sized,
  # whichever way the path lists its pins
  set pins [[$path_end path] pins]
  set register_output -1
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] eq "output" &&
        [regexp {sdf|dfr|dll} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set register_output $index
      break
    }
  }
  set before [lindex $pins [expr {$register_output - 1}]]
  if {$register_output > 0 && [get_cells -of_objects $before] eq [get_cells -of_objects [lindex $pins $register_output]]} {
    set data_pins [lrange $pins $register_output end]
    set leaf [lindex $pins [expr {$register_output - 2}]]
  } else {
    set data_pins [lrange $pins 0 $register_output]
    set leaf [lindex $pins [expr {$register_output + 2}]]
  }
  # the leaf buffer that clocks the launching register may be sized too, which launches its
  # registers earlier, and the hold repair below takes back what that costs
  if {$leaf ne "" && [regexp {^clkbuf_leaf_} [get_full_name [get_cells -of_objects $leaf]]]} {
    lappend data_pins $leaf
  }
  foreach pin $data_pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    foreach size [larger_sizes $master] {
      replace_cell $instance $size
      set trial [endpoint_slack $endpoint]
      if {$trial > $best_slack + 0.001 && [worst_slack -max -corner slow] >= min($slack, $trial)} {
        set best_slack $trial
        set best [list $instance $size]
      }
      replace_cell $instance $master
    }
  }
  if {$best eq {}} {
    puts [format "signoff eco: round %d, %s at %.3f ns, no size gains" $round $endpoint $slack]
    break
  }
  replace_cell {*}$best
  incr resized
  puts [format "signoff eco: round %d, %s to %s, %s from %.3f to %.3f ns" $round [get_full_name [lindex $best 0]] \
    [lindex $best 1] $endpoint $slack $best_slack]
}
puts "signoff eco: $resized cells sized up"

report_corner_slack "signoff eco, sized" $corners
repair_timing -hold -hold_margin $signoff_eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::out_dir/8_eco_signoff_drc.rpt -verbose 1
check_antennas
check_placement -verbose
save_stage 8_route

# the changed nets on the flow's extraction, since sign-off's no longer holds for them
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::out_dir/8_route.spef
read_spef $::out_dir/8_route.spef
report_corner_slack "signoff eco, extracted" $corners
