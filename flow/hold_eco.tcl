source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]

# Hold repaired with new buffers on the routed database, after the threshold swaps. The repair stage routes
# detoured clock nets again, so clocks arrive later or earlier than at the hold repair of global route, and the
# threshold swaps cannot make up every endpoint: on run 029's layout they left 7 endpoints below their 3 ps floor
# and sign-off read 6 below zero at FF. Here the resizer repairs hold on the swap stage's extraction at both
# corners, its buffers are legalized with every other cell fixed, the router's pin access is computed for them, and
# the nets of each group of buffers lose their wires and are routed again in a window of their pins, by the repair
# stage's window session (flow/route_repair.tcl). A window stands when the router's rule check of the window shows
# no new marker; if any window adds one at both pads, the whole round is taken back and the swap stage's database
# goes on unchanged (5_4_hold.rpt says so). Each session runs with a fixed thread count, so that its result repeats.
set eco_threads 6
set_thread_count $eco_threads
set hold_margin 5
set setup_margin 10
set pads {3.0 8.0}
set group_max_area 2500.0
set step [expr {[info exists ::env(HOLD_STEP)] ? $::env(HOLD_STEP) : "driver"}]
set work $build_dir/hold

proc timing_session {database spef} {
  global func_sdc dont_use_cells
  read_views slow fast
  read_db $database
  set ::clock_tree_built 1
  read_constraints $func_sdc
  free_scan_enable
  set_parasitics
  set_dont_use $dont_use_cells
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# insert: the resizer's hold repair; new cells legalized around the fixed rest, pin access for them, and for each
# new cell the nets that it touches and the box of their pins in um, one line each: {cell box nets}
proc step_insert {} {
  global build_dir work hold_margin setup_margin detail_padding
  timing_session $build_dir/5_3_swap.odb $build_dir/5_3_swap.spef
  set block [ord::get_db_block]
  report_worst_slack -min -digits 2
  report_worst_slack -max -digits 2
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [master_of $inst] [$inst getLocation]]
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set new {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend new $inst
      continue
    }
    if {[dict get $before $name] ne [list [master_of $inst] [$inst getLocation]]} {
      error "hold repair changed $name, which would move routed wires"
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[dict size $before] != [llength [$block getInsts]] - [llength $new]} {
    error "hold repair removed cells"
  }
  puts "hold: [llength $new] new cells"
  set_placement_padding -global -left $detail_padding -right $detail_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $work/cells.txt w]
  foreach inst $new {
    set nets {}
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend nets [$net getName]
      foreach other [$net getITerms] {
        set box [$other getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    puts $channel [list [$inst getName] [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {expr {$value / double($dbu)}}] $nets]
  }
  close $channel
  if {[llength $new]} {
    pin_access
  }
  write_stage $work/placed.odb
}

# report: hold and setup on a new extraction of the result
proc step_report {} {
  global build_dir report_dir kit_dir
  read_views slow fast
  read_db $build_dir/5_4_hold.odb
  set_parasitics
  set ::clock_tree_built 1
  global func_sdc
  read_constraints $func_sdc
  free_scan_enable
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/5_4_hold.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_4_hold.spef
  }
  report_to $report_dir/5_4_hold_timing.rpt {
    puts "after the hold round, extracted parasitics"
    report_checks -path_delay min -scenes fast -format end -group_path_count 10 -endpoint_path_count 1
    report_checks -path_delay max -scenes slow -format end -group_path_count 1
    report_tns -min
    report_tns -max
  }
}

if {$step ne "driver"} {
  step_$step
  puts "HOLD STEP DONE"
  exit
}

# one session of this script or of the repair stage's, with its settings in the environment
proc run_session {script settings log} {
  global flow_dir eco_threads
  set command [list env {*}$settings openroad -exit -no_init -threads $eco_threads [file join $flow_dir $script]]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    error "hold: a session of $script failed: $message (see $log)"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {(REPAIR|HOLD) STEP DONE} $text]} {
    error "hold: a session of $script did not finish (see $log)"
  }
}

# markers of a check report (the repair stage's format: three lines each), as lists of their lines
proc marker_set {report} {
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  set markers {}
  if {$text eq ""} {
    return $markers
  }
  set lines [split $text \n]
  foreach {type sources box} $lines {
    if {![string match "violation type:*" $type] || ![string match "*bbox = *" $box]} {
      error "unread lines in $report: $type $sources $box"
    }
    lappend markers [list $type $sources $box]
  }
  return $markers
}

file delete -force $work
file mkdir $work
run_session hold_eco.tcl [list HOLD_STEP=insert] $work/insert.log
set channel [open $work/cells.txt]
set cells [split [string trim [read $channel]] \n]
close $channel
set notes {}
set database $work/placed.odb
set taken_back 0
if {![llength $cells] || [lindex $cells 0] eq ""} {
  set cells {}
  lappend notes "the resizer added no cell"
}

# groups of cells whose windows touch, up to group_max_area um2 with the widest pad: {names nets box}
set widest [tcl::mathfunc::max {*}$pads]
set groups {}
foreach cell $cells {
  lassign $cell name box nets
  lassign $box x0 y0 x1 y1
  set joined 0
  for {set g 0} {$g < [llength $groups]} {incr g} {
    lassign [lindex $groups $g] names group_nets group_box
    lassign $group_box gx0 gy0 gx1 gy1
    if {$x0 > $gx1 + 2 * $widest || $x1 < $gx0 - 2 * $widest || $y0 > $gy1 + 2 * $widest || $y1 < $gy0 - 2 * $widest} {
      continue
    }
    set union [list [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]]
    lassign $union ux0 uy0 ux1 uy1
    if {($ux1 - $ux0 + 2 * $widest) * ($uy1 - $uy0 + 2 * $widest) > $group_max_area} {
      continue
    }
    set merged $group_nets
    foreach net $nets {
      if {$net ni $merged} {
        lappend merged $net
      }
    }
    lset groups $g [list [concat $names [list $name]] $merged $union]
    set joined 1
    break
  }
  if {!$joined} {
    lappend groups [list [list $name] $nets $box]
  }
}
lappend notes "[llength $cells] new cells in [llength $groups] windows"

# The window sessions run one after another on the database of the one before. The rule check reads every window
# (at the wider pad, and a gcell more) once on the placed database and once after each pass, and a marker that the check
# after a pass finds and the first did not is new; a window with a new marker, or whose router stopped, is routed
# again at the wider pad in a second pass.
proc check_boxes {groups pad_list} {
  set boxes {}
  foreach group $groups {
    lassign [lindex $group 2] x0 y0 x1 y1
    foreach pad $pad_list {
      set grow [expr {$pad + 1.0}]
      lappend boxes [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  return $boxes
}
proc check_all {database boxes name} {
  global work
  set channel [open $work/$name.txt w]
  puts $channel $boxes
  close $channel
  run_session route_repair.tcl [list REPAIR_STEP=check REPAIR_DB=$database REPAIR_WINDOWS=$work/$name.txt \
    REPAIR_OUT=$work/$name.rpt] $work/$name.log
  return [marker_set $work/$name.rpt]
}
# the centre of a marker's box, in um
proc marker_centre {marker} {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [lindex $marker 2] -> x0 y0 x1 y1]} {
    error "no box in marker $marker"
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set boxes [check_boxes $groups [list $widest]]
set first [check_all $database $boxes before]
set todo [lsort -integer [lsearch -all $groups *]]
set index 0
foreach pad $pads {
  set stopped {}
  foreach g $todo {
    lassign [lindex $groups $g] names nets box
    lassign $box x0 y0 x1 y1
    set what [format "%d cells (%s), %d nets, pad %.1f um" [llength $names] [join $names {, }] [llength $nets] $pad]
    if {($x1 - $x0 + 2 * $pad) * ($y1 - $y0 + 2 * $pad) > $group_max_area} {
      lappend notes "$what: window over $group_max_area um2"
      lappend stopped $g
      continue
    }
    incr index
    set window_box [list [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x1 + $pad}] [expr {$y1 + $pad}]]
    run_session route_repair.tcl [list REPAIR_STEP=window REPAIR_DB=$database "REPAIR_BOX=$window_box" \
      "REPAIR_CLEAR=$nets" REPAIR_NETS= REPAIR_ITERS=2 REPAIR_OUT=$work/window_$index.odb] $work/window_$index.log
    if {[file exists $work/window_$index.odb]} {
      set database $work/window_$index.odb
      lappend notes "$what: routed in window $index"
    } else {
      lappend notes "$what: the router stopped (see $work/window_$index.log)"
      lappend stopped $g
    }
  }
  set found [check_all $database $boxes after_$pad]
  set new [lmap marker $found {expr {$marker in $first ? [continue] : $marker}}]
  lappend notes [format "pad %.1f um: %d markers in the windows before the round, %d after, %d of them new" $pad \
    [llength $first] [llength $found] [llength $new]]
  puts "hold: [lindex $notes end]"
  set again $stopped
  foreach marker $new {
    lappend notes "  new: [join $marker {; }]"
    lassign [marker_centre $marker] cx cy
    foreach g $todo {
      lassign [lindex [lindex $groups $g] 2] x0 y0 x1 y1
      set grow [expr {$pad + 1.0}]
      if {$cx >= $x0 - $grow && $cx <= $x1 + $grow && $cy >= $y0 - $grow && $cy <= $y1 + $grow && $g ni $again} {
        lappend again $g
      }
    }
  }
  if {[llength $new] && ![llength $again]} {
    error "hold: new markers outside every window of the pass"
  }
  set todo $again
  if {![llength $todo]} {
    break
  }
}
set taken_back [expr {[llength $todo] > 0}]
if {$taken_back} {
  lappend notes "[llength $todo] windows kept a new marker or a stopped router at every pad, so the round is taken back"
  set database $build_dir/5_3_swap.odb
  file copy -force $database $build_dir/5_4_hold.odb
} else {
  run_session route_repair.tcl [list REPAIR_STEP=fill REPAIR_DB=$database REPAIR_OUT=$build_dir/5_4_hold.odb] \
    $work/fill.log
}
# the router's markers left by the repair stage stand as they were, since no window added one
file copy -force $report_dir/5_2_repair_drc.rpt $report_dir/5_4_hold_drc.rpt
report_to $report_dir/5_4_hold.rpt {
  foreach note $notes {
    puts $note
  }
}
run_session hold_eco.tcl [list HOLD_STEP=report] $work/report.log
