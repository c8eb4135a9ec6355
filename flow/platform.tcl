source [file join [file dirname [info script]] config.tcl]

file mkdir $platform_dir

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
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
set kept {}
set dropped {}
set text [read_text $kit_tech_lef]
set position 0
set pattern {(?w)^(LAYER|VIA|VIARULE)\s+(\S+)[^\n]*\n(.*?)^END\s+\2[ \t]*\n}
while {[regexp -start $position -indices $pattern $text whole kind name body]} {
  lassign $whole first last
  append kept [string range $text $position [expr {$first - 1}]]
  set block [string range $text $first $last]
  set block_name [string range $text {*}$name]
  set block_body [string range $text {*}$body]
  set refers 0
  foreach layer $removed_layers {
    if {[regexp "(?n)^\\s*LAYER\\s+$layer\\s*;" $block_body]} {
      set refers 1
    }
  }
  if {$block_name in $removed_layers || $refers} {
    lappend dropped "[string range $text {*}$kind] $block_name"
  } else {
    # sheet and cut resistance for the drop analysis
    if {[dict exists $wire_ohms_per_um $block_name] && [regexp {(?n)^\s*WIDTH\s+([\d.]+)\s*;} $block_body -> width]} {
      set per_square [format %.4f [expr {[dict get $wire_ohms_per_um $block_name] * $width}]]
      regsub {(\nEND \S+\s*\n)$} $block "\n RESISTANCE RPERSQ $per_square ;\\1" block
    } elseif {[dict exists $via_ohms $block_name] && [regexp {(?n)^\s*TYPE\s+CUT\s*;} $block_body]} {
      set per_cut [format %.4f [dict get $via_ohms $block_name]]
      regsub {(\nEND \S+\s*\n)$} $block "\n RESISTANCE $per_cut ;\\1" block
    }
    append kept $block
  }
  set position [expr {$last + 1}]
}
append kept [string range $text $position end]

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
