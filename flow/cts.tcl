source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

# tree settings
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 40
set macro_clock_advance 50
set macro_tap_reach 80
set macro_tap_wire_cost 0.25
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_buffer_delay 30
# port register branches: a tap within this reach (um; for a clock gate the second) for each branch with a
# register more than the goal (ps) off the mean, in rounds
set port_tap_reach 45
set port_gate_reach 80
set port_goal 12
set port_balance_rounds 4
set setup_margin 0
set hold_margin 5
set hold_buffer_percent 15

read_views slow fast
read_db $build_dir/3_place.odb
# on the placed database as read from disk, so that it repeats (see flow/place.tcl)
optimize_mirroring
read_constraints $func_sdc
set_parasitics
set_wire_rc -clock -layer $clock_tree_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
free_scan_enable

# The macros leave the register tree while it is built, so that the tree builder does not balance them on a
# macro tree of their own. Each is hung on the register tree afterwards, at its planned advance.
set macro_clock_net [dict create]
foreach inst [macros $block] {
  set pin [$inst findITerm $macro_clock_pin]
  dict set macro_clock_net [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# every sink of the clock port, so that one the tree builder leaves unconnected is found afterwards
set clock_sinks {}
foreach term [[$block findNet clk] getITerms] {
  if {[$term isInputSignal]} {
    lappend clock_sinks [list [$term getInst] [[$term getMTerm] getName]]
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# The tree builder moves a branch point that falls on a macro out of it, and in the branches whose registers lie on
# both sides of a macro column (ingress 2's slots) it left leaf buffers up to 96 um from the registers they drive:
# their routed leaf wires gave 205 ps of clock slew (run 009). Each tree buffer farther than the reach from the
# centroid of the sinks below it moves onto the sink nearest that centroid, which is a placeable spot; long wires
# that this leaves above it are buffered again. Moving buffers of the register tree above the gates as well put
# 40 ps on every arrival, so only the gated branches are treated.
set buffer_reach 20
set microns [expr {double([$block getDbUnitsPerMicron])}]
proc tree_sinks {net} {
  global tree_sink_memo
  set name [$net getName]
  if {[info exists tree_sink_memo($name)]} {
    return $tree_sink_memo($name)
  }
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {![string match INV* $master]} {
      lappend found [$inst getLocation]
    }
  }
  set tree_sink_memo($name) $found
  return $found
}
# the buffers of the gated branches, found from each clock gate's output; the register tree above the gates
# keeps its buffers where the tree builder put them
set gated_buffers {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [master_of $inst]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend pending [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [master_of $inst]]} {
      lappend gated_buffers $inst
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
set moved 0
set moved_distance 0
foreach inst $gated_buffers {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [tree_sinks $net]
  if {![llength $sinks]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $microns}]
  if {$distance <= $buffer_reach} {
    continue
  }
  set best {}
  set best_cost 1e30
  foreach sink $sinks {
    lassign $sink sink_x sink_y
    set cost [expr {abs($sink_x - $centre_x) + abs($sink_y - $centre_y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $sink
    }
  }
  $inst setLocation {*}$best
  # the dummy loads that balance this buffer's net go with it
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match clkload* [[$term getInst] getName]]} {
      [$term getInst] setLocation {*}$best
    }
  }
  incr moved
  set moved_distance [expr {$moved_distance + $distance}]
}
puts [format "tree buffers moved to their sinks: %d, %.0f um from them on average" $moved \
  [expr {$moved ? $moved_distance / $moved : 0}]]
repair_clock_nets

# Leaves split at the macros. The tree builder clusters by place, and where the flip-flops of one gated clock lie on
# both sides of a macro it gives some leaf buffers a few flip-flops across the macro. Over a macro only M6 runs east
# to west, full of buses and of the via stacks down to the macro's pins, so global routing takes such a leaf round
# the macro and its far flip-flops miss the clock slew limit (61.2 ps at TT in run 030). Those flip-flops get a
# leaf buffer of their own among them, driven by a second buffer beside the leaf buffer on the same input net, so
# that the wire round the macro has one strong driver and one load and the leaf buffer's input net is unchanged.
set split_driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set split_leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
lassign [registers_across_macros $block] leaf_count crossing
set split_lines {}
set index 0
foreach item $crossing {
  lassign $item net driver far near
  set leaf_buffer [$driver getInst]
  set input [$leaf_buffer findITerm A]
  # a clock gate or a buffer without an input net drives the new branch from its own output, beside it
  if {[string match BUF* [master_of $leaf_buffer]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
    set feed [$input getNet]
  } else {
    set feed $net
  }
  set split_driver [odb::dbInst_create $block $split_driver_master clock_split_driver_$index]
  set split_leaf [odb::dbInst_create $block $split_leaf_master clock_split_leaf_$index]
  set trunk [odb::dbNet_create $block clock_split_trunk_$index]
  set leaf [odb::dbNet_create $block clock_split_leaf_$index]
  $trunk setSigType CLOCK
  $leaf setSigType CLOCK
  [$split_driver findITerm A] connect $feed
  [$split_driver findITerm Y] connect $trunk
  [$split_leaf findITerm A] connect $trunk
  [$split_leaf findITerm Y] connect $leaf

  # the new leaf buffer on the far flip-flop nearest their centroid, the driver on the leaf buffer
  set xs {}
  set ys {}
  foreach term $far {
    lassign [term_centre $term] x y
    lappend xs $x
    lappend ys $y
    $term disconnect
    $term connect $leaf
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  set best_cost 1e30
  foreach term $far {
    set location [[$term getInst] getLocation]
    lassign $location x y
    set cost [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $location
    }
  }
  $split_leaf setLocation {*}$best
  $split_leaf setPlacementStatus PLACED
  $split_driver setLocation {*}[$leaf_buffer getLocation]
  $split_driver setPlacementStatus PLACED
  lassign [term_centre $driver] driver_x driver_y
  lappend split_lines [format "%s: %d of %d flip-flops across a macro from %s at %.1f %.1f um, now on %s at %.1f %.1f um\
    (%s)" [$net getName] [llength $far] [expr {[llength $far] + $near}] [$leaf_buffer getName] \
    [expr {$driver_x / $microns}] [expr {$driver_y / $microns}] [$split_leaf getName] \
    [expr {[lindex $best 0] / $microns}] [expr {[lindex $best 1] / $microns}] \
    [join [lmap term $far {[$term getInst] getName}] {, }]]
  incr index
}
report_to $report_dir/4_1_tree_leaf_split.rpt {
  puts "[llength $crossing] of $leaf_count clock nets with flip-flop sinks had flip-flops across a macro"
  foreach line $split_lines {
    puts $line
  }
}
puts "leaves split at the macros: [llength $crossing] of $leaf_count"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# mean arrival at the flops of the core clock
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set flop_arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  lappend flop_arrivals [clock_arrival $pin]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set macro_target [expr {$flop_mean - $macro_clock_advance}]
puts [format "core clock: %d flops, mean arrival %.1f ps, macro target %.1f ps" \
  [llength $flop_arrivals] $flop_mean $macro_target]

# taps: the nets of the ungated register tree, found from the clock port through the tree's buffers
set taps {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [master_of $inst]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [$output getAvgXY] found x y
        lappend taps [list [$output getNet] [clock_arrival [get_pins [$output getName]]] \
          [expr {$x / $microns}] [expr {$y / $microns}]]
        lappend pending [$output getNet]
      }
    }
  }
}
puts "[llength $taps] nets in the ungated register tree"

# On this netlist the tree builder leaves the clock pin of one ingress slot gate unconnected (128 registers
# unclocked after the tree, with no message). A clock gate so left goes on the tree net whose arrival comes
# closest to the mean arrival at the other gates, near its pin; any other sink so left stops the run.
set gate_arrivals {}
set lost_gates {}
foreach sink $clock_sinks {
  lassign $sink inst pin_name
  set term [$inst findITerm $pin_name]
  if {[$term getNet] ne "NULL"} {
    if {[string match ICG* [master_of $inst]]} {
      lappend gate_arrivals [clock_arrival [get_pins [$term getName]]]
    }
  } elseif {[string match ICG* [master_of $inst]]} {
    lappend lost_gates $term
  } else {
    error "the tree left [$term getName] unconnected"
  }
}
if {[llength $lost_gates]} {
  set gate_target [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
  foreach term $lost_gates {
    lassign [$term getAvgXY] found pin_x pin_y
    set x [expr {$pin_x / $microns}]
    set y [expr {$pin_y / $microns}]
    set best {}
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      set cost [expr {abs($arrival - $gate_target) + $macro_tap_wire_cost * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    lassign $best net arrival tap_x tap_y
    $term connect $net
    puts [format "  clock gate %s reconnected to %s, driver at %.1f ps for a gate mean of %.1f ps, %.1f um away" \
      [[$term getInst] getName] [$net getName] $arrival $gate_target [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
  }
}

# Each macro gets a buffer of its own beside its clock pin, because its pin loads the tree like 25 flops. The
# buffer's input goes on the tree net whose arrival, with the buffer's delay, comes closest to the target.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
dict for {name net_name} $macro_clock_net {
  set inst [$block findInst $name]
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set x [expr {$pin_x / $microns}]
  set y [expr {$pin_y / $microns}]
  set best {}
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $macro_tap_reach} {
      continue
    }
    set cost [expr {abs($arrival + $macro_buffer_delay - $macro_target) + $macro_tap_wire_cost * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {![llength $best]} {
    error "no clock tree net within $macro_tap_reach um of $name"
  }
  lassign $best net arrival tap_x tap_y

  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block macro_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net

  # beside the pin, outside the macro, on the spine side
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - [$macro_buffer_master getWidth] - round($macro_halo * $microns)}]
  } else {
    set buffer_x [expr {[$box xMax] + round($macro_halo * $microns)}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "  %s from %s, driver at %.1f ps, %.1f um away" $name [$net getName] $arrival \
    [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
  incr index
}
# scan chains by clock leaf, now that the leaves exist
set chain_count [llength [concat {*}[dict values $scan_chains]]]
puts [reorder_scan_chains $block $chain_count $synchronizer_first_stage]

global_connect
detailed_placement
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_name" *] -filter "name == $macro_clock_pin"] {
  puts [format "  %s at %.1f ps" [get_full_name $pin] [clock_arrival $pin]]
}

# The port registers' branches onto the taps that bring them nearest the mean arrival (flow/port_clock.tcl), on
# the legal placement, since the legalizer moves the tree buffers placed at their sinks above.
set port_moves [balance_port_branches [lmap tap $taps {list [lindex $tap 0] [lindex $tap 2] [lindex $tap 3]}] \
  $port_tap_reach $port_gate_reach $macro_tap_wire_cost $port_goal $port_balance_rounds]
report_to $report_dir/4_1_tree_port_branches.rpt {
  puts "[llength $port_moves] moves of port register branches"
  foreach line $port_moves {
    puts $line
  }
}
puts "port register branches moved: [llength $port_moves]"

check_port_skew "the clock tree" $report_dir/4_1_tree_port_skew.rpt $port_skew_target
check_leaves_at_macros "the clock tree" $report_dir/4_1_tree_leaves.rpt

write_stage $build_dir/4_1_tree.odb
