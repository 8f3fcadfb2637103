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
load_stage 7_global_route
set ::clock_tree_built 1
# the corner factors of the estimates stay off here, because the repair reads the raised
# extraction and would count them twice on the nets that it changes
setup_timing $::env(SDC)
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
if {[llength [info procs price_top_repairs]] > 0} {
  price_top_repairs
}
set rules $::platform_dir/rcx_patterns.rules
if {![info exists routed_repair_options]} {
  set routed_repair_options {}
}

# first route
detailed_route -output_drc $::out_dir/8_route_drc.rpt -verbose 1
check_antennas

# repair on extracted wires, each corner as sign-off reads it
extract_corner_wires $rules $cut_resistances $extraction_corner_scales $::out_dir/8_route_first
report_corner_slack "first route" $corners
if {[llength [info procs prepare_routed_repair]] > 0} {
  prepare_routed_repair
}
global_route -start_incremental
# one call on routed wires changes few cells, so it is repeated while it still gains
set slack [worst_slack -max -corner slow]
for {set round 0} {$round < $routed_repair_rounds} {incr round} {
  repair_timing -setup -setup_margin $routed_setup_margin {*}$routed_repair_options
  set gain [expr {[worst_slack -max -corner slow] - $slack}]
  set slack [worst_slack -max -corner slow]
  puts [format "routed repair: round %d, slow setup wns %.3f ns" $round $slack]
  if {$slack >= $routed_setup_margin || $gain < 0.005} {
    break
  }
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::out_dir/8_route_drc.rpt -verbose 1
check_antennas
check_placement -verbose
save_stage 8_route

# timing on the extraction by corner
extract_corner_wires $rules $cut_resistances $extraction_corner_scales $::out_dir/8_route
report_corner_slack "route, extracted" $corners
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/8_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/8_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/8_route_setup.rpt
