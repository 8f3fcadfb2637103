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
load_stage 8_route
set ::clock_tree_built 1
setup_timing $::env(SDC)
set_routing_layers -signal [join $signal_layers -]
foreach hooks {ROUTE_HOOKS ECO_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
if {[llength [info procs price_top_repairs]] > 0} {
  price_top_repairs
}
set rules $::platform_dir/rcx_patterns.rules
if {![info exists routed_repair_options]} {
  set routed_repair_options {}
}

# each corner on the routed wires as sign-off reads it
proc time_routed_wires {label} {
  global rules cut_resistances extraction_corner_scales corners
  extract_corner_wires $rules $cut_resistances $extraction_corner_scales $::out_dir/8_eco_pass
  report_corner_slack $label $corners
}

# The detailed route moves wires that the repair had timed on estimates, so paths end short of the
# margin again. Each pass changes only cells on failing paths, routes only their nets anew and
# times the result, until the routed slack meets the margin or the passes run out.
if {[llength [info procs prepare_eco_repair]] > 0} {
  prepare_eco_repair
}
time_routed_wires "eco start"
proc eco_needed {} {
  expr {[worst_slack -max -corner slow] < $::eco_pass_slack || [sta::max_slew_violation_count] > 0
    || [sta::max_capacitance_violation_count] > 0}
}
for {set pass 0} {$pass < $eco_passes && [eco_needed]} {incr pass} {
  global_route -start_incremental
  # slew and load first, which the detailed route can have broken on long nets
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set slack [worst_slack -max -corner slow]
  for {set round 0} {$round < $eco_rounds} {incr round} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$routed_repair_options
    set gain [expr {[worst_slack -max -corner slow] - $slack}]
    set slack [worst_slack -max -corner slow]
    puts [format "eco repair: pass %d, round %d, slow setup wns %.3f ns" $pass $round $slack]
    if {$slack >= $eco_setup_margin || $gain < 0.002} {
      break
    }
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::out_dir/8_eco_drc.rpt -verbose 1
  time_routed_wires "eco pass $pass"
}
check_antennas
check_placement -verbose
save_stage 8_eco

# timing on the extraction by corner
extract_corner_wires $rules $cut_resistances $extraction_corner_scales $::out_dir/8_eco
report_corner_slack "eco, extracted" $corners
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/8_eco_setup.rpt
