set ::sram_clock_pins {A_CLK A_BIST_CLK}

# the SRAMs come off the clock net before the tree is built and are hung on their own
# branches afterwards, so that the tree balances the flops alone
proc detach_sram_clocks {master_name} {
  set detached {}
  foreach sram [instances_of $master_name] {
    foreach pin $::sram_clock_pins {
      set iterm [$sram findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list $sram $pin [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

proc clock_pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc all_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_flop [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# flops that drive an SRAM's inputs or take its outputs
proc sram_neighbours {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [lsearch $::sram_clock_pins [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $sram && [is_flop [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
      }
    }
  }
  return [dict values $flops]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# nets of the tree that carry the clock unchanged and ungated, each with the place and
# arrival of its driver
proc clock_trunk_nets {port_name} {
  set port [[block] findBTerm $port_name]
  set box [$port getBBox]
  set root [$port getNet]
  set trunk [list [list $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [get_property [get_ports $port_name] arrival_max_rise]]]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      set flips [expr {$inversions + [string match sg13g2_inv_* $master]}]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        lappend queue [list [$output getNet] $flips]
        if {$flips % 2 == 0} {
          lassign [$inst getLocation] x y
          lappend trunk [list [$output getNet] $x $y [clock_pin_arrival $inst [[$output getMTerm] getName]]]
        }
      }
    }
  }
  return $trunk
}

# trunk nets within reach of the pin and with room for one more load, those whose arrival
# with a branch's usual delay comes nearest to the target first
proc trunk_candidates {trunk x y target reach max_fanout} {
  set ranked {}
  foreach entry $trunk {
    lassign $entry net net_x net_y arrival
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_fanout} {
      continue
    }
    set distance [dbu [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    if {$distance <= $reach} {
      lappend ranked [list $net [expr {abs($arrival + 0.15 + 0.0003 * $distance - $target)}]]
    }
  }
  set candidates {}
  foreach entry [lsort -real -index 1 $ranked] {
    lappend candidates [lindex $entry 0]
  }
  return $candidates
}

proc branch_error {sram target} {
  estimate_parasitics -placement
  return [expr {abs([clock_pin_arrival $sram [lindex $::sram_clock_pins 0]] - $target)}]
}

# each SRAM gets one buffer in front of its clock pins, fed from a trunk net of the tree so
# that its clock comes the lead ahead of the mean of the flops around it; the likeliest
# trunk nets and buffer sizes are each timed, and the nearest is kept
proc hang_sram_clocks {master_name port_name buffer_cells lead halo max_fanout reach} {
  set trunk [clock_trunk_nets $port_name]
  puts "clock: [llength $trunk] trunk nets to hang SRAM branches on"
  set branches {}
  foreach sram [instances_of $master_name] {
    set flops [sram_neighbours $sram]
    if {[llength $flops] == 0} {
      set flops [all_flops]
    }
    set arrivals {}
    foreach flop $flops {
      lappend arrivals [clock_pin_arrival $flop CLK]
    }
    set target [expr {[mean $arrivals] - $lead}]

    set pin [[$sram findITerm [lindex $::sram_clock_pins 0]] getBBox]
    set box [$sram getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - [um [expr {$halo + 2.0}]]}]
    } else {
      set y [expr {[$box yMax] + [um [expr {$halo + 2.0}]]}]
    }
    set candidates [lrange [trunk_candidates $trunk $x $y $target $reach $max_fanout] 0 15]

    set load_pins {}
    foreach name $::sram_clock_pins {
      [$sram findITerm $name] connect [lindex $candidates 0]
      lappend load_pins [get_pins "[$sram getName]/$name"]
    }
    set name [string map {\\ "" [ _ ] _ . _} [$sram getName]]
    set buffer [insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins $load_pins \
      -location [list [dbu $x] [dbu $y]] -buffer_name ${name}_clock -net_name ${name}_clock]
    set buffer [[block] findInst [get_full_name $buffer]]
    set input [$buffer findITerm A]

    set best [list [lindex $candidates 0] [lindex $buffer_cells 0] 1e9]
    foreach cell $buffer_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      foreach net $candidates {
        $input disconnect
        $input connect $net
        set error [branch_error $sram $target]
        if {$error < [lindex $best 2]} {
          set best [list $net $cell $error]
        }
      }
    }
    lassign $best net cell error
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "clock: %s fed from %s by %s, %.3f ns against %.3f ns for %d flops around it" \
      [$sram getName] [$net getName] $cell [clock_pin_arrival $sram [lindex $::sram_clock_pins 0]] \
      [mean $arrivals] [llength $flops]]
    lappend branches $buffer
  }
  return $branches
}

proc report_clock_arrivals {label master_name} {
  set arrivals {}
  foreach flop [all_flops] {
    lappend arrivals [clock_pin_arrival $flop CLK]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "%s: flops %d, insertion delay %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $label \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  foreach sram [instances_of $master_name] {
    set around {}
    set flops [sram_neighbours $sram]
    if {[llength $flops] == 0} {
      set flops [all_flops]
    }
    foreach flop $flops {
      lappend around [clock_pin_arrival $flop CLK]
    }
    set arrival [clock_pin_arrival $sram [lindex $::sram_clock_pins 0]]
    puts [format "%s: %s clock %.3f ns, flops around it %.3f to %.3f ns, lead %.3f ns on their mean" $label \
      [$sram getName] $arrival [tcl::mathfunc::min {*}$around] [tcl::mathfunc::max {*}$around] \
      [expr {[mean $around] - $arrival}]]
  }
}

# the view's max_clock_tree_path of a clock port moved to the mean arrival at the registers of the clock of that name,
# the earliest sink left in min
proc set_view_insertion_delay {view_file clock_port} {
  # registers on the falling edge arrive half a period later and are left out, as the model leaves them out
  set clock [get_clocks $clock_port]
  set half_period [expr {[get_property $clock period] / 2.0}]
  set arrivals {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin ne ""} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $half_period} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "view: no registers on $clock_port"
  }
  set insertion [mean $arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set shift [expr {$insertion - $latest}]
  puts [format "view: %s, %d registers, insertion delay mean %.3f ns, latest %.3f ns, max_clock_tree_path moved by %.3f ns" \
    $clock_port [llength $arrivals] $insertion $latest $shift]
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock_port\")" $text]
  if {$start >= 0} {
    set start [string first "timing_type : max_clock_tree_path;" $text $start]
  }
  if {$start < 0} {
    error "view: $view_file has no max_clock_tree_path on $clock_port"
  }
  foreach table {cell_rise cell_fall} {
    if {![regexp -indices -start $start "$table\\(\[^)\]*\\)\[^v\]*values\\(\"(\[^\"\]*)\"" $text -> values]} {
      error "view: no $table table under max_clock_tree_path in $view_file"
    }
    lassign $values first last
    set moved [lmap value [split [string range $text $first $last] ,] {format %.5f [expr {$value + $shift}]}]
    set text [string replace $text $first $last [join $moved ,]]
  }
  set channel [open $view_file w]
  puts -nonewline $channel $text
  close $channel
}
