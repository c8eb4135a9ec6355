source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] swap_report.tcl]

# The swaps of one list, made on a fresh copy of a database: first the setup swaps that flow/swap.tcl chose, on
# the routed database, then the hold and slew swaps chosen here after them. The database is written before any
# extraction, since the extractor rewrites every wire: written after it in run 014, the database gave 87,635 via
# stacks back to back in its DEF and 27,580 V1 enclosure errors at sign-off's DRC.
set step $::env(SWAP_STEP)
set swap_from [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "5_2_repair"}]
set from [dict get [list setup $swap_from hold 5_3_swap_setup] $step]
set list [dict get {setup 5_3_swap.txt hold 5_3_swap_hold.txt} $step]
set to [dict get {setup 5_3_swap_setup hold 5_3_swap} $step]
set_thread_count 4
read_views slow fast
read_db $build_dir/$from.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc wire_lengths {inst} {
  set lengths {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    lappend lengths [$net getName] [expr {$wire eq "NULL" ? -1 : [$wire length]}]
  }
  return $lengths
}

set channel [open $build_dir/$list]
set swaps [split [string trim [read $channel]] \n]
close $channel
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  regexp {^(\S+)\s+(\S+)} $line -> name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap list names $name or $master_name, which the database does not hold"
  }
  set before [wire_lengths $inst]
  if {![$inst swapMaster $master]} {
    error "$name could not take $master_name"
  }
  set after [wire_lengths $inst]
  if {$before ne $after} {
    error "swapping $name changed its wires: $before, now $after"
  }
  if {-1 in [dict values $after]} {
    error "a net of $name has no detailed wire: $after"
  }
}
puts "swap: [llength $swaps] threshold swaps made, every wire kept"
write_stage $build_dir/$to.odb

# timing on a new extraction, which the database does not keep
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$to.spef
}
if {$step eq "hold"} {
  swap_report $report_dir/5_3_swap.rpt "after the threshold swaps for setup, hold and slew"
  exit
}

# hold and slew swaps chosen on this extraction, since a swap moves no wire, and listed for the next session
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $flow_dir/swap_hold.tcl
set repairs [concat [repair_hold_by_swaps] [repair_slew_by_swaps $report_dir/5_3_swap_slew.rpt]]
report_to $report_dir/5_3_swap_hold.rpt {
  foreach line $repairs {
    puts $line
  }
}
set channel [open $build_dir/5_3_swap_hold.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $channel "[$inst getName] $master"
  }
}
close $channel
puts "swap: [llength $repairs] threshold swaps chosen for hold and slew"
