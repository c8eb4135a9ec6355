source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow library.tcl]

if {[info exists ::env(DATABASE)]} {
  set placed_path [file normalize $::env(DATABASE)]
} else {
  set placed_path $build_dir/3_place.odb
}
set floorplan_path $build_dir/2_floorplan.odb
set failures 0

proc verdict {item passed detail} {
  global failures
  puts [format "%s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc load {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc physical_only {inst} {
  return [string match *TAPCELL* [[$inst getMaster] getName]]
}

proc placement_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {![physical_only $inst]} {
      set box [$inst getBBox]
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
  }
  return $area
}

# outline and utilization as cells enter placement
set start [load $floorplan_path]
set core [$start getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set starting [expr {100 * [placement_area $start] / $core_area}]
verdict "starting utilization" [expr {abs($starting - 100 * $utilization) <= 0.5}] \
  [format "%.2f%% of the core, target %.0f%%" $starting [expr {100 * $utilization}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict "outline" [expr {abs($aspect - $aspect_ratio) <= 0.05}] \
  [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

set block [load $placed_path]
set die [$block getDieArea]
set placed_core [$block getCoreArea]
verdict "outline unchanged" [expr {[$placed_core dx] == [$core dx] && [$placed_core dy] == [$core dy]}] \
  [format "placed core %.3f x %.3f um" [um [$placed_core dx]] [um [$placed_core dy]]]
puts [format "INFO utilization after placement %.1f%%" [expr {100 * [placement_area $block] / $core_area}]]

# macros: clusters, rows, columns and orientations
set expected_orient {0 MY 1 R0 2 R180 3 MX}
set macro_box {}
foreach inst [macros $block] {
  if {![regexp $macro_index_pattern [$inst getName] -> input output]} {
    verdict "macro names" 0 "cannot read the crosspoint of [$inst getName]"
    continue
  }
  set box [$inst getBBox]
  dict set macro_box $input,$output [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  verdict "macro orientation" [expr {[$inst getOrient] eq [dict get $expected_orient $input]}] \
    "X($input,$output) [$inst getOrient], planned [dict get $expected_orient $input]"
  verdict "macro fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "X($input,$output) [$inst getPlacementStatus]"
}
verdict "macro count" [expr {[dict size $macro_box] == 8}] "[dict size $macro_box] crosspoint macros"
if {[dict size $macro_box] == 8} {
  foreach output {0 1} {
    lassign [dict get $macro_box 0,$output] top_left_x1 - top_left_x2 top_y1
    lassign [dict get $macro_box 1,$output] top_right_x1
    lassign [dict get $macro_box 2,$output] - - - bottom_y2
    verdict "macro rows" [expr {$top_y1 >= $bottom_y2}] "inputs 0 and 1 above inputs 2 and 3 for output $output"
    set spine [um [expr {$top_right_x1 - $top_left_x2}]]
    verdict "macro spine" [expr {$top_left_x2 < $top_right_x1 && abs($spine - $spine_width) <= 3}] \
      [format "output %d spine %.1f um" $output $spine]
  }
  set west_right [tcl::mathfunc::max {*}[lmap key {0,0 1,0 2,0 3,0} {lindex [dict get $macro_box $key] 2}]]
  set east_left [tcl::mathfunc::min {*}[lmap key {0,1 1,1 2,1 3,1} {lindex [dict get $macro_box $key] 0}]]
  verdict "macro clusters" [expr {$west_right < $east_left}] \
    [format "output 0 west of output 1, centre column %.1f um" [um [expr {$east_left - $west_right}]]]

  # read pins near each cluster's centre
  foreach output {0 1} {
    set xs {}
    set ys {}
    foreach input {0 1 2 3} {
      lassign [dict get $macro_box $input,$output] x1 y1 x2 y2
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set farthest 0
    foreach inst [macros $block] {
      regexp $macro_index_pattern [$inst getName] -> input inst_output
      if {$inst_output != $output} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} {
          continue
        }
        set pin [$iterm getBBox]
        set distance [expr {max(abs(([$pin xMin] + [$pin xMax]) / 2 - $centre_x), abs(([$pin yMin] + [$pin yMax]) / 2 - $centre_y))}]
        set farthest [expr {max($farthest, $distance)}]
      }
    }
    verdict "read pins" [expr {[um $farthest] <= 14}] \
      [format "output %d read pins within %.1f um of the cluster centre" $output [um $farthest]]
  }
}

# nothing inside a macro's keep-out
set halo [expr {round($macro_halo * 1000)}]
set intruders {}
foreach inst [macros $block] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      lappend intruders [$other getName]
    }
  }
}
verdict "macro keep-outs" [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# pin sides and order
proc side_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set wrong {}
set span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set side [side_of $box $die]
        if {$side ni {north south} || [[$box getTechLayer] getName] ne $top_layer} {
          lappend wrong "$name on $side [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [side_of $box $die]
  if {[regexp {^in(\d)_} $name -> port]} {
    set expected west
    set group in$port
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[regexp {^out(\d)_} $name -> port]} {
    set expected south
    set group out$port
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set expected north
    set group north
    set position 0
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
  dict lappend span $group $position
}
verdict "pin sides" [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 3]"
set order_ok 1
foreach {upper lower} {in0 in1 in1 in2 in2 in3} {
  if {[tcl::mathfunc::min {*}[dict get $span $upper]] <= [tcl::mathfunc::max {*}[dict get $span $lower]]} {
    set order_ok 0
  }
}
verdict "ingress pin order" $order_ok "in0 to in3 from north to south, each port in its own band"
set regions [floorplan_regions $block]
set egress_ok 1
foreach output {0 1} side {west east} {
  lassign [dict get $regions ${side}_south] left - right
  foreach position [dict get $span out$output] {
    if {[um $position] < $left || [um $position] > $right} {
      set egress_ok 0
    }
  }
}
verdict "egress pin order" $egress_ok "out0 under the west cluster, out1 under the east cluster"

# scan flops, enables and chains
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# the port or root that a pin reaches back through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind ne "inst"} {
      return $object
    }
    set master [[$object getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$object findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$object findITerm CLK] getNet]
    } else {
      return [$object getName]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and outputs that a net reaches through buffers, inverters and lockup latches
proc scan_sinks {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match DLL* $master] && $pin eq "D")} {
      lappend found {*}[scan_sinks [output_net $inst]]
    }
  }
  return $found
}

set plain {}
set flops {}
set enables_wrong 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    lappend flops $inst
    if {[source_port [[$inst findITerm SE] getNet]] ne $scan_enable} {
      incr enables_wrong
    }
  }
}
verdict "scan flops" [expr {![llength $plain] && [llength $flops]}] \
  "[llength $flops] scan flops, [llength $plain] flops without scan [lrange $plain 0 2]"
verdict "scan enables" [expr {!$enables_wrong}] "$enables_wrong scan flops whose SE does not come from $scan_enable"

set visited {}
set chain_report {}
set chains_ok 1
dict for {clock numbers} $scan_chains {
  foreach chain $numbers {
    set input [$block findBTerm scan_in\[$chain\]]
    set sinks [scan_sinks [$input getNet]]
    set length 0
    set last ""
    set domain_ok 1
    while {[llength $sinks] == 1 && ![string match scan_out* [lindex $sinks 0]]} {
      set inst [lindex $sinks 0]
      if {[dict exists $visited $inst]} {
        set chains_ok 0
        break
      }
      dict set visited $inst $chain
      incr length
      if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
        set domain_ok 0
      }
      set last $inst
      set sinks [scan_sinks [[$inst findITerm QN] getNet]]
    }
    set ends [expr {$sinks eq [list scan_out\[$chain\]]}]
    set synchronizer [expr {$last ne "" && [string match $synchronizer_first_stage [$last getName]]}]
    if {!$ends || !$domain_ok || $synchronizer || !$length} {
      set chains_ok 0
    }
    lappend chain_report "$chain:$length[expr {$ends ? "" : " open"}][expr {$domain_ok ? "" : " mixed"}][expr {$synchronizer ? " sync" : ""}]"
  }
}
set unchained [expr {[llength $flops] - [dict size $visited]}]
verdict "scan chains" [expr {$chains_ok && !$unchained}] "lengths [join $chain_report {, }], $unchained flops on no chain"

# nothing above the top metal
set tech [[$block getDataBase] getTech]
set layers [lmap layer [$tech getLayers] {$layer getName}]
set present {}
foreach name {V7 M8 V8 M9 V9 Pad} {
  if {$name in $layers} {
    lappend present $name
  }
}
set top_routing ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_routing [$layer getName]
  }
}
verdict "technology layers" [expr {![llength $present] && $top_routing eq $top_layer}] \
  "top routing layer $top_routing, layers above $top_layer: [expr {[llength $present] ? $present : "none"}]"
set settings_ok [expr {[lindex [split $signal_layers -] end] eq $top_layer && [lindex [split $clock_layers -] end] eq $top_layer}]
verdict "routing settings" $settings_ok "signals $signal_layers, clocks $clock_layers"
set high 0
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict "wires above $top_layer" [expr {!$high}] "$high shapes"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
