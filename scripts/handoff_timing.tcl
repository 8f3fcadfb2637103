foreach name {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_PROJECT_SDC} {
  if {![file readable $::env($name)]} {
    error "handoff timing: $name $::env($name) cannot be read"
  }
}
set started [clock milliseconds]

# libraries, layout and extraction, loaded once for both constraint sets
set libs {}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
  lappend libs $lib
}
read_db $::env(CHECK_DB)
read_spef -name extraction $::env(CHECK_SPEF)

# The timer has no command that clears the constraints alone: sta::clear_sta drops the graph and the parasitics too,
# and a mode that replaces the default one leaves the default scene with no paths. Each SDC is therefore read into a
# mode of its own, with a scene on the same libraries and the same loaded extraction, and each report keeps to its scene.
proc new_scene {name} {
  set_mode $name
  define_scene $name -mode $name -liberty $::libs -spef extraction
}

set partial $::env(CHECK_REPORT).partial
close [open $partial w]
proc report_slacks {scene} {
  foreach {side check} {max setup min hold} {
    set out [open $::partial a]
    puts $out "== $scene $check"
    close $out
    report_checks -scenes $scene -path_delay $side -format end -group_path_count 100000000 -endpoint_path_count 1 \
      -digits 6 -no_line_splits >> $::partial
  }
}

# The project SDC comes first, because its port budgets take the mean clock arrival over every scene of the session.
new_scene project
set ::clock_tree_built 1
source $::env(CHECK_PROJECT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
report_slacks project

# read_sdc without -mode reads into a mode of no name, which no scene times
new_scene handoff
read_sdc -mode handoff $::env(CHECK_SDC)
if {![llength [all_clocks]]} {
  error "handoff timing: $::env(CHECK_SDC) makes no clock"
}
report_slacks handoff

set out [open $partial a]
puts $out "== end"
close $out
file rename -force $partial $::env(CHECK_REPORT)
puts [format "handoff timing: %s in %.1f s" $::env(CHECK_REPORT) [expr {([clock milliseconds] - $started) / 1000.0}]]
