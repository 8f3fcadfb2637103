source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

load_stage 5_place

write_abstract_lef -bloat_occupied_layers $::out_dir/$design.lef
