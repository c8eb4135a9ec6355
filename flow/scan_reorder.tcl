# Scan chains ordered again after the clock tree, sourced by cts.tcl.
#
# The chains are stitched by location after global placement, before the tree exists, so neighbours on a chain
# often sit on different leaves of the tree, and each such hop is a hold path across the skew between two
# branches: 11,977 of the 13,350 hold buffers of run 007 ended on scan inputs. Each chain keeps its flops and its
# ends, and is walked again from its first flop: to the nearest flop of the same leaf while one is left, else to the
# nearest flop of any leaf. A hop then changes leaf about once for each leaf. Gathering the leaves in the order of
# their mean position on the old chain instead made the scan wires 3.6 times as long (300,000 um against 82,600).

# the flop whose scan input a net reaches, directly or through buffers; the chain's successor
proc scan_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match SDF* [master_of $inst]] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* [master_of $inst]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan reorder: [llength $found] scan inputs on one chain link"
  }
  return [lindex $found 0]
}

# the load on a net that leads, directly or through buffers, to a port: the bterm itself or a buffer's input
proc port_load {net port} {
  if {[$port getNet] eq $net} {
    return $port
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [master_of $inst]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [port_load $output $port] ne ""} {
        return $term
      }
    }
  }
  return ""
}

# a buffer left driving nothing goes, and so does whatever fed only it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [master_of $driver]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc hop_length {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: [$inst getName] has no clock"
  }
  return [$net getName]
}

proc reorder_scan_chains {block chain_count synchronizer_first_stage} {
  set lines {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan reorder: no ports for chain $chain"
    }

    # the chain as stitched
    set first_net [$scan_in getNet]
    set order {}
    set net $first_net
    while {[set inst [scan_successor $net]] ne ""} {
      if {![llength $order]} {
        set first_net [[$inst findITerm SI] getNet]
      }
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if {[llength $order] > 100000} {
        error "scan reorder: chain $chain does not end"
      }
    }
    set out_load [port_load $net $scan_out]
    if {![llength $order] || $out_load eq ""} {
      error "scan reorder: chain $chain does not reach scan_out\[$chain\]"
    }
    set old_last [lindex $order end]

    # a walk from the chain's first flop: the nearest flop of the same leaf while one is left, else the nearest
    # flop of any leaf; the old last flop stays last, beside the scan output
    set x [dict create]
    set y [dict create]
    set leaf [dict create]
    set members [dict create]
    foreach inst [lrange $order 1 end-1] {
      lassign [$inst getLocation] px py
      dict set x $inst $px
      dict set y $inst $py
      dict set leaf $inst [leaf_of $inst]
      dict lappend members [leaf_of $inst] $inst
    }
    set current [lindex $order 0]
    lassign [$current getLocation] cx cy
    set current_leaf [leaf_of $current]
    set left [dict keys $x]
    set new_order [list $current]
    while {[llength $left]} {
      set candidates {}
      if {[dict exists $members $current_leaf]} {
        set candidates [dict get $members $current_leaf]
      }
      if {![llength $candidates]} {
        set candidates $left
      }
      set best {}
      set best_distance 1e30
      foreach inst $candidates {
        set distance [expr {abs([dict get $x $inst] - $cx) + abs([dict get $y $inst] - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $inst
        }
      }
      lappend new_order $best
      set cx [dict get $x $best]
      set cy [dict get $y $best]
      set current_leaf [dict get $leaf $best]
      set remaining [dict get $members $current_leaf]
      set at [lsearch -exact $remaining $best]
      dict set members $current_leaf [lreplace $remaining $at $at]
      set at [lsearch -exact $left $best]
      set left [lreplace $left $at $at]
    }
    if {[llength $order] > 1} {
      lappend new_order [lindex $order end]
    }

    # no chain ends on the first stage of a synchronizer
    set last [expr {[llength $new_order] - 1}]
    while {$last > 0 && [string match $synchronizer_first_stage [[lindex $new_order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $new_order] - 1} {
      set new_order [list {*}[lrange $new_order 0 [expr {$last - 1}]] {*}[lrange $new_order [expr {$last + 1}] end] \
        [lindex $new_order $last]]
    }

    # leaf changes and the length of the hops along the chain, before and after
    set changes_before 0
    set changes_after 0
    set length_before 0
    set length_after 0
    for {set k 1} {$k < [llength $order]} {incr k} {
      set length_before [expr {$length_before + [hop_length [lindex $order [expr {$k - 1}]] [lindex $order $k]]}]
      set length_after [expr {$length_after + [hop_length [lindex $new_order [expr {$k - 1}]] [lindex $new_order $k]]}]
      if {[leaf_of [lindex $order $k]] ne [leaf_of [lindex $order [expr {$k - 1}]]]} {
        incr changes_before
      }
      if {[leaf_of [lindex $new_order $k]] ne [leaf_of [lindex $new_order [expr {$k - 1}]]]} {
        incr changes_after
      }
    }

    # stitch again: the scan input's net feeds the new first flop, each flop's output the next one's scan input,
    # and the last flop's output the path to the scan output
    set old_si_nets {}
    foreach inst $order {
      lappend old_si_nets [[$inst findITerm SI] getNet]
    }
    set net $first_net
    foreach inst $new_order {
      set term [$inst findITerm SI]
      $term disconnect
      $term connect $net
      set net [[$inst findITerm QN] getNet]
    }
    if {$old_last ne [lindex $new_order end]} {
      $out_load disconnect
      $out_load connect $net
    }
    foreach old $old_si_nets {
      remove_unloaded $old
    }
    remove_unloaded [[$old_last findITerm QN] getNet]

    set microns [expr {double([$block getDbUnitsPerMicron])}]
    lappend lines [format "chain %d: %5d flops on %4d leaves, leaf changes %5d -> %5d, hops %.0f -> %.0f um" $chain \
      [llength $order] [dict size $members] $changes_before $changes_after [expr {$length_before / $microns}] \
      [expr {$length_after / $microns}]]
  }
  return [join $lines \n]
}
