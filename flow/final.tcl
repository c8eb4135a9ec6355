source [file join [file dirname [info script]] library.tcl]

read_views slow fast
set source [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_2_route"}]
read_db $build_dir/$source.odb
set_parasitics
set block [ord::get_db_block]

# database, DEF and netlist ahead of extraction
write_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v

# timing on extracted parasitics; the kit's extraction rules hold a single corner
set ::clock_tree_built 1
read_constraints $func_sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

report_to $report_dir/6_final_timing.rpt {
  puts "extracted parasitics, func mode, slow corner for setup, fast corner for hold"
  report_checks -path_delay max -scenes slow -format end -group_path_count 1
  report_checks -path_delay min -scenes fast -format end -group_path_count 1
  report_tns -max
  report_tns -min
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set route_drc [open $report_dir/[string map {5_4_hold 5_4_hold_drc 5_3_eco 5_3_eco_drc 5_3_swap 5_2_repair_drc 5_2_repair 5_2_repair_drc 5_2_route 5_2_route_drc} $source].rpt]
set violations [regexp -all {violation type} [read $route_drc]]
close $route_drc
report_to $report_dir/6_final_summary.rpt {
  puts "design area [format %.0f [std_cell_area $block]] um2"
  puts "instances [llength [$block getInsts]]"
  puts "route markers left $violations"
}

# pictures of the units' placement and of the upper routing layers; a failed picture stops nothing
if {[catch {exec klayout -zz -r $flow_dir/floorplan_image.py -rd design=$build_dir/6_final.def \
    -rd lefs=[join [list $tech_lef {*}$cell_lefs $macro_lef] ,] -rd image=$report_dir/6_floorplan.png 2>@1} \
    message]} {
  puts "no floorplan picture: $message"
}
# picture of the upper routing layers; a failed picture stops nothing
if {[catch {exec klayout -zz -r $flow_dir/layout_image.py -rd design=$build_dir/6_final.def \
    -rd lefs=[join [list $tech_lef {*}$cell_lefs $macro_lef] ,] -rd image=$report_dir/6_final.png -rd routed=1 2>@1} \
    message]} {
  puts "no layout picture: $message"
}
