# Clock arrival at the port registers of the core clock.
#
# The port budgets count from the mean clock arrival at the registers of clk, and the specification holds every
# register on a port path within 5% of the period of that mean (the port skew). The tree builder balances its
# clusters, not the port registers, so this file measures them, moves the clock input of the branch in front of
# each group of port registers that lies off the mean, and stops the flow where the figure passes the target.
#
# The figure is the largest distance between the late rising arrival at the clock pin of a port register and the
# mean late rising arrival at all registers of the clock (macros left out), at the corner loaded in the session.
# A port register is a register with a timing path from an input port other than a clock source, or to an
# output port.

# the clock pins of the port registers of a clock
proc port_register_pins {clock} {
  global macro_name
  set clock_ports {}
  foreach source_clock [get_clocks *] {
    foreach source [get_property $source_clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # The flow leaves the scan enable free so that shift paths are repaired; in the mission mode that sign-off
  # judges it is held, so it starts no port path here.
  global scan_enable
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ne $scan_enable} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set found [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne $macro_name && [dict exists $found [get_full_name $cell]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no port register of $clock found"
  }
  return $pins
}

# mean late rising arrival at the registers of a clock, macros left out
proc register_mean_arrival {clock} {
  global macro_name
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_name} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no register of $clock found"
  }
  return [expr {$sum / $count}]
}

# {skew worst_pin worst_arrival mean port_registers}, in the session's time unit
proc port_skew {clock {pins {}}} {
  if {![llength $pins]} {
    set pins [port_register_pins $clock]
  }
  set mean [register_mean_arrival $clock]
  set worst -1.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_pin [get_full_name $pin]
      set worst_arrival $arrival
    }
  }
  return [list $worst $worst_pin $worst_arrival $mean [llength $pins]]
}

# The stage check: prints the figure, writes it to the report and stops the run above the target.
proc check_port_skew {stage report target} {
  lassign [port_skew clk] skew pin arrival mean count
  set line [format "port skew after %s: %.1f ps at %s (arrival %.1f ps, mean %.1f ps, %d port registers),\
    target %.1f ps" $stage $skew $pin $arrival $mean $count $target]
  set channel [open $report w]
  puts $channel $line
  close $channel
  puts $line
  if {$skew > $target} {
    error "port skew after $stage is $skew ps, over the flow's target of $target ps"
  }
  return $skew
}

# The driver of a net: {instance pin}, or {} for a net driven from a port.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

# The branch in front of a port register: the first clock gate on the way to the root, or, on the ungated
# tree, the leaf buffer that drives it. Returns the clock input pin of that cell.
proc port_branch_input {register_term} {
  set net [$register_term getNet]
  set driver [clock_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set leaf [$driver getInst]
  set inst $leaf
  while {1} {
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* $master]} {
      break
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq "NULL"} {
      break
    }
    set driver [clock_driver [$input getNet]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
  }
  if {[string match BUF* [master_of $leaf]]} {
    return [$leaf findITerm A]
  }
  return {}
}

# Moves the clock input of each branch whose port registers lie farthest off the mean to the ungated tree net
# whose arrival brings them nearest the mean, within reach um (gate_reach for a clock gate). Taps: {net x_um y_um}
# of the ungated register tree, found before the macros' buffers were added. Only branches with a register more
# than goal ps off the mean move, each tap takes one branch a round, and a move that leaves its branch worse than
# before is taken back and not tried again, since a move also changes the loads of two tree nets. Each round
# measures afresh.
proc balance_port_branches {taps reach gate_reach wire_cost goal rounds} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set moves {}
  # moves taken back, as branch and net, which later rounds do not try again
  set refused [dict create]
  estimate_parasitics -placement
  for {set round 1} {$round <= $rounds} {incr round} {
    set measured [measure_port_branches]
    set candidates {}
    dict for {name offsets} $measured {
      set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
      if {$worst > $goal} {
        lappend candidates [list $name $worst $offsets]
      }
    }
    if {![llength $candidates]} {
      break
    }
    # each tap's driver: arrival and place, read once a round
    set tap_data {}
    foreach tap $taps {
      set net [lindex $tap 0]
      set tap_driver [clock_driver $net]
      if {$tap_driver eq ""} {
        continue
      }
      lassign [$tap_driver getAvgXY] found driver_x driver_y
      lappend tap_data [list $net [$net getName] [get_property [get_pins [$tap_driver getName]] arrival_max_rise] \
        $driver_x $driver_y]
    }
    set used [dict create]
    set round_moves {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate name worst offsets
      set sorted [lsort -real $offsets]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      set centre [expr {($low + $high) / 2.0}]
      set input [$block findITerm $name]
      set current_net [$input getNet]
      set current_name [$current_net getName]
      set input_arrival [get_property [get_pins [$input getName]] arrival_max_rise]
      lassign [$input getAvgXY] found pin_x pin_y
      set current_wire 0.0
      set driver [clock_driver $current_net]
      if {$driver ne ""} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set current_wire [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $microns}]
      }
      # a clock gate sits on the upper tree, whose nets lie farther apart
      set branch_reach [expr {[string match ICG* [master_of [$input getInst]]] ? $gate_reach : $reach}]
      # the branch's own output net is no candidate
      set own_output ""
      foreach term [[$input getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set own_output [[$term getNet] getName]
        }
      }
      set best {}
      set best_worst $worst
      foreach tap $tap_data {
        lassign $tap net net_name tap_arrival driver_x driver_y
        if {$net_name eq $own_output || $net_name eq $current_name || [dict exists $used $net_name]
            || [dict exists $refused [list $name $net_name]]} {
          continue
        }
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $microns}]
        if {$distance > $branch_reach} {
          continue
        }
        set shift [expr {$tap_arrival - $input_arrival + $wire_cost * ($distance - $current_wire)}]
        set predicted_worst [expr {max(abs($low + $shift), abs($high + $shift))}]
        # a clear gain, at least 3 ps, and among equals the nearer tap
        if {$predicted_worst < $best_worst - 3.0 || ([llength $best] && $predicted_worst < $best_worst + 1.0 \
            && $distance < [lindex $best 2] && $predicted_worst < $worst - 3.0)} {
          set best_worst $predicted_worst
          set best [list $net $net_name $distance $shift]
        }
      }
      if {![llength $best]} {
        continue
      }
      lassign $best net net_name distance shift
      dict set used $net_name 1
      $input disconnect
      $input connect $net
      lappend round_moves [list $name $current_net $worst $net_name $distance $shift [llength $offsets]]
    }
    if {![llength $round_moves]} {
      break
    }
    estimate_parasitics -placement
    set after [measure_port_branches]
    set taken_back 0
    foreach move $round_moves {
      lassign $move name old_net worst net_name distance shift count
      set now $worst
      if {[dict exists $after $name]} {
        set now [tcl::mathfunc::max {*}[lmap offset [dict get $after $name] {expr {abs($offset)}}]]
      }
      set verdict kept
      if {$now >= $worst} {
        set input [$block findITerm $name]
        $input disconnect
        $input connect $old_net
        set verdict "taken back"
        dict set refused [list $name $net_name] 1
        incr taken_back
      }
      lappend moves [format "round %d: %s (%d port registers, worst %.1f ps off the mean) from %s to %s, %.1f um,\
        predicted shift %+.1f ps, then %.1f ps off: %s" $round $name $count $worst [$old_net getName] $net_name \
        $distance $shift $now $verdict]
    }
    if {$taken_back} {
      estimate_parasitics -placement
    }
  }
  return $moves
}

# port registers' offsets from the mean arrival, by the clock input of their branch
proc measure_port_branches {} {
  set pins [port_register_pins clk]
  set mean [register_mean_arrival clk]
  set branches [dict create]
  foreach pin $pins {
    set input [port_branch_input [sta::sta_to_db_pin $pin]]
    if {$input eq ""} {
      continue
    }
    dict lappend branches [$input getName] [expr {[get_property $pin arrival_max_rise] - $mean}]
  }
  return $branches
}
