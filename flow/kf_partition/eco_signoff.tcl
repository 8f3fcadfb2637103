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

# Sign-off reads the lane's paths about 0.2 ns slower than the flow's extraction, mostly from the
# metal fill, so the paths that it finds short get one more repair on its wires.
file copy -force $::out_dir/8_route.odb $::out_dir/8_route_flow.odb
global_route -start_incremental
repair_timing -setup -setup_margin $signoff_eco_margin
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
