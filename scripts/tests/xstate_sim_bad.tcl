set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_*.lef $kit/lef/fakeram7_*.lef] {
  read_lef $lef
}
read_verilog $::env(BAD_NETLIST)
link_design xpb_slice
set block [ord::get_db_block]

# nearest flop behind out0_valid
set queue [list [[$block findBTerm out0_valid] getNet]]
set seen {}
set flop ""
while {$flop eq "" && [llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
      set flop $inst
      break
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
if {$flop eq ""} {
  error "no flop drives out0_valid"
}

# The flop takes its own inverted output, so it never leaves the unknown state that it starts in.
set output [$flop findITerm QN]
[$flop findITerm D] disconnect
[$flop findITerm D] connect [$output getNet]
puts "flop [$flop getName] ([[$flop getMaster] getName]) now loads its own QN"
write_verilog $::env(BAD_OUT)
