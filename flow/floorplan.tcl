source [file join [file dirname [info script]] library.tcl]

read_views slow
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

read_constraints $func_sdc

source $flow_dir/scan_swap.tcl

# frozen outline and the netlist's utilization in it
set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width [expr {[$macro_master getWidth] / double($microns)}]
set macro_height [expr {[$macro_master getHeight] / double($microns)}]
set macro_count [llength [macros $block]]
set cell_area [std_cell_area $block]
set macro_area [expr {$macro_count * $macro_width * $macro_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set derivation [join [list \
  [format "standard cells with scan flops  %10.1f um2" $cell_area] \
  [format "macros %d x %.3f x %.3f um      %10.1f um2" $macro_count $macro_width $macro_height $macro_area] \
  [format "core %.3f x %.3f um (%.3f:1, %.1f%% utilization)" $core_width $core_height \
    [expr {$core_width / $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "die %.3f x %.3f um with %.2f um margins" $die_width $die_height $core_margin]] \n]
puts $derivation

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl
set_parasitics

source $flow_dir/macros.tcl

# taps and macro keep-outs
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Corridors. The core's west and east edges lie 4.4 um from the halos of the outer macro columns, and the tap
# step leaves a row piece there on every row beside those macros. Each piece's rails had one via stack, to the
# first M5 strap, which the flow cannot take out since it is the last of its rail segment: a column of M3 pads in
# the corridor that the west-edge ingress pins route through. The router's shorts to VDD at (4.8, 159.0) um in
# run 020 and at (4.8, 159.6) um in run 024 lay on such a stack. The pieces go, with their taps, before the power
# grid, so that the corridors hold only wires.
set corridor_width 6.0
set corridor_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < round($corridor_width * $microns)} {
    dict lappend corridor_rows [$box yMin] [list [$box xMin] [$box xMax]]
    odb::dbRow_destroy $row
  }
}
set corridor_taps 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $corridor_rows $y]} {
    continue
  }
  foreach span [dict get $corridor_rows $y] {
    lassign $span left right
    if {$left <= $x && $x < $right} {
      odb::dbInst_destroy $inst
      incr corridor_taps
      break
    }
  }
}
set corridor_summary [format "corridors: %d row pieces under %.1f um wide taken out, with %d tap cells" \
  [tcl::mathop::+ {*}[lmap spans [dict values $corridor_rows] {llength $spans}]] $corridor_width $corridor_taps]
puts $corridor_summary

source $flow_dir/power_grid.tcl
source $flow_dir/pins.tcl

check_constraints $report_dir/2_floorplan_check_setup.txt

set channel [open $report_dir/2_floorplan.txt w]
puts $channel $derivation
puts $channel ""
puts $channel $corridor_summary
puts $channel ""
puts $channel $macro_summary
puts $channel ""
puts $channel $grid_summary
close $channel

write_stage $build_dir/2_floorplan.odb
