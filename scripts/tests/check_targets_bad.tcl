set database [odb::dbDatabase_create]
odb::read_db $database $::env(BAD_IN)
set block [[$database getChip] getBlock]
set tech [$database getTech]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]

# M7 straps two tracks wider on each side
set m7 [$tech findLayer M7]
set extra [expr {2 * [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 2]}]
set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        odb::dbSBox_create $swire $m7 [expr {[$box xMin] - $extra}] [$box yMin] [expr {[$box xMax] + $extra}] [$box yMax] STRIPE
        incr widened
      }
    }
  }
}
puts "$widened M7 straps widened by [expr {2 * $extra / double($microns)}] um"

# in0_valid moved from the west edge to the south edge
set bpin [lindex [[$block findBTerm in0_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + [$die dx] / 2}]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
puts "in0_valid moved to the south edge"

# an M1 wire on in0_valid
set net [[$block findBTerm in0_valid] getNet]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint [expr {[$die xMin] + 2 * $microns}] [expr {[$die yMin] + 2 * $microns}]
$encoder addPoint [expr {[$die xMin] + 4 * $microns}] [expr {[$die yMin] + 2 * $microns}]
$encoder end
puts "M1 wire added to [$net getName]"

odb::write_db $database $::env(BAD_OUT)
