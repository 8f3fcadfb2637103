# worst setup and hold path of one hand-off SDC, read with the hand-off netlist, Liberty and SPEF alone
foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    error "handoff timing: $name $::env($name) cannot be read"
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

set report [open $::env(CHECK_REPORT) w]
foreach {side check} {max setup min hold} {
  puts $report [format "%s %.6f" $check [worst_slack -$side]]
}
close $report

report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
