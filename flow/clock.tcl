# the tree's wires are estimated on its own layer, and the macros' clock pins are found by this name
set clock_tree_layer M5
set macro_clock_pin clk

# The flow's target for the port skew (flow/port_clock.tcl), in ps: the specification's 47.05 ps (5% of the
# period) less 13.5 ps, by which two builds of one commit differed (40.2 and 53.7 ps at sign-off, before the
# branches were balanced), and less 3.5 ps, by which the flow's figure on run 021's routed layout (43.0 ps,
# its own extraction) stood over sign-off's (40.2 ps).
set port_skew_target 30.0

# timing at both corners, skew, clock arrivals by unit and the macro clock advance
proc clock_reports {stage} {
  global report_dir macro_name macro_clock_pin
  set macros [get_cells -filter "ref_name == $macro_name" *]
  set macro_clock_pins [get_pins -of_objects $macros -filter "name == $macro_clock_pin"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != $macro_clock_pin"]

  # clock arrival at the flops of each unit, slow corner
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![regexp {^(gen_input\[\d\]\.gen_output\[\d\]\.u_[a-z_]+|gen_input\[\d\]\.u_[a-z_]+|gen_egress\[\d\]\.u_[a-z_]+|u_[a-z_]+)} $name -> unit]} {
      set unit top
    }
    regsub -all {\[\d\]} $unit {[*]} unit
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals $unit $arrival
    lappend all $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  report_to $report_dir/${stage}_timing.rpt {
    puts "propagated clocks, slow corner for setup, fast corner for hold"
    report_checks -path_delay max -scenes slow -format end -group_path_count 1
    report_checks -path_delay min -scenes fast -format end -group_path_count 1
    report_tns -max
    report_tns -min
    puts "\nclock skew"
    report_clock_skew -setup
    report_clock_skew -hold
    puts [format "\nclock arrival at the flops of clk, slow corner, mean %.1f ps" $mean]
    dict for {unit values} $arrivals {
      set sorted [lsort -real $values]
      puts [format "  %-40s %6d flops  min %6.1f  mean %6.1f  max %6.1f" $unit [llength $values] \
        [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
    }
    puts "\nmacro clock pins, slow corner"
    foreach pin $macro_clock_pins {
      puts [format "  %-60s %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    puts "\nhold at the macro inputs, fast corner"
    report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 4 -format end
    puts "\nworst setup endpoints"
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
    puts "\nworst hold endpoints"
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1
  }
}

# the centre of an instance terminal's box, in dbu
proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# true when an axis-parallel segment from (x0 y0) to (x1 y1) runs through the inside of one of the boxes
proc through {boxes x0 y0 x1 y1} {
  set ax0 [expr {min($x0, $x1)}]
  set ax1 [expr {max($x0, $x1)}]
  set ay0 [expr {min($y0, $y1)}]
  set ay1 [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box mx0 my0 mx1 my1
    if {$ax1 > $mx0 && $ax0 < $mx1 && $ay1 > $my0 && $ay0 < $my1} {
      return 1
    }
  }
  return 0
}

# true when both L-shaped paths from (dx dy) to (x y) run through a macro
proc across {boxes dx dy x y} {
  set first [expr {[through $boxes $dx $dy $x $dy] || [through $boxes $x $dy $x $y]}]
  set second [expr {[through $boxes $dx $dy $dx $y] || [through $boxes $dx $y $x $y]}]
  return [expr {$first && $second}]
}

# Clock nets with flip-flop sinks across a macro from their driver's output pin, as a list of the number of clock
# nets with flip-flop sinks and one {net driver far near} for each such net (far: the flip-flops' clock terminals
# across a macro; near: how many are not). Clock gates and buffers are not counted as sinks.
proc registers_across_macros {block} {
  set macros {}
  foreach inst [macros $block] {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set leaves 0
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      continue
    }
    set far {}
    set near 0
    lassign [term_centre $driver] dx dy
    foreach term [$net getITerms] {
      if {$term eq $driver || ![regexp {^(DFF|SDF|ASYNC_DFF)} [master_of [$term getInst]]]} {
        continue
      }
      incr leaves [expr {$near == 0 && ![llength $far]}]
      lassign [term_centre $term] x y
      if {[across $macros $dx $dy $x $y]} {
        lappend far $term
      } else {
        incr near
      }
    }
    if {[llength $far]} {
      lappend found [list $net $driver $far $near]
    }
  }
  return [list $leaves $found]
}

# the stage stops where a clock net still has flip-flops across a macro from its driver
proc check_leaves_at_macros {stage report} {
  set block [ord::get_db_block]
  lassign [registers_across_macros $block] leaf_count crossing
  report_to $report {
    puts "after $stage: [llength $crossing] of $leaf_count clock nets with flip-flop sinks have flip-flops across a macro"
    foreach item $crossing {
      lassign $item net driver far near
      puts "[$net getName]: [llength $far] across from [[$driver getInst] getName]"
    }
  }
  if {[llength $crossing]} {
    error "after $stage, [llength $crossing] clock nets have flip-flops across a macro (see $report)"
  }
}
