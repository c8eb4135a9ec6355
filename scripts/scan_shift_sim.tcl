set netlist $::env(SCAN_NETLIST)
set out $::env(SCAN_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
set chain_count 9

# a database is simulated from the netlist that it writes
if {[file extension $netlist] eq ".odb"} {
  read_db $netlist
  set netlist $out/netlist.v
  write_verilog $netlist
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef $kit/lef/fakeram7_*.lef] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design xpb_slice
}
set block [ord::get_db_block]
set channel [open $out/netlist.path w]
puts $channel $netlist
close $channel

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversion on the way
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# chains from scan_in[k] through SI and QN to scan_out[k]
set lengths {}
set inversions {}
set chained {}
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set problem ""
  set length 0
  set inverted 0
  set first ""
  set last ""
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set problem "no scan_in\[$chain\] port"
  } else {
    set net [$bterm getNet]
  }
  while {$problem eq ""} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set problem "net [$net getName] after $length flops reaches [llength $loads] scan inputs or outputs"
      break
    }
    lassign [lindex $loads 0] kind object polarity
    set inverted [expr {$inverted ^ $polarity}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set problem "ends on port $object"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $chained $name]} {
      set problem "reaches $name a second time"
      break
    }
    dict set chained $name $chain
    incr length
    if {$first eq ""} {
      set first $name
    }
    set last $name
    set output [$object findITerm QN]
    if {$output ne "NULL"} {
      set inverted [expr {!$inverted}]
    } else {
      set output [$object findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set problem "$name has no connected output"
      break
    }
    set net [$output getNet]
  }
  if {$problem ne ""} {
    puts [format "chain %d  traced %d flops  FAIL: %s" $chain $length $problem]
    incr failures
    set length 0
  } else {
    puts [format "chain %d  traced %d flops, %s, from %s to %s" $chain $length \
      [expr {$inverted ? "inverting" : "non-inverting"}] $first $last]
  }
  lappend lengths $length
  lappend inversions $inverted
}

# every flop belongs to a chain
set outside {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([$inst findITerm SI] ne "NULL" || [regexp {^DFF} $master]) && ![dict exists $chained [$inst getName]]} {
    lappend outside "[$inst getName] ($master)"
  }
}
if {[llength $outside]} {
  puts "flops outside the chains: [llength $outside]  FAIL: [lrange $outside 0 4]"
  incr failures
} else {
  puts "flops outside the chains: 0"
}

# chain figures for the testbench, chain 0 in the lowest bits
set channel [open $out/chains.vh w]
puts $channel "localparam integer LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $channel "localparam \[16 * $chain_count - 1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {string cat 16'd $length}] {, }]};"
puts $channel "localparam \[$chain_count - 1:0\] INVERTED = $chain_count'b[join [lreverse $inversions] {}];"
close $channel

if {$failures} {
  exit 1
}
