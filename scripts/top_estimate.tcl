source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/brolga_kf/route_settings.tcl

# the top's netlist and wire estimates from a database that is not routed yet, one SPEF a corner
set corners {slow fast}
read_timing_corners $corners
foreach corner $corners {
  read_liberty -corner $corner $::env(PART_LIB_DIR)/kf_partition_$corner.lib
}
read_db $::env(ESTIMATE_DB)
set_corner_wire_rc $corner_rc_scales

set out $::env(ESTIMATE_OUT)
file mkdir $out
write_verilog $out/brolga_kf.v
estimate_parasitics -placement -spef_file $out/brolga_kf.spef
foreach corner $corners {
  if {![file exists $out/brolga_kf_$corner.spef]} {
    error "estimate: no SPEF written for the $corner corner"
  }
}
puts "estimate: $out/brolga_kf.v and one SPEF a corner, estimated from the placement of $::env(ESTIMATE_DB)"
