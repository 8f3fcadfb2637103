# stitch a copy of a level's global placement and legalise it, as the placement stage will
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_timing_views
read_db $::env(PLACED_DB)
setup_timing $::env(SDC)
set_routing_layers -signal [join $signal_layers -]

source $::env(FLOW_DIR)/common/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# scan_en must reach its loads through a buffer tree
set enable [[[block] findBTerm $scan_enable_port] getNet]
set tree_buffers 0
set sinks 0
set pending [list $enable]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend pending [[$inst findITerm X] getNet]
    } else {
      incr sinks
    }
  }
}
puts "scan: scan_en drives [$enable getITermCount] pins at its port and reaches $sinks loads through $tree_buffers buffers"

write_db $::out_dir/stitched.odb
write_def $::out_dir/stitched.def
write_verilog $::out_dir/stitched.v
