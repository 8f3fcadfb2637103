source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

# one corner a session, since with several loaded every view takes the slow clock-to-output
set corner $::env(CORNER)
read_timing_views $corner
load_stage 5_place

# the view leaves the port drivers out, which would otherwise count into every arc
set ::without_port_drivers 1
setup_timing $::env(SDC)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $::out_dir/${design}_$corner.lib
