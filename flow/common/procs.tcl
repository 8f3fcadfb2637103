set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set ::out_dir $::env(PNR_OUT)

proc read_physical_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::sram_dir/lef/$::sram_master.lef
  foreach lef [block_lefs] {
    read_lef $lef
  }
}

# the SRAM's fast view is characterised at -55 C, the cells' at -40 C
set ::corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_timing_views {{corner slow}} {
  lassign [dict get $::corner_suffixes $corner] cell_suffix sram_suffix
  read_liberty $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
  read_liberty $::sram_dir/lib/${::sram_master}_$sram_suffix.lib
  foreach lib [block_libs] {
    read_liberty $lib
  }
}

# hardened blocks that this level instantiates, as the make fragment lists them
proc block_lefs {} {
  if {[info exists ::env(BLOCK_LEFS)]} {
    return $::env(BLOCK_LEFS)
  }
  return {}
}

proc block_libs {} {
  if {[info exists ::env(BLOCK_LIBS)]} {
    return $::env(BLOCK_LIBS)
  }
  return {}
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

proc load_stage {name} {
  read_db $::out_dir/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# snap down to a pitch, in microns
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# instances of one master, in dictionary order of their names
proc instances_of {master_name} {
  set named {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / pow([[block] getDbUnitsPerMicron], 2)}]
}

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# the tracks follow the cells' pin grid on the signal layers
proc make_signal_tracks {top_layer} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  if {$top_layer eq "TopMetal2"} {
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
  global_connect
}

# the flops that take an SRAM's read data stand just outside its halo, in front of their pins,
# and are held there until the global placement is done, because the placer otherwise pulls
# them towards their readers and the SRAM's late data then crosses the wire
proc hold_sram_capture_flops {master_name halo_y} {
  set held {}
  foreach sram [instances_of $master_name] {
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set below [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
      foreach sink [[$iterm getNet] getITerms] {
        set flop [$sink getInst]
        if {$sink eq $iterm || ![is_flop [[$flop getMaster] getName]] || [[$sink getMTerm] getName] ne "D"} {
          continue
        }
        set height [[$flop getMaster] getHeight]
        if {$below} {
          set y [expr {[$box yMin] - [um $halo_y] - $height}]
        } else {
          set y [expr {[$box yMax] + [um $halo_y]}]
        }
        $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
        $flop setPlacementStatus FIRM
        lappend held $flop
      }
    }
  }
  return $held
}

proc release {instances} {
  foreach inst $instances {
    $inst setPlacementStatus PLACED
  }
}

proc is_flop {master_name} {
  return [regexp {^sg13g2_s?df} $master_name]
}
