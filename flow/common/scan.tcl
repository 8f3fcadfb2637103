# scan twin of a plain flop, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> base]} {
    return sg13g2_s$base
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^sg13g2_sdf} $master_name]
}

# each flop is rebuilt from its twin under the same name, since the masters' pin lists differ;
# SCE joins the scan enable net and SCD takes the flop's own Q until the chains are stitched
# after the first global placement, so that no input floats and the loads stay near their
# final value
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set enable [[[block] findBTerm $scan_enable_port] getNet]
  set swapped 0
  set missing {}
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      lappend missing $master_name
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $twin $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} {
      set q [odb::dbNet_create [block] ${name}_q]
      [$flop findITerm Q] connect $q
    }
    [$flop findITerm SCD] connect $q
    incr swapped
  }
  if {[llength $missing] > 0} {
    error "no scan twin for [lsort -unique $missing]"
  }
  return $swapped
}

proc count_plain_flops {} {
  set plain 0
  foreach inst [[block] getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  return $plain
}
