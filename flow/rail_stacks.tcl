# rail stacks against the router's markers
# The whole stack (V2 to V4 at one strap crossing) goes, so no pad is left split. The rail keeps its other
# stacks, and sign-off measures the drop again.
proc marker_boxes {report layer nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set sources {}
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 on]} {
      incr count -1
      foreach net $nets {
        if {$on eq $layer && [lsearch -exact $sources net:$net] >= 0} {
          lappend boxes [list $net [expr {round($x0 * $dbu) - 1}] [expr {round($y0 * $dbu) - 1}] \
            [expr {round($x1 * $dbu) + 1}] [expr {round($y1 * $dbu) + 1}]]
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "unread line in $report: $line"
    }
  }
  close $stream
  if {$count != 0} {
    error "$report: a violation without its box"
  }
  return $boxes
}

proc clear_stacks_at_markers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers [marker_boxes $report M3 {VDD VSS}]
  set cleared {}
  set kept {}
  foreach name {VDD VSS} {
    set stacks [dict create]
    set hit [dict create]
    set rails {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M2"} {
            lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![regexp {^VIA(23|34|45)_} [$via getName]]} {
          continue
        }
        lassign [$box getViaXY] x y
        dict lappend stacks "$x $y" $box
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M3"} {
            continue
          }
          foreach marker $markers {
            lassign $marker net x0 y0 x1 y1
            if {$net eq $name && $x + [$shape xMin] <= $x1 && $x0 <= $x + [$shape xMax]
                && $y + [$shape yMin] <= $y1 && $y0 <= $y + [$shape yMax]} {
              dict set hit "$x $y" 1
            }
          }
        }
      }
    }
    # a stack that is the last one left on its rail segment stays, so no segment is cut off
    foreach origin [dict keys $hit] {
      lassign $origin x y
      set others 0
      foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        dict for {other boxes} $stacks {
          lassign $other ox oy
          if {$other ne $origin && $ox >= $x0 && $ox <= $x1 && $oy >= $y0 && $oy <= $y1} {
            incr others
          }
        }
      }
      set place [format "%s %.3f %.3f %d" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [llength [dict get $stacks $origin]]]
      if {$others == 0} {
        lappend kept $place
        continue
      }
      foreach box [dict get $stacks $origin] {
        odb::dbSBox_destroy $box
      }
      dict unset stacks $origin
      lappend cleared $place
    }
  }
  return [list [llength $markers] $cleared $kept]
}

