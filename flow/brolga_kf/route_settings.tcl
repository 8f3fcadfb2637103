# wire estimates at the slow and fast corners, against the nominal extraction
set corner_rc_scales {slow 1.11 fast 0.89}

# clock tree
# the liberty fanout limit of 8 holds on clock nets too
set clock_cluster_size 8
set sram_clock_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8}
set sram_clock_lead 0.4
set sram_clock_reach 600.0

# repair after the tree
set hold_margin 0.1

# global route
# the bands' long buses run on Metal3 and Metal5, and Metal5 over the hit buffers has no pins
# to reach, so those two keep most of their tracks; Metal2 and Metal4 are cut for pin access
set layer_adjustments {Metal2 0.2 Metal3 0.15 Metal4 0.2 Metal5 0.05 TopMetal1 0.1}
set congestion_iterations 50
set antenna_diode sg13g2_antennanp
set antenna_margin 10
