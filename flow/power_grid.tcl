add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Straps are centred on routing tracks, so each one takes the fewest signal tracks. The offset places the first strap's centre.
proc strap_offset {layer pitch core_start} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [expr {$origin / double($microns)}]
  set step [expr {$step / double($microns)}]
  set first [expr {ceil(($core_start + $pitch / 4 - $origin) / $step) * $step + $origin}]
  return [format %.3f [expr {$first - $core_start}]]
}

# core grid
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap start} [list M5 $m5_strap $core_left M6 $m6_strap $core_bottom M7 $m7_strap $core_left] {
  set width [dict get $strap width]
  set pitch [dict get $strap pitch]
  set offset [strap_offset $layer $pitch $start]
  set extend [expr {$layer eq $top_layer ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset $offset {*}$extend
}
# An M6 pair at the north and at the south edge of the core. Current enters only through the M7 pins at those edges,
# and reaches the M5 straps, which carry most of it, only where M7 crosses M6. Without the pairs the first VDD
# strap on M6 lay 8 um inside the core at the south and 10 um at the north, so M7 alone carried each column's
# current over 10 to 12 um: the top row read 8.8 mV of drop before any other, and VDD 3.66% in all (run 009).
set m6_width [dict get $m6_strap width]
set m6_layer [[ord::get_db_tech] findLayer M6]
lassign [[[ord::get_db_block] findTrackGrid $m6_layer] getGridPatternY 0] m6_origin - m6_step
set m6_origin [expr {$m6_origin / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m6_step [expr {$m6_step / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set edge_pair_gap [expr {10 * $m6_step}]
set edge_inset 0.6
set south_centre [expr {ceil(($core_bottom + $edge_inset - $m6_origin) / $m6_step) * $m6_step + $m6_origin}]
set north_centre [expr {floor(($core_top - $edge_inset - $edge_pair_gap - $m6_origin) / $m6_step) * $m6_step + $m6_origin}]
foreach {centre first} [list $south_centre POWER $north_centre GROUND] {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch [expr {4 * $edge_pair_gap}] \
    -spacing [expr {$edge_pair_gap - $m6_width}] -offset [format %.3f [expr {$centre - $core_bottom}]] \
    -number_of_straps 1 -starts_with $first
}
add_pdn_connect -grid core -layers {M1 M2}
# eight cuts keep the M3 pad of a rail stack 392 nm wide under the 0.600 um straps
add_pdn_connect -grid core -layers {M2 M5} -max_columns 8
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart where the kit's deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# macro rails on M4 join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_name -voltage_domains Core \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The via stack from a rail to an M5 strap leaves an M3 pad across the tracks under the strap. With a stack at every
# rail the pads lay 0.54 um apart and the router left spacing markers and shorts beside them (63 in run 012). Each
# rail is therefore joined to every other strap of its net, staggered from strap to strap, so it still reaches a
# strap every two strap pitches and the pads under a strap lie 1.08 um apart. The first and the last stack of each
# rail segment stay, so a segment's ends are no further from a stack than with a stack at every strap; on run 014's
# layout this cut the worst VSS drop of a static probe from 56.1 to 46.7 mV (VDD 44.3 to 44.0 mV) for 888 more
# stacks on each net.
proc stagger_rail_stacks {block} {
  set microns [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    set strap_edges {}
    set rail_centres {}
    set rail_segments [dict create]
    set vias [dict create]
    set patches [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M2 M3 M4}} {
            dict lappend vias [$box getViaXY] $box
          }
          continue
        }
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch [[$box getTechLayer] getName] {
          M2 {
            lappend rail_centres [lindex $centre 1]
            dict lappend rail_segments [lindex $centre 1] [list [$box xMin] [$box xMax]]
          }
          M3 {
            # pdngen fills the gap between the two via pads of a full-width stack, so the fill goes with the stack
            if {[$box getWireShapeType] eq "DRCFILL"} {
              dict lappend patches $centre $box
            }
          }
          M5 {
            lappend strap_edges [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    set strap_edges [lsort -unique -integer -index 0 $strap_edges]
    set rail_centres [lsort -unique -integer $rail_centres]

    # stacks by rail segment, with their strap and rail
    set segments [dict create]
    dict for {y spans} $rail_segments {
      foreach span $spans {
        dict set segments [list $y {*}$span] {}
      }
    }
    dict for {origin boxes} $vias {
      lassign $origin x y
      set rail [lsearch -exact -integer -sorted $rail_centres $y]
      set strap [lsearch -exact [lmap edges $strap_edges {
        expr {[lindex $edges 0] <= $x && $x <= [lindex $edges 1]}
      }] 1]
      if {$rail < 0 || $strap < 0 || [llength $boxes] != 3} {
        continue
      }
      if {[dict exists $patches $origin]} {
        lappend boxes {*}[dict get $patches $origin]
      }
      foreach span [dict get $rail_segments $y] {
        lassign $span left right
        if {$left <= $x && $x <= $right} {
          dict lappend segments [list $y $left $right] [list $strap $rail $boxes]
          break
        }
      }
    }

    # even straps on even rails, odd straps on odd rails
    set strap_kept [lrepeat [llength $strap_edges] 0]
    set total 0
    set removed 0
    dict for {segment stacks} $segments {
      lassign $segment y left
      if {![llength $stacks]} {
        error "$net_name rail at y [expr {$y / double($microns)}] um from x [expr {$left / double($microns)}] um\
          has no stack to M5"
      }
      # The first and the last stack of a segment stay whatever their parity: in run 015 the worst VSS drop
      # (3.22%) lay at the east end of a rail segment cut short by the east cluster's halo, up to a strap pitch
      # from its last stack.
      set straps [lsort -integer [lmap stack $stacks {lindex $stack 0}]]
      set ends [list [lindex $straps 0] [lindex $straps end]]
      set kept {}
      foreach stack $stacks {
        lassign $stack strap rail
        if {($strap + $rail) % 2 == 0 || $strap in $ends} {
          lappend kept $stack
        }
      }
      foreach stack $stacks {
        lassign $stack strap rail boxes
        incr total
        if {$stack in $kept} {
          lset strap_kept $strap [expr {[lindex $strap_kept $strap] + 1}]
          continue
        }
        foreach box $boxes {
          odb::dbSBox_destroy $box
        }
        incr removed
      }
    }
    puts "$net_name rail stacks: $total, $removed removed, [expr {$total - $removed}] kept"
    foreach count $strap_kept edges $strap_edges {
      if {$count == 0} {
        error "$net_name strap at x [expr {[lindex $edges 0] / double($microns)}] um is left with no rail stack"
      }
    }
  }
}
stagger_rail_stacks $block

# supply pins on the M7 straps, only in the margins at the north and south edges,
# so that the grid is fed from those edges alone
set die [$block getDieArea]
set core_box [$block getCoreArea]
set top_metal [[ord::get_db_tech] findLayer $top_layer]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_metal} {
        continue
      }
      foreach {bottom top} [list [$die yMin] [$core_box yMin] [$core_box yMax] [$die yMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal [$wire xMin] $bottom [$wire xMax] $top
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# supply checks
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are unconnected: [lrange $unconnected 0 9]"
}

set strap_share [strap_shares $block]
set lines {}
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lappend lines [format "%s straps %.3f um every %.3f um per rail, %.1f%% of the tracks" $layer \
    [dict get $strap width] [dict get $strap pitch] [expr {100 * [dict get $strap_share $layer]}]]
}
set grid_summary [join $lines \n]
puts $grid_summary
foreach {layer limit} $strap_share_limit {
  if {[dict get $strap_share $layer] > $limit} {
    error "$layer straps take [format %.1f [expr {100 * [dict get $strap_share $layer]}]]% of the tracks, above [expr {100 * $limit}]%"
  }
}
