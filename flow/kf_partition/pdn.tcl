source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

load_stage 2_scan
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# over the logic the rails climb straight to TopMetal1, which leaves Metal5 to the signals
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_topmetal1_width -pitch $strap_topmetal1_pitch \
  -offset $strap_topmetal1_offset -spacing [expr {$strap_topmetal1_pitch / 2 - $strap_topmetal1_width}]
# narrow stacks keep most vertical tracks on Metal2 and Metal4 free under the wide straps
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# map banks: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name map_banks -macro -cells $map_master -grid_over_boundary
add_pdn_stripe -grid map_banks -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid map_banks -layers {Metal4 Metal5}
add_pdn_connect -grid map_banks -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
