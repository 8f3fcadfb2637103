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
