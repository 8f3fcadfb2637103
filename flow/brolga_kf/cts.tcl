source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/physical.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl
source $::env(FLOW_DIR)/brolga_kf/route_settings.tcl

set corners {slow fast}
read_timing_corners $corners
foreach lib [block_libs] {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
  }
}
read_db $::env(PLACED_DB)
setup_timing $::env(SDC)
set_fitted_wire_rc $layer_rc_file
set_routing_layers -signal [join $signal_layers -]
set cts_options {}
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
if {[llength [info procs price_top_repairs]] > 0} {
  price_top_repairs
}

# tree over the flops, clock gates and partition clock pins
set detached [detach_sram_clocks $buffer_master]
puts "clock: [llength $detached] SRAM clock pins taken off the tree"
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}$cts_options
detailed_placement

# partition clock pins
foreach inst [instances_of $partition_master] {
  set net [[$inst findITerm clk_core] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      puts "clock: [$inst getName] driven by [$driver getName] ([[$driver getMaster] getName])"
    }
  }
}

# hit buffer branches
read_built_clock_constraints $::env(SDC)
estimate_parasitics -placement
hang_sram_clocks $buffer_master clk_core $sram_clock_buffers $sram_clock_lead [lindex $macro_halo 3] $clock_cluster_size $sram_clock_reach
detailed_placement
estimate_parasitics -placement
report_clock_arrivals "tree" $buffer_master
report_clock_skew
report_corner_slack "tree" $corners

# repair after the tree
repair_design -max_wire_length $max_wire_length -slew_margin $tree_slew_margin -cap_margin $tree_cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "repair" $corners

# spare groups, after the tree for the same reasons as in the partition
set buffers [lsort -real -index 0 [lmap inst [instances_of $buffer_master] {list [dbu [[$inst getBBox] xMin]] $inst}]]
set partitions [lsort -real -index 0 [lmap inst [instances_of $partition_master] {list [dbu [[$inst getBBox] xMin]] $inst}]]
set core [[block] getCoreArea]
set core_left [dbu [$core xMin]]
set core_right [dbu [$core xMax]]
set first_buffer [[lindex $buffers 0 1] getBBox]
set buffer_pitch [dbu [expr {[[[lindex $buffers 1 1] getBBox] xMin] - [$first_buffer xMin]}]]
set buffer_top [expr {[dbu [$first_buffer yMax]] + [lindex $macro_halo 3]}]
set row_bottom [dbu [[[lindex $partitions 0 1] getBBox] yMin]]
set row_top [dbu [[[lindex $partitions 0 1] getBBox] yMax]]
set south_y [expr {($buffer_top + $row_bottom) / 2 - 4.0}]
set north_y [expr {($row_top + [dbu [$core yMax]]) / 2 - 4.0}]
set gap_y [expr {([dbu [$core yMin]] + $buffer_top) / 2}]
set groups {}
set step [expr {$buffer_pitch / 2}]
set start [expr {[dbu [$first_buffer xMin]] + $step / 2}]
set start [expr {$start - ceil(($start - $core_left) / $step) * $step + $step / 2}]
set buffers_left [dbu [$first_buffer xMin]]
set buffers_right [dbu [[[lindex $buffers end 1] getBBox] xMax]]
set index 0
for {set x $start} {$x < $core_right - 8.0} {set x [expr {$x + $step}]} {
  lappend groups [list south$index $x $south_y] [list north$index $x $north_y]
  # beside the hit-buffer row the rows reach down to the core's edge
  if {$x < $buffers_left || $x > $buffers_right} {
    lappend groups [list low$index $x $gap_y]
  }
  incr index
}
# both ends of the hit-buffer row, whose bottom corners are over 200 um from the band's groups
lappend groups [list west_end [expr {$buffers_left - [lindex $macro_halo 0] - 16.0}] $gap_y]
lappend groups [list east_end [expr {$buffers_right + [lindex $macro_halo 2]}] $gap_y]
# gaps between hit buffers, and the strips beside the row
foreach left [lrange $buffers 0 end-1] right [lrange $buffers 1 end] {
  set x [expr {([dbu [[[lindex $left 1] getBBox] xMax]] + [dbu [[[lindex $right 1] getBBox] xMin]]) / 2 - 8.0}]
  lappend groups [list gap[llength $groups] $x $gap_y]
}
set edges [list $core_left]
foreach pair $partitions {
  set box [[lindex $pair 1] getBBox]
  lappend edges [dbu [$box xMin]] [dbu [$box xMax]]
}
lappend edges $core_right
foreach {left right} $edges {
  set x [expr {($left + $right) / 2 - 8.0}]
  foreach share {0.333 0.667} {
    lappend groups [list strip[llength $groups] $x [expr {$row_bottom + $share * ($row_top - $row_bottom)}]]
  }
}
set per_group [expr {int(ceil($spare_share * [logic_instance_count] / [llength $groups]))}]
set spares [place_spares_at $groups $spare_cells $per_group $tie_cell $tie_fanout]
puts [format "spares: %d groups of %d cells, %.1f um apart along the bands" [llength $groups] $per_group $step]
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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/6_cts_setup.rpt
