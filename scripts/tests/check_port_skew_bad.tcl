# The flow's port-skew stage check (flow/port_clock.tcl) on the tree stage's database, as it is and then spoiled:
# the clock gate of ingress 0's flit registers is moved onto the net that the clock root buffer drives, which
# makes their clock about 100 ps early. The check must pass the first and stop on the second.
source [file join [file dirname [info script]] ../../flow/library.tcl]
source $flow_dir/post_place.tcl
source $flow_dir/clock.tcl
source $flow_dir/port_clock.tcl

read_views slow
read_db $build_dir/4_1_tree.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
set_wire_rc -clock -layer $clock_tree_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set out $::env(CHECK_OUT)

if {[catch {check_port_skew "the clock tree, as built" $out/good.rpt $port_skew_target} message]} {
  puts "BAD INPUT TEST FAIL: the check stopped on the database as built: $message"
  exit 1
}

set gate [$block findInst {gen_input\[0\].u_ingress.u_flit_gate.u_cell}]
set root [$block findInst clkbuf_0_clk]
if {$gate eq "NULL" || $root eq "NULL"} {
  puts "BAD INPUT TEST FAIL: the flit clock gate of ingress 0 or the clock root buffer is not in the database"
  exit 1
}
set pin [$gate findITerm CLK]
set before [get_property [get_pins [$pin getName]] arrival_max_rise]
$pin disconnect
$pin connect [[$root findITerm Y] getNet]
estimate_parasitics -placement
set after [get_property [get_pins [$pin getName]] arrival_max_rise]
puts [format "spoiled: the gate's clock pin moved from %.1f ps to %.1f ps" $before $after]

if {[catch {check_port_skew "the clock tree, spoiled" $out/spoiled.rpt $port_skew_target} message]} {
  if {[string match "port skew after*over the flow's target*" $message]} {
    puts "BAD INPUT TEST PASS: the check stopped on the spoiled database: $message"
    exit 0
  }
  puts "BAD INPUT TEST FAIL: the check stopped for another reason: $message"
  exit 1
}
puts "BAD INPUT TEST FAIL: the check passed the spoiled database"
exit 1
