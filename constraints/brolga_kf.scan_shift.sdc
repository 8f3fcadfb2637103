set constraints [file dirname [info script]]

# clocks from the tester, one source at 25 MHz, timed together
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.3 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# test_mode high takes every reset straight from its pin, past the synchronisers
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# timing views leave the drivers out, because an abstract would count the driver into every arc
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
  source $constraints/brolga_kf.drivers.sdc
}
source $constraints/brolga_kf.common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set test [at_mean_arrival tck]

# core ports, scan and the core reset, which test_mode takes straight to the flops
set core_in [get_ports -filter "direction == input" {hit* seed* trk* scan_in*}]
set core_out [get_ports -filter "direction == output" {hit* seed* trk* scan_out*}]
set_input_delay {*}$core -max 18.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 18.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# fabric ports
set fabric_in [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -max 18.0 $fabric_in
set_input_delay {*}$fabric -min 0.0 $fabric_in
set_output_delay {*}$fabric -max 18.0 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0.0 [get_ports -filter "direction == output" ahb_*]

# tap
# tap_tdo leaves on the falling edge of tck and the tester takes it on the next rising edge, so it has half a period less its budget
set_input_delay {*}$test -max 18.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$test -max 18.0 [get_ports tap_tdo]
set_output_delay {*}$test -min 0.0 [get_ports tap_tdo]

# resets
# the tester moves the resets only between shifts, and test_mode takes them straight to the flops, so they need a bound
# and no hold check; the bound is the mission mode's, the limit for an asynchronous input
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n trst_n}]
# removal is not timed, since no reset moves during a shift
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n trst_n}]
# each partition's copy of the core reset keeps 3.4 ns of the bound for its own flops, which test_mode reaches
# straight from the pin in scan shift, so the top reaches the partitions' reset pins in the rest
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_part*/rst_core_n]

# functional crossings
# scan_en high makes every scan flop take its scan input, so the data that the bridge and BIST crossings present at
# the D pins of the other domain is never captured; the scan paths between the clocks, through the lockup latches and
# the SCD pins, keep their hold check
foreach {from to} {clk_fabric clk_core clk_core clk_fabric tck clk_core clk_core tck} {
  set_false_path -hold -from [get_clocks $from] -to [get_pins -of_objects [all_registers -edge_triggered -clock $to] -filter "name == D"]
}
