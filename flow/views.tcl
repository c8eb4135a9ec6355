source [file join [file dirname [info script]] library.tcl]

set view $::env(VIEW)
set database $build_dir/6_final.odb
set view_dir $build_dir/views
set spef $view_dir/$design.spef
file mkdir $view_dir

if {$view eq "abstract"} {
  read_stage $database
  set block [ord::get_db_block]

  # abstract with the M7 supply pins
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    if {$top_layer ni $layers} {
      error "$net has no pin on $top_layer in $database"
    }
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  # netlists
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        continue
      }
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_power.v

  # parasitics
  # The kit's extraction rules hold a single corner, so one extraction serves the slow, typical and fast views.
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    error "$database has no routed signal net to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef

  # constraints by mode
  # A copy keeps the date of its source, which make would take as out of date.
  foreach sdc [list $func_sdc $shift_sdc] {
    set copy $view_dir/[file tail $sdc]
    file copy -force $sdc $copy
    file mtime $copy [clock seconds]
  }
  exit
}

# timing model of one corner
# With several corners loaded, the fast model takes the slow clock-to-output, so each corner is written in its own session.
if {$view ni {SS TT FF}} {
  error "VIEW is abstract, SS, TT or FF, not $view"
}
suppress_message STA 1212
foreach lib [corner_libs $view] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $database
read_spef $spef
report_parasitic_annotation

# The driving cells of the constraints stay in place while the model is written, since an ideal edge at a port
# makes the cells behind it up to 13 ps fast at SS, the clock tree's root included. The scalar constraints then hold
# for that driving cell and cannot follow the slew of another.
set ::clock_tree_built 1
read_constraints $func_sdc

set model $view_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model.tmp

# supply pins
# write_timing_model gives VDD and VSS as signal inputs, which the array's netlist never connects, so they
# become supply pins at the corner's voltage.
set channel [open $model.tmp]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "$model.tmp gives no nominal voltage"
}
set supplies [format "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $voltage]
if {![regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$supplies" text]} {
  error "no place for the voltage map in $model.tmp"
}
foreach net {VDD VSS} type {primary_power primary_ground} {
  set pin [format {pin\("%s"\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*[0-9.]+\s*;\s*\}} $net]
  set supply [format "pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : \"%s\";\n    }" $net $type $net]
  if {![regsub $pin $text $supply text]} {
    error "$model.tmp has no input pin $net"
  }
}

# pin arrivals in the array
# Every arc holds the delay of the driving cell into the port's RC network. A timer that reads the model puts that
# cell on the pin with the pin capacitance as its whole load and adds its delay ahead of the arc, so the model is
# timed in a wrapper in sta, as the array times it, and each arc leaves out the arrivals at its pins there.
set pin_session {
  source $::env(PIN_CONFIG)
  suppress_msg 1212
  foreach lib [corner_libs $::env(PIN_CORNER)] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_liberty $::env(PIN_MODEL)
  read_verilog $::env(PIN_WRAPPER)
  link_design ${design}_wrapper
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set channel [open $::env(PIN_TABLE) w]
  foreach derates {derated nominal} {
    if {$derates eq "nominal"} {
      unset_timing_derate
    }
    foreach pin [get_pins -of_objects [get_cells slice]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set name [get_property $pin lib_pin_name]
      set port [sta::get_port_pin_error port [get_ports $name]]
      foreach check {max min} {
        foreach edge {rise fall} {
          set inside [get_property $pin arrival_${check}_$edge]
          set outside [get_property $port arrival_${check}_$edge]
          if {[string is double -strict $inside] && [string is double -strict $outside] && abs($inside) < 1e29 && abs($outside) < 1e29} {
            puts $channel [list $name,$derates,$check,$edge [expr {$inside - $outside}]]
          }
        }
      }
    }
  }
  close $channel
}

set header {}
set channel [open $view_dir/$design.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    lappend header $line
  } elseif {[llength $header]} {
    break
  }
}
close $channel
set ports [lmap line $header {lindex [string trim $line " ;"] end}]
set channel [file tempfile wrapper ${design}_wrapper.v]
puts $channel "module ${design}_wrapper ([join $ports {, }]);"
puts $channel [join $header \n]
puts $channel "$design slice ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $channel endmodule
close $channel
set channel [file tempfile raw_model ${design}_raw.lib]
puts -nonewline $channel $text
close $channel
set channel [file tempfile script ${design}_pins.tcl]
puts $channel $pin_session
close $channel
set channel [file tempfile table ${design}_pins.txt]
close $channel
set ::env(PIN_CONFIG) $flow_dir/config.tcl
set ::env(PIN_CORNER) $view
set ::env(PIN_MODEL) $raw_model
set ::env(PIN_WRAPPER) $wrapper
set ::env(PIN_TABLE) $table
if {[catch {exec sta -no_init -threads 1 -exit $script 2>@1} output]} {
  puts $output
  error "the session of the model in its wrapper failed"
}
set pins {}
set channel [open $table]
while {[gets $channel line] >= 0} {
  dict set pins {*}$line
}
close $channel
file delete $wrapper $raw_model $script $table
if {![dict exists $pins clk,nominal,max,rise]} {
  puts $output
  error "the session of the model in its wrapper gives no arrival at the clock pin"
}
puts [format "arrival at the clock pin in the array %.1f ps, nominal" [dict get $pins clk,nominal,max,rise]]

proc pin_arrival {pins name derates check edge} {
  if {![dict exists $pins $name,$derates,$check,$edge]} {
    error "the session of the model in its wrapper gives no $derates $check $edge arrival at pin $name"
  }
  return [dict get $pins $name,$derates,$check,$edge]
}

# on-chip variation
# write_timing_model leaves the derates out, so every arc is nominal. The array's derates then cover the delay arcs
# but never the setup and hold values, so each of these gets the spread that the derates give its own clock and data
# paths here, less the spread that the array's derates give the arrivals at its pins. Each delay table is also moved
# to the nominal arrival at its port, which the written arcs place up to 13 ps late at SS.
proc port_times {} {
  set times {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin_error port $port]
    foreach check {max min} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${check}_$edge]
        set arrival [get_property $pin arrival_${check}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e29 && [string is double -strict $arrival]} {
          dict set times $name,$check,$edge [list $slack $arrival]
        }
      }
    }
  }
  return $times
}

# the latest and earliest arrival at an input that still meets setup and hold, and the arrival at an output
proc port_figure {times key direction} {
  lassign [dict get $times $key] slack arrival
  if {$direction eq "output"} {
    return $arrival
  }
  return [expr {[string match *,max,* $key] ? $arrival + $slack : $arrival - $slack}]
}

proc block_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {!$depth} {
          return $index
        }
      }
    }
  }
  error "unbalanced braces after $start"
}

proc shift_values {group table shift} {
  if {![regexp -indices [format {%s\([^)]*\)\s*\{[^\}]*?values\("([^"]*)"\)} $table] $group - values]} {
    return $group
  }
  lassign $values low high
  set shifted [lmap value [split [string range $group $low $high] ,] {format %.5f [expr {[string trim $value] + $shift}]}]
  return [string replace $group $low $high [join $shifted ,]]
}

proc interpolate {group table load} {
  regexp [format {%s\([^)]*\)\s*\{\s*index_1\("([^"]*)"\)\s*;\s*values\("([^"]*)"\)} $table] $group - indices values
  set indices [lmap value [split $indices ,] {string trim $value}]
  set values [lmap value [split $values ,] {string trim $value}]
  set last [expr {[llength $indices] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $indices [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $indices $i [expr {$i + 1}]] x1 x2
  lassign [lrange $values $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($load - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
}

# setup and hold values with the spread of the derates, output delay tables at the nominal arrival of one side, and
# every arc after the arrivals at its pins in the array
proc correct_tables {text late nominal pins side} {
  set corrected 0
  set largest {constraint 0.0 delay 0.0}
  set result {}
  set position 0
  while {[regexp -indices -start $position {pin\("([^"]+)"\)\s*\{} $text match name]} {
    set port [string range $text {*}$name]
    set start [lindex $match 0]
    set end [block_end $text $start]
    append result [string range $text $position [expr {$start - 1}]]
    set block [string range $text $start $end]
    set position [expr {$end + 1}]
    if {[regexp {direction\s*:\s*(input|output)\s*;} $block -> direction] && [regexp {capacitance\s*:\s*([0-9.]+)} $block -> pin_load]} {
      set edited {}
      set offset 0
      while {[regexp -indices -start $offset {timing\(\)\s*\{} $block group]} {
        set group_start [lindex $group 0]
        set group_end [block_end $block $group_start]
        append edited [string range $block $offset [expr {$group_start - 1}]]
        set timing [string range $block $group_start $group_end]
        set offset [expr {$group_end + 1}]
        regexp {timing_type\s*:\s*(\w+)} $timing -> type
        set clock_edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
        set related ""
        regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related
        foreach edge {rise fall} {
          if {$direction eq "input" && [regexp {^(setup|hold)_} $type -> check]} {
            set key $port,[expr {$check eq "setup" ? "max" : "min"}],$edge
            if {![dict exists $late $key] || ![dict exists $nominal $key]} {
              continue
            }
            set spread [expr {[port_figure $nominal $key input] - [port_figure $late $key input]}]
            if {$check eq "setup"} {
              set shift [expr {$spread + [pin_arrival $pins $related derated min $clock_edge] - [pin_arrival $pins $port derated max $edge]}]
            } else {
              set shift [expr {-$spread - [pin_arrival $pins $related derated max $clock_edge] + [pin_arrival $pins $port derated min $edge]}]
            }
            set timing [shift_values $timing ${edge}_constraint $shift]
            dict set largest constraint [expr {max([dict get $largest constraint], abs($shift))}]
            incr corrected
          } elseif {$direction eq "input" && [regexp {^(min|max)_clock_tree_path$} $type -> check]} {
            set timing [shift_values $timing cell_$edge [expr {-[pin_arrival $pins $port nominal $check $edge]}]]
            incr corrected
          } elseif {$direction eq "output" && [regexp {edge$} $type]} {
            set key $port,$side,$edge
            if {![dict exists $nominal $key]} {
              continue
            }
            set load [expr {[sta::port_ext_pin_cap [get_ports $port] $side] * 1e15 + $pin_load}]
            set shift [expr {[port_figure $nominal $key output] - [interpolate $timing cell_$edge $load]}]
            dict set largest delay [expr {max([dict get $largest delay], abs($shift))}]
            set shift [expr {$shift - [pin_arrival $pins $related nominal $side $clock_edge]}]
            set timing [shift_values $timing cell_$edge $shift]
            incr corrected
          }
        }
        append edited $timing
      }
      append edited [string range $block $offset end]
      set block $edited
    }
    append result $block
  }
  append result [string range $text $position end]
  return [list $result $corrected $largest]
}

set late [port_times]
unset_timing_derate
set nominal [port_times]
lassign [correct_tables $text $late $nominal $pins min] earliest_text -
lassign [correct_tables $text $late $nominal $pins max] text corrected largest
puts "corrected $corrected constraint and delay tables for on-chip variation, the nominal arrival and the arrivals at the pins"
puts [format "constraints moved by up to %.1f ps, delay tables %.1f ps from the nominal arrival" {*}[dict values $largest]]

# model for min analysis
# The kit's input pins carry capacitance ranges, and min analysis loads every net with the low end, so the earliest
# nominal arrival at an output lies up to 47 ps before the latest at SS. One arc cannot hold both, so a second model of
# the corner gives each output its earliest arrival, for read_liberty -min.
set spread {0.0 {}}
dict for {key times} $nominal {
  lassign [split $key ,] port side edge
  if {$side eq "max" && [dict exists $nominal $port,min,$edge] && [get_property [get_ports $port] direction] eq "output"} {
    set difference [expr {[lindex $times 1] - [lindex [dict get $nominal $port,min,$edge] 1]}]
    if {$difference > [lindex $spread 0]} {
      set spread [list $difference "$port $edge"]
    }
  }
}
puts [format "earliest nominal output arrival up to %.1f ps before the latest (%s)" {*}$spread]
if {![regsub "library \\(${design}_$view\\)" $earliest_text "library (${design}_${view}_min)" earliest_text]} {
  error "$model.tmp names no library ${design}_$view"
}
set channel [open ${model}.min.tmp w]
puts -nonewline $channel $earliest_text
close $channel

set channel [open $model.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force ${model}.min.tmp $view_dir/${design}_${view}_min.lib
file rename -force $model.tmp $model
