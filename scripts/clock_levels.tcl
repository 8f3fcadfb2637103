source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/clock.tcl

set corner $::env(FLAT_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF} {
  if {![file readable $::env($name)]} {
    error "clock levels: $name $::env($name) cannot be read"
  }
}

# both levels' netlists and parasitics, in the functional mode
lassign [dict get $::corner_suffixes $corner] cell_suffix sram_suffix
read_liberty $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $::sram_dir/lib/${::sram_master}_$sram_suffix.lib
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design brolga_kf
set ::clock_tree_built 1
read_sdc constraints/brolga_kf.func.sdc
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}

proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::partitions} {
    return $first
  }
  return top
}

set table [open $::env(CLOCK_REPORT) w]
puts $table "kind\tname\tlevel\tarrival_ns\tfigure"

# every register and SRAM on the core clock, by the arrival at its clock pin
set arrival {}
set srams {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] eq $::sram_master} {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      dict set srams $name [get_property $pin arrival_max_rise]
    }
    continue
  }
  dict set arrival $name [get_property $pin arrival_max_rise]
  puts $table "register\t$name\t[level_of $name]\t[format %.4f [dict get $arrival $name]]\t"
}
if {[dict size $arrival] == 0 || [dict size $srams] == 0} {
  error "clock levels: no registers or no SRAMs on clk_core"
}

# the top tree's arrival at each partition's clock pin
foreach partition $partitions {
  set pin [get_pins $partition/clk_core]
  puts $table "partition_pin\t$partition/clk_core\t$partition\t[format %.4f [get_property $pin arrival_max_rise]]\t"
}

# each SRAM and the registers that drive or take its pins
dict for {name clock} $srams {
  set around {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] in $::sram_clock_pins} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_hierarchical]} {
        continue
      }
      set neighbour [get_full_name [get_cells -of_objects $other]]
      if {[dict exists $arrival $neighbour]} {
        dict set around $neighbour [dict get $arrival $neighbour]
      }
    }
  }
  set mean [expr {[dict size $around] ? [tcl::mathop::+ {*}[dict values $around]] / [dict size $around] : "nan"}]
  puts $table "sram\t$name\t[level_of $name]\t[format %.4f $clock]\t[format %.4f $mean] [dict size $around]"
}

# registers on paths across the partition boundary, at either end
set port_registers {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[regexp {/(clk_core|rst_core_n|test_mode|scan_en|scan_in.*|scan_out.*)$} [get_full_name $pin]]} {
      continue
    }
    set cells [concat [get_fanin -to $pin -startpoints_only -only_cells] [get_fanout -from $pin -endpoints_only -only_cells]]
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $arrival $name]} {
        dict set port_registers $name $partition
      }
    }
  }
}
if {[dict size $port_registers] == 0} {
  error "clock levels: no registers found on the partition boundary"
}
dict for {name partition} $port_registers {
  puts $table "port_register\t$name\t[level_of $name]\t[format %.4f [dict get $arrival $name]]\t$partition"
}
close $table
puts "clock levels: $corner corner, [dict size $arrival] registers, [dict size $srams] SRAMs, [dict size $port_registers] registers on the partition boundary"
