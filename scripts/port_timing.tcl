source [file join [file dirname [info script]] .. flow config.tcl]

set view $::env(PORT_VIEW)
set corner $::env(PORT_CORNER)
set views_dir $::env(PORT_VIEWS)
set table $::env(PORT_TABLE)

suppress_msg 1212
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib

# the flat layout, or the slice's timing model inside a wrapper that only connects its ports
if {$view eq "flat"} {
  read_verilog $::env(PORT_NETLIST)
  link_design $design
  read_spef $::env(PORT_SPEF)
} elseif {$view eq "model"} {
  # The corner's model gives the latest output arrivals and its _min model the earliest, as the array reads them.
  read_liberty -max $views_dir/${design}_$corner.lib
  read_liberty -min $views_dir/${design}_${corner}_min.lib
  set channel [open $views_dir/$design.v]
  set header {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend header $line
    } elseif {[llength $header]} {
      break
    }
  }
  close $channel
  set ports [lmap line $header {lindex [string trim $line " ;"] end}]
  set wrapper [file rootname $table]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ([join $ports {, }]);"
  puts $channel [join $header \n]
  puts $channel "$design slice ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $channel endmodule
  close $channel
  read_verilog $wrapper
  link_design ${design}_wrapper
} else {
  error "PORT_VIEW is flat or model, not $view"
}

# The session's driving cell replaces the one that the constraints put on every input, the clock included, so the
# model is also timed behind a weaker and a stronger cell than the one that it was written with.
set driver $::env(PORT_DRIVER)
if {![llength [get_lib_cells -quiet */$driver]]} {
  error "no library cell $driver"
}
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
if {[regsub -all -line {^(\s*set_driving_cell\s+-lib_cell\s+)\S+} $constraints "\\1$driver" constraints] != 1} {
  error "$func_sdc must set exactly one driving cell"
}
set driven_sdc [file rootname $table].sdc
set channel [open $driven_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $driven_sdc

# worst slack through each port, setup and hold, for either edge at the port
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set channel [open $table.tmp w]
puts $channel [join {port direction check edge slack time} \t]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set pin [sta::get_port_pin_error port [get_ports $port]]
  set direction [get_property [get_ports $port] direction]
  if {$port in $clocks || $direction ni {input output}} {
    continue
  }
  foreach check {max min} {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${check}_$edge]
      set time [get_property $pin arrival_${check}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e29} {
        set slack -
        set time -
      }
      puts $channel [join [list $port $direction $check $edge $slack $time] \t]
    }
  }
}
close $channel
file rename -force $table.tmp $table
