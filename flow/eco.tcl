source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] clock.tcl]

# The ECO round on the routed database: slew, setup and hold repaired against extracted parasitics at the slow and
# fast corners, the nets of the router's remaining markers routed again, and only new and resized cells moved.
# Like the router, it runs alone with a fixed thread count, so that its result repeats.
#
# Not yet part of the sign-off chain (the final stage takes 5_2_route), because its detailed route does not converge
# on run 009's database: with the guides of every net, the router laid all nets again over their wires (4.5 million
# markers); with only the touched nets' guides it still counted 3.9 million markers by 80% of its first pass. Reloaded
# unchanged, the same database stops the router on five pins without an access point (DRT-1231). See run 010.
set_thread_count 12
set setup_margin 5
set hold_margin 5

read_views slow fast
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_parasitics
foreach layer {M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.05
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# extracted parasitics, read for each corner as the final stage and sign-off read them
proc extract_corners {spef} {
  global kit_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
# worst setup at SS, hold at FF, totals and electrical misses on extracted parasitics
proc extracted_report {report title} {
  report_to $report {
    puts "$title, extracted parasitics"
    report_checks -path_delay max -scenes slow -format end -group_path_count 1
    report_checks -path_delay min -scenes fast -format end -group_path_count 1
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
  }
}
define_process_corner -ext_model_index 0 X
extract_corners $build_dir/5_3_eco_before.spef
extracted_report $report_dir/5_3_eco_before.rpt "routed database before the ECO"

# the signal nets of the router's remaining markers
set marker_nets [dict create]
set markers [open $report_dir/5_2_route_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route marker names net $name, which the database does not hold"
  }
  if {![$net isSpecial]} {
    dict set marker_nets $name $net
  }
}
close $markers
puts "eco: [dict size $marker_nets] signal nets in the router's markers"

# Cells that exist now stay where they are, so that only new and resized cells move.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [master_of $inst]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# new and resized cells are legalized around the locked rest
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [master_of $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of changed cells and of the markers lose their wires and are routed again
set touched $marker_nets
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict for {name net} $touched {
  destroy_wire $net
}
puts "eco: [dict size $touched] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt

# The router routes every net that has guides, over the wires it already has (4.5 million markers in a trial), so
# only the nets to be routed keep theirs.
proc keep_guides {block touched} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
}
keep_guides $block $touched

# The router can stop on pins without an access point (DRT-1231), even on nets that were not touched; their nets
# lose their wires as well and the router starts again, at most four times. Each attempt's messages go to a log of
# their own, which is read for those pins.
for {set attempt 1} {1} {incr attempt} {
  set route_log $report_dir/5_3_eco_route_$attempt.log
  utl::redirectFileBegin $route_log
  set failed [catch {detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 12 -or_seed 1 -verbose 1} \
    message]
  utl::redirectFileEnd
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  puts [join [lrange [split $text \n] end-40 end] \n]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt == 4 || ![llength $pins]} {
    error "eco: the router stopped: $message (see $route_log)"
  }
  foreach {- pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the router names $pin, which the database does not hold"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts "eco: $pin has no access point; net [$net getName] is routed again"
      destroy_wire $net
      dict set touched [$net getName] $net
    }
  }
  # guides again for every net, then kept for the nets to be routed
  global_route
  keep_guides $block $touched
}

set fill_cells {}
foreach size {FILLER FILLERxp5} {
  foreach tag $vt_tags {
    lappend fill_cells ${size}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement
write_stage $build_dir/5_3_eco.odb

# timing after the round, extracted again
extract_corners $build_dir/5_3_eco_after.spef
extracted_report $report_dir/5_3_eco_after.rpt "database after the ECO"
