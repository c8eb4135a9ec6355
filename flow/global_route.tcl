source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] clock.tcl]

read_views slow fast
read_db $build_dir/4_cts.odb
# on the repaired tree stage as read from disk, so that it repeats (see flow/place.tcl)
optimize_mirroring
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable
set_parasitics
set_dont_use $dont_use_cells
set upper_layer_adjustment 0.05

# The upper layers keep 5% of their tracks back, not 25%. Writes and reads cross the inner macro columns on M6
# alone, since the macros block M1 to M4. With 25% kept back, 1,395 nets took routes over three times their
# bounding box and setup read -340 ps at global route; with 5%, 1,048 nets and -58 ps.
foreach layer {M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $upper_layer_adjustment
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair against the routed estimate. In run 010 a single round left hold at +5.0 ps by the resizer's figure and
# -21.1 ps once its 801 hold buffers were legalized and routed, so the rounds go on until a repair has seen the
# routes that stay.
# Margins from the extracted parasitics of run 010 against this stage's estimate: the long nets that broke the
# 0.32 ns slew limit at SS carried up to 43% more wire capacitance extracted (weak drivers on write buses and
# crosspoint flags), so capacitance is repaired to 70% of its limit. Slew is repaired to 60% of its limit, since in
# run 012, repaired to 70%, the worst write-data net into a macro still read 0.345 ns extracted, at least 1.54 times
# the figure it was repaired to. Hold read up to 3.5 ps worse extracted, so its margin is 5 ps. Setup keeps 10 ps,
# and the threshold swaps after routing take the rest.
#
# A full route builds every route again, the clock trees' too. In run 014 the full route after the second round
# took the root net of ingress 2's slot 1 gated clock (five pins, 109 um of half-perimeter) on a detour, its
# level-2 buffer's delay rose to 98.5 ps at FF against 36 ps on the other slots, and hold went from the repaired
# +5.0 ps to -64.7 ps (TNS -2,591 ps) on the scan hops into that slot, after every repair round had ended. So a
# round keeps the incremental route of its changes when that route leaves no overflow, and only when it does not
# (GRT-0116), or when the incremental update stops with GRT-0228 (an edge usage counted below zero, round 2 of
# run 012), is every net routed again. The rounds end once a round's own routes were kept and its estimate
# shows neither hold nor slew violations, or after the fourth round, which reports what is left.
proc repair_round {round} {
  global detail_padding report_dir
  global_route -start_incremental
  repair_design -slew_margin 40 -cap_margin 30
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 5
  set_placement_padding -global -left $detail_padding -right $detail_padding
  detailed_placement
  global_connect
  set kept 1
  if {[catch {global_route -end_incremental} message]} {
    if {![regexp {GRT-0(116|228)} "$message $::errorInfo" code]} {
      error $message $::errorInfo
    }
    puts "repair round $round: the incremental route stopped with $code; every net is routed again"
    set kept 0
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_1_congestion_repaired.rpt
  } else {
    puts "repair round $round: the incremental route left no overflow and is kept"
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  return $kept
}
# The legalization after each repair moved cells by up to 20 um (run 014 and a probe on its clock tree), clock
# buffers and gates among them, and a moved cell's nets are routed again. In that probe the first round's
# incremental route was kept, and hold still fell from the repaired +5.0 ps to -63.4 ps. So the cells that drive
# the clock nets are fixed in place for the rounds, and a clock net is routed again only where a register moved.
set fixed_clock_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed_clock_cells
    }
  }
}
puts "repair rounds: $fixed_clock_cells clock buffers and gates fixed in place"

set max_rounds 4
for {set round 1} {$round <= $max_rounds} {incr round} {
  puts "repair round $round"
  set kept [repair_round $round]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  puts [format "repair round %d: routes kept %d, worst hold %.2f ps, %d slew violations" \
    $round $kept [expr {$hold * 1e12}] $slew]
  if {$kept && $hold >= 0 && $slew == 0} {
    break
  }
  if {$round == $max_rounds} {
    puts "repair round $round: the last round, violations above are left to the swaps after routing"
  }
}

check_constraints $report_dir/5_1_check_setup.txt
clock_reports 5_1_grt
write_stage $build_dir/5_1_grt.odb
