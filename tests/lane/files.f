rtl/kf_pkg.sv
rtl/kf_mac.sv
rtl/kf_recip.sv
rtl/kf_layer_table.sv
rtl/kf_lane.sv
tests/lane/kf_clock_gate.sv
tests/lane/tb_kf_lane.sv
