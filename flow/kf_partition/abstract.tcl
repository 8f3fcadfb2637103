source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

# the placed stage serves the top until the partition is finished
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::out_dir}]
load_stage $stage

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.full

# top corridor
# Metal5 opens below the corridor's height except for the supply's own Metal5, the banks' straps
# and the landings of the rails' via stacks, and TopMetal1 opens outside the supply pins, which
# stay in the abstract as pins
set straps {}
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set shapes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "Metal5" || [dbu [$shape yMin]] >= $corridor_height} {
          continue
        }
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" [dbu [$shape xMin]] [dbu [$shape yMin]] \
          [dbu [$shape xMax]] [expr {min([dbu [$shape yMax]], $corridor_height)}]]
      }
    }
  }
}
set straps [lsort -unique $straps]
set channel [open $view_dir/$design.lef.full]
set lef [read $channel]
close $channel
set outline [format "%g %g" $die_width $die_height]
set metal5 "    LAYER Metal5 ;\n     RECT  0 0 $outline ;\n"
set topmetal1 "    LAYER TopMetal1 ;\n     RECT  0 0 $outline ;\n"
if {[string first $metal5 $lef] < 0 || [string first $topmetal1 $lef] < 0} {
  error "the abstract does not block Metal5 and TopMetal1 over the whole outline, so the corridor can't be opened"
}
set opened "    LAYER Metal5 ;\n     RECT  0 $corridor_height $outline ;\n[join $straps \n]\n"
set lef [string map [list $metal5 $opened $topmetal1 ""] $lef]
set channel [open $view_dir/$design.lef w]
puts -nonewline $channel $lef
close $channel
file delete $view_dir/$design.lef.full
puts [format "abstract: Metal5 open up to %.1f um less %d supply shapes, TopMetal1 open between the supply pins" \
  $corridor_height [llength $straps]]
