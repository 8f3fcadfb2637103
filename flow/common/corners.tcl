# the slow corner for setup and the fast one for hold, in one session
proc read_timing_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::corner_suffixes $corner] cell_suffix sram_suffix
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    read_liberty -corner $corner $::sram_dir/lib/${::sram_master}_$sram_suffix.lib
  }
}

# sign-off times the slow corner with the maximum wire RC and the fast corner with the minimum,
# so each corner's estimates are the platform's values scaled by that corner's factor
proc set_corner_wire_rc {scales} {
  set channel [open $::platform_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach {corner scale} $scales {
    foreach line $lines {
      if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options]} {
        continue
      }
      set scaled {}
      set previous ""
      foreach word $options {
        if {$previous in {-resistance -capacitance}} {
          set word [expr {$word * $scale}]
        }
        lappend scaled $word
        set previous $word
      }
      $command {*}$scaled -corner $corner
    }
  }
}

proc report_corner_slack {label corners} {
  foreach corner $corners {
    puts [format "%s: %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# timing after the tree follows the propagated clocks, and the port budgets follow the tree
proc read_built_clock_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
}

# wire values fitted to sign-off's extraction, from a generated file of set_layer_rc and
# set_wire_rc lines by corner; a session of one corner takes that corner's lines as its own
proc set_fitted_wire_rc {file {only ""}} {
  if {$only eq ""} {
    uplevel #0 [list source $file]
    return
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^(set_layer_rc|set_wire_rc)\s+(.*)\s+-corner\s+(\S+)\s*$} $line -> command options corner]
        && $corner eq $only} {
      $command {*}$options
    }
  }
}

# Sign-off extracts once with the kit's cut resistances and scales only the capacitance by corner,
# in the SPEF's C_UNIT. setRC.tcl writes a tenth of the kit's cut resistances into the database,
# so the kit's values are set for the extraction and the previous ones put back after it.
proc extract_corner_wires {rules cut_resistances scales stem} {
  set tech [ord::get_db_tech]
  set previous {}
  dict for {layer ohms} $cut_resistances {
    set cut [$tech findLayer $layer]
    lappend previous $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $rules
  write_spef $stem.spef
  dict for {layer ohms} $previous {
    [$tech findLayer $layer] setResistance $ohms
  }

  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\*C_UNIT\s+(\S+)\s+(\S+)} $text match value unit]} {
    error "$stem.spef has no C_UNIT line"
  }
  set nominal [string range $text {*}$value]
  set unit_name [string range $text {*}$unit]
  foreach {corner scale} $scales {
    set header [format "*C_UNIT %.6g %s" [expr {$nominal * $scale}] $unit_name]
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel [string replace $text {*}$match $header]
    close $channel
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
