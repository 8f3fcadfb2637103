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
set rules $::platform_dir/rcx_patterns.rules

# slack on the routed wires, as the detailed route stage repaired it
if {[llength [info procs extract_at_corner_share]] > 0} {
  extract_at_corner_share $rules [expr {[dict get $corner_rc_scales slow] - 1}]
} else {
  extract_parasitics -ext_model_file $rules
  write_spef $::out_dir/8_eco_first.spef
  read_spef $::out_dir/8_eco_first.spef
}
report_corner_slack "eco start" $corners

# The second detailed route moves wires that the repair had timed, so a few paths end short of
# the margin again. Only cells on failing paths change here, and only their nets are routed anew.
if {[llength [info procs prepare_eco_repair]] > 0} {
  prepare_eco_repair
}
global_route -start_incremental
set slack [worst_slack -max -corner slow]
for {set round 0} {$round < $eco_rounds} {incr round} {
  repair_timing -setup -setup_margin $eco_setup_margin
  set gain [expr {[worst_slack -max -corner slow] - $slack}]
  set slack [worst_slack -max -corner slow]
  puts [format "eco repair: round %d, slow setup wns %.3f ns" $round $slack]
  if {$slack >= $eco_setup_margin || $gain < 0.002} {
    break
  }
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::out_dir/8_eco_drc.rpt -verbose 1
check_antennas
check_placement -verbose
save_stage 8_eco

# timing on the nominal extraction
extract_parasitics -ext_model_file $rules
write_spef $::out_dir/8_eco.spef
read_spef $::out_dir/8_eco.spef
report_corner_slack "eco, extracted" $corners
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/8_eco_setup.rpt
