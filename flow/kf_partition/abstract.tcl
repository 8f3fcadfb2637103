source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

# the placed stage serves the top until the partition is finished
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::out_dir}]
load_stage $stage

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.full

# TopMetal1 opens outside the supply pins, which stay in the abstract as pins, so that the top can
# cross the partition between its straps
set channel [open $view_dir/$design.lef.full]
set lef [read $channel]
close $channel
set outline [format "%g %g" $die_width $die_height]
set topmetal1 "    LAYER TopMetal1 ;\n     RECT  0 0 $outline ;\n"
if {[string first $topmetal1 $lef] < 0} {
  error "the abstract does not block TopMetal1 over the whole outline, so it can't be opened"
}
set lef [string map [list $topmetal1 ""] $lef]
set channel [open $view_dir/$design.lef w]
puts -nonewline $channel $lef
close $channel
file delete $view_dir/$design.lef.full
puts "abstract: TopMetal1 open between the supply pins"
