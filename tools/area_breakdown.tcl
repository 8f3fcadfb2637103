# Synthesis of a level with its units kept apart, for the area breakdown of a run record.
# The settings are those of synth.tcl; only the kept modules differ, so the total stays within a few
# percent of the flat netlist. Words: LEVEL OUT_DIR ?-keep MODULE? ?-reset PORT? RTL_FILES...
set level [lindex $argv 0]
set out [lindex $argv 1]
set keeps {}
set resets {}
set sources {}
set words [lrange $argv 2 end]
for {set i 0} {$i < [llength $words]} {incr i} {
  switch -- [lindex $words $i] {
    -keep { incr i; lappend keeps [lindex $words $i] }
    -reset { incr i; lappend resets [lindex $words $i] }
    default { lappend sources [lindex $words $i] }
  }
}
if {$level eq "" || $out eq "" || ![llength $sources] || ![llength $keeps]} {
  puts stderr "usage: gatesyn tools/area_breakdown.tcl LEVEL OUT_DIR -keep MODULE.. ?-reset PORT? RTL_FILES..."
  exit 1
}
file mkdir $out

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set_thread_count 4
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/${sram}.lef
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_dlygate*
  sg13g2_lgcp_1
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $level $sources
if {[llength $resets]} {
  set_reset_inputs $resets
}
# the kept units, optimised across their borders as the flat run is
set_keep_hierarchy -across $keeps
link_design
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}
synthesize -effort high
report_results > $out/breakdown_results.txt
report_cell_usage > $out/breakdown_cells.txt
report_design_area > $out/breakdown_area.txt
write_netlist -flat -paths $out/breakdown.v
