set design brolga_kf

# outline and bands, south to north; the partition row takes what the others leave
set die_height 1180.0
set aspect_ratio 5.0
set edge_band 15.0
set hit_buffer_band 135.0
set top_logic_band 145.48
set north_band 45.0
set core_margin_x 4.8
set site CoreSite

# partitions
set partition_master kf_partition
set partition_count 4
set channel_width 40.0
set max_channel_width 50.0
set min_die_end 35.0

# hit buffers
set buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
set buffer_count 8
set macro_halo {10.0 0.0 10.0 15.0}

# pins
set south_pins {clk_core rst_core_n hit* seed*}
set north_pins {trk_*}
set west_pins {clk_fabric rst_fabric_n ahb_* tck trst_n tap_* test_mode scan_en scan_in* scan_out*}
set north_pin_span 320.0

# layers
set signal_layers {Metal2 TopMetal1}
set top_signal_layer TopMetal1
set top_supply_layer TopMetal2

# power grid
set rail_width 0.44
set rail_via_columns 4
set strap_topmetal1_width 10.0
set strap_topmetal1_spacing 6.0
set strap_topmetal1_target_pitch 125.0
set strap_topmetal2_width 12.0
set strap_topmetal2_pitch 40.0
set sram_strap_width 2.0
set sram_strap_pitch 40.0
set sram_strap_offset 10.0

# placement
set placement_density 0.70
set scan_enable_port scan_en
set port_buffer sg13g2_buf_2
set scan_chains 6
set hit_links 4
# share of a row that the held intake and configuration flops take, leaving the rest to their logic
set intake_fill 0.6
set request_fill 0.5
set seed_register "u_dispatcher.seed\["
