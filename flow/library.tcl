source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count
file mkdir $report_dir

proc read_views {args} {
  global tech_lef cell_lefs macro_lef slow_libs fast_libs macro_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef

  # the kit's liberty puts timing groups on output pins
  suppress_message STA 1212

  # standard cells first, so the session works in ps and fF
  if {[llength $args] > 1} {
    define_corners {*}$args
    foreach corner $args {
      foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
      }
      read_liberty -corner $corner $macro_lib
    }
  } else {
    foreach lib [set [lindex $args 0]_libs] {
      read_liberty $lib
    }
    read_liberty $macro_lib
  }
}

proc read_stage {database} {
  read_views slow
  read_db $database
}

proc write_stage {database} {
  write_db $database.tmp
  file rename -force $database.tmp $database
}

proc set_parasitics {} {
  global rc_tcl signal_layers clock_layers layer_adjustment
  source $rc_tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# An object query that matches nothing stops the run, so no constraint is lost to a renamed port.
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::strict::$command] ne ""} {
      continue
    }
    namespace eval ::strict {}
    rename ::$command ::strict::$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set flags [lrange $args 0 end-1]
      set patterns [lindex $args end]
      if {![llength $args] || [string match -* $patterns] || "-of_objects" in $flags} {
        return [::strict::COMMAND {*}$args]
      }
      set found {}
      foreach pattern $patterns {
        set matched [::strict::COMMAND {*}$flags $pattern]
        if {![llength $matched]} {
          error "COMMAND $pattern matches nothing"
        }
        lappend found {*}$matched
      }
      return $found
    }]
  }
}

proc read_constraints {sdc} {
  strict_queries
  read_sdc $sdc
}

proc check_constraints {report} {
  set text [string trim [capture {check_setup -verbose}]]
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {$text ne ""} {
    puts $text
    error "check_setup found unconstrained or unclocked logic, see $report"
  }
}

proc report_to {report script} {
  utl::redirectFileBegin $report
  set failed [catch {uplevel 1 $script} message]
  utl::redirectFileEnd
  if {$failed} {
    error $message
  }
}

proc capture {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    error $message
  }
  return $text
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc std_cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set microns [[$block getDataBase] getDbuPerMicron]
  return [expr {$area / double($microns * $microns)}]
}

proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Share of a layer's tracks inside the core that the supply straps take: a track is taken when a wire of minimum
# width on it would stand closer to a strap than the layer's spacing to wide metal.
proc strap_shares {block {layers {M5 M6 M7}}} {
  set tech [[$block getDataBase] getTech]
  set core [$block getCoreArea]
  set shares {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    if {$vertical} {
      lassign [$grid getGridPatternX 0] origin count step
      set low [$core xMin]
      set high [$core xMax]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set low [$core yMin]
      set high [$core yMax]
    }
    set half_width [expr {[$layer getWidth] / 2}]
    set intervals {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box getTechLayer] ne $layer || [$box isVia] || [$box getWireShapeType] eq "FOLLOWPIN"} {
            continue
          }
          set width [expr {min([$box getDX], [$box getDY])}]
          set reach [expr {[$layer getSpacing $width [expr {max([$box getDX], [$box getDY])}]] + $half_width}]
          if {$vertical} {
            lappend intervals [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
          } else {
            lappend intervals [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
          }
        }
      }
    }
    set total 0
    set taken 0
    for {set track $origin; set index 0} {$index < $count} {incr index; incr track $step} {
      if {$track < $low || $track > $high} {
        continue
      }
      incr total
      foreach interval $intervals {
        if {$track > [lindex $interval 0] && $track < [lindex $interval 1]} {
          incr taken
          break
        }
      }
    }
    dict set shares $name [expr {$total ? double($taken) / $total : 0.0}]
  }
  return $shares
}

# Floorplan regions in um, found from the placed macros: {name {x1 y1 x2 y2} ...}
proc floorplan_regions {block} {
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / $microns}]
  set core_bottom [expr {[$core yMin] / $microns}]
  set core_right [expr {[$core xMax] / $microns}]
  set core_top [expr {[$core yMax] / $microns}]
  set middle [expr {($core_left + $core_right) / 2}]

  foreach side {west east} {
    set columns($side) {}
  }
  set band_bottom $core_top
  set band_top $core_bottom
  foreach inst [macros $block] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $microns}]
    set right [expr {[$box xMax] / $microns}]
    set side [expr {($left + $right) / 2 < $middle ? "west" : "east"}]
    lappend columns($side) [list $left $right]
    set band_bottom [expr {min($band_bottom, [$box yMin] / $microns)}]
    set band_top [expr {max($band_top, [$box yMax] / $microns)}]
  }

  set regions {}
  foreach side {west east} {
    set lefts [lsort -real -unique [lmap column $columns($side) {lindex $column 0}]]
    set rights [lsort -real -unique [lmap column $columns($side) {lindex $column 1}]]
    set cluster($side) [list [lindex $lefts 0] [lindex $rights end]]
    dict set regions ${side}_spine [list [lindex $rights 0] $band_bottom [lindex $lefts end] $band_top]
    dict set regions ${side}_north [list {*}[lindex $cluster($side) 0] $band_top [lindex $cluster($side) 1] $core_top]
    dict set regions ${side}_south [list [lindex $cluster($side) 0] $core_bottom [lindex $cluster($side) 1] $band_bottom]
  }
  dict set regions centre [list [lindex $cluster(west) 1] $core_bottom [lindex $cluster(east) 0] $core_top]
  dict set regions west_channel [list $core_left $band_bottom [lindex $cluster(west) 0] $band_top]
  dict set regions east_channel [list [lindex $cluster(east) 1] $band_bottom $core_right $band_top]
  dict set regions core [list $core_left $core_bottom $core_right $core_top]
  return $regions
}
