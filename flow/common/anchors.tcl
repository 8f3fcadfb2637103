# the row whose span holds y, with its orientation, for cells set by hand before legalisation
proc row_at {y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# cells packed in rows between left and right, from start_y upwards or downwards, in the
# order given, each fill share of the row taken by cells; held in place until released
proc pack_in_rows {insts left right start_y direction fill} {
  set site [um 0.48]
  set left [expr {int(ceil([um $left] / double($site))) * $site}]
  set right [um $right]
  set row [row_at [um $start_y]]
  if {$row eq "NULL"} {
    error "no row at y $start_y um"
  }
  set y [[$row getBBox] yMin]
  set height [[$row getBBox] dy]
  set x $left
  set held {}
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} {
      set x $left
      set y [expr {$direction eq "up" ? $y + $height : $y - $height}]
    }
    set row [row_at $y]
    if {$row eq "NULL"} {
      error "the cells do not fit between $left and $right from y $start_y um"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set x [expr {$x + int(ceil($width / double($fill) / $site)) * $site}]
  }
  return $held
}

# flops whose name, read without escapes, starts with the prefix
proc flops_under {prefix} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[is_flop [[$inst getMaster] getName]] && [string first $prefix $name] == 0} {
      lappend found [list $name $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# the flops that drive an SRAM's inputs stand in front of its pins, one row beyond the flops
# that take its read data
proc hold_sram_input_flops {master_name halo_y} {
  set held {}
  foreach sram [instances_of $master_name] {
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver NULL
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![is_flop [[$driver getMaster] getName]] || [$driver getPlacementStatus] eq "FIRM"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set height [[$driver getMaster] getHeight]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] - [um $halo_y] - 2 * $height}]
      } else {
        set y [expr {[$box yMax] + [um $halo_y] + $height}]
      }
      $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
      $driver setPlacementStatus FIRM
      lappend held $driver
    }
  }
  return $held
}

# flops whose output feeds one input pin of one block, packed under the block's
# edge in the order of their pins, so that a bus registered per block is drawn once along the band
proc hold_block_input_flops {master_name pin_pattern fill} {
  set held {}
  foreach block_inst [instances_of $master_name] {
    set box [$block_inst getBBox]
    set flops {}
    foreach iterm [$block_inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![string match $pin_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver NULL
      set blocks 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[[[$other getInst] getMaster] isBlock]} {
          incr blocks
        }
      }
      if {$blocks != 1 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" || ![is_flop [[$driver getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $driver]
    }
    if {[llength $flops] == 0} {
      continue
    }
    set flops [lsort -integer -index 0 $flops]
    set left [dbu [lindex $flops 0 0]]
    set right [dbu [lindex $flops end 0]]
    set width [expr {max($right - $left, 60.0)}]
    set middle [expr {($left + $right) / 2}]
    set start [expr {[dbu [$box yMin]] - 2.0}]
    lappend held {*}[pack_in_rows [lmap pair $flops {lindex $pair 1}] \
      [expr {$middle - $width / 2}] [expr {$middle + $width / 2}] $start down $fill]
  }
  return $held
}
