set level [lindex $argv 0]
set out [lindex $argv 1]
set blackboxes {}
set resets {}
set sources {}
set words [lrange $argv 2 end]
for {set i 0} {$i < [llength $words]} {incr i} {
  if {[lindex $words $i] eq "-blackbox"} {
    incr i
    lappend blackboxes [lindex $words $i]
  } elseif {[lindex $words $i] eq "-reset"} {
    incr i
    lappend resets [lindex $words $i]
  } else {
    lappend sources [lindex $words $i]
  }
}
if {$level eq "" || $out eq "" || ![llength $sources]} {
  puts stderr "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR ?-blackbox MODULE? ?-reset PORT? RTL_FILES..."
  exit 1
}
file mkdir $out

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

set_thread_count 4

# libraries, the standard cells first because they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# without the technology the wire-load model is taken, which more than doubles a large block
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/${sram}.lef

# cells left to later steps or never wanted: pads, fill, decap, antenna diodes, bus holders,
# tri-state drivers, latches (lockups come with scan), scan flops (swapped in after the floorplan),
# delay cells (hold is repaired in layout) and the clock gate without a test enable
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_dlygate*
  sg13g2_lgcp_1
}

# every register stays under its own name, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach module $blackboxes {
  lappend boxes -blackbox $module
}
read_rtl -top $level {*}$boxes $sources
if {[llength $resets]} {
  set_reset_inputs $resets
}
link_design

# mission-mode constraints; the signoff helper is sourced from its own folder
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# clock gates that the RTL places stay, also those that are always enabled
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# high effort meets the partition's clock, which medium effort missed by 0.11 ns, for five times the run time
synthesize -effort high -stages $out/stages

# results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v

# counts beside the tool's own, without buffers and ties
set total 0
set logic 0
foreach cell [get_cells *] {
  incr total
  if {[get_property $cell is_buffer]} continue
  if {[get_property $cell ref_name] in {sg13g2_tiehi sg13g2_tielo}} continue
  incr logic
}
puts "cells $total"
puts "cells without buffers and ties $logic"

# the estimate of the layout, not the ideal timing of the reports, gives the slack
set estimate [open $out/synth_estimate.txt]
if {![regexp {slack (-?[0-9.]+)} [read $estimate] -> slack]} {
  set slack unknown
}
close $estimate
puts "estimated worst slack $slack"
