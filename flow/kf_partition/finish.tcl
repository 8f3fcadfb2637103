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
# TopMetal2 is left empty for the top's straps over the partition
set layers {}
foreach {layer gds_layer widths heights space_to_fill space_to_wires} $fill_rules {
  lappend layers [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0, "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer $gds_layer $layer $fill_datatype [join $widths ", "] [join $heights ", "] $space_to_fill $space_to_wires]
}
set rules [open $::out_dir/9_fill_rules.json w]
puts $rules "{\"layers\": {[join $layers {, }]}}"
close $rules
density_fill -rules $::out_dir/9_fill_rules.json
puts "fill: [llength [[block] getFills]] shapes"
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
