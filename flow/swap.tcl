source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] clock.tcl]

# Setup repaired on the routed database by threshold swaps alone. A swap keeps the cell's footprint and pins, so
# the routing stays as it is and no net is routed again. This session only chooses the swaps: the resizer needs
# the global router's incremental state, which destroys the detailed wires of every net on a swapped cell, so
# flow/swap_apply.tcl makes the swaps on a fresh copy of the routed database. Like the router, it runs with a
# fixed thread count.
set_thread_count 4
set setup_margin 5

set swap_from [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "5_2_repair"}]
read_views slow fast
read_db $build_dir/$swap_from.odb
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_3_swap_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_swap_before.spef
}

# the port-skew stage check on the routed layout's extraction, slow corner (flow/port_clock.tcl)
source $flow_dir/port_clock.tcl
check_port_skew "the route" $report_dir/5_3_port_skew.rpt $port_skew_target

source $flow_dir/swap_report.tcl
swap_report $report_dir/5_3_swap_before.rpt "routed database before the swaps"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer's net callbacks need the global router's state, even though no net is routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

# every change must be a threshold swap of an existing cell
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the swap stage added $name, which would need routing"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
    error "the swap stage changed $name from $old to $new, which is not a threshold swap"
  }
  lappend swaps "$name $old -> $new"
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "the swap stage removed cells"
}
puts "swap: [llength $swaps] threshold swaps"
set channel [open $build_dir/5_3_swap.txt w]
foreach line $swaps {
  puts "  $line"
  puts $channel "[lindex $line 0] [lindex $line 3]"
}
close $channel

