# the mode's constraints carry the derates and uncertainty; wires are estimated from the layers' RC
proc setup_timing {sdc} {
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
}

# utilisation as the floorplan counts it: cell area over the rows, which leave out macros and halos
proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [dbu [$box dx]] * [dbu [$box dy]]}]
  }
  return $area
}

proc report_slack {label} {
  puts [format "%s: wns %.3f ns, tns %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

proc report_placed {name} {
  set report $::out_dir/${name}_placed.rpt
  estimate_parasitics -placement
  set cells [standard_cell_area]
  set rows [row_area]
  set channel [open $report w]
  puts $channel [format "cell area %.0f um2, row area %.0f um2, utilisation %.1f%%" \
    $cells $rows [expr {100 * $cells / $rows}]]
  puts $channel [format "wns %.3f ns, tns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $channel
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [exec head -2 $report]
}
