set constraints [file dirname [info script]]

# core clock from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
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
  source $constraints/kf_partition.drivers.sdc
}
source $constraints/kf_partition.common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# tester ports
set tester_in [get_ports -filter "direction == input" {dsp_* cfg_* mbist_* res_* scan_in*}]
set tester_out [get_ports -filter "direction == output" {lane_credit* cfg_* mbist_* part_busy res_* scan_out*}]
set_input_delay {*}$core -max 18.0 $tester_in
set_input_delay {*}$core -min 0.0 $tester_in
set_output_delay {*}$core -max 18.0 $tester_out
set_output_delay {*}$core -min 0.0 $tester_out

# reset
# test_mode takes the reset straight to the flops, and the chip's bound of 6.4 ns for an asynchronous input runs from
# the top's pin, so the partition keeps what the top leaves of it, as in mission mode
set_max_delay 3.4 -ignore_clock_latency -from [get_ports rst_core_n]
# removal is not timed, since the reset does not move during a shift
set_false_path -hold -from [get_ports rst_core_n]
