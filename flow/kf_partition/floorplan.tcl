source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design

# map banks
set maps [instances_of $map_master]
if {[llength $maps] != 4} {
  error "expected four map banks of $map_master, found [llength $maps]"
}
set map_master_db [[lindex $maps 0] getMaster]
set map_width [dbu [$map_master_db getWidth]]
set map_height [dbu [$map_master_db getHeight]]

# flops are counted at their scan twin's size, because the swap follows the floorplan
set cell_area 0.0
set db [ord::get_db]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}

# the outline is fixed, so the utilisation follows from the netlist
set row_height 3.78
set site_width 0.48
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [snap [expr {$die_height - 2 * $core_margin_y}] $row_height]
lassign $macro_halo halo_left halo_bottom halo_right halo_top
if {$halo_left != $halo_right || $halo_bottom != $halo_top} {
  error "the row cut takes one halo a direction, so the map banks' halos must be symmetric"
}
# the banks sit in the core's corners, so each has a halo on its two inner sides only
set keepout_area [expr {4 * ($map_width + $halo_left) * ($map_height + $halo_bottom)}]
set free_area [expr {$core_width * $core_height - $keepout_area}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.0f um2 of rows outside the banks and halos" \
  $die_width $die_height $core_width $core_height $free_area]
puts [format "floorplan: cell area %.0f um2 as scan flops, utilisation %.1f%% against %.0f%%" \
  $cell_area [expr {100 * $cell_area / $free_area}] [expr {100 * $target_utilisation}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_signal_tracks $top_signal_layer

# map banks in the four corners, pins facing the lanes
set core [[block] getCoreArea]
set core_left [dbu [$core xMin]]
set core_bottom [dbu [$core yMin]]
set core_right [dbu [$core xMax]]
set core_top [dbu [$core yMax]]
set west_x $core_left
set east_x [expr {$core_right - $map_width}]
set north_y [expr {$core_top - $map_height}]
place_block [lindex $maps 0] $west_x $core_bottom MX
place_block [lindex $maps 1] $east_x $core_bottom MX
place_block [lindex $maps 2] $west_x $north_y R0
place_block [lindex $maps 3] $east_x $north_y R0

cut_rows -halo_width_x $halo_left -halo_width_y $halo_bottom

# pins
set middle [snap [expr {$die_width / 2}] $site_width]
set south_left [expr {$core_left + $map_width + $halo_right}]
set south_right [expr {$core_right - $map_width - $halo_left}]
place_pin -pin_name clk_core -layer $pin_layer -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer -location [list [expr {$middle + 4.8}] 0] -force_to_die_boundary

set west_groups {
  {test_mode scan_en}
  {scan_in*}
  {scan_out*}
  {cfg_valid cfg_write}
  {cfg_addr*}
  {cfg_wdata*}
  {cfg_ack}
  {cfg_rdata*}
}
set east_groups {
  {dsp_valid dsp_lane* dsp_beat}
  {dsp_data*}
  {lane_credit*}
  {mbist_start mbist_done part_busy}
  {mbist_fail*}
}
set west_pins {}
foreach group $west_groups {
  lappend west_pins {*}[ports_matching $group]
}
set east_pins {}
foreach group $east_groups {
  lappend east_pins {*}[ports_matching $group]
}
set_io_pin_constraint -pin_names $west_pins -region bottom:$south_left-[expr {$middle - 10}]
set_io_pin_constraint -pin_names $west_pins -group -order
set_io_pin_constraint -pin_names $east_pins -region bottom:[expr {$middle + 15}]-$south_right
set_io_pin_constraint -pin_names $east_pins -group -order

set result_pins [ports_matching $north_pins]
set_io_pin_constraint -pin_names $result_pins \
  -region top:[expr {$middle - $north_pin_span / 2}]-[expr {$middle + $north_pin_span / 2}]
set_io_pin_constraint -pin_names $result_pins -group -order

place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 4 -min_distance_in_tracks

save_stage 1_floorplan

# scan flops
set swapped [swap_scan_flops $scan_enable_port]
puts "scan: $swapped flops swapped for their scan twins"
if {[count_plain_flops] > 0} {
  error "[count_plain_flops] flops are left without scan"
}
save_stage 2_scan
