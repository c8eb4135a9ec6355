source [file join [file dirname [info script]] library.tcl]

read_stage $build_dir/3_place.odb
read_constraints $func_sdc
set_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]

# endpoint groups
set macro_cells [get_cells -filter "ref_name == $macro_name" *]
group_path -name ingress -from [all_inputs -no_clocks]
group_path -name egress -to [all_outputs]
group_path -name macro_read -from $macro_cells
group_path -name macro_write -to $macro_cells

# failing endpoints by unit
set worst {}
set failing {}
foreach line [split [capture {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end}] \n] {
  if {[regexp {^(\S+)\s.*\s(-[\d.]+) \(VIOLATED\)} $line -> endpoint slack]} {
    if {![regexp {^(gen_input\[\d\]\.gen_output\[\d\]\.u_[a-z_]+|gen_input\[\d\]\.u_[a-z_]+|gen_egress\[\d\]\.u_[a-z_]+|u_[a-z_]+)} $endpoint -> unit]} {
      set unit [expr {[string match */* $endpoint] ? "top" : "ports"}]
    }
    regsub -all {\[\d\]} $unit {[*]} unit
    dict incr failing $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
}

report_to $report_dir/3_place_timing.rpt {
  puts "slow corner, [format %.0f [expr {100 * ($utilization)}]]% starting utilization, ideal clocks"
  report_wns
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  puts "\nworst path of each group"
  report_checks -path_delay max -group_path_count 1 -format end
  puts "\nworst endpoints"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  puts "\nfailing endpoints by unit"
  dict for {unit count} $failing {
    puts [format "  %-40s %6d endpoints, worst %8.1f ps" $unit $count [dict get $worst $unit]]
  }
  foreach group {ingress egress macro_read macro_write clk cfg_clk} {
    puts "\n$group"
    report_checks -path_delay max -path_group $group -group_path_count 1 -fields {fanout capacitance slew} -digits 1
  }
}

# area, cells and threshold mix
set cells 0
set flavours {L 0 R 0 SL 0}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  }
}
set slvt_share [expr {double([dict get $flavours SL]) / $cells}]

# region utilization
proc overlap {box x1 y1 x2 y2} {
  lassign $box left bottom right top
  set width [expr {min($right, $x2) - max($left, $x1)}]
  set height [expr {min($top, $y2) - max($bottom, $y1)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}
set regions [floorplan_regions $block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set region_lines [list [format "%-14s %9s %9s %9s %6s" region row_um2 cell_um2 macro_um2 util]]
dict for {name box} $regions {
  set row_area 0.0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_area [expr {$row_area + [overlap $box [expr {[$bounds xMin] / $microns}] [expr {[$bounds yMin] / $microns}] \
      [expr {[$bounds xMax] / $microns}] [expr {[$bounds yMax] / $microns}]]}]
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    set area [overlap $box [expr {[$bounds xMin] / $microns}] [expr {[$bounds yMin] / $microns}] \
      [expr {[$bounds xMax] / $microns}] [expr {[$bounds yMax] / $microns}]]
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  lappend region_lines [format "%-14s %9.0f %9.0f %9.0f %5.1f%%" $name $row_area $cell_area $macro_area \
    [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}

set channel [open $report_dir/3_place_area.rpt w]
puts $channel [capture report_design_area]
puts $channel "standard cells $cells, scan flops $scan_flops"
puts $channel [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT, limit %.0f%%)" \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
puts $channel ""
puts $channel [join $region_lines \n]
close $channel
puts [join $region_lines \n]

# congestion from a global route that is not kept
report_to $report_dir/3_place_congestion.rpt {
  # the clock tree is not built yet
  global_route -allow_congestion -verbose -congestion_iterations 30 -skip_large_fanout_nets $route_fanout_skip \
    -congestion_report_file $report_dir/3_place_congestion_markers.rpt
}

# layout picture
write_def $build_dir/3_place.def
exec klayout -zz -r $flow_dir/layout_image.py \
  -rd design=$build_dir/3_place.def \
  -rd lefs=[join [list $tech_lef {*}$cell_lefs $macro_lef] ,] \
  -rd image=$report_dir/3_place.png
