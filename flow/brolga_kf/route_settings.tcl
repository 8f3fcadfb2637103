# platform wire estimates scaled by corner, which the top's estimate script still reads
set corner_rc_scales {slow 1.11 fast 0.89}
# the stages' estimates take the values fitted to sign-off's extraction of the routed top
set layer_rc_file $::env(FLOW_DIR)/brolga_kf/layer_rc.tcl
# routed extraction as sign-off makes it: the cut resistances of the kit's technology LEF, and
# capacitance scaled by corner with resistance left alone
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_corner_scales {slow 1.12 fast 0.88}

# spare cells
# groups every half hit buffer along both bands, in every gap between hit buffers, and two in each
# channel and die-end strip, at a third and two thirds of the row's height
set spare_cells {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
  sg13g2_xor2_1 sg13g2_sdfrbp_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a22oi_1 sg13g2_dfrbp_1}
# the repairs after the spares add about a tenth to the instances, with the slew margin of the tree's repair
set spare_share 0.015
set tie_cell sg13g2_tielo
set tie_fanout 6

# clock tree
# the liberty fanout limit of 8 holds on clock nets too
set clock_cluster_size 8
set sram_clock_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
set sram_clock_lead 0.4
set sram_clock_reach 600.0

# repair after the tree
# The top's band wires read about 0.5 ns slower at sign-off than on the estimates, so setup is
# repaired with that much in hand before the detailed route.
set hold_margin 0.1
set tree_setup_margin 0.5
# Hold on the result ports at the fast corner read 0.27 ns worse at global route than on the tree's
# estimates, and the route's own repair then crowded the ports' corner of the north band with delay
# cells. The tree's repair leaves that much in hand while the cells can still be placed freely.
set tree_hold_margin 0.35
# Sign-off found 1.9 to 2.4 mm band nets on single buffers over the slew limit, and weak inverters
# on 0.4 pF wires into the partitions, which the estimates had passed. Long wires are cut and
# slews kept well inside the limit while the nets are still unrouted.
set max_wire_length 1000
set tree_slew_margin 40
set tree_cap_margin 20

# global route
# The bands' long buses run on Metal3 and Metal5, and Metal5 has no pins to reach, so those two
# keep most of their tracks. Metal2 and Metal4 are cut for pin access. Smaller cuts let the global
# route pass with demand that the detailed router could not place.
set layer_adjustments {Metal2 0.2 Metal3 0.15 Metal4 0.2 Metal5 0.05 TopMetal1 0.1}
set congestion_iterations 150
# The fitted estimates on the global routes read setup within 0.08 ns of sign-off on the mean, where
# the platform's values read 0.96 ns better, so the repair at global route keeps 0.25 ns in hand.
set global_route_setup_margin 0.25
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# decap before detailed routing, one cell in four left out for the routed repair
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set gap_fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set decap_leave_every 4

# detailed route
set routed_setup_margin 0.15
set routed_repair_rounds 10

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# metal fill by density rules: layer, GDS layer, widths and heights in order of preference, space
# to other fill and to wires; Metal2 to Metal5 are filled like the partition's
set fill_rules {
  Metal1 8 {2.0} {5.0} 1.2 1.0
  TopMetal1 126 {10.0} {5.0} 3.0 4.9
}
set fill_datatype 22
# nets of paths under 0.6 ns of slow setup slack before fill keep it 1 um away, as in the partition
set fill_critical_slack 0.6
set fill_critical_space 1.0

# eco on the routed layout
# The raised extraction read 0.1 to 0.3 ns better than sign-off on the long nets of the bands and
# the bridge, so a pass runs until 0.4 ns is in hand, or a slew or load limit is broken.
set eco_setup_margin 0.5
set eco_pass_slack 0.4
set eco_slew_margin 20
set eco_cap_margin 20
set eco_rounds 10
# each pass's detailed route gave back up to 0.3 ns of its repair on the band's long nets
set eco_passes 5
# the last repair on sign-off's extraction of the finished layout
set signoff_eco_margin 0.1

# scan outputs in shift, after the last repair
# Flat timing budgets each scan output from the mean clock arrival at the registers of both levels, which lay
# 0.16 ns after the top's own mean at the fast corner (make signoff at 3118928), so the top's shift timing keeps
# this much hold slack at every scan output. A chain that ends on a TAP register leaves on the short tck tree.
set shift_port_hold_margin 0.3
set shift_port_delay_cell sg13g2_dlygate4sd3_1
set shift_port_delays 4
