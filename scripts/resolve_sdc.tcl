# one mode's constraints at one corner, with the port budgets placed on the finished layout, written as plain SDC
foreach name {RESOLVE_DB RESOLVE_SPEF RESOLVE_SDC} {
  if {![file readable $::env($name)]} {
    error "resolve: $name $::env($name) cannot be read"
  }
}

# timing views and layout as sign-off reads them
foreach lib $::env(RESOLVE_LIBS) {
  read_liberty $lib
}
read_db $::env(RESOLVE_DB)
read_spef $::env(RESOLVE_SPEF)

# the mode file places each budget against the mean clock arrival of this corner's extraction
set ::clock_tree_built 1
source $::env(RESOLVE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# OpenSTA's write_sdc does not carry the analysis type, so it is added as an SDC line of its own
set temporary $::env(RESOLVE_OUT).tmp
write_sdc -no_timestamp -digits 6 $temporary
set reader [open $temporary]
set text [read $reader]
close $reader
file delete $temporary
if {![regexp -line {^create_clock } $text] || ![regexp -line {^set_(input|output)_delay } $text]} {
  error "resolve: the written constraints hold no clock or no port delay"
}
set writer [open $::env(RESOLVE_OUT) w]
puts -nonewline $writer $text
puts $writer "set_operating_conditions -analysis_type on_chip_variation"
close $writer
puts "resolve: $::env(RESOLVE_OUT)"
