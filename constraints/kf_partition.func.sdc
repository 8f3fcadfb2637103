set constraints [file dirname [info script]]

# core clock
create_clock -name clk_core -period 6.4 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mission mode
# test_mode low keeps every reset behind its synchroniser
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional input of every scan flop and gates the scan outputs
set_case_analysis 0 [get_ports scan_en]

# timing views leave the drivers out, because an abstract would count the driver into every arc
if {![info exists ::without_port_drivers] || !$::without_port_drivers} {
  source $constraints/kf_partition.drivers.sdc
}
source $constraints/kf_partition.common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# dispatch
set dispatch_in [get_ports {dsp_valid dsp_lane* dsp_beat dsp_data*}]
set_input_delay {*}$core -max 3.6 $dispatch_in
set_input_delay {*}$core -min 0.0 $dispatch_in
set_output_delay {*}$core -max 3.5 [get_ports lane_credit*]
set_output_delay {*}$core -min 0.0 [get_ports lane_credit*]

# configuration
set config_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set config_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$core -max 4.3 $config_in
set_input_delay {*}$core -min 0.0 $config_in
set_output_delay {*}$core -max 4.5 $config_out
set_output_delay {*}$core -min 0.0 $config_out

# memory bist
set bist_out [get_ports {mbist_done mbist_fail* part_busy}]
set_input_delay {*}$core -max 4.3 [get_ports mbist_start]
set_input_delay {*}$core -min 0.0 [get_ports mbist_start]
set_output_delay {*}$core -max 4.5 $bist_out
set_output_delay {*}$core -min 0.0 $bist_out

# results
set result_out [get_ports {res_valid res_data*}]
set_output_delay {*}$core -max 3.2 $result_out
set_output_delay {*}$core -min 0.0 $result_out
set_input_delay {*}$core -max 3.3 [get_ports res_credit]
set_input_delay {*}$core -min 0.0 [get_ports res_credit]

# reset
# The reset is asserted at any time and released through the partition's own two-flop synchroniser, so it needs a
# bound and no hold check. The top spends up to 3.0 ns of the 6.4 ns bound for an asynchronous input on reaching this
# pin, and the partition keeps the rest.
set_max_delay 3.4 -ignore_clock_latency -from [get_ports rst_core_n]
# removal is left to the synchroniser, which a late release only delays by a cycle
set_false_path -hold -from [get_ports rst_core_n]

# scan ports keep their shift budget
set_input_delay {*}$core -max 18.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 18.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# scan_en is held at 0 in this mode, so every scan flop loads its functional input and the scan inputs reach nothing;
# the equivalence check with scan_en held at 0 proves it, and shifting is timed in the scan-shift mode
set_false_path -from [get_ports scan_in*]
