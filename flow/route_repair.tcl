source [file join [file dirname [info script]] library.tcl]
source [file join [file dirname [info script]] clock.tcl]

# The router's last markers are repaired on the routed database, each by the router in a window around it. Markers
# against the supply rails were cleared by their stacks in the route stage, and the others are found again by the
# router's rule check. Each check and each window runs in a session of its own: the router keeps the design that it
# loaded first for the rest of a session, and routing a window in a session that had checked the whole die took the
# whole die as its window (33 GB). Like the router, every session runs with a fixed thread count, so that its result
# repeats.
set repair_threads 6
set_thread_count $repair_threads
set margin 1.0
set gcells {7 11 15}
# clock nets: a clock net counts as detoured when its wire leaves the box of its pins by more than detour um in all;
# it is routed again in the box of its pins (with its group's nets, or alone) and a pad of skew_pads um, first the
# one and then the other, alone in a window of at most skew_max_area um2, for at most skew_rounds rounds
set detour 5.0
set skew_pads {3.0 8.0}
set skew_max_area 6000.0
set skew_rounds 3
# a clock net is routed again when it is detoured and lies on the clock path of a port register beyond the port-skew
# target, on the capture clock path of an endpoint whose hold slack at FF is below hold_floor ps, or drives a clock
# pin whose slew at TT is over clock_slew_floor ps (the specification's 60 ps limit less 3 ps). On run 029's final
# layout the worst hold here read -0.9 ps and sign-off's -7.0 ps (its own extraction, the same derates); the 7 endpoints below 3 ps
# here held sign-off's 6 misses, and the clock slew read 60.9 ps at the same pin in both. At 3 ps 4 detoured nets
# were to be routed again there, at 5 ps 15 and at 10 ps 24.
set hold_floor 3.0
set clock_slew_floor 57.0
set typ_libs [corner_libs TT]
# The router's last iteration in a clock net's window. In the window of the root net of ingress 1's flit clock on run
# 028's layout, the router's own count stood at 48 markers after its second iteration, all on M1 and M2 between
# other nets' pins and the rails, which its rule check of the written database does not show (13 markers in that
# window before and after, the same ones), and its guide-tile and stubborn-tile iterations then ran for over 20
# minutes without a change. The window's markers are compared before and after all the same.
set skew_iterations 2
set step [expr {[info exists ::env(REPAIR_STEP)] ? $::env(REPAIR_STEP) : "driver"}]

# markers of a router or check report, as {type layer sources x0 y0 x1 y1} in microns
proc read_markers {report} {
  set markers {}
  set type ""
  set sources {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        error "$report: a box without its violation type"
      }
      lappend markers [list $type $layer $sources $x0 $y0 $x1 $y1]
      set type ""
    } elseif {[string trim $line] ne ""} {
      error "unread line in $report: $line"
    }
  }
  close $stream
  if {$type ne ""} {
    error "$report: a violation without its box"
  }
  return $markers
}

proc write_markers {markers report} {
  set stream [open $report w]
  foreach marker $markers {
    lassign $marker type layer sources x0 y0 x1 y1
    puts $stream "violation type: $type"
    puts $stream "\tsrcs: $sources"
    puts $stream [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" $x0 $y0 $x1 $y1 $layer]
  }
  close $stream
}

# a marker's box and a margin, in microns
proc marker_window {marker} {
  global margin
  lassign $marker type layer sources x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc place_of {marker} {
  lassign $marker type layer sources x0 y0 x1 y1
  return [format "%s on %s at %.3f %.3f um" $type $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# one session of a step, with its settings in the environment
proc run_step {name database settings log} {
  global flow_dir repair_threads
  set command [list env REPAIR_STEP=$name REPAIR_DB=$database {*}$settings \
    openroad -exit -no_init -threads $repair_threads [file join $flow_dir route_repair.tcl]]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    error "repair: the $name session failed: $message (see $log)"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {REPAIR STEP DONE} $text]} {
    error "repair: the $name session did not finish (see $log)"
  }
}

# check: the router's rule check in each window of a list, its markers gathered into one report
proc step_check {} {
  global block
  set found [dict create]
  set channel [open $::env(REPAIR_WINDOWS)]
  set windows [read $channel]
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach window $windows {
    incr index
    set box [lmap value $window {expr {round($value * $dbu)}}]
    set file $::env(REPAIR_OUT).$index
    file delete $file
    drt::check_drc -box $box -output_file $file -marker_name check$index
    if {[file exists $file]} {
      foreach marker [read_markers $file] {
        dict set found $marker 1
      }
      file delete $file
    }
  }
  write_markers [dict keys $found] $::env(REPAIR_OUT)
  puts "[dict size $found] markers in [llength $windows] windows"
}

# The router works over the whole die in its first iteration, which on the routed database took about 17 minutes and
# stopped on pins of untouched nets without an access point (DRT-1231). With the die and the gcell grid cut down to a
# window of whole gcells around the marker, its workers stay in the window and see the wires outside it as fixed
# shapes: it finds the marker in its first iteration, and its later ones rip up and route again what the marker
# touches. Only the marker's nets get guides, their own clipped to the window, since the router loads no design
# without one, and the other guides are kept aside and put back for the swap stage's global router. The pin access
# points are those of the route stage, kept in the database. A marker's window is a square of gcells around its
# centre (REPAIR_CENTER, REPAIR_HALF); a clock net's is the gcells under a box (REPAIR_BOX), and the nets in
# REPAIR_CLEAR lose their wire and are routed anew there (clear_and_guide).
proc step_window {} {
  global block report_dir
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  foreach lines [list $grid_x $grid_y] {
    for {set i 1} {$i < [llength $lines]} {incr i} {
      if {[lindex $lines $i] - [lindex $lines [expr {$i - 1}]] != $pitch} {
        error "the gcell grid is not uniform, so no window of whole gcells can be cut from it"
      }
    }
  }
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lassign $die_box dx0 dy0 dx1 dy1
  set dbu [$block getDbUnitsPerMicron]
  set gx0 [lindex $grid_x 0]
  set gy0 [lindex $grid_y 0]
  if {[info exists ::env(REPAIR_BOX)]} {
    # the whole gcells that a box touches
    lassign [lmap value $::env(REPAIR_BOX) {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
    set x0 [expr {max($gx0, $gx0 + (($bx0 - $gx0) / $pitch) * $pitch)}]
    set y0 [expr {max($gy0, $gy0 + (($by0 - $gy0) / $pitch) * $pitch)}]
    set nx [expr {min(($bx1 - $x0 + $pitch - 1) / $pitch, ($dx1 - $x0) / $pitch)}]
    set ny [expr {min(($by1 - $y0 + $pitch - 1) / $pitch, ($dy1 - $y0) / $pitch)}]
  } else {
    # a square of gcells around the gcell of a centre
    lassign [lmap value $::env(REPAIR_CENTER) {expr {round($value * $dbu)}}] cx cy
    set half $::env(REPAIR_HALF)
    set x0 [expr {max($gx0, $gx0 + (($cx - $gx0) / $pitch - $half) * $pitch)}]
    set y0 [expr {max($gy0, $gy0 + (($cy - $gy0) / $pitch - $half) * $pitch)}]
    set nx [expr {min(2 * $half + 1, ($dx1 - $x0) / $pitch)}]
    set ny [expr {min(2 * $half + 1, ($dy1 - $y0) / $pitch)}]
  }
  set x1 [expr {$x0 + ($nx + 1) * $pitch > $dx1 ? $dx1 : $x0 + $nx * $pitch}]
  set y1 [expr {$y0 + ($ny + 1) * $pitch > $dy1 ? $dy1 : $y0 + $ny * $pitch}]

  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    dict set held [$net getName] $boxes
    $net clearGuides
  }
  set names {}
  set cleared [expr {[info exists ::env(REPAIR_CLEAR)] ? $::env(REPAIR_CLEAR) : {}}]
  foreach name $cleared {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route again"
    }
    clear_and_guide $net $x0 $y0 $x1 $y1
    lappend names $name
  }
  foreach name $::env(REPAIR_NETS) {
    set net [$block findNet $name]
    foreach box [dict get $held $name] {
      lassign $box layer via bx0 by0 bx1 by1 congested
      if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
        continue
      }
      odb::dbGuide_create $net $layer $via [odb::new_Rect [expr {max($bx0, $x0)}] [expr {max($by0, $y0)}] \
        [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}]] $congested
    }
    if {[llength [$net getGuides]]} {
      lappend names $name
    }
  }
  set window [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
  puts [format "window %.3f %.3f %.3f %.3f um, nets with guides: %s" {*}$window [join $names {, }]]
  set channel [open $::env(REPAIR_OUT).window w]
  puts $channel $window
  close $channel
  if {![llength $names]} {
    puts "no net of the marker has a guide in the window"
    return
  }

  $block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]
  $grid resetGrid
  $grid addGridPatternX $x0 $nx $pitch
  $grid addGridPatternY $y0 $ny $pitch
  set failed [catch {detailed_route -no_pin_access -output_drc $::env(REPAIR_OUT).rpt -droute_end_iter $::env(REPAIR_ITERS) -or_seed 1 \
    -verbose 1} message]
  $block setDieArea [odb::new_Rect {*}$die_box]
  $grid resetGrid
  $grid addGridPatternX $gx0 [llength $grid_x] $pitch
  $grid addGridPatternY $gy0 [llength $grid_y] $pitch
  if {$failed} {
    puts "the router stopped: $message"
    return
  }

  foreach name $cleared {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "the router left $name without a wire"
    }
  }
  dict for {name boxes} $held {
    if {$name in $cleared} {
      continue
    }
    set net [$block findNet $name]
    $net clearGuides
    foreach box $boxes {
      lassign $box layer via bx0 by0 bx1 by1 congested
      odb::dbGuide_create $net $layer $via [odb::new_Rect $bx0 $by0 $bx1 $by1] $congested
    }
  }
  write_stage $::env(REPAIR_OUT)
}

# A clock net that the global router took round a macro is routed again in the window of its pins: its wire is
# taken out, and its guides cover the whole window on the clock layers and, on the layers below them, the gcells
# of its pins, through which the router reaches them.
proc clear_and_guide {net x0 y0 x1 y1} {
  global block clock_layers
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  lassign [split $clock_layers -] low high
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing $layer
    }
  }
  set layer_names [lmap layer $routing {$layer getName}]
  set first_clock [lsearch $layer_names $low]
  set last_clock [lsearch $layer_names $high]
  if {$first_clock < 0 || $last_clock < $first_clock} {
    error "clock layers $clock_layers not found among $layer_names"
  }
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set gx0 [lindex $grid_x 0]
  set gy0 [lindex $grid_y 0]
  set pin_boxes {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend pin_boxes [list \
      [expr {max($x0, $gx0 + (([$box xMin] - $gx0) / $pitch) * $pitch)}] \
      [expr {max($y0, $gy0 + (([$box yMin] - $gy0) / $pitch) * $pitch)}] \
      [expr {min($x1, $gx0 + (([$box xMax] - $gx0) / $pitch + 1) * $pitch)}] \
      [expr {min($y1, $gy0 + (([$box yMax] - $gy0) / $pitch + 1) * $pitch)}]]
  }
  for {set index 0} {$index <= $last_clock} {incr index} {
    set layer [lindex $routing $index]
    set boxes [expr {$index >= $first_clock ? [list [list $x0 $y0 $x1 $y1]] : $pin_boxes}]
    foreach box $boxes {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
      if {$index < $last_clock} {
        odb::dbGuide_create $net $layer [lindex $routing [expr {$index + 1}]] [odb::new_Rect {*}$box] 0
      }
    }
  }
}

# the box of a net's routed wire, in dbu, or {} without a wire
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# the box of a net's pins, ports included, in dbu
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# the clock nets from a net back to the root of its tree, through buffers and clock gates
proc clock_path_nets {net} {
  set nets {}
  while {$net ne "NULL" && $net ni $nets} {
    lappend nets $net
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# skew: the port skew on the extracted layout at the slow corner, as the swap stage measures it, and the detoured
# clock nets: those on the way to each port register beyond the target, and every other net of the clock trees,
# whose wire leaves the box of their pins by more than detour um in all. The first line of the output is
# {skew pin arrival mean count}; each further line is {net driver_arrival excess x0 y0 x1 y1 kind}, the box of the
# net's pins in um, and kind "port" for a net on a port register's clock path beyond the target, "tree" otherwise.
proc step_skew {} {
  global block func_sdc kit_dir port_skew_target detour
  set ::clock_tree_built 1
  read_constraints $func_sdc
  free_scan_enable
  set_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(REPAIR_OUT).spef
  read_spef $::env(REPAIR_OUT).spef
  set figure [port_skew clk]
  set mean [lindex $figure 3]
  set dbu [$block getDbUnitsPerMicron]
  set kinds [dict create]
  foreach pin [port_register_pins clk] {
    if {abs([get_property $pin arrival_max_rise] - $mean) <= $port_skew_target} {
      continue
    }
    foreach net [clock_path_nets [[sta::sta_to_db_pin $pin] getNet]] {
      dict set kinds [$net getName] port
    }
  }
  set tree 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $kinds [$net getName]]} {
      dict set kinds [$net getName] tree
      incr tree
    }
  }
  if {!$tree} {
    error "no net of the clock trees is marked as a clock net"
  }
  set channel [open $::env(REPAIR_OUT) w]
  puts $channel $figure
  dict for {name kind} $kinds {
    set net [$block findNet $name]
    set driver [clock_driver $net]
    set arrival [expr {$driver eq "" ? 0.0 : [get_property [get_pins [$driver getName]] arrival_max_rise]}]
    lassign [pin_box $net] px0 py0 px1 py1
    set box [wire_box $net]
    if {![llength $box]} {
      error "clock net $name has no wire"
    }
    lassign $box wx0 wy0 wx1 wy1
    set excess [expr {(max(0, $px0 - $wx0) + max(0, $wx1 - $px1) + max(0, $py0 - $wy0) + max(0, $wy1 - $py1)) \
      / double($dbu)}]
    if {$excess > $detour} {
      puts $channel [list $name $arrival $excess {*}[lmap value [list $px0 $py0 $px1 $py1] \
        {expr {$value / double($dbu)}}] $kind]
    }
  }
  close $channel
  puts [format "port skew %.1f ps at %s" [lindex $figure 0] [lindex $figure 1]]
}

# timing: on the skew session's parasitics, with one corner loaded as sign-off loads it, the clock nets of the
# endpoints whose hold slack at FF is below hold_floor (REPAIR_CORNER fast: the capture clock path of each such
# endpoint's cell), or of the clock pins of registers, macros and clock gates whose slew at TT is over
# clock_slew_floor (typ: the net that drives each).
# Each line of the output is {net reason}.
proc step_timing {} {
  global block func_sdc hold_floor clock_slew_floor
  set ::clock_tree_built 1
  read_constraints $func_sdc
  free_scan_enable
  set_parasitics
  read_spef $::env(REPAIR_SPEF)
  set reasons [dict create]
  set count 0
  if {$::env(REPAIR_CORNER) eq "fast"} {
    foreach pin [get_pins [all_registers -data_pins]] {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $hold_floor} {
        continue
      }
      incr count
      set inst [[sta::sta_to_db_pin $pin] getInst]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          foreach path_net [clock_path_nets $net] {
            if {![dict exists $reasons [$path_net getName]]} {
              dict set reasons [$path_net getName] [format "hold %.1f ps at FF at %s" $slack [get_full_name $pin]]
            }
          }
        }
      }
    }
    puts "$count endpoints below $hold_floor ps of hold at FF"
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach term [$net getITerms] {
        # the sinks of the trees, as sign-off counts clock pins: registers, macros and clock gates
        if {[$term isOutputSignal] || [string match BUF* [master_of [$term getInst]]]} {
          continue
        }
        set pin [get_pins [$term getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $clock_slew_floor} {
          incr count
          if {![dict exists $reasons [$net getName]]} {
            dict set reasons [$net getName] [format "clock slew %.1f ps at TT at %s" $slew [$term getName]]
          }
        }
      }
    }
    puts "$count clock pins over $clock_slew_floor ps of slew at TT"
  }
  set channel [open $::env(REPAIR_OUT) w]
  puts $channel $count
  dict for {name reason} $reasons {
    puts $channel [list $name $reason]
  }
  close $channel
}

# fill: filler of each threshold flavour, as in the route stage
proc step_fill {} {
  global vt_tags
  set fill_cells {}
  foreach size {FILLER FILLERxp5} {
    foreach tag $vt_tags {
      lappend fill_cells ${size}_ASAP7_75t_$tag
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  write_stage $::env(REPAIR_OUT)
}

if {$step ne "driver"} {
  if {$step in {skew timing}} {
    source [file join $flow_dir post_place.tcl]
    source [file join $flow_dir clock.tcl]
    source [file join $flow_dir port_clock.tcl]
    switch $::env(REPAIR_CORNER) {
      slow - fast {
        read_views $::env(REPAIR_CORNER)
      }
      typ {
        # read_views knows the slow and fast lists only
        read_lef $tech_lef
        foreach lef $cell_lefs {
          read_lef $lef
        }
        read_lef $macro_lef
        suppress_message STA 1212
        foreach lib [concat $typ_libs [list $macro_lib]] {
          read_liberty $lib
        }
      }
      default {
        error "no views for corner $::env(REPAIR_CORNER)"
      }
    }
  }
  read_db $::env(REPAIR_DB)
  set block [ord::get_db_block]
  step_$step
  puts "REPAIR STEP DONE"
  exit
}

# the driver
set work $build_dir/repair
file delete -force $work
file mkdir $work
set database $build_dir/5_2_route_unfilled.odb
set router [read_markers $report_dir/5_2_route_drc.rpt]
set windows [lmap marker $router {marker_window $marker}]
set channel [open $work/windows.txt w]
puts $channel $windows
close $channel
run_step check $database [list REPAIR_WINDOWS=$work/windows.txt REPAIR_OUT=$report_dir/5_2_repair_before.rpt] \
  $work/check_before.log
set first [read_markers $report_dir/5_2_repair_before.rpt]
puts "repair: [llength $first] of the router's [llength $router] markers are left on the routed database"

set notes {}
set left {}
set index 0
foreach marker $first {
  set nets {}
  foreach source [lindex $marker 2] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  set repaired 0
  foreach half $gcells {
    if {![llength $nets]} {
      lappend notes "[place_of $marker]: no signal net to route again"
      break
    }
    incr index
    lassign $marker type layer sources x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    run_step window $database [list "REPAIR_CENTER=$cx $cy" REPAIR_HALF=$half "REPAIR_NETS=$nets" REPAIR_ITERS=12 \
      REPAIR_OUT=$work/window_$index.odb] $work/window_$index.log
    set channel [open $work/window_$index.log]
    regexp {window [^\n]*} [read $channel] note
    close $channel
    if {![file exists $work/window_$index.odb]} {
      lappend notes "[place_of $marker], $half gcells each side: $note, not routed"
      break
    }
    # The whole window is checked before and after, and the result stands when the marker is gone and no other
    # one is new. A check over a box finds some markers only when the box is large enough: on run 026's layout a
    # corner spacing at 41.895 28.683 um showed in the window around the V3 marker and not in a box of 2 um around
    # it, nor in sign-off's check.
    set channel [open $work/window_$index.odb.window]
    set routed_window [string trim [read $channel]]
    close $channel
    set channel [open $work/check_$index.txt w]
    puts $channel [list [marker_window $marker] $routed_window]
    close $channel
    run_step check $database [list REPAIR_WINDOWS=$work/check_$index.txt REPAIR_OUT=$work/before_$index.rpt] \
      $work/before_$index.log
    run_step check $work/window_$index.odb [list REPAIR_WINDOWS=$work/check_$index.txt \
      REPAIR_OUT=$work/check_$index.rpt] $work/check_$index.log
    set before [read_markers $work/before_$index.rpt]
    set found [read_markers $work/check_$index.rpt]
    set new [lmap other $found {expr {$other in $before ? [continue] : $other}}]
    set kept [expr {$marker in $found}]
    lappend notes "[place_of $marker], $half gcells each side: $note; [llength $before] markers in the window before,\
      [llength $found] after, [llength $new] of them new[expr {$kept ? ", the marker kept" : ""}]"
    puts "repair: [lindex $notes end]"
    foreach other $new {
      lappend notes "  new: [place_of $other], [lindex $other 2]"
    }
    if {!$kept && ![llength $new]} {
      set database $work/window_$index.odb
      set repaired 1
      break
    }
  }
  if {!$repaired} {
    lappend left $marker
  }
}

# the router's windows checked again on the repaired database, then filled
run_step check $database [list REPAIR_WINDOWS=$work/windows.txt REPAIR_OUT=$report_dir/5_2_repair_drc.rpt] \
  $work/check_after.log
set final [read_markers $report_dir/5_2_repair_drc.rpt]
report_to $report_dir/5_2_repair.rpt {
  puts "router markers [llength $router], left after the rail stacks [llength $first], left after the repair\
    [llength $final]"
  foreach note $notes {
    puts $note
  }
  foreach marker $final {
    puts "left: [place_of $marker], [lindex $marker 2]"
  }
}
puts "repair: [llength $final] of [llength $first] markers left"

# Detoured clock nets. The global router can take a clock net round a macro whose pins lie on both sides of it: the
# upper layers are the only way across a macro, and M6 alone runs east to west there, where it carries the write
# and read buses. In run 028 the gated flit clock of ingress 1 crossed macro X(1,0) on three levels, and the routed
# detours put 70.8 ps of port skew on two port registers and over 40 ps on nine more, against 11.4 ps on the tree's
# placement estimates. On run 029's layout, after those three nets had been routed again, the flit registers'
# clock came about 45 ps earlier, and six endpoints in ingress 1's cell slots missed hold at FF behind their own
# capture clock nets' detours (up to 32.6 um), and a detoured leaf broke the clock slew limit at TT; 31 nets of the
# gated trees of ingress 1 and 2 had detours of 6 to 38 um. Routed together in one window (26 of them, round
# macro X(1,0)), they left 10 new M6 shorts with the buses at the macro's west edge after 8 router iterations. So a
# detoured clock net is routed again, alone in the window of its pins, when the port skew, hold at FF or clock
# slew at TT needs it (see above), nearest the root first; a window stands when it adds no marker. After each
# round the figures are measured again, since a repaired clock moves other paths. The repair is taken back whole
# if it leaves the port skew over the target and worse than before.

# one window over a box of pins for some nets; the database moves on when the window adds no marker
proc clock_window {names px0 py0 px1 py1 what max_area} {
  global database index work skew_notes skew_pads skew_iterations
  foreach pad $skew_pads {
    set place [format "%s, pad %.1f um" $what $pad]
    if {($px1 - $px0 + 2 * $pad) * ($py1 - $py0 + 2 * $pad) > $max_area} {
      lappend skew_notes "$place: window over $max_area um2, not routed"
      return 0
    }
    incr index
    set box [list [expr {$px0 - $pad}] [expr {$py0 - $pad}] [expr {$px1 + $pad}] [expr {$py1 + $pad}]]
    run_step window $database [list "REPAIR_BOX=$box" "REPAIR_CLEAR=$names" REPAIR_NETS= \
      REPAIR_ITERS=$skew_iterations REPAIR_OUT=$work/window_$index.odb] $work/window_$index.log
    if {![file exists $work/window_$index.odb]} {
      lappend skew_notes "$place: the router stopped (see $work/window_$index.log)"
      continue
    }
    set channel [open $work/window_$index.odb.window]
    set routed_window [string trim [read $channel]]
    close $channel
    set channel [open $work/check_$index.txt w]
    puts $channel [list $routed_window]
    close $channel
    run_step check $database [list REPAIR_WINDOWS=$work/check_$index.txt REPAIR_OUT=$work/before_$index.rpt] \
      $work/before_$index.log
    run_step check $work/window_$index.odb [list REPAIR_WINDOWS=$work/check_$index.txt \
      REPAIR_OUT=$work/check_$index.rpt] $work/check_$index.log
    set before [read_markers $work/before_$index.rpt]
    set found [read_markers $work/check_$index.rpt]
    set new [lmap other $found {expr {$other in $before ? [continue] : $other}}]
    lappend skew_notes "$place: window [format {%.3f %.3f %.3f %.3f} {*}$routed_window] um;\
      [llength $before] markers in the window before, [llength $found] after, [llength $new] of them new"
    puts "repair: [lindex $skew_notes end]"
    foreach other $new {
      lappend skew_notes "  new: [place_of $other], [lindex $other 2]"
    }
    if {![llength $new]} {
      set database $work/window_$index.odb
      return 1
    }
  }
  return 0
}

# the output of a timing session: {count reasons}
proc read_timing {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set reasons [dict create]
  foreach line [lrange $lines 1 end] {
    dict set reasons [lindex $line 0] [lindex $line 1]
  }
  return [list [lindex $lines 0] $reasons]
}

set skew_database $database
set skew_notes {}
set routed_again {}
set skew_first ""
for {set round 0} {1} {incr round} {
  run_step skew $database [list REPAIR_CORNER=slow REPAIR_OUT=$work/skew_$round.txt] $work/skew_$round.log
  set channel [open $work/skew_$round.txt]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  lassign [lindex $lines 0] skew skew_pin skew_arrival skew_mean skew_count
  if {$skew_first eq ""} {
    set skew_first $skew
  }
  set timing [dict create]
  foreach corner {fast typ} {
    run_step timing $database [list REPAIR_CORNER=$corner REPAIR_SPEF=$work/skew_$round.txt.spef \
      REPAIR_OUT=$work/timing_${corner}_$round.txt] $work/timing_${corner}_$round.log
    dict set timing $corner [read_timing $work/timing_${corner}_$round.txt]
  }
  file delete $work/skew_$round.txt.spef
  lassign [dict get $timing fast] hold_count hold_reasons
  lassign [dict get $timing typ] slew_count slew_reasons
  set entries [lrange $lines 1 end]
  set todo {}
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry name driver_arrival excess px0 py0 px1 py1 kind
    set why {}
    if {$kind eq "port"} {
      lappend why "port register beyond the port-skew target"
    }
    foreach reasons [list $hold_reasons $slew_reasons] {
      if {[dict exists $reasons $name]} {
        lappend why [dict get $reasons $name]
      }
    }
    if {[llength $why] && $name ni $routed_again} {
      lappend todo [list $entry [join $why {; }]]
    }
  }
  lappend skew_notes [format "%s: port skew %.1f ps at %s (arrival %.1f ps, mean %.1f ps, %d port registers); %d\
    endpoints below %.1f ps of hold at FF; %d clock pins over %.1f ps of slew at TT; %d detoured clock nets, %d of\
    them to be routed again" [expr {$round ? "after round $round" : "before the repair"}] $skew $skew_pin \
    $skew_arrival $skew_mean $skew_count $hold_count $hold_floor $slew_count $clock_slew_floor [llength $entries] \
    [llength $todo]]
  puts "repair: [lindex $skew_notes end]"
  if {![llength $todo] || $round == $skew_rounds} {
    break
  }
  foreach item $todo {
    lassign $item entry why
    lassign $entry name driver_arrival excess px0 py0 px1 py1 kind
    lappend routed_again $name
    clock_window [list $name] $px0 $py0 $px1 $py1 [format "%s (driver arrival %.1f ps, wire %.1f um outside its\
      pins' box; %s)" $name $driver_arrival $excess $why] $skew_max_area
  }
}
if {$skew > $port_skew_target && $skew > $skew_first} {
  lappend skew_notes [format "the clock-net repair is taken back: port skew %.1f ps after it against %.1f ps before" \
    $skew $skew_first]
  set database $skew_database
}
report_to $report_dir/5_2_repair_skew.rpt {
  foreach note $skew_notes {
    puts $note
  }
}
run_step fill $database [list REPAIR_OUT=$build_dir/5_2_repair.odb] $work/fill.log
