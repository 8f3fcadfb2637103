source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl
source $::env(FLOW_DIR)/kf_partition/route_settings.tcl

set corners {slow fast}
read_timing_corners $corners
load_stage 7_global_route
set ::clock_tree_built 1
setup_timing $::env(SDC)
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}

# detailed route
detailed_route -output_drc $::out_dir/8_route_drc.rpt -verbose 1
check_antennas

# repair on extracted wires, where the router offers it
if {[llength [info procs repair_after_route]] > 0} {
  repair_after_route $::platform_dir/rcx_patterns.rules $routed_setup_margin $hold_margin $::out_dir/8_route_drc.rpt
  check_antennas
}
save_stage 8_route

# timing on extracted wires
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::out_dir/8_route.spef
read_spef $::out_dir/8_route.spef
report_corner_slack "route, extracted" $corners
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/8_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/8_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/8_route_setup.rpt
