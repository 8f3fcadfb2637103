proc is_physical_only {master_name} {
  return [regexp {^sg13g2_(fill|decap|antenna)} $master_name]
}

proc logic_instance_count {} {
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![is_physical_only [$master getName]]} {
      incr count
    }
  }
  return $count
}

# a point inside a macro's keep-out is moved to the nearest side of it
proc outside_macros {x y halo} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[dbu [$box xMin]] - $halo}]
    set y0 [expr {[dbu [$box yMin]] - $halo}]
    set x1 [expr {[dbu [$box xMax]] + $halo}]
    set y1 [expr {[dbu [$box yMax]] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set core [[block] getCoreArea]
    set best {}
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance mx my
      if {$mx > [dbu [$core xMin]] && $mx < [dbu [$core xMax]] && $my > [dbu [$core yMin]] && $my < [dbu [$core yMax]]} {
        set best [list $mx $my]
        break
      }
    }
    lassign $best x y
  }
  return [list $x $y]
}

# spare groups on a grid over the core, every input held low by tie cells of limited fanout
proc place_spare_groups {cells pitch share tie_cell tie_fanout halo} {
  set core [[block] getCoreArea]
  set width [dbu [$core dx]]
  set height [dbu [$core dy]]
  set columns [expr {int(ceil($width / $pitch))}]
  set rows [expr {int(ceil($height / $pitch))}]
  set per_group [expr {int(ceil($share * [logic_instance_count] / ($columns * $rows)))}]
  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[dbu [$core xMin]] + ($column + 0.5) * $width / $columns}]
      set y [expr {[dbu [$core yMin]] + ($row + 0.5) * $height / $rows}]
      lappend groups [list ${column}_$row {*}[outside_macros $x $y $halo]]
    }
  }
  set spares [place_spares_at $groups $cells $per_group $tie_cell $tie_fanout]
  puts [format "spares: %d groups of %d cells on a %d x %d grid, %.1f x %.1f um apart" \
    [expr {$columns * $rows}] $per_group $columns $rows [expr {$width / $columns}] [expr {$height / $rows}]]
  return $spares
}

# one spare group at each point, named by the point's label
proc place_spares_at {groups cells per_group tie_cell tie_fanout} {
  set tie_master [[ord::get_db] findMaster $tie_cell]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  set spares {}
  foreach group $groups {
    lassign $group label x y
    set inputs {}
    for {set index 0} {$index < $per_group} {incr index} {
      set master [[ord::get_db] findMaster [lindex $cells [expr {$index % [llength $cells]}]]]
      set inst [odb::dbInst_create [block] $master "spare_${label}_$index"]
      $inst setLocation [um [expr {$x + ($index % 4) * 4.0}]] [um [expr {$y + ($index / 4) * 3.78}]]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          lappend inputs $iterm
        }
      }
    }
    for {set start 0} {$start < [llength $inputs]} {incr start $tie_fanout} {
      set tie_index [expr {$start / $tie_fanout}]
      set net [odb::dbNet_create [block] "spare_${label}_low$tie_index"]
      set tie [odb::dbInst_create [block] $tie_master "spare_${label}_tie$tie_index"]
      $tie setLocation [um [expr {$x - 4.0}]] [um [expr {$y + $tie_index * 3.78}]]
      $tie setPlacementStatus PLACED
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $start [expr {$start + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend spares $tie
    }
  }
  global_connect
  return $spares
}

# decap in the row gaps, with every n-th one taken out again to leave room for the repairs
# that follow; the fill cells are needed only to let the filler placement close every gap
proc insert_decap_cells {decap_cells fill_cells leave_every} {
  filler_placement -prefix DECAP_ [concat $decap_cells $fill_cells]
  set index 0
  set kept 0
  set sites 0.0
  foreach inst [[block] getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[lsearch $decap_cells [$master getName]] < 0 || [incr index] % $leave_every == 0} {
      odb::dbInst_destroy $inst
      continue
    }
    incr kept
    set sites [expr {$sites + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  global_connect
  puts [format "decap: %d cells, %.0f um2" $kept $sites]
}

# a diode on each net into a hardened block, beside its pin, and on each cell input that the
# block drives, beside that cell; the placer then legalises them
proc place_block_diodes {master_name diode_name} {
  set diode_master [[ord::get_db] findMaster $diode_name]
  foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }
  set targets {}
  foreach block_inst [instances_of $master_name] {
    foreach iterm [$block_inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $net $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend targets [list $net $sink]
          }
        }
      }
    }
  }
  set diodes {}
  set index 0
  foreach target $targets {
    lassign $target net iterm
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [[$iterm getInst] getBBox]
      set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] : [$box yMin] - [$diode_master getHeight]}]
    }
    set diode [odb::dbInst_create [block] $diode_master "block_diode_$index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
    lappend diodes $diode
    incr index
  }
  global_connect
  detailed_placement
  return $diodes
}
