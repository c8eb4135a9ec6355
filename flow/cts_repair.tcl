source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] port_clock.tcl]

set setup_margin 0
set hold_margin 5
set hold_buffer_percent 15

read_views slow fast
read_db $build_dir/4_1_tree.odb
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_parasitics
set_wire_rc -clock -layer $clock_tree_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
# mirrored at the start of the global-route stage, on this database read from disk (see flow/place.tcl)
estimate_parasitics -placement

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/4_cts_grid_$net.rpt
}
check_constraints $report_dir/4_cts_check_setup.txt
clock_reports 4_cts
check_port_skew "the tree's repair" $report_dir/4_cts_port_skew.rpt $port_skew_target
check_leaves_at_macros "the tree's repair" $report_dir/4_cts_leaves.rpt
write_stage $build_dir/4_cts.odb
