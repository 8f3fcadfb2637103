set design kf_partition

# floorplan
# the outline is the top's share of its fixed die, derived in the floorplan chapter
set die_width 1424.64
set die_height 824.04
set target_utilisation 0.62
set core_margin_x 4.8
set core_margin_y 3.78
set site CoreSite
set macro_halo {10.0 20.0 10.0 20.0}
set map_master RM_IHPSG13_1P_256x32_c2_bm_bist

# pins
set pin_layer Metal4
set south_pins {clk_core rst_core_n test_mode scan_en scan_in* scan_out* dsp_* lane_credit* cfg_* mbist_* part_busy}
set north_pins {res_*}
set north_pin_span 320.0

# layers
set signal_layers {Metal2 Metal5}
set top_signal_layer Metal5
set top_supply_layer TopMetal1

# power grid
set rail_width 0.44
set rail_via_columns 4
# The TopMetal1 straps are as narrow as the layer's density allows without fill (28%), to leave
# tracks for the top's wires over the partition.
set strap_topmetal1_width 7.0
set strap_topmetal1_pitch 50.0
set strap_topmetal1_offset 10.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# placement
set placement_density 0.80
set lane_pattern {^g_lane\\?\[([0-9]+)\\?\]\.}
set scan_enable_port scan_en
set scan_chains 9
set port_buffer sg13g2_buf_2
