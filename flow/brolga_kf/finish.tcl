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

# filler cells
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# metal fill on Metal2 to Metal5 in the bands, channels and die ends
# the partitions are filled in their own layout, so fill keeps off their outlines
set channel [open $::out_dir/9_fill_keep_out.txt w]
foreach inst [instances_of $partition_master] {
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $layer [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
  }
}
close $channel

# nets near the setup limit, timed on the routed wires before fill
extract_corner_wires $::platform_dir/rcx_patterns.rules $cut_resistances $extraction_corner_scales $::out_dir/9_unfilled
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
puts "fill: [dict size $critical_nets] nets on paths under $fill_critical_slack ns kept $fill_critical_space um from fill"
exec $::env(KLAYOUT) -zz -r $::env(FLOW_DIR)/common/fill.py -rd def_file=$::out_dir/8_eco.def \
  -rd out_file=$::out_dir/9_fill.txt -rd nets_file=$::out_dir/9_fill_critical_nets.txt -rd critical_space=$fill_critical_space \
  -rd keep_out_file=$::out_dir/9_fill_keep_out.txt -rd block_lefs=[join [block_lefs] " "] >@ stdout 2>@ stderr
set channel [open $::out_dir/9_fill.txt]
while {[gets $channel line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  odb::dbFill_create [block] 0 0 [[ord::get_db_tech] findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2]
}
close $channel

# metal fill on Metal1 and TopMetal1
# TopMetal1 over the partitions is the top's, between their supply pins
set layers {}
foreach {layer gds_layer widths heights space_to_fill space_to_wires} $fill_rules {
  lappend layers [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0, "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer $gds_layer $layer $fill_datatype [join $widths ", "] [join $heights ", "] $space_to_fill $space_to_wires]
}
set rules [open $::out_dir/9_fill_rules.json w]
puts $rules "{\"layers\": {[join $layers {, }]}}"
close $rules
density_fill -rules $::out_dir/9_fill_rules.json

# the partitions own every layer under TopMetal1, so fill there is an error
set outlines [lmap inst [instances_of $partition_master] {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set misplaced 0
foreach fill [[block] getFills] {
  if {[[$fill getTechLayer] getName] eq "TopMetal1"} {
    continue
  }
  set rect [$fill getRect]
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      incr misplaced
    }
  }
}
if {$misplaced > 0} {
  error "$misplaced fill shapes below TopMetal1 overlap a partition"
}
puts "fill: [llength [[block] getFills]] shapes"
save_stage 9_final
write_verilog $::out_dir/9_final.v

# timing on the extraction by corner
extract_corner_wires $::platform_dir/rcx_patterns.rules $cut_resistances $extraction_corner_scales $::out_dir/9_final
report_corner_slack "final, extracted" $corners
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/9_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/9_final_setup.rpt
