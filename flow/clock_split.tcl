source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [file join [file dirname [info script]] clock.tcl]

# Clock leaves split on the routed database wherever a macro stands between a leaf buffer and some of its registers.
# The tree builder clusters the registers of a gated tree by place, and where the registers of a cell slot lie on
# both sides of a macro it can give a leaf buffer on one side a few registers on the other. Over a macro M6 alone
# runs east to west, full of buses and of the via stacks down to the macro's pins, so the global router takes such a
# leaf round the macro, and its far registers see the slew of the whole detour. The repair stage's windows cannot
# route such a leaf across the macro without a new short at the macro's edge (flow/route_repair.tcl).
#
# A leaf's register (a flip-flop, scan or not; clock gates and buffers stay where they are) is across a macro when
# both L-shaped paths from the leaf buffer's output pin to its clock pin run through a macro's box. Each leaf with such registers is split, whatever their slew: a new clock buffer
# (split_buffer) is placed among those registers, legalized with every other cell fixed, and drives them on a net of
# its own; its input hangs on the net that feeds the leaf buffer, so the far registers keep the tree's depth and
# the leaf keeps only the registers on its own side. The feeding net takes the leaf's global-route guides (the way
# round the macro) and a guide over the new buffer's gcells, and loses its wire; the leaf loses its wire too. Both
# are routed again on their guides, and the new net over the whole window, in one window session of the repair
# stage's that covers every split; the window stands when the router's rule check of it shows no new marker, first
# at one pad and then at the other. The splits stand when no register pin of a split net is then
# over slew_floor ps at TT (the specification's 60 ps less 3 ps); otherwise the stage's input goes on unchanged,
# and 5_2_split.rpt says so. The swap stage after this one measures and repairs setup and hold on the result. Each
# session runs with a fixed thread count, so that its result repeats.
set split_threads 6
set_thread_count $split_threads
set slew_floor 57.0
set split_buffer BUFx4_ASAP7_75t_SL
set pads {3.0 8.0}
# Router iterations in the window. Two left cut-spacing markers on the vias of the feeding nets over the macro on
# the layout of this RTL; the fourth iteration clears them (the window's rule check then shows no new marker).
set split_iterations 4
set step [expr {[info exists ::env(SPLIT_STEP)] ? $::env(SPLIT_STEP) : "driver"}]
set work $build_dir/split
set source_db $build_dir/5_2_repair.odb
set typ_libs [corner_libs TT]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# measure: extraction of SPLIT_DB and the clock slew at TT of every register, macro and clock-gate clock pin (as
# sign-off counts clock pins). Output: one line {over net pin slew} for each pin over slew_floor, and for each net
# in SPLIT_NETS one line {sink|buffer net pin slew} for each of its sinks, clock-buffer inputs included.
proc step_measure {} {
  global tech_lef cell_lefs macro_lef typ_libs macro_lib func_sdc kit_dir slew_floor
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  suppress_message STA 1212
  foreach lib [concat $typ_libs [list $macro_lib]] {
    read_liberty $lib
  }
  read_db $::env(SPLIT_DB)
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints $func_sdc
  free_scan_enable
  set_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(SPLIT_OUT).spef
  read_spef $::env(SPLIT_OUT).spef
  set watched [expr {[info exists ::env(SPLIT_NETS)] ? $::env(SPLIT_NETS) : {}}]
  set channel [open $::env(SPLIT_OUT) w]
  set count 0
  set pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set name [$net getName]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set buffer [string match BUF* [master_of [$term getInst]]]
      if {$buffer && $name ni $watched} {
        continue
      }
      set pin [get_pins [$term getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$name in $watched} {
        puts $channel [list [expr {$buffer ? "buffer" : "sink"}] $name [$term getName] $slew]
      }
      if {$buffer} {
        continue
      }
      incr pins
      if {$slew > $slew_floor} {
        incr count
        puts $channel [list over $name [$term getName] $slew]
      }
    }
  }
  close $channel
  puts [format "%d of %d clock pins over %.1f ps of slew at TT" $count $pins $slew_floor]
}

# insert: for each leaf net whose buffer has registers across a macro, those registers get a new buffer
# among them, fed by the net that feeds the leaf buffer; it is legalized with every other cell fixed, the feeding
# net takes the leaf's guides and a guide over the new buffer's gcells, both nets lose their wire, and the router's
# pin access is computed. Output: one line {buffer leaf feed new_net box location} for each split, box (um)
# covering the guides of the leaf and the feeding net and the pins of the three nets.
proc step_insert {} {
  global split_buffer dbu work detail_padding
  read_views slow
  read_db $::env(SPLIT_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set master [[ord::get_db] findMaster $split_buffer]
  if {$master eq "NULL"} {
    error "no master $split_buffer"
  }
  remove_fillers
  set notes {}
  set splits {}
  set index 0
  lassign [registers_across_macros $block] leaves found
  foreach item $found {
    lassign $item net driver far near
    lassign [term_centre $driver] dx dy
    set name [$net getName]
    set leaf_buffer [$driver getInst]
    set feed_term [$leaf_buffer findITerm A]
    if {![string match BUF* [master_of $leaf_buffer]] || $feed_term eq "NULL" || [$feed_term getNet] eq "NULL"} {
      lappend notes "$name: [llength $far] sinks across a macro, but its driver [$leaf_buffer getName] is not a\
        clock buffer with a fed input, so it is not split"
      continue
    }
    set feed [$feed_term getNet]
    set xs {}
    set ys {}
    foreach term $far {
      lassign [term_centre $term] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findNet clknet_split_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master clkbuf_split_$index]
    set new_net [odb::dbNet_create $block clknet_split_$index]
    $new_net setSigType CLOCK
    foreach term $far {
      $term disconnect
      $term connect $new_net
    }
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $new_net
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend splits [list $inst $net $feed $new_net $far]
    lappend notes [format "%s: %d of its %d registers across a macro from its leaf buffer %s at %.1f %.1f um (%s);\
      new buffer %s among them, fed by %s" $name [llength $far] [expr {[llength $far] + $near}] \
      [$leaf_buffer getName] [um $dx] [um $dy] [join [lmap term $far {$term getName}] {, }] [$inst getName] \
      [$feed getName]]
    incr index
  }
  lappend notes "[llength $splits] of $leaves clock nets with register sinks have registers across a macro"
  set channel [open $::env(SPLIT_OUT).notes w]
  foreach note $notes {
    puts $channel $note
  }
  close $channel
  set channel [open $::env(SPLIT_OUT) w]
  if {![llength $splits]} {
    close $channel
    puts "split: nothing to split"
    return
  }

  # the new buffers legalized with every other cell fixed
  set locked {}
  set new_insts [lmap split $splits {lindex $split 0}]
  foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $detail_padding -right $detail_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # the wires of the leaf and the feeding net out; the feeding net gets the leaf's guides and one more over the
  # gcells from the new buffer's input to the far pins, on the layers up to the first clock layer and a layer above
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set gx0 [lindex $grid_x 0]
  set gy0 [lindex $grid_y 0]
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing $layer
    }
  }
  global clock_layers
  set first_clock [lsearch [lmap layer $routing {$layer getName}] [lindex [split $clock_layers -] 0]]
  if {$first_clock < 0} {
    error "clock layer $clock_layers not found"
  }
  set local_top [expr {min($first_clock + 1, [llength $routing] - 1)}]
  foreach split $splits {
    lassign $split inst net feed new_net far
    foreach one [list $net $feed] {
      set wire [$one getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    # the feeding net takes the leaf's guides, the way to the far registers
    foreach guide [$net getGuides] {
      odb::dbGuide_create $feed [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }
    set terms [concat [list [$inst findITerm A]] $far]
    set bx0 {}
    foreach term $terms {
      set box [$term getBBox]
      set x0 [expr {$gx0 + (([$box xMin] - $gx0) / $pitch) * $pitch}]
      set y0 [expr {$gy0 + (([$box yMin] - $gy0) / $pitch) * $pitch}]
      set x1 [expr {$gx0 + (([$box xMax] - $gx0) / $pitch + 1) * $pitch}]
      set y1 [expr {$gy0 + (([$box yMax] - $gy0) / $pitch + 1) * $pitch}]
      if {$bx0 eq ""} {
        lassign [list $x0 $y0 $x1 $y1] bx0 by0 bx1 by1
      } else {
        set bx0 [expr {min($bx0, $x0)}]
        set by0 [expr {min($by0, $y0)}]
        set bx1 [expr {max($bx1, $x1)}]
        set by1 [expr {max($by1, $y1)}]
      }
    }
    for {set i 0} {$i <= $local_top} {incr i} {
      set layer [lindex $routing $i]
      odb::dbGuide_create $feed $layer $layer [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
      if {$i < $local_top} {
        odb::dbGuide_create $feed $layer [lindex $routing [expr {$i + 1}]] [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
      }
    }
    # the window: the guides of the leaf and the feeding net and the pins of the three nets
    set xs {}
    set ys {}
    foreach one [list $net $feed] {
      foreach guide [$one getGuides] {
        set box [$guide getBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    foreach one [list $net $feed $new_net] {
      foreach term [$one getITerms] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    set box [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::max {*}$ys]] {um $value}]
    set location [$inst getLocation]
    puts $channel [list [$inst getName] [$net getName] [$feed getName] [$new_net getName] $box \
      [format "%.3f %.3f" [um [lindex $location 0]] [um [lindex $location 1]]]]
  }
  close $channel
  pin_access
  write_stage $work/placed.odb
}

if {$step ne "driver"} {
  step_$step
  puts "SPLIT STEP DONE"
  exit
}

# one session of this script or of the repair stage's, with its settings in the environment
proc run_session {script settings log} {
  global flow_dir split_threads
  set command [list env {*}$settings openroad -exit -no_init -threads $split_threads [file join $flow_dir $script]]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    error "split: a session of $script failed: $message (see $log)"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {(REPAIR|SPLIT) STEP DONE} $text]} {
    error "split: a session of $script did not finish (see $log)"
  }
}

proc read_lines {file} {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return [expr {$text eq "" ? {} : [split $text \n]}]
}

# markers of a check report (the repair stage's format: three lines each), as lists of their lines
proc marker_set {report} {
  set markers {}
  set lines [read_lines $report]
  foreach {type sources box} $lines {
    if {![string match "violation type:*" $type] || ![string match "*bbox = *" $box]} {
      error "unread lines in $report: $type $sources $box"
    }
    lappend markers [list $type $sources $box]
  }
  return $markers
}

proc check_window {database window name} {
  global work
  set channel [open $work/$name.txt w]
  puts $channel [list $window]
  close $channel
  run_session route_repair.tcl [list REPAIR_STEP=check REPAIR_DB=$database REPAIR_WINDOWS=$work/$name.txt \
    REPAIR_OUT=$work/$name.rpt] $work/$name.log
  return [marker_set $work/$name.rpt]
}

# the lines of a measure session: {over count, over pins by net, sink slews by net}
proc read_measure {file} {
  set over {}
  set sinks [dict create]
  foreach line [read_lines $file] {
    lassign $line kind net pin slew
    if {$kind eq "over"} {
      lappend over [list $net $pin $slew]
    } else {
      dict lappend sinks $net [list $kind $pin $slew]
    }
  }
  return [list $over $sinks]
}

file delete -force $work
file mkdir $work
set notes {}
run_session clock_split.tcl [list SPLIT_STEP=measure SPLIT_DB=$source_db SPLIT_OUT=$work/before.txt] $work/before.log
file delete $work/before.txt.spef
lassign [read_measure $work/before.txt] over_before
lappend notes [format "before: %d clock pins over %.1f ps of slew at TT" [llength $over_before] $slew_floor]
foreach item $over_before {
  lappend notes [format "  %s on %s: %.1f ps" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
set result $source_db
run_session clock_split.tcl [list SPLIT_STEP=insert SPLIT_DB=$source_db SPLIT_OUT=$work/splits.txt] $work/insert.log
foreach note [read_lines $work/splits.txt.notes] {
  lappend notes $note
}
set splits [read_lines $work/splits.txt]
if {[llength $splits]} {
  # one window over every split: their boxes, the nets routed on their guides and the new nets over the window
  set routed {}
  set cleared {}
  set x0 {}
  foreach split $splits {
    lassign $split buffer leaf feed new_net box location
    foreach name [list $leaf $feed] {
      if {$name ni $routed} {
        lappend routed $name
      }
    }
    lappend cleared $new_net
    lassign $box bx0 by0 bx1 by1
    if {$x0 eq ""} {
      lassign $box x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, $bx0)}]
      set y0 [expr {min($y0, $by0)}]
      set x1 [expr {max($x1, $bx1)}]
      set y1 [expr {max($y1, $by1)}]
    }
  }
  set database $work/placed.odb
  set stood 0
  set index 0
  foreach pad $pads {
    incr index
    set window_box [list [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x1 + $pad}] [expr {$y1 + $pad}]]
    set what [format "%d splits, pad %.1f um" [llength $splits] $pad]
    run_session route_repair.tcl [list REPAIR_STEP=window REPAIR_DB=$database "REPAIR_BOX=$window_box" \
      "REPAIR_CLEAR=$cleared" "REPAIR_NETS=$routed" REPAIR_ITERS=$split_iterations \
      REPAIR_OUT=$work/window_$index.odb] $work/window_$index.log
    if {![file exists $work/window_$index.odb]} {
      lappend notes "$what: the router stopped (see $work/window_$index.log)"
      continue
    }
    set channel [open $work/window_$index.odb.window]
    set routed_window [string trim [read $channel]]
    close $channel
    set before [check_window $database $routed_window before_$index]
    set found [check_window $work/window_$index.odb $routed_window after_$index]
    set new [lmap marker $found {expr {$marker in $before ? [continue] : $marker}}]
    lappend notes [format "%s: window %.3f %.3f %.3f %.3f um; %d markers in the window before, %d after, %d of them\
      new" $what {*}$routed_window [llength $before] [llength $found] [llength $new]]
    puts "split: [lindex $notes end]"
    foreach marker $new {
      lappend notes "  new: [join $marker {; }]"
    }
    if {![llength $new]} {
      set database $work/window_$index.odb
      set stood 1
      break
    }
  }
  if {!$stood} {
    lappend notes "the splits did not route without a new marker at either pad, so the stage's input goes on unchanged"
  } else {
    set nets [concat $routed $cleared]
    run_session clock_split.tcl [list SPLIT_STEP=measure SPLIT_DB=$database SPLIT_OUT=$work/after.txt \
      "SPLIT_NETS=$nets"] $work/after.log
    file delete $work/after.txt.spef
    lassign [read_measure $work/after.txt] over_after sinks_after
    lappend notes [format "after: %d clock pins over %.1f ps of slew at TT" [llength $over_after] $slew_floor]
    foreach item $over_after {
      lappend notes [format "  %s on %s: %.1f ps" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
    }
    dict for {net pins} $sinks_after {
      foreach item $pins {
        lassign $item kind pin slew
        lappend notes [format "  %s %s on %s: %.1f ps" $kind $pin $net $slew]
      }
    }
    set worse [lmap item $over_after {expr {[lindex $item 0] in $nets ? $item : [continue]}}]
    if {[llength $worse]} {
      lappend notes "a register pin of a split net is still over the floor, so the stage's input goes on unchanged"
    } else {
      set result $database
    }
  }
}
if {$result eq $source_db} {
  file copy -force $source_db $build_dir/5_2_split.odb
} else {
  run_session route_repair.tcl [list REPAIR_STEP=fill REPAIR_DB=$result REPAIR_OUT=$build_dir/5_2_split.odb] \
    $work/fill.log
}
report_to $report_dir/5_2_split.rpt {
  foreach note $notes {
    puts $note
  }
  puts "result: [expr {$result eq $source_db ? "the repair stage's database, unchanged" : "split"}]"
}
puts "split: done, [expr {$result eq $source_db ? "no change" : "split"}]"
