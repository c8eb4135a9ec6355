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

# Each clk chain runs down and back up its own slice of the die, so both of its pins sit above that slice.
set slice [expr {($core_right - $core_left) / $scan_chains_clk}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set left [expr {$core_left + $chain * $slice}]
  set_io_pin_constraint -region top:[span $left [expr {$left + $slice}]] \
    -pin_names [list scan_in\[$chain\] scan_out\[$chain\]]
}
set_io_pin_constraint -region top:[span $centre_left $centre_right] \
  -pin_names [list scan_in\[$scan_chains_clk\] scan_out\[$scan_chains_clk\]]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance $pin_distance
