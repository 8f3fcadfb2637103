source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design

set row_height 3.78
set site_width 0.48
set die_width [expr {$aspect_ratio * $die_height}]
set core_bottom [expr {ceil($edge_band / 0.42 - 1e-9) * 0.42}]
set core_top [expr {$core_bottom + [snap [expr {$die_height - $edge_band - $core_bottom}] $row_height]}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_bottom [expr {$die_width - $core_margin_x}] $core_top]
make_signal_tracks $top_signal_layer

# partition row, west to east, on the top's site and track grid
set partitions [instances_of $partition_master]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count instances of $partition_master, found [llength $partitions]"
}
set partition_db [[lindex $partitions 0] getMaster]
set partition_width [dbu [$partition_db getWidth]]
set partition_height [dbu [$partition_db getHeight]]
set channel [expr {ceil($channel_width / $site_width - 1e-9) * $site_width}]
set die_end [snap [expr {($die_width - $partition_count * $partition_width - ($partition_count - 1) * $channel) / 2}] $site_width]
set partition_y [expr {$core_bottom + round(($edge_band + $hit_buffer_band + $top_logic_band - $core_bottom) / $row_height) * $row_height}]
set partition_pitch [expr {$partition_width + $channel}]
if {$channel > $max_channel_width} {
  error "channel of $channel um exceeds $max_channel_width um"
}
if {$die_end < $min_die_end} {
  error "die ends of $die_end um are narrower than $min_die_end um: the partitions do not fit the outline"
}
set index 0
foreach partition $partitions {
  place_block $partition [expr {$die_end + $index * $partition_pitch}] $partition_y R0
  incr index
}
set partition_top [expr {$partition_y + $partition_height}]
set north_rows [expr {$core_top - $partition_top}]
if {$north_rows < $north_band} {
  error [format "the north band keeps %.2f um of rows above the partitions, under its %.2f um" $north_rows $north_band]
}
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um at y %.2f, channels %.2f um, die ends %.2f um" \
  $die_width $die_height $partition_width $partition_height $partition_y $channel $die_end]
puts [format "floorplan: north band rows %.2f to %.2f um (%.2f um)" $partition_top $core_top $north_rows]

# the top's TopMetal1 straps repeat at a pitch that divides the partition pitch, centred on the
# channels, so that every channel and every gap between hit buffers holds a pair
set channel_centre [expr {$die_end + $partition_width + $channel / 2}]
set strap_count [expr {round($partition_pitch / $strap_topmetal1_target_pitch)}]
set strap_pitch [expr {$partition_pitch / $strap_count}]
set die_middle [expr {$channel_centre + ($partition_count / 2 - 1) * $partition_pitch}]

# hit buffers along the core's south edge, pins facing north; the middle gap holds the link pins
set buffers [instances_of $buffer_master]
if {[llength $buffers] != $buffer_count} {
  error "expected $buffer_count instances of $buffer_master, found [llength $buffers]"
}
set buffer_db [[lindex $buffers 0] getMaster]
set buffer_width [dbu [$buffer_db getWidth]]
set buffer_height [dbu [$buffer_db getHeight]]
set buffer_gap [expr {4 * $strap_pitch - $buffer_width}]
set middle_gap [expr {$buffer_gap + 2 * $strap_pitch}]
set half [expr {$buffer_count / 2}]
for {set index 0} {$index < $buffer_count} {incr index} {
  if {$index < $half} {
    set x [expr {$die_middle - $middle_gap / 2 - ($half - $index) * $buffer_width - ($half - 1 - $index) * $buffer_gap}]
  } else {
    set x [expr {$die_middle + $middle_gap / 2 + ($index - $half) * ($buffer_width + $buffer_gap)}]
  }
  place_block [lindex $buffers $index] [snap $x 0.005] $core_bottom MX
}

# rows and keep-outs
cut_rows
lassign $macro_halo halo_left halo_bottom halo_right halo_top
foreach buffer $buffers {
  set box [$buffer getBBox]
  create_blockage -region [list \
    [expr {[dbu [$box xMin]] - $halo_left}] [expr {[dbu [$box yMin]] - $halo_bottom}] \
    [expr {[dbu [$box xMax]] + $halo_right}] [expr {[dbu [$box yMax]] + $halo_top}]]
}

# soft blockages over the channels and die ends keep the placer's logic out of them, while
# spare cells can still be legalised there later
set strips [list [list $core_margin_x $die_end]]
for {set index 1} {$index < $partition_count} {incr index} {
  set left [expr {$die_end + $index * $partition_pitch - $channel}]
  lappend strips [list $left [expr {$left + $channel}]]
}
lappend strips [list [expr {$die_end + $partition_count * $partition_pitch - $channel}] [expr {$die_width - $core_margin_x}]]
foreach strip $strips {
  create_blockage -soft -region [list [lindex $strip 0] $partition_y [lindex $strip 1] $partition_top]
}

# pins
set middle_gap_left [expr {$die_middle - $middle_gap / 2 + [lindex $macro_halo 2]}]
set middle_gap_right [expr {$die_middle + $middle_gap / 2 - [lindex $macro_halo 0]}]
place_pin -pin_name clk_core -layer Metal4 -location [list [snap $die_middle $site_width] 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer Metal4 -location [list [snap [expr {$die_middle + 4.8}] $site_width] 0] -force_to_die_boundary

set seed_pins [ports_matching {seed_valid seed_ready seed_data*}]
set_io_pin_constraint -pin_names $seed_pins -region bottom:$middle_gap_left-[expr {$die_middle - 10}]
set_io_pin_constraint -pin_names $seed_pins -group -order
set hit_pins [ports_matching {hit*}]
set_io_pin_constraint -pin_names $hit_pins -region bottom:[expr {$die_middle + 15}]-$middle_gap_right
foreach link {0 1 2 3} {
  set_io_pin_constraint -pin_names [ports_matching [list hit${link}_*]] -group -order
}

set track_pins [ports_matching {trk_valid trk_ready trk_data*}]
set_io_pin_constraint -pin_names $track_pins \
  -region top:[expr {$die_middle - $north_pin_span / 2}]-[expr {$die_middle + $north_pin_span / 2}]
set_io_pin_constraint -pin_names $track_pins -group -order

set west_side {}
foreach group {{ahb_*} {clk_fabric rst_fabric_n} {tck trst_n tap_*} {test_mode scan_en} {scan_in*} {scan_out*}} {
  lappend west_side {*}[ports_matching $group]
}
set_io_pin_constraint -pin_names $west_side -region left:$core_bottom-$partition_y
set_io_pin_constraint -pin_names $west_side -group -order

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan

# scan flops
set swapped [swap_scan_flops $scan_enable_port]
puts "scan: $swapped flops swapped for their scan twins"
if {[count_plain_flops] > 0} {
  error "[count_plain_flops] flops are left without scan"
}
save_stage 2_scan
