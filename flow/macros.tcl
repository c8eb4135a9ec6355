set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($microns)}]
set core_bottom [expr {[$core yMin] / double($microns)}]
set core_right [expr {[$core xMax] / double($microns)}]
set core_top [expr {[$core yMax] / double($microns)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($microns)}]

proc snap {value grid origin} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# crosspoints by input and output
set crosspoint {}
foreach inst [macros $block] {
  if {![regexp $macro_index_pattern [$inst getName] -> input output] || $input > 3 || $output > 1} {
    error "cannot read the crosspoint of macro [$inst getName]"
  }
  if {[dict exists $crosspoint $input,$output]} {
    error "two macros for crosspoint $input,$output"
  }
  dict set crosspoint $input,$output $inst
}
if {[dict size $crosspoint] != 8} {
  error "expected 8 crosspoint macros, found [dict size $crosspoint]"
}

# columns: west cluster for output 0, east cluster for output 1, ingress between them
set column_x(0,left) [snap [expr {$core_left + $outer_channel}] $site_width $core_left]
set column_x(0,right) [snap [expr {$column_x(0,left) + $macro_width + $spine_width}] $site_width $core_left]
set column_x(1,right) [snap [expr {$core_right - $outer_channel - $macro_width}] $site_width $core_left]
set column_x(1,left) [snap [expr {$column_x(1,right) - $spine_width - $macro_width}] $site_width $core_left]
set centre_left [expr {$column_x(0,right) + $macro_width}]
set centre_right $column_x(1,left)

# rows: inputs 0 and 1 on top, inputs 2 and 3 below, read pins toward the band's middle
# The rows stand half a macro pin pitch apart, because place_macro puts flipped and unflipped pins on the M4 tracks.
set row_gap 0.5
set band_height [expr {2 * $macro_height + $row_gap}]
set south_height [expr {($core_top - $core_bottom - $band_height) * (1 - $north_share)}]
set row_y(bottom) [expr {$core_bottom + $south_height}]
set row_y(top) [expr {$row_y(bottom) + $macro_height + $row_gap}]
set north_height [expr {$core_top - $row_y(top) - $macro_height}]

set placement {
  0 top left MY
  1 top right R0
  2 bottom left R180
  3 bottom right MX
}
foreach output {0 1} {
  foreach {input row side orient} $placement {
    set inst [dict get $crosspoint $input,$output]
    place_macro -macro_name [$inst getName] \
      -location [list $column_x($output,$side) $row_y($row)] \
      -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

# legal and apart
set placed [macros $block]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

set lines [list [format "%-40s %-6s %10s %10s" macro orient x y]]
foreach inst $placed {
  set box [$inst getBBox]
  lappend lines [format "%-40s %-6s %10.3f %10.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}]]
}
lappend lines [format "centre column %.3f to %.3f um (%.1f um wide)" $centre_left $centre_right [expr {$centre_right - $centre_left}]]
lappend lines [format "south strip %.1f um, macro band %.1f um, north strip %.1f um" $south_height $band_height $north_height]
set macro_summary [join $lines \n]
puts $macro_summary
