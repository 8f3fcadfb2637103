# wire estimates at the slow and fast corners, against the nominal extraction
set corner_rc_scales {slow 1.11 fast 0.89}

# spare cells
# 1.2% of the instances at the tree leaves room for the cells that the tree and repairs add
set spare_cells {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
  sg13g2_xor2_1 sg13g2_sdfrbp_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a22oi_1 sg13g2_dfrbp_1}
set spare_pitch 210.0
set spare_share 0.012
set tie_cell sg13g2_tielo
set tie_fanout 6

# clock tree
# the liberty fanout limit of 8 holds on clock nets too
set clock_cluster_size 8
set sram_clock_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
set sram_clock_lead 0.4
set sram_clock_reach 600.0

# repair after the tree
set hold_margin 0.1

# global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set global_route_setup_margin 0.2

# decap before detailed routing, one cell in four left out for the routed repair
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set gap_fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set decap_leave_every 4

# detailed route
set routed_setup_margin 0.15
set routed_repair_rounds 10

# last repair on sign-off's extraction of the finished partition
set signoff_eco_margin 0.1
set signoff_eco_hold_margin 0.03
set signoff_eco_rounds 60

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# metal fill: layer, GDS layer, widths and heights in order of preference, space to other fill and to wires
# Metal2 to Metal5 are filled by fill.py with shapes 0.42 um from the wires, the kit's least.
# TopMetal1 between the straps is left to the top's wires and fill
set fill_rules {
  Metal1 8 {2.0} {5.0} 1.2 1.0
}
set fill_datatype 22
# Nets of paths under 0.6 ns of slow setup slack before fill keep fill 1 um away. Sign-off reads
# about 0.22 ns less slack than the flow's extraction, so this covers its paths within about 0.4 ns.
# On Metal2, which the banks keep from fill over a sixth of the partition, they keep 0.5 um, which
# leaves the layer 35.4% against its 35% global density (34.9% at 1 um).
set fill_critical_slack 0.6
set fill_critical_space {Metal2 0.5 Metal3 1.0 Metal4 1.0 Metal5 1.0}
