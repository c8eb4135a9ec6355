source [file join [file dirname [info script]] .. flow config.tcl]

set database [odb::dbDatabase_create]
odb::read_db $database $build_dir/3_place.odb
set block [[$database getChip] getBlock]

# one macro flipped in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    puts "flipped [$inst getName] to MY"
    break
  }
}

# one ingress pin moved to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm in0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y1 [$die xMax] $y2
puts "moved in0_valid to the east edge"

odb::write_db $database $build_dir/spoiled.odb
