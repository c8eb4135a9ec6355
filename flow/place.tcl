source [file join [file dirname [info script]] library.tcl]

read_stage $build_dir/2_floorplan.odb
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Channel relief. The channel between the west cluster's southern macros (x 42 to 66 um, y 48 to 110 um) held
# 54.0% cell area, 10.8 pins and 1.00 clock sinks per um2 at placement in run 018, against 42.8%, 10.3 and 0.64
# in the core, and the router's last signal markers lay there. Both global placements keep it at half density
# (run 019: 26.5% cell area there, no marker between signal nets after the detailed route).
set blockages [$block getBlockages]
create_blockage -region {42.0 48.0 66.0 110.0} -max_density 50
set relief [lindex [lmap blockage [$block getBlockages] {expr {$blockage in $blockages ? [continue] : $blockage}}] 0]
if {$relief eq ""} {
  error "the channel relief blockage was not created"
}

# a first placement orders the scan chains and the pins
global_placement -skip_io -density $place_density -pad_left $cell_padding -pad_right $cell_padding
source $flow_dir/scan_stitch.tcl

# The scan enable is left free here, so that its tree is buffered and shift paths are repaired as well.
unset_case_analysis [get_ports $scan_enable]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_connect

source $flow_dir/pins.tcl

global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_reweight_overflow \
  {*}[expr {$routability_driven ? "-routability_driven" : ""}] \
  -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

# The legalizer treats a partial blockage as a full one (DPL-0036 on 20 cells in run 019), so the blockage
# ends with the global placement.
odb::dbBlockage_destroy $relief

repair_design -max_utilization $max_utilization
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
# Cells are mirrored at the start of the tree stage, on this database read from disk: run here, in the session
# of the global placement and the repair, optimize_mirroring gave 6 cells other orientations in two clones of one
# commit whose netlists and floorplans were identical, while on a database read from disk it repeats in any
# folder and at any thread count (run 022).
check_placement -verbose -report_file_name $report_dir/3_place_violations.rpt
estimate_parasitics -placement

# supplies of the added cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/3_place_grid_$net.rpt
}
check_constraints $report_dir/3_place_check_setup.txt

write_stage $build_dir/3_place.odb

set channel [open $report_dir/3_place_scan.rpt w]
puts $channel $scan_summary
close $channel

