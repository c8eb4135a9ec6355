proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [regexp "^($pattern)(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc span {low high} {
  return [format %.3f-%.3f $low $high]
}

# constraints are kept in the database, so a second placement starts afresh
clear_io_pin_constraints

set regions [floorplan_regions $block]
lassign [dict get $regions core] core_left core_bottom core_right core_top
lassign [dict get $regions centre] centre_left - centre_right

# ingress on the west edge, port 0 northmost
set band [expr {($core_top - $core_bottom) / 4}]
foreach input {0 1 2 3} {
  set top [expr {$core_top - $input * $band}]
  set_io_pin_constraint -region left:[span [expr {$top - $band}] $top] \
    -pin_names [ports_matching $block in${input}_(credit|ready|peer_ready|valid|sop|eop|prio|dest|data)]
}

# egress under the cluster of each output
foreach output {0 1} side {west east} {
  lassign [dict get $regions ${side}_south] left - right
  set_io_pin_constraint -region bottom:[span $left $right] \
    -pin_names [ports_matching $block out${output}_(credit|peer_ready|ready|valid|sop|eop|prio|src|data)]
}

# register port, clocks and resets above the centre column
set_io_pin_constraint -region top:[span $centre_left $centre_right] \
  -pin_names [ports_matching $block {cfg_clk|cfg_rst_n|cfg_req|cfg_we|cfg_addr|cfg_wdata|cfg_ack|cfg_rdata|clk|rst_n|scan_en}]

# Each clk chain runs down and back up its own span of the die, so both of its pins sit above that span.
# Before the chains are stitched, the spans are equal slices.
set clk_chains [dict get $scan_chains clk]
if {![info exists scan_spans]} {
  set slice [expr {($core_right - $core_left) / [llength $clk_chains]}]
  foreach chain $clk_chains {
    dict set scan_spans $chain [list [expr {$core_left + $chain * $slice}] [expr {$core_left + ($chain + 1) * $slice}]]
  }
}
foreach chain $clk_chains {
  lassign [dict get $scan_spans $chain] left right
  set_io_pin_constraint -region top:[span $left $right] -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
foreach chain [dict get $scan_chains cfg_clk] {
  set_io_pin_constraint -region top:[span $centre_left $centre_right] -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance $pin_distance
