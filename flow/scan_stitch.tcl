set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Down the west half of a chain's span and back up the east half, in rows that alternate direction, so that
# both ends of the chain lie at the north edge beside its pins.
proc serpentine {flops row_height} {
  set placed [lmap inst $flops {list $inst {*}[flop_centre $inst]}]
  set xs [lsort -integer [lmap entry $placed {lindex $entry 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set order {}
  foreach half {west east} {
    set rows {}
    foreach entry $placed {
      lassign $entry inst x y
      if {($half eq "west") != ($x < $middle)} {
        continue
      }
      dict lappend rows [expr {$y / $row_height}] $entry
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$half eq "west"} {
      set row_keys [lreverse $row_keys]
    }
    set eastward [expr {$half eq "west"}]
    foreach key $row_keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      set eastward [expr {!$eastward}]
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
    }
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  return $bterm
}

# Takes away a buffer or tie cell whose output drives nothing, and then whatever fed only it.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# flops of each clock
set domain_flops {}
foreach clock {clk cfg_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domain_flops $clock $flops
}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}
set clocked [expr {[llength [dict get $domain_flops clk]] + [llength [dict get $domain_flops cfg_clk]]}]
if {$clocked != $scan_flop_count} {
  error "$scan_flop_count scan flops, but $clocked of them are clocked by clk or cfg_clk alone"
}

# chains by location: eight across the clk flops from west to east, one for cfg_clk
# No chain crosses a clock, so no lockup latch is needed.
set chains {}
set by_x [lsort -integer -index 1 [lmap inst [dict get $domain_flops clk] {list $inst [lindex [flop_centre $inst] 0]}]]
set count [llength $by_x]
set clk_chains [llength [dict get $scan_chains clk]]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
}
lappend chains [dict get $domain_flops cfg_clk]

set row_height [expr {round($scan_row_height * $microns)}]
set scan_spans {}
set lines {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [serpentine [lindex $chains $chain] $row_height]

  # no chain ends on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [list {*}[lrange $order 0 [expr {$last - 1}]] {*}[lrange $order [expr {$last + 1}] end] [lindex $order $last]]
  }

  set input [port_net $block scan_in\[$chain\]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $input connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set output [port_net $block scan_out\[$chain\]]
  set old [$output getNet]
  $output connect $net
  remove_dead_driver $old

  set xs [lmap inst $order {lindex [flop_centre $inst] 0}]
  set low [expr {[tcl::mathfunc::min {*}$xs] / $microns}]
  set high [expr {[tcl::mathfunc::max {*}$xs] / $microns}]
  dict set scan_spans $chain [list $low $high]
  lappend lines [format "chain %d: %5d flops, x %.1f to %.1f um, ends on %s" $chain [llength $order] $low $high \
    [[lindex $order end] getName]]
}
set scan_summary [join $lines \n]
puts $scan_summary
