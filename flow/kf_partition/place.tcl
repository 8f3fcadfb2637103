source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

read_timing_views
load_stage 3_pdn
setup_timing $::env(SDC)
set_routing_layers -signal [join $signal_layers -]

# lane registers are held at the middle of their lane's share of the core width, lane 0 to
# the west, while the first, wire-length placement draws the logic around them, and are then
# set free, so that the lanes keep their order without a fence that repairs would have to obey
set core [[block] getCoreArea]
set lane_count 0
foreach inst [[block] getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
if {$lane_count == 0} {
  error "no lane registers match $lane_pattern"
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set anchors {}
foreach inst [[block] getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    set share [expr {($lane + 0.5) / $lane_count}]
    $inst setLocation [expr {int([$core xMin] + $share * [$core dx])}] $middle_y
    $inst setPlacementStatus FIRM
    lappend anchors $inst
  }
}
puts "placement: [llength $anchors] cells of $lane_count lanes held west to east"
set captures [hold_sram_capture_flops $map_master [lindex $macro_halo 1]]
puts "placement: [llength $captures] read data flops held at their map banks"
global_placement -skip_nesterov_place
release $anchors

# placement is weighted by timing but leaves the netlist alone, so that the report shows the
# paths as synthesized
global_placement -skip_initial_place -timing_driven -density $placement_density -keep_resize_below_overflow 0
release $captures
save_stage 4_global_place
