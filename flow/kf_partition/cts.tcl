source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/physical.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl
source $::env(FLOW_DIR)/kf_partition/route_settings.tcl

set corners {slow fast}
read_timing_corners $corners
read_db $::env(PLACED_DB)
setup_timing $::env(SDC)
set_corner_wire_rc $corner_rc_scales
set_routing_layers -signal [join $signal_layers -]
set cts_options {}
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}

# tree over the flops and clock gates
set detached [detach_sram_clocks $map_master]
puts "clock: [llength $detached] SRAM clock pins taken off the tree"
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}$cts_options
detailed_placement

# SRAM branches
read_built_clock_constraints $::env(SDC)
estimate_parasitics -placement
hang_sram_clocks $map_master clk_core $sram_clock_buffers $sram_clock_lead [lindex $macro_halo 1] $clock_cluster_size $sram_clock_reach
detailed_placement
estimate_parasitics -placement
report_clock_arrivals "tree" $map_master
report_clock_latency
report_clock_skew
report_corner_slack "tree" $corners

# repair after the tree
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals "repair" $map_master
report_corner_slack "repair" $corners

# spare groups
# they follow the tree, whose builder stops at a spare flop held by dont_touch and whose
# reports would count the spare flops as sinks without a clock
set spares [place_spare_groups $spare_cells $spare_pitch $spare_share $tie_cell $tie_fanout [lindex $macro_halo 1]]
foreach inst $spares {
  set_dont_touch [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set_dont_touch [[$iterm getNet] getName]
    }
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "spares" $corners
save_stage 6_cts
report_checks -path_delay max -group_path_count 10 -format end > $::out_dir/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $::out_dir/6_cts_hold.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $::out_dir/6_cts_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/6_cts_setup.rpt
