source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl

read_timing_views
load_stage 4_global_place
setup_timing $::env(SDC)
# one corner, the slow one, in these stages
set_fitted_wire_rc $::env(FLOW_DIR)/brolga_kf/layer_rc.tcl slow
set_routing_layers -signal [join $signal_layers -]

# scan chains
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# port buffers
# every port that switches gets a buffer of its own, as in the partition
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# the scan outputs are constant under the functional case analysis, which the port buffering skips
foreach port [ports_matching {scan_out*}] {
  insert_buffer -net [[[[block] findBTerm $port] getNet] getName] -buffer_cell $port_buffer
}
detailed_placement

# electrical limits first, then one setup repair on the estimated wires
estimate_parasitics -placement
report_slack "global placement"
repair_design
detailed_placement
estimate_parasitics -placement
report_slack "electrical repair"
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage 5_place

report_placed $design
