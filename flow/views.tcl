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
# makes the cells behind it up to 13 ps fast at SS, the clock tree's root included.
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

# driving cell ladder
# write_timing_model holds the edge of the constraints' driving cell in scalar setup and hold values. These
# become tables of the transitions at the data and the clock pin, and the clock-to-output arcs tables of the clock
# pin's transition, filled behind a ladder of cells from a hold buffer, slower than BUFx2, to BUFx24, set on the
# data and the clock inputs apart. BUFx2 and BUFx12f stay off the ladder, so check_liberty finds the error of the
# tables between their points.
set channel [open $func_sdc]
set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*-lib_cell\s+(\S+)} [read $channel]]
close $channel
if {[llength $drivers] != 2} {
  error "$func_sdc must set exactly one driving cell"
}
set driver [lindex $drivers 1]
set ladder [lsort -unique [list HB1xp67_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R $driver]]
set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set clock_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? $port : [continue]}}]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]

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

# the model in the array
# A timer that reads the model puts each driving cell on its pin with the pin capacitance as its whole load, where
# the layout has the port's RC network, and looks the tables up at the transition that it computes there. The
# model as written is therefore timed behind the same ladder in a wrapper in sta, as the array times it.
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
  set clock_ports $::env(PIN_CLOCKS)
  set clock_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? $port : [continue]}}]
  set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
  set channel [open $::env(PIN_TABLE) w]
  foreach clock_cell $::env(PIN_LADDER) {
    set_driving_cell -lib_cell $clock_cell -pin Y $clock_inputs
    foreach data_cell $::env(PIN_LADDER) {
      set_driving_cell -lib_cell $data_cell -pin Y $data_inputs
      foreach port [concat $clock_inputs $data_inputs] {
        set name [get_full_name $port]
        set outside [sta::get_port_pin_error port $port]
        set inside [get_pins slice/$name]
        foreach check {max min} {
          foreach edge {rise fall} {
            set slack [get_property $outside slack_${check}_$edge]
            set arrival [get_property $outside arrival_${check}_$edge]
            set slew [get_property $inside slew_${check}_$edge]
            puts $channel [list $clock_cell,$data_cell,$name,$check,$edge [list $slack $arrival $slew]]
          }
        }
      }
    }
  }
  unset_timing_derate
  foreach clock_cell $::env(PIN_LADDER) {
    set_driving_cell -lib_cell $clock_cell -pin Y $clock_inputs
    foreach port $clock_inputs {
      set name [get_full_name $port]
      set outside [sta::get_port_pin_error port $port]
      set inside [get_pins slice/$name]
      foreach check {max min} {
        foreach edge {rise fall} {
          set delay [expr {[get_property $inside arrival_${check}_$edge] - [get_property $outside arrival_${check}_$edge]}]
          puts $channel [list nominal,$clock_cell,$name,$check,$edge $delay]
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
set channel [file tempfile log ${design}_pins.log]
close $channel
set ::env(PIN_CONFIG) $flow_dir/config.tcl
set ::env(PIN_CORNER) $view
set ::env(PIN_MODEL) $raw_model
set ::env(PIN_WRAPPER) $wrapper
set ::env(PIN_TABLE) $table
set ::env(PIN_CLOCKS) $clock_ports
set ::env(PIN_LADDER) $ladder
# the wrapper's session runs beside the flat timing
set session [open "|sta -no_init -threads 1 -exit $script >& $log" w]

# flat timing behind every pair of cells, with the derates for the constraints and without them for the arcs
set late {}
foreach clock_cell $ladder {
  set_driving_cell -lib_cell $clock_cell -pin Y $clock_inputs
  foreach data_cell $ladder {
    set_driving_cell -lib_cell $data_cell -pin Y $data_inputs
    dict set late $clock_cell,$data_cell [port_times]
  }
}
unset_timing_derate
set_driving_cell -lib_cell $driver -pin Y $data_inputs
set nominal {}
foreach clock_cell $ladder {
  set_driving_cell -lib_cell $clock_cell -pin Y $clock_inputs
  dict set nominal $clock_cell [port_times]
}
set_driving_cell -lib_cell $driver -pin Y $clock_inputs

set failed [catch {close $session}]
set channel [open $log]
set output [read $channel]
close $channel
if {$failed} {
  puts $output
  error "the session of the model in its wrapper failed"
}
set array {}
set channel [open $table]
while {[gets $channel line] >= 0} {
  dict set array {*}$line
}
close $channel
file delete $wrapper $raw_model $script $table $log
if {![dict exists $array nominal,$driver,clk,max,rise]} {
  puts $output
  error "the session of the model in its wrapper gives no arrival at the clock pin"
}
puts [format "arrival at the clock pin in the array %.1f ps, nominal" [dict get $array nominal,$driver,clk,max,rise]]

proc array_value {array key} {
  if {![dict exists $array $key]} {
    error "the session of the model in its wrapper gives no $key"
  }
  return [dict get $array $key]
}

# required time at an input, for its latest or earliest arrival
proc required {slack arrival check} {
  if {![string is double -strict $slack] || abs($slack) > 1e29 || ![string is double -strict $arrival]} {
    return ""
  }
  return [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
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

proc numbers {text} {
  return [lmap value [split $text ,] {string trim $value}]
}

proc interpolate {indices values load} {
  set last [expr {[llength $indices] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $indices [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $indices $i [expr {$i + 1}]] x1 x2
  lassign [lrange $values $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($load - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
}

# Cells whose edges at a pin lie within 1% of each other share one index point at their mean, so that the index
# rises strictly. Behind a small pin several cells give nearly the same edge.
proc axis {transitions} {
  set points {}
  foreach index [lsort -real -indices $transitions] {
    set transition [lindex $transitions $index]
    if {[llength $points] && $transition - [lindex $points end 0] < 0.01 * $transition} {
      lset points end 1 [concat [lindex $points end 1] $index]
    } else {
      lappend points [list $transition [list $index]]
    }
  }
  return [lmap point $points {
    lassign $point - members
    list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $transitions $member}]] / [llength $members]}] $members
  }]
}

# a table of values(row, column) over two merged axes, and the name of its template
proc table {group kind rows columns values} {
  upvar templates templates
  set name ${kind}_[llength $rows]x[llength $columns]
  dict set templates $name [list $kind [llength $rows] [llength $columns]]
  set lines {}
  foreach row $rows {
    set line {}
    foreach column $columns {
      set sum 0.0
      foreach i [lindex $row 1] {
        foreach j [lindex $column 1] {
          set sum [expr {$sum + [lindex $values $i $j]}]
        }
      }
      lappend line [format %.5f [expr {$sum / ([llength [lindex $row 1]] * [llength [lindex $column 1]])}]]
    }
    lappend lines "\"[join $line ,]\""
  }
  set index_1 [join [lmap point $rows {format %.5f [lindex $point 0]}] ", "]
  set index_2 [join [lmap point $columns {format %.5f [lindex $point 0]}] ", "]
  return [format "%s(%s) {\n          index_1(\"%s\");\n          index_2(\"%s\");\n          values(%s);\n        }" \
    $group $name $index_1 $index_2 [join $lines ", \\\n            "]]
}

# Each setup and hold value is moved at every pair of cells by what the wrapper's required time differs from the
# layout's there, with the derates of both, so the values carry the spread that the derates give the clock and
# data paths inside. The arcs stay nominal, since the array derates them. Each row of a clock-to-output table is
# moved by what the nominal arrival at its port in the layout differs from the written arc at the port's load, less
# the nominal arrival at the clock pin in the array.
proc model_tables {text side} {
  global late nominal array ladder driver
  set templates {}
  set counts {constraint 0 delay 0 scalar 0}
  set largest {span 0.0 where {} delay 0.0}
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
            set check [expr {$check eq "setup" ? "max" : "min"}]
            set other [expr {$check eq "max" ? "min" : "max"}]
            set pattern [format {%s_constraint\(scalar\)\s*\{\s*values\("([^"]*)"\)\s*;\s*\}} $edge]
            if {![regexp -indices $pattern $timing scalar written]} {
              continue
            }
            set written [string range $timing {*}$written]
            set values {}
            foreach clock_cell $ladder {
              set row {}
              foreach data_cell $ladder {
                set key $clock_cell,$data_cell,$port,$check,$edge
                set flat [expr {[dict exists $late $clock_cell,$data_cell $port,$check,$edge] ?
                  [required {*}[dict get $late $clock_cell,$data_cell $port,$check,$edge] $check] : ""}]
                set wrapped [required {*}[lrange [array_value $array $key] 0 1] $check]
                if {$flat eq "" || $wrapped eq ""} {
                  break
                }
                lappend row [expr {$written + ($check eq "max" ? $wrapped - $flat : $flat - $wrapped)}]
              }
              if {[llength $row] < [llength $ladder]} {
                break
              }
              lappend values $row
            }
            if {[llength $values] < [llength $ladder]} {
              dict incr counts scalar
              continue
            }
            set data_axis [axis [lmap data_cell $ladder {lindex [array_value $array $driver,$data_cell,$port,$check,$edge] 2}]]
            set clock_axis [axis [lmap clock_cell $ladder {lindex [array_value $array $clock_cell,$driver,$related,$other,$clock_edge] 2}]]
            set transposed [lmap j [lsearch -all $ladder *] {lmap row $values {lindex $row $j}}]
            set new [table ${edge}_constraint constraint $data_axis $clock_axis $transposed]
            set timing [string replace $timing {*}$scalar $new]
            set all [concat {*}$values]
            set span [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
            if {$span > [dict get $largest span]} {
              dict set largest span $span
              dict set largest where "$port [expr {$check eq "max" ? "setup" : "hold"}] $edge"
            }
            dict incr counts constraint
          } elseif {$direction eq "input" && [regexp {^(min|max)_clock_tree_path$} $type -> check]} {
            set pattern [format {cell_%s\(scalar\)\s*\{\s*values\("([^"]*)"\)} $edge]
            if {[regexp -indices $pattern $timing - value]} {
              set shifted [expr {[string range $timing {*}$value] - [array_value $array nominal,$driver,$port,$check,$edge]}]
              set timing [string replace $timing {*}$value [format %.5f $shifted]]
            }
          } elseif {$direction eq "output" && [regexp {edge$} $type]} {
            set pattern [format {cell_%s\([^)]*\)\s*\{\s*index_1\("([^"]*)"\)\s*;\s*values\("([^"]*)"\)\s*;\s*\}} $edge]
            if {![regexp -indices $pattern $timing found loads written]} {
              continue
            }
            set loads [numbers [string range $timing {*}$loads]]
            set written [numbers [string range $timing {*}$written]]
            set load [expr {[sta::port_ext_pin_cap [get_ports $port] $side] * 1e15 + $pin_load}]
            set at_load [interpolate $loads $written $load]
            set rows {}
            foreach clock_cell $ladder {
              if {![dict exists $nominal $clock_cell $port,$side,$edge]} {
                break
              }
              set arrival [lindex [dict get $nominal $clock_cell $port,$side,$edge] 1]
              set shift [expr {$arrival - $at_load - [array_value $array nominal,$clock_cell,$related,$side,$clock_edge]}]
              if {$clock_cell eq $driver} {
                dict set largest delay [expr {max([dict get $largest delay], abs($arrival - $at_load))}]
              }
              lappend rows [lmap value $written {expr {$value + $shift}}]
            }
            if {[llength $rows] < [llength $ladder]} {
              continue
            }
            set clock_axis [axis [lmap clock_cell $ladder {lindex [array_value $array $clock_cell,$driver,$related,$side,$clock_edge] 2}]]
            set load_axis [lmap value $loads i [lsearch -all $loads *] {list $value [list $i]}]
            set new [table cell_$edge delay $clock_axis $load_axis $rows]
            set timing [string replace $timing {*}$found $new]
            dict incr counts delay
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

  # templates of the new tables
  set variables {
    constraint {constrained_pin_transition related_pin_transition}
    delay {input_net_transition total_output_net_capacitance}
  }
  set definitions {}
  foreach name [lsort [dict keys $templates]] {
    lassign [dict get $templates $name] kind rows columns
    lassign [dict get $variables $kind] first second
    set index_1 [join [lmap i [lsearch -all [lrepeat $rows -] -] {expr {$i + 1.0}}] ", "]
    set index_2 [join [lmap i [lsearch -all [lrepeat $columns -] -] {expr {$i + 1.0}}] ", "]
    append definitions [format "  lu_table_template(%s) {\n    variable_1 : %s;\n    variable_2 : %s;\n    index_1(\"%s\");\n    index_2(\"%s\");\n  }\n" \
      $name $first $second $index_1 $index_2]
  }
  if {![regsub {(\n\s*voltage_map \(VSS[^\n]*\n)} $result "\\1$definitions" result]} {
    error "no place for the table templates in the model"
  }
  return [list $result $counts $largest]
}

lassign [model_tables $text min] earliest_text
lassign [model_tables $text max] text counts largest
puts [format "%d constraint tables and %d clock-to-output tables over %d driving cells, %d constraints left scalar" \
  [dict get $counts constraint] [dict get $counts delay] [llength $ladder] [dict get $counts scalar]]
puts [format "constraints span up to %.1f ps over the transitions (%s), delay tables %.1f ps from the nominal arrival" \
  [dict get $largest span] [dict get $largest where] [dict get $largest delay]]

# model for min analysis
# The kit's input pins carry capacitance ranges, and min analysis loads every net with the low end, so the earliest
# nominal arrival at an output lies up to 47 ps before the latest at SS. One arc cannot hold both, so a second model of
# the corner gives each output its earliest arrival, for read_liberty -min.
set spread {0.0 {}}
dict for {key times} [dict get $nominal $driver] {
  lassign [split $key ,] port side edge
  if {$side eq "max" && [dict exists $nominal $driver $port,min,$edge] && [get_property [get_ports $port] direction] eq "output"} {
    set difference [expr {[lindex $times 1] - [lindex [dict get $nominal $driver $port,min,$edge] 1]}]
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
