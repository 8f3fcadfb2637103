source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/physical.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl
source $::env(FLOW_DIR)/brolga_kf/route_settings.tcl

set corners {slow fast}
read_timing_corners $corners
foreach lib [block_libs] {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
  }
}
load_stage 6_cts
set ::clock_tree_built 1
setup_timing $::env(SDC)
set_fitted_wire_rc $layer_rc_file
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
if {[llength [info procs price_top_repairs]] > 0} {
  price_top_repairs
}

# The partition's abstract carries no antenna areas, so a diode goes beside each partition
# input and beside each top cell input that a partition drives, before the first route.
set diodes [place_block_diodes $partition_master $antenna_diode]
puts "antenna: [llength $diodes] diodes beside the partitions' inputs and the cells that they drive"

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -keep_to_tracks -congestion_iterations $congestion_iterations -congestion_report_file $::out_dir/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global route" $corners

# repair on the routed estimates, where setup misses or hold has less than its margin
set hold_slack [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -min -corner $corner}]]
if {[worst_slack -max -corner slow] < $global_route_setup_margin || $hold_slack < $hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $global_route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out_dir/7_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corner_slack "global route repair" $corners
}

# antennas
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::out_dir/7_congestion_antenna.rpt
check_antennas
check_placement -verbose
estimate_parasitics -global_routing
report_corner_slack "antenna repair" $corners

# decap
insert_decap_cells $decap_cells $gap_fill_cells $decap_leave_every
check_placement -verbose
report_corner_slack "decap" $corners
save_stage 7_global_route
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/7_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/7_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/7_global_route_setup.rpt
