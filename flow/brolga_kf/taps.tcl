source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/brolga_kf/settings.tcl

# the finished top, after its last repair and its fill
read_db $::env(TAPS_START)
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $top_supply_layer]
set die [[block] getDieArea]
set die_top [$die yMax]

proc strap_boxes {net} {
  set boxes {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $::top_supply_layer} {
        lappend boxes $wire
      }
    }
  }
  return $boxes
}

proc topmetal1_straps {net x_min x_max} {
  set found {}
  foreach swire [[[block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" && [$wire xMin] >= $x_min && [$wire xMax] <= $x_max
          && [$wire yMax] - [$wire yMin] > [um 1000]} {
        lappend found $wire
      }
    }
  }
  return $found
}

proc cuts_onto {net box} {
  set count 0
  foreach swire [[[block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]
          && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq $::top_supply_layer} {
          incr count
        }
      }
    }
  }
  return $count
}

# outermost and next strap on each long edge
set straps {}
foreach net {VDD VSS} {
  foreach box [strap_boxes $net] {
    lappend straps [list [$box yMin] $net $box]
  }
}
set straps [lsort -integer -index 0 $straps]
set edges [dict create \
  south [list [lindex $straps 0] [lindex $straps 1] 0] \
  north [list [lindex $straps end] [lindex $straps end-1] $die_top]]
dict for {edge pair} $edges {
  lassign $pair outer inner
  if {[lindex $outer 1] eq [lindex $inner 1]} {
    error "taps: the two outermost straps on the $edge edge belong to one rail"
  }
  puts [format "taps: %s edge, outermost strap %s at y %.2f to %.2f, next %s" $edge [lindex $outer 1] \
    [dbu [[lindex $outer 2] yMin]] [dbu [[lindex $outer 2] yMax]] [lindex $inner 1]]
}

# each channel's TopMetal1 pair, one strap of each rail, sets its two taps
# The chip's straps continue the taps outside the block, so a channel's two taps keep the wide-metal spacing of
# TopMetal2 (5 um for lines of 5 um and wider) with room to spare, and a gap in a strap keeps that spacing too.
set tap_width [um $strap_topmetal2_width]
set tap_space [um 8.0]
set gap_space [um 5.0]
set partitions [instances_of $partition_master]
set taps {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set left [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]
  set right [[[lindex $partitions $index] getBBox] xMin]
  set pair {}
  foreach net {VDD VSS} {
    set found [topmetal1_straps $net [expr {$left - [um 20]}] [expr {$right + [um 20]}]]
    if {[llength $found] != 1} {
      error "taps: channel $index holds [llength $found] TopMetal1 straps of $net"
    }
    dict set pair $net [lindex $found 0]
  }
  set west [expr {[[dict get $pair VDD] xMin] < [[dict get $pair VSS] xMin] ? "VDD" : "VSS"}]
  set east [expr {$west eq "VDD" ? "VSS" : "VDD"}]
  set centre [expr {([[dict get $pair $west] xMax] + [[dict get $pair $east] xMin]) / 2}]
  dict set taps $index $west [list [expr {$centre - $tap_space / 2 - $tap_width}] [expr {$centre - $tap_space / 2}]]
  dict set taps $index $east [list [expr {$centre + $tap_space / 2}] [expr {$centre + $tap_space / 2 + $tap_width}]]
  foreach net {VDD VSS} {
    lassign [dict get $taps $index $net] x0 x1
    set strap [dict get $pair $net]
    set overlap [expr {min($x1, [$strap xMax]) - max($x0, [$strap xMin])}]
    if {$overlap < [um 5]} {
      error "taps: the $net tap of channel $index lies [dbu $overlap] um over its TopMetal1 strap"
    }
  }
}

# a tap runs from the die edge across its own rail's strap, and the other rail's outermost strap gives way
set added {}
set gaps {}
dict for {index rails} $taps {
  dict for {edge pair} $edges {
    lassign $pair outer inner edge_y
    foreach strap [list $outer $inner] {
      lassign $strap - net box
      lassign [dict get $rails $net] x0 x1
      if {$edge eq "south"} {
        set y0 $edge_y
        set y1 [$box yMax]
      } else {
        set y0 [$box yMin]
        set y1 $edge_y
      }
      lappend added [list $net $edge $index $x0 $y0 $x1 $y1]
      if {$strap eq $inner} {
        dict lappend gaps [lindex $outer 1],$edge [list [expr {$x0 - $gap_space}] [expr {$x1 + $gap_space}]]
      }
    }
  }
}

# cut the outermost straps, wires and pins alike
dict for {edge pair} $edges {
  set outer [lindex $pair 0]
  lassign $outer - net box
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set type [$box getWireShapeType]
  set swire [$box getSWire]
  set pieces {}
  set start $x_min
  foreach gap [lsort -integer -index 0 [dict get $gaps $net,$edge]] {
    lappend pieces [list $start [lindex $gap 0]]
    set start [lindex $gap 1]
  }
  lappend pieces [list $start $x_max]
  odb::dbSBox_destroy $box
  foreach piece $pieces {
    lassign $piece p0 p1
    set created [odb::dbSBox_create $swire $top_layer $p0 $y0 $p1 $y1 $type]
    set cuts [cuts_onto $net $created]
    if {$cuts == 0} {
      error [format "taps: the %s piece from x %.2f to %.2f on the %s edge has no cut onto TopMetal1" $net [dbu $p0] [dbu $p1] $edge]
    }
    puts [format "taps: %s %s piece x %.2f to %.2f, %d cuts onto TopMetal1" $net $edge [dbu $p0] [dbu $p1] $cuts]
  }

  # the pin that holds the strap keeps its other shapes and takes the pieces in place of the strap
  set bterm [[block] findBTerm $net]
  set replaced 0
  foreach bpin [$bterm getBPins] {
    set kept {}
    set full 0
    foreach pin_box [$bpin getBoxes] {
      set shape [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      if {$shape eq [list $x_min $y0 $x_max $y1]} {
        set full 1
      } else {
        lappend kept $shape
      }
    }
    if {!$full} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    $pin setPlacementStatus $status
    foreach shape $kept {
      odb::dbBox_create $pin $top_layer {*}$shape
    }
    foreach piece $pieces {
      lassign $piece p0 p1
      odb::dbBox_create $pin $top_layer $p0 $y0 $p1 $y1
    }
    incr replaced
  }
  if {$replaced != 1} {
    error "taps: $replaced pins of $net hold its outermost strap on the $edge edge"
  }
}

# the taps, as wires and edge pins of their rails
set table [open $::out_dir/supply_taps.txt w]
puts $table "net edge channel x_min x_max y_min y_max width"
foreach tap $added {
  lassign $tap net edge index x0 y0 x1 y1
  set swire [lindex [[[block] findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 STRIPE
  set bterm [[block] findBTerm $net]
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  odb::dbBox_create $pin $top_layer $x0 $y0 $x1 $y1
  puts $table [format "%s %s %d %.2f %.2f %.2f %.2f %.2f" $net $edge $index [dbu $x0] [dbu $x1] [dbu $y0] [dbu $y1] [dbu [expr {$x1 - $x0}]]]
}
close $table
puts [exec cat $::out_dir/supply_taps.txt]

# the taps of a channel keep their distance, and every tap reaches the edge
dict for {index rails} $taps {
  set distance [expr {max([lindex [dict get $rails VDD] 0], [lindex [dict get $rails VSS] 0]) - min([lindex [dict get $rails VDD] 1], [lindex [dict get $rails VSS] 1])}]
  if {$distance < $tap_space} {
    error "taps: channel $index has its taps [dbu $distance] um apart"
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 10_taps
write_verilog $::out_dir/10_taps.v
