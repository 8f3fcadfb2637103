source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

# one corner a session, since with several loaded every view takes the slow clock-to-output
set corner $::env(CORNER)
read_timing_views $corner
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::out_dir}]
load_stage $stage

# the view leaves the port drivers out, which would otherwise count into every arc
set ::without_port_drivers 1
if {$stage eq "5_place"} {
  setup_timing $::env(SDC)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  setup_timing $::env(SDC)
  # sign-off's own extraction where it is given, so that the top times the block as sign-off and flat timing do
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  } else {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  }
}

# scan_en left free, so that the view keeps the arcs of the scan outputs, which scan_en gates and the top's shift
# mode times through the partition
unset_case_analysis [get_ports scan_en]

set view_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view_file

# insertion delay
# The tree builder balances a block's clock pin by the view's max_clock_tree_path, which the model gives as the
# latest register, so the view moves that table to the registers' mean arrival. The arcs carry each register's own latency.
if {$stage ne "5_place"} {
  source $::env(FLOW_DIR)/common/clock.tcl
  set_view_insertion_delay $view_file clk_core
}
