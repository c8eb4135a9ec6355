source [file join [file dirname [info script]] library.tcl]

read_stage $build_dir/2_floorplan.odb
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# scan_en is held by case analysis in this mode, which buffer_ports skips.
# insert_buffer crashes without explicit names.
set enable_port [[$block findBTerm $scan_enable] getNet]
insert_buffer -net [$enable_port getName] -buffer_cell $port_buffer \
  -buffer_name scan_enable_buffer -net_name scan_enable_buffered
global_connect

# pins follow a first placement of the cells
global_placement -skip_io -density $place_density -pad_left $cell_padding -pad_right $cell_padding
source $flow_dir/pins.tcl

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

repair_design -max_utilization $max_utilization
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
optimize_mirroring
set violations [check_placement -verbose -report_file_name $report_dir/3_place_violations.rpt]
if {$violations} {
  error "$violations placement violations, see $report_dir/3_place_violations.rpt"
}
estimate_parasitics -placement

# supplies of the added cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/3_place_grid_$net.rpt
}
check_constraints $report_dir/3_place_check_setup.txt

write_stage $build_dir/3_place.odb

source $flow_dir/place_reports.tcl
