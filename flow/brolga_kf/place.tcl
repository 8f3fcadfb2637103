source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl

read_timing_views
load_stage 3_pdn
setup_timing $::env(SDC)
set_routing_layers -signal [join $signal_layers -]

set captures [hold_sram_capture_flops $buffer_master [lindex $macro_halo 3]]
puts "placement: [llength $captures] read data flops held at their hit buffers"

# placement is weighted by timing but leaves the netlist alone, so that the report shows the
# paths as synthesized
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0
release $captures
save_stage 4_global_place
