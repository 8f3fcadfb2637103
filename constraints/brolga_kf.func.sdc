set constraints [file dirname [info script]]

# core clock
create_clock -name clk_core -period 6.4 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# test clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.3 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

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
  source $constraints/brolga_kf.drivers.sdc
}
source $constraints/brolga_kf.common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set test [at_mean_arrival tck]

# hit and seed links
set link_in [get_ports -filter "direction == input" {hit* seed*}]
set link_out [get_ports -filter "direction == output" {hit* seed*}]
set_input_delay {*}$core -max 2.6 $link_in
set_input_delay {*}$core -min 0.0 $link_in
set_output_delay {*}$core -max 2.6 $link_out
set_output_delay {*}$core -min 0.0 $link_out

# track link
set track_in [get_ports -filter "direction == input" trk*]
set track_out [get_ports -filter "direction == output" trk*]
set_input_delay {*}$core -max 2.9 $track_in
set_input_delay {*}$core -min 0.0 $track_in
set_output_delay {*}$core -max 2.9 $track_out
set_output_delay {*}$core -min 0.0 $track_out

# ahb-lite slave
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 5.0 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 5.0 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# tap
# tap_tdo leaves on the falling edge of tck and the tester takes it on the next rising edge, so it has half a period less its budget
set_input_delay {*}$test -max 18.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$test -max 18.0 [get_ports tap_tdo]
set_output_delay {*}$test -min 0.0 [get_ports tap_tdo]

# resets
# each reset is asserted at any time and released through a two-flop synchroniser of its own domain, so it needs a bound and no hold check
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n trst_n}]
# removal is left to the synchronisers, which a late release only delays by a cycle
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n trst_n}]
# each partition's copy of the core reset keeps 3.4 ns of the bound for its own flops, which test_mode reaches
# straight from the pin in scan shift, so the top reaches the partitions' reset pins in the rest
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_part*/rst_core_n]

# bridge crossings
# the fabric side holds request and data until the core acknowledges, and the core takes the data only behind its request synchroniser
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# held until the synchronised request or acknowledge has moved, so hold across the crossing does not matter
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# acknowledge, busy and the core-reset indicator end in fabric synchronisers, and read data is held until the acknowledge falls
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# held until the synchronised acknowledge has moved, so hold across the crossing does not matter
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# bist crossings
# the start request is a level that ends in a core synchroniser
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# a level taken by a synchroniser has no hold requirement
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# done, running and the core-reset indicator end in tck synchronisers, and the fail bits are held while done is set
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# levels taken by synchronisers or qualified by done have no hold requirement
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# scan ports keep their shift budget
set_input_delay {*}$core -max 18.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 18.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# scan_en is held at 0 in this mode, so every scan flop loads its functional input and the scan inputs reach nothing;
# the equivalence check with scan_en held at 0 proves it, and shifting is timed in the scan-shift mode. Hold stays
# timed, so that the repairs pad the scan inputs for shifting, where the tester drives them at the clock edge.
set_false_path -setup -from [get_ports scan_in*]
# the scan outputs are gated by scan_en, at the top and inside each partition, so they are constant in this mode; the
# partitions' timing views leave scan_en free so that the shift mode times their scan outputs, and here the gate
# that holds them is inside the view, where case analysis can't reach
set_false_path -to [get_ports scan_out*]
