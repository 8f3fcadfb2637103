source $::env(FLOW_DIR)/common/procs.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF} {
  if {![file readable $::env($name)]} {
    error "flat: $name $::env($name) cannot be read"
  }
}

# both levels' netlists, linked from the timing views alone
lassign [dict get $::corner_suffixes $corner] cell_suffix sram_suffix
read_liberty $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $::sram_dir/lib/${::sram_master}_$sram_suffix.lib
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design brolga_kf

set ::clock_tree_built 1
read_sdc constraints/brolga_kf.$mode.sdc

# the top's parasitics, then one copy of the partition's for each instance
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}

# loaded nets that no SPEF describes, leaving out the tie cells, whose constants are not timed
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set missing {}
foreach line [split $listing \n] {
  set driver [string trim $line]
  if {$driver eq "" || [string match "Found *" $driver] || [regexp {/L_(HI|LO)$} $driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports -quiet $driver]
  }
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      lappend missing $driver
      break
    }
  }
}

proc worst_through {pins delay} {
  set slacks {}
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    return "none"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set boundary [get_pins -quiet [lmap partition $partitions {string cat $partition /*}]]
if {[llength $boundary] == 0} {
  error "flat: no pins found on the partition instances"
}

set report [open $::env(FLAT_REPORT) w]
puts $report "flat: mode $mode corner $corner cells [llength [get_cells -hierarchical *]]"
puts $report "annotation: [llength $missing] loaded nets without parasitics [lrange $missing 0 9]"
puts $report [format "setup: wns %.3f ns tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold: wns %.3f ns tns %.3f ns" [worst_slack -min] [total_negative_slack -min]]
puts $report "boundary setup: wns [worst_through $boundary max] ns"
puts $report "boundary hold: wns [worst_through $boundary min] ns"
close $report

set paths [file rootname $::env(FLAT_REPORT)]_paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $paths
report_checks -path_delay max -through $boundary -group_path_count 3 >> $paths
report_checks -path_delay min -through $boundary -group_path_count 3 >> $paths
puts [exec cat $::env(FLAT_REPORT)]
