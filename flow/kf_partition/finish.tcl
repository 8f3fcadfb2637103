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

# filler cells
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# metal fill
# the platform's rules also fill TopMetal2, which belongs to the top's straps over the partition,
# so the fill above the partition's own layers is taken out again
density_fill -rules $::platform_dir/fill.json
set removed 0
foreach fill [[block] getFills] {
  if {[lsearch $fill_layers [[$fill getTechLayer] getName]] < 0} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "fill: [llength [[block] getFills]] shapes, $removed above the partition's layers taken out"
save_stage 9_final
write_verilog $::out_dir/9_final.v

# timing on the nominal extraction
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::out_dir/9_final.spef
read_spef $::out_dir/9_final.spef
report_corner_slack "final, extracted" $corners
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/9_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/9_final_setup.rpt
