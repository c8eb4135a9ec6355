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
