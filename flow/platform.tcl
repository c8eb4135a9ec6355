source [file join [file dirname [info script]] config.tcl]

file mkdir $platform_dir

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# An unchanged file keeps its date, so that a rerun for another build folder does not make the stages after it stale.
proc write_text {path text} {
  if {[file exists $path] && [read_text $path] eq $text} {
    return
  }
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# layers dropped from the kit
# V9 and Pad sit on M9 alone, so they leave with it.
set removed_layers {V7 M8 V8 M9 V9 Pad}

# kit resistances, from the platform's own RC settings
set wire_ohms_per_um {}
set via_ohms {}
foreach line [split [read_text $kit_rc_tcl] \n] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    dict set wire_ohms_per_um $layer [expr {$kohms * 1000.0}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    dict set via_ohms $layer [expr {$kohms * 1000.0}]
  }
}

# technology lef without the top metals
proc finish_block {} {
  upvar block block kept kept dropped dropped removed_layers removed_layers
  upvar wire_ohms_per_um wire_ohms_per_um via_ohms via_ohms
  lassign $block kind name lines
  set body [join [lrange $lines 1 end-1] \n]
  set refers 0
  foreach layer $removed_layers {
    if {[regexp "(?n)^\\s*LAYER\\s+$layer\\s*;" $body]} {
      set refers 1
    }
  }
  if {$name in $removed_layers || $refers} {
    lappend dropped "$kind $name"
    return
  }

  # sheet and cut resistance for the drop analysis
  if {[dict exists $wire_ohms_per_um $name] && [regexp {(?n)^\s*WIDTH\s+([\d.]+)\s*;} $body -> width]} {
    set lines [linsert $lines end-1 " RESISTANCE RPERSQ [format %.4f [expr {[dict get $wire_ohms_per_um $name] * $width}]] ;"]
  } elseif {[dict exists $via_ohms $name] && [regexp {(?n)^\s*TYPE\s+CUT\s*;} $body]} {
    set lines [linsert $lines end-1 " RESISTANCE [format %.4f [dict get $via_ohms $name]] ;"]
  }
  append kept [join $lines \n] \n
}

set kept {}
set dropped {}
set block {}
foreach line [split [string trimright [read_text $kit_tech_lef] \n] \n] {
  if {![llength $block] && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set block [list $kind $name [list $line]]
  } elseif {[llength $block]} {
    lset block 2 end+1 $line
    if {[regexp "^END\\s+[lindex $block 1]\\s*\$" $line]} {
      finish_block
      set block {}
    }
  } else {
    append kept $line \n
  }
}

foreach layer $removed_layers {
  if {[regexp "(?n)^\[^#\]*\\m$layer\\M" $kept line]} {
    error "reduced technology still names $layer: $line"
  }
}
write_text $tech_lef $kept
puts "technology lef $tech_lef"
puts "  removed: [join $dropped {, }]"

# parasitics of the remaining layers
set rc {}
foreach line [split [read_text $kit_rc_tcl] \n] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed_layers} {
    continue
  }
  append rc $line \n
}
write_text $rc_tcl $rc
puts "layer rc $rc_tcl"

# klayout technology for streaming
set lyt [read_text $kit_lyt]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$kit_dir/KLayout/</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$tech_lef</lef-files>" lyt
foreach layer $removed_layers {
  regsub -all "(?n)^\\s*<connection>\[^<\]*\\m$layer\\M\[^<\]*</connection>\\n" $lyt {} lyt
}
write_text $klayout_tech $lyt
puts "klayout technology $klayout_tech"

# routing tracks of the remaining layers
set tracks {}
foreach line [split [read_text $kit_dir/openRoad/make_tracks.tcl] \n] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
    continue
  }
  append tracks $line \n
}
write_text $tracks_tcl $tracks
puts "routing tracks $tracks_tcl"
