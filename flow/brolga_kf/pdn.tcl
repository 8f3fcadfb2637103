source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl

load_stage 2_scan
connect_supplies

# the TopMetal1 pitch and offset follow the partition row, as the floorplan placed it
set partitions [instances_of $partition_master]
set first [[lindex $partitions 0] getBBox]
set second [[lindex $partitions 1] getBBox]
set partition_pitch [dbu [expr {[$second xMin] - [$first xMin]}]]
set channel_centre [expr {([dbu [$first xMax]] + [dbu [$second xMin]]) / 2}]
set strap_pitch [expr {$partition_pitch / round($partition_pitch / $strap_topmetal1_target_pitch)}]
set core_left [dbu [[[block] getCoreArea] xMin]]
set pair_left [expr {$channel_centre - $strap_topmetal1_spacing / 2 - $strap_topmetal1_width - $core_left}]
set strap_offset [expr {$pair_left - floor($pair_left / $strap_pitch + 1e-6) * $strap_pitch}]
puts [format "grid: TopMetal1 pairs every %.3f um from %.3f um" $strap_pitch [expr {$strap_offset + $core_left}]]

# each die end gets a pair of its own, centred on its rows
set die_width [dbu [[[block] getDieArea] xMax]]
set core_right [dbu [[[block] getCoreArea] xMax]]
set die_end [dbu [$first xMin]]
set pair_width [expr {2 * $strap_topmetal1_width + $strap_topmetal1_spacing}]
set west_offset [expr {($die_end - $core_left) / 2 - $pair_width / 2}]
set east_offset [expr {($die_width - $die_end + $core_right) / 2 - $pair_width / 2 - $core_left}]

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, TopMetal1 pairs and TopMetal2 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_topmetal1_width -pitch $strap_pitch \
  -offset $strap_offset -spacing $strap_topmetal1_spacing
foreach offset [list $west_offset $east_offset] {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_topmetal1_width -pitch $die_width \
    -offset $offset -spacing $strap_topmetal1_spacing -number_of_straps 1
}
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_topmetal2_width -pitch $strap_topmetal2_pitch \
  -offset 0 -spacing [expr {$strap_topmetal2_pitch / 2 - $strap_topmetal2_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# hit buffers: Metal5 straps across their Metal4 supply pins, sparse to leave Metal5 to the bank buses
define_pdn_grid -name hit_buffers -macro -cells $buffer_master -grid_over_boundary
add_pdn_stripe -grid hit_buffers -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid hit_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid hit_buffers -layers {Metal5 TopMetal1}

# partitions: their TopMetal1 pins join the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# each rail is fed on its outermost TopMetal2 straps at the three channels, where the
# channel's TopMetal1 strap of that rail joins them
set taps [open $::out_dir/supply_taps.txt w]
foreach net {VDD VSS} {
  set lowest {}
  set highest {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [dbu [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      if {$lowest eq "" || $y < $lowest} {
        set lowest $y
      }
      if {$highest eq "" || $y > $highest} {
        set highest $y
      }
    }
  }
  set side [expr {$net eq "VDD" ? -1 : 1}]
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set left [dbu [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]]
    set right [dbu [[[lindex $partitions $index] getBBox] xMin]]
    set x [expr {($left + $right) / 2 + $side * ($strap_topmetal1_spacing + $strap_topmetal1_width) / 2}]
    foreach y [list $lowest $highest] {
      puts $taps [format "%s TopMetal2 %.2f %.2f" $net $x $y]
    }
  }
}
close $taps
puts [exec cat $::out_dir/supply_taps.txt]

save_stage 3_pdn
