# the chains of this level are those whose scan input reaches no hardened block, because a
# block's own chains pass straight through the level's ports

set scan_lockup_master sg13g2_dllrq_1
set scan_gate_master sg13g2_and2_1
set scan_tie_master sg13g2_tiehi
set scan_report $::out_dir/scan_chains.rpt

proc scan_is_flop {inst} {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# gated and buffered clocks belong to their master port, and each inverter on the way flips
# the phase
proc scan_clock_of {net} {
  if {[info exists ::scan_clock_cache([$net getName])]} {
    return $::scan_clock_cache([$net getName])
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock [list [$bterm getName] 0]
    }
  }
  if {$clock eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(clk)?inv_} $master]} {
      set upstream [scan_clock_of [[$inst findITerm A] getNet]]
      set clock [list [lindex $upstream 0] [expr {1 - [lindex $upstream 1]}]]
    } elseif {[regexp {^sg13g2_(clk)?buf_} $master]} {
      set clock [scan_clock_of [[$inst findITerm A] getNet]]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
    } else {
      # a clock mux or other logic starts a domain of its own
      puts "scan: clock net [$net getName] is driven by $master, taken as a domain of its own"
      set clock [list [$inst getName] 0]
    }
  }
  set ::scan_clock_cache([$net getName]) $clock
  return $clock
}

# clock roots of the flops in the fan-in cone of a net, through logic alone
proc scan_cone_roots {net} {
  set name [$net getName]
  if {[info exists ::scan_cone_cache($name)]} {
    return $::scan_cone_cache($name)
  }
  set ::scan_cone_cache($name) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[scan_is_flop $inst]} {
    set roots [list [lindex $::scan_domain([$inst getName]) 0]]
  } elseif {[[$inst getMaster] getType] ne "CORE" || [regexp {^sg13g2_(s?lgcp|dl)} [[$inst getMaster] getName]]} {
    set roots {}
  } else {
    set roots {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots {*}[scan_cone_roots [$iterm getNet]]
      }
    }
    set roots [lsort -unique $roots]
  }
  set ::scan_cone_cache($name) $roots
  return $roots
}

# a net's loads other than the given pin
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a buffer or tie cell left without loads is removed, and its input's driver with it
proc scan_remove_dangling {inst} {
  if {![regexp {^sg13g2_(buf_|inv_|tielo|tiehi)} [[$inst getMaster] getName]]} {
    return
  }
  set output [scan_output_iterm $inst]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [scan_loads $net]] > 0 || [$net getBTermCount] > 0)} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    set driver [$input getFirstOutput]
    if {[llength [scan_loads $input]] == 0 && $driver ne "NULL"} {
      scan_remove_dangling [$driver getInst]
    }
  }
}

proc scan_place_beside {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# a rising-edge launch into another clock or a falling edge needs a latch that holds the bit
# through the high phase of the launching clock, while a falling-edge launch has half a period in hand
proc scan_needs_lockup {from to} {
  lassign $from from_root from_phase
  lassign $to to_root to_phase
  if {$from_phase == 1 && $to_phase == 0} {
    return 0
  }
  return [expr {$from_root ne $to_root || $from_phase != $to_phase}]
}

set db [ord::get_db]
set enable [[[block] findBTerm $::scan_enable_port] getNet]

# flops and their clocks
set flops {}
foreach inst [[block] getInsts] {
  if {[scan_is_flop $inst]} {
    lappend flops $inst
    set ::scan_domain([$inst getName]) [scan_clock_of [[$inst findITerm CLK] getNet]]
  }
}
set domain_counts [dict create]
foreach flop $flops {
  dict incr domain_counts $::scan_domain([$flop getName])
}
dict for {domain count} $domain_counts {
  puts "scan: $count flops on [lindex $domain 0] [expr {[lindex $domain 1] ? {falling} : {rising}}]"
}

# synchroniser first stages: the first flop of a two-flop synchroniser cell, and any flop
# whose data comes from another clock
set first_stages [dict create]
foreach flop $flops {
  set name [$flop getName]
  set root [lindex $::scan_domain($name) 0]
  set roots [scan_cone_roots [[$flop findITerm D] getNet]]
  if {[llength [lsearch -all -inline -not -exact $roots $root]] > 0} {
    dict set first_stages $name 1
  } elseif {[regexp {\.stage(\\?\[[0-9]+\\?\])?\$} $name]} {
    dict set first_stages $name 1
  }
}

# each first stage is followed in its chain by the flop that it feeds, so that it drives
# nothing but the next stage
set partner [dict create]
dict for {name -} $first_stages {
  set inst [[block] findInst $name]
  set q [[$inst findITerm Q] getNet]
  set followers {}
  foreach iterm [scan_loads $q] {
    set load [$iterm getInst]
    if {[$load getName] ne $name} {
      lappend followers $iterm
    }
  }
  if {[llength $followers] == 1} {
    set load [[lindex $followers 0] getInst]
    if {[scan_is_flop $load] && [[lindex $followers 0] getMTerm] ne "NULL"
        && [[[lindex $followers 0] getMTerm] getName] eq "D"
        && $::scan_domain([$load getName]) eq $::scan_domain($name)} {
      dict set partner $name $load
    }
  }
}

# units of one flop, or a first stage with the stages behind it
set claimed [dict create]
set units {}
foreach flop $flops {
  set name [$flop getName]
  if {[dict exists $claimed $name] || ![dict exists $first_stages $name]} {
    continue
  }
  set unit [list $flop]
  dict set claimed $name 1
  set last $name
  while {[dict exists $first_stages $last] && [dict exists $partner $last]} {
    set next [dict get $partner $last]
    if {[dict exists $claimed [$next getName]]} {
      break
    }
    lappend unit $next
    dict set claimed [$next getName] 1
    set last [$next getName]
  }
  lappend units $unit
}
foreach flop $flops {
  if {![dict exists $claimed [$flop getName]]} {
    lappend units [list $flop]
  }
}

# serpentine order within each clock, in bands across the shorter side of its flops, with the
# falling-edge flops of a clock ahead of its rising-edge ones, which needs no latch
set by_domain [dict create]
foreach unit $units {
  dict lappend by_domain $::scan_domain([[lindex $unit 0] getName]) $unit
}
set domains [lsort -command {apply {{a b} {
  set order [string compare [lindex $a 0] [lindex $b 0]]
  if {$order != 0} {
    return $order
  }
  return [expr {[lindex $b 1] - [lindex $a 1]}]
}}} [dict keys $by_domain]]
set ordered {}
foreach domain $domains {
  set members [dict get $by_domain $domain]
  set xs {}
  set ys {}
  foreach unit $members {
    lassign [[lindex $unit 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band_axis [expr {$width >= $height ? 1 : 0}]
  set run_axis [expr {1 - $band_axis}]
  set span [expr {$band_axis ? $height : $width}]
  set length [expr {$band_axis ? $width : $height}]
  set bands [expr {max(1, int(round(sqrt([llength $members] * double($span) / (2.0 * $length)))))}]
  set low [expr {$band_axis ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::min {*}$xs]}]
  set keyed {}
  foreach unit $members {
    set location [[lindex $unit 0] getLocation]
    set band [expr {min($bands - 1, int(($bands * double([lindex $location $band_axis] - $low)) / $span))}]
    set position [lindex $location $run_axis]
    if {$band % 2} {
      set position [expr {-$position}]
    }
    lappend keyed [list $band $position $unit]
  }
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend banded([lindex $entry 0]) [lindex $entry 2]
  }
  for {set band 0} {$band < $bands} {incr band} {
    if {[info exists banded($band)]} {
      lappend ordered {*}$banded($band)
    }
  }
  array unset banded
}

# this level's scan ports, in index order
proc scan_port_index {name} {
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}
set scan_ins {}
set scan_outs {}
foreach direction {in out} {
  set ports {}
  foreach bterm [[block] getBTerms] {
    if {![string match "scan_${direction}\\\[*\\\]" [$bterm getName]]} {
      continue
    }
    set through 0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          set through 1
        }
      }
    }
    if {!$through} {
      lappend ports [list [scan_port_index [$bterm getName]] $bterm]
    }
  }
  set scan_${direction}s {}
  foreach pair [lsort -integer -index 0 $ports] {
    lappend scan_${direction}s [lindex $pair 1]
  }
}
set chain_count [llength $scan_ins]
if {$chain_count == 0 || $chain_count != [llength $scan_outs]} {
  error "scan: [llength $scan_ins] scan inputs and [llength $scan_outs] scan outputs of this level"
}

# cut the order into chains of equal length at unit boundaries, never after a lone first stage
set total [llength $flops]
set chains {}
set chain {}
set done 0
set index 0
foreach unit $ordered {
  set target [expr {int(round(double($total) * ($index + 1) / $chain_count))}]
  set tail [lindex $chain end]
  if {[llength $chain] > 0 && $done >= $target && $index < $chain_count - 1
      && ![dict exists $first_stages [$tail getName]]} {
    lappend chains $chain
    set chain {}
    incr index
  }
  lappend chain {*}$unit
  incr done [llength $unit]
}
lappend chains $chain
if {[llength $chains] != $chain_count} {
  error "scan: [llength $chains] chains cut for $chain_count scan inputs"
}

# the order can still end on a first stage: the nearest plain flop of the same clock and edge
# that is neither a first stage nor the stage behind one moves to the end
set behind [dict create]
dict for {name stage} $partner {
  dict set behind [$stage getName] 1
}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set tail [lindex $chain end]
  if {![dict exists $first_stages [$tail getName]]} {
    continue
  }
  set moved -1
  for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
    set name [[lindex $chain $position] getName]
    if {![dict exists $first_stages $name] && ![dict exists $behind $name]
        && $::scan_domain($name) eq $::scan_domain([$tail getName])} {
      set moved $position
      break
    }
  }
  if {$moved < 0} {
    error "scan: chain $index ends on the first stage [$tail getName] and has no plain flop to end on"
  }
  set flop [lindex $chain $moved]
  set chain [lreplace $chain $moved $moved]
  lappend chain $flop
  lset chains $index $chain
}

# stitch
set tie_master [$db findMaster $scan_tie_master]
set lockup_master [$db findMaster $scan_lockup_master]
set gate_master [$db findMaster $scan_gate_master]
set report [open $scan_report w]
set lockups 0
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set in_port [lindex $scan_ins $index]
  set out_port [lindex $scan_outs $index]
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create [block] [$in_port getName]]
    $in_port connect $source
  }
  set entries {}
  set previous ""
  set chain_lockups 0
  foreach flop $chain {
    set name [$flop getName]
    if {$previous ne "" && [scan_needs_lockup $::scan_domain([$previous getName]) $::scan_domain($name)]} {
      set latch_name scan_lockup_${index}_$chain_lockups
      set latch [odb::dbInst_create [block] $lockup_master $latch_name]
      scan_place_beside $latch $previous
      set tie [odb::dbInst_create [block] $tie_master ${latch_name}_tie]
      scan_place_beside $tie $previous
      set high [odb::dbNet_create [block] ${latch_name}_high]
      scan_connect $tie L_HI $high
      scan_connect $latch RESET_B $high
      scan_connect $latch D $source
      scan_connect $latch GATE_N [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create [block] ${latch_name}_q]
      scan_connect $latch Q $source
      lappend entries "lockup $latch_name [lindex $::scan_domain([$previous getName]) 0]"
      incr chain_lockups
    }
    scan_connect $flop SCD $source
    set source [[$flop findITerm Q] getNet]
    set domain $::scan_domain($name)
    set entry "flop $name [lindex $domain 0] [expr {[lindex $domain 1] ? {fall} : {rise}}]"
    if {[dict exists $first_stages $name]} {
      append entry " first"
    }
    lappend entries $entry
    set previous $flop
  }

  # the scan output is held low outside shift
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set driver [$old getFirstOutput]
    if {[$old getBTermCount] == 0 && [llength [scan_loads $old]] == 0} {
      if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        $driver disconnect
        odb::dbNet_destroy $old
        scan_remove_dangling $driver_inst
      } else {
        odb::dbNet_destroy $old
      }
    }
  }
  set out_net [odb::dbNet_create [block] [$out_port getName]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create [block] scan_out_gate_${index}_x]
  }
  $out_port connect $out_net
  set gate [odb::dbInst_create [block] $gate_master scan_out_gate_$index]
  scan_place_beside $gate $previous
  scan_connect $gate A $source
  scan_connect $gate B $enable
  scan_connect $gate X $out_net

  puts $report "chain $index in [$in_port getName] out [$out_port getName] flops [llength $chain] lockups $chain_lockups"
  foreach entry $entries {
    puts $report "  $entry"
  }
  incr lockups $chain_lockups
  lappend lengths [llength $chain]
}
close $report

set mean [expr {double($total) / $chain_count}]
set spread 0.0
foreach length $lengths {
  set spread [expr {max($spread, abs($length - $mean) / $mean)}]
}
puts [format "scan: %d flops in %d chains of %d to %d, %.2f%% from their mean at most, %d lockup latches" \
  $total $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $spread}] $lockups]
puts "scan: chains written to $scan_report"
