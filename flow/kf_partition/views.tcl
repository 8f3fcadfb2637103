source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

read_timing_views
load_stage 5_place

# the view leaves the port drivers out, which would otherwise count into every arc
set ::without_port_drivers 1
setup_timing $::env(SDC)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::out_dir/$design.lef
write_timing_model -library_name ${design}_slow $::out_dir/${design}_slow.lib
