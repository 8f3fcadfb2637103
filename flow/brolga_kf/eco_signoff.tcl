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
setup_timing $::env(SDC)
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
if {[llength [info procs price_top_repairs]] > 0} {
  price_top_repairs
}
if {![info exists routed_repair_options]} {
  set routed_repair_options {}
}

# sign-off's own extraction of the finished layout, whose nets are those of the routed one
proc read_signoff_wires {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
}
read_signoff_wires
report_corner_slack "signoff eco start" $corners
report_checks -path_delay max -group_path_count 5 -format end > $::out_dir/8_eco_signoff_start.rpt

# Long nets in the bands and the bridge read slower in sign-off's extraction than in the flow's, so
# the paths that sign-off finds short get one more repair on its wires, changing only their cells.
file copy -force $::out_dir/8_eco.odb $::out_dir/8_eco_flow.odb
global_route -start_incremental
repair_timing -setup -setup_margin $signoff_eco_margin {*}$routed_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::out_dir/8_eco_signoff_drc.rpt -verbose 1
check_antennas
check_placement -verbose
save_stage 8_eco

# the changed nets on the flow's extraction, since sign-off's no longer holds for them
extract_corner_wires $::platform_dir/rcx_patterns.rules $cut_resistances $extraction_corner_scales $::out_dir/8_eco_signoff
report_corner_slack "signoff eco, extracted" $corners
