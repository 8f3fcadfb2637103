source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/kf_partition/settings.tcl

# one corner a session, since with several loaded every view takes the slow clock-to-output
set corner $::env(CORNER)
read_timing_views $corner
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::out_dir}]
load_stage $stage

# the view leaves the port drivers out, which would otherwise count into every arc
set ::without_port_drivers 1
if {$stage eq "5_place"} {
  setup_timing $::env(SDC)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  setup_timing $::env(SDC)
  # sign-off's own extraction where it is given, so that the top times the block as sign-off and flat timing do
  if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
  } else {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  }
}

# scan_en left free, so that the view keeps the arcs of the scan outputs, which scan_en gates and the top's shift
# mode times through the partition
unset_case_analysis [get_ports scan_en]

set view_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view_file

# insertion delay
# The tree builder balances a block's clock pin by the view's max_clock_tree_path, which the model gives as the
# latest register. The view therefore moves that table down to the mean arrival at the registers, which is what
# the top's tree must match, and keeps the earliest sink in min_clock_tree_path. The arcs carry each register's own latency.
if {$stage ne "5_place"} {
  source $::env(FLOW_DIR)/common/clock.tcl
  # spare flops have no clock
  set arrivals {}
  foreach inst [all_flops] {
    set arrival [clock_pin_arrival $inst CLK]
    if {$arrival > -1e30} {
      lappend arrivals $arrival
    }
  }
  set insertion [mean $arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set shift [expr {$insertion - $latest}]
  puts [format "view: %d registers, insertion delay mean %.3f ns, latest %.3f ns, max_clock_tree_path moved by %.3f ns" \
    [llength $arrivals] $insertion $latest $shift]
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  set start [string first "timing_type : max_clock_tree_path;" $text]
  if {$start < 0} {
    error "view: $view_file has no max_clock_tree_path"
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
