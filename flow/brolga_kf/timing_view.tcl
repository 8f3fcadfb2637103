source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl

# one corner a session, with the partitions' view of the same corner
set corner $::env(CORNER)
read_timing_views $corner
load_stage $::env(VIEW_STAGE)

# the view leaves the port drivers out, which would otherwise count into every arc
set ::without_port_drivers 1
set ::clock_tree_built 1
setup_timing $::env(SDC)
# sign-off's own extraction of this corner where it is given, else the flow's nominal one
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(VIEW_DIR)/${design}_$corner.spef
  read_spef $::env(VIEW_DIR)/${design}_$corner.spef
}

set view_file $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view_file

# insertion delay of each clock, as in the partition's views
source $::env(FLOW_DIR)/common/clock.tcl
foreach clock_port {clk_core clk_fabric tck} {
  set_view_insertion_delay $view_file $clock_port
}
