source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl

load_stage $::env(VIEW_STAGE)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
