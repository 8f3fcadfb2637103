source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/anchors.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl

read_timing_views
load_stage 3_pdn
setup_timing $::env(SDC)
# one corner, the slow one, in these stages
set_fitted_wire_rc $::env(FLOW_DIR)/brolga_kf/layer_rc.tcl slow
set_routing_layers -signal [join $signal_layers -]

# bank registers in front of their hit buffer's pins
set captures [hold_sram_capture_flops $buffer_master [lindex $macro_halo 3]]
set inputs [hold_sram_input_flops $buffer_master [lindex $macro_halo 3]]
puts "placement: [llength $captures] read data and [llength $inputs] address and write data flops held at their hit buffers"

# the intake's queues fill the middle gap above the hit pins, one strip a link from the west, so
# that the links' data climbs straight to them and their heads reach both halves of the row
set buffers [instances_of $buffer_master]
set half [expr {[llength $buffers] / 2}]
set gap_left [expr {[dbu [[[lindex $buffers [expr {$half - 1}]] getBBox] xMax]] + [lindex $macro_halo 2]}]
set gap_right [expr {[dbu [[[lindex $buffers $half] getBBox] xMin]] - [lindex $macro_halo 0]}]
set core_bottom [dbu [[[block] getCoreArea] yMin]]
set strip [expr {($gap_right - $gap_left) / $hit_links}]
set queues {}
for {set link 0} {$link < $hit_links} {incr link} {
  set left [expr {$gap_left + $link * $strip}]
  lappend queues {*}[pack_in_rows [flops_under "u_intake.g_stream\[$link\]"] \
    $left [expr {$left + $strip}] $core_bottom up $intake_fill]
}
puts "placement: [llength $queues] intake queue flops held in the middle gap"

# the dispatcher's seed register sits over the middle gap, above the queues and under the
# partitions, so that the seed bus climbs straight from its pins
set partition_bottom [dbu [[[lindex [instances_of $partition_master] 0] getBBox] yMin]]
set seeds [pack_in_rows [flops_under $seed_register] $gap_left $gap_right \
  [expr {$partition_bottom - 2.0}] down $request_fill]
puts "placement: [llength $seeds] seed register flops held over the middle gap"

# each partition's configuration registers sit under its configuration pins
set requests [hold_block_input_flops $partition_master cfg_* $request_fill]
puts "placement: [llength $requests] configuration request flops held under their partitions"

# placement is weighted by timing but leaves the netlist alone, so that the report shows the
# paths as synthesized
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0
release [concat $captures $inputs $queues $seeds $requests]
save_stage 4_global_place
