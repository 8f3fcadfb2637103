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

# nets near the setup limit, timed on the routed wires before fill
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::out_dir/9_unfilled.spef
read_spef $::out_dir/9_unfilled.spef
report_corner_slack "final, before fill" $corners
set critical_nets {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $fill_critical_slack -group_path_count 1000000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set critical_nets [get_full_name $net] 1
    }
  }
}
set channel [open $::out_dir/9_fill_critical_nets.txt w]
puts $channel [join [dict keys $critical_nets] \n]
close $channel
puts "fill: [dict size $critical_nets] nets on paths under $fill_critical_slack ns kept from fill by [join [lmap {layer space} $fill_critical_space {string cat $layer " " $space " um"}] {, }] more"

# metal fill on Metal2 to Metal5, drawn from the routed layout
# the filler cells have no metal above Metal1, so the routed DEF serves as the script's input
# no area of the partition is kept from fill
set channel [open $::out_dir/9_fill_keep_out.txt w]
close $channel
exec $::env(KLAYOUT) -zz -r $::env(FLOW_DIR)/common/fill.py -rd def_file=$::out_dir/8_route.def \
  -rd out_file=$::out_dir/9_fill.txt -rd nets_file=$::out_dir/9_fill_critical_nets.txt \
  -rd critical_space=[join [lmap {layer space} $fill_critical_space {string cat $layer : $space}] ,] -rd keep_out_file=$::out_dir/9_fill_keep_out.txt -rd block_lefs= >@ stdout 2>@ stderr
set channel [open $::out_dir/9_fill.txt]
while {[gets $channel line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  odb::dbFill_create [block] 0 0 [[ord::get_db_tech] findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2]
}
close $channel

# metal fill on Metal1
# TopMetal1 and TopMetal2 are left to the top's wires, fill and straps over the partition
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

# timing on the nominal extraction, which sees the fill
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::out_dir/9_final.spef
read_spef $::out_dir/9_final.spef
report_corner_slack "final, extracted" $corners
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/9_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/9_final_setup.rpt
