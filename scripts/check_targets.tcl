set floorplan_path $::env(TARGETS_FLOORPLAN)
set final_path $::env(TARGETS_FINAL)
set failures 0

proc result {target figure limit passed} {
  global failures
  puts [format "%-34s %-34s %-16s %s" $target $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr failures
  }
}

proc load {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc physical_only {master} {
  return [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# utilization at the floorplan: cells as they enter placement and macros, over the core
set target "utilization at floorplan"
if {![file exists $floorplan_path]} {
  result $target "missing $floorplan_path" "56 +- 0.5 %" 0
} else {
  set block [load $floorplan_path]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  result $target [format "%.2f %%" $utilization] "56 +- 0.5 %" [expr {abs($utilization - 56.0) <= 0.5}]
}

set final_targets {
  "SLVT share of cells" "M7 tracks under straps" "M6 tracks under straps" "power pins" "signal pin edges"
  "in0 to in3 north to south" "out0 west of out1" "signal wire layers"
}
if {![file exists $final_path]} {
  foreach target $final_targets {
    result $target "missing $final_path" "" 0
  }
  exit 1
}
set block [load $final_path]
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# slvt share, physical-only cells and macros left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result "SLVT share of cells" [format "%.1f %% (%d of %d)" $share $slvt $cells] "at most 35 %" \
  [expr {$cells > 0 && $share <= 35.0}]

# A track is taken by a strap when a wire of minimum width on it would stand closer to the strap than the
# layer's spacing to that strap. Tracks are counted across the core.
foreach {name limit} {M7 20 M6 15} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$block findTrackGrid $layer] eq "NULL"} {
    result "$name tracks under straps" "no $name tracks" "at most $limit %" 0
    continue
  }
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
    set low [$core xMin]
    set high [$core xMax]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set low [$core yMin]
    set high [$core yMax]
  }
  set intervals {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set length [expr {max([$box getDX], [$box getDY])}]
        set reach [expr {[$layer getSpacing $width $length] + [$layer getWidth] / 2}]
        if {$vertical} {
          lappend intervals [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        } else {
          lappend intervals [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }
  }
  set tracks 0
  set taken 0
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {$origin + $index * $step}]
    if {$track < $low || $track > $high} {
      continue
    }
    incr tracks
    foreach interval $intervals {
      if {$track > [lindex $interval 0] && $track < [lindex $interval 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {$tracks ? 100.0 * $taken / $tracks : 100.0}]
  result "$name tracks under straps" [format "%.1f %% (%d of %d)" $share $taken $tracks] "at most $limit %" \
    [expr {$tracks > 0 && [llength $intervals] > 0 && $share <= $limit}]
}

# Supply pins on M7 alone, each in the margin at the north or south edge, so that supply enters only there.
set shapes 0
set misplaced {}
set unfed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set north [expr {[$box yMax] == [$die yMax] && [$box yMin] >= [$core yMax]}]
      set south [expr {[$box yMin] == [$die yMin] && [$box yMax] <= [$core yMin]}]
      set across [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
      if {$layer ne "M7" || !($north || $south) || $across} {
        lappend misplaced [format "%s %s (%.3f %.3f) (%.3f %.3f)" [$bterm getName] $layer \
          [microns $block [$box xMin]] [microns $block [$box yMin]] [microns $block [$box xMax]] [microns $block [$box yMax]]]
      } elseif {$north} {
        dict set sides north 1
      } else {
        dict set sides south 1
      }
    }
  }
  if {[dict size $sides] < 2} {
    lappend unfed [$bterm getName]
  }
}
result "power pins" "[llength $misplaced] of $shapes off M7 north/south" "none" \
  [expr {$shapes > 0 && ![llength $misplaced] && ![llength $unfed]}]
foreach line [lrange $misplaced 0 4] {
  puts "  $line"
}
if {[llength $unfed]} {
  puts "  without pins on both the north and south edges: $unfed"
}

# signal pins by group
set groups {
  west {^in[0-3]_(valid|sop|eop|prio|dest|data|credit|ready|peer_ready)$}
  south {^out[01]_(valid|sop|eop|prio|src|data|credit|ready|peer_ready)$}
  north {^(cfg_.*|clk|rst_n|scan_.*)$}
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name {}]
  set edge ""
  foreach {side pattern} $groups {
    if {[regexp $pattern $base]} {
      set edge $side
    }
  }
  set box [$bterm getBBox]
  if {$edge eq "" || ![llength [$bterm getBPins]]} {
    lappend wrong "$name (no edge or not placed)"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set touches [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $touches $edge]} {
    lappend wrong "$name not on the $edge edge"
  }
  if {[regexp {^in(\d)_} $name -> port]} {
    lappend west_y($port) $y
  } elseif {[regexp {^out(\d)_} $name -> port]} {
    lappend south_x($port) $x
  }
}
result "signal pin edges" "[llength $wrong] of $pins on the wrong edge" "none" [expr {$pins > 0 && ![llength $wrong]}]
foreach line [lrange $wrong 0 4] {
  puts "  $line"
}

set order "in order"
if {[array size west_y] != 4} {
  set order "[array size west_y] of 4 ports"
}
for {set port 0} {[array size west_y] == 4 && $port < 3} {incr port} {
  set next [expr {$port + 1}]
  if {[tcl::mathfunc::min {*}$west_y($port)] <= [tcl::mathfunc::max {*}$west_y($next)]} {
    set order "in$port reaches below in$next"
    break
  }
}
result "in0 to in3 north to south" $order "" [expr {$order eq "in order"}]

set order "in order"
if {[array size south_x] != 2} {
  set order "[array size south_x] of 2 ports"
} elseif {[tcl::mathfunc::max {*}$south_x(0)] >= [tcl::mathfunc::min {*}$south_x(1)]} {
  set order "out0 reaches east of out1"
}
result "out0 west of out1" $order "" [expr {$order eq "in order"}]

# Signal wires count by layer: a segment between two points of a path, or a patch. A path that only starts
# on a pin's layer before its first via is no wire there.
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set segments {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  set points 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set points 0
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set points 1
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$points > 0 && $point ne $last} {
        dict incr segments [[$decoder getLayer] getName]
      }
      set last $point
      incr points
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set points 1
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      dict incr segments [[$decoder getLayer] getName]
    }
  }
}
set outside {}
set inside 0
dict for {name count} $segments {
  set level [[$tech findLayer $name] getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    lappend outside "$name $count"
  } else {
    incr inside $count
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend outside "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result "signal wire layers" "$inside on M2-M7, [llength $outside] outside" "M2 to M7" \
  [expr {$inside > 0 && ![llength $outside]}]
foreach line [lrange $outside 0 4] {
  puts "  $line"
}

exit [expr {$failures ? 1 : 0}]
