source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

# the placed stage serves the top until the partition is finished
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::out_dir}]
load_stage $stage

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
