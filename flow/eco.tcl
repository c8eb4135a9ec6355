source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] clock.tcl]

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

# repair on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# Cells that exist now stay where they are, so that only new and resized cells move.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [master_of $inst]
}

remove_fillers
global_route -start_incremental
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of changed cells lose their wires and are routed again
set touched [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 12 -or_seed 1 -verbose 1

set fill_cells {}
foreach size {FILLER FILLERxp5} {
  foreach tag $vt_tags {
    lappend fill_cells ${size}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
write_stage $build_dir/5_3_eco.odb
