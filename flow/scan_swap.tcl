set database [ord::get_db]
set block [ord::get_db_block]

set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} {
  error "no net $scan_enable to drive the scan enables"
}

# Each scan input loops back to its own output until the chains are stitched after placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend missing "[$inst getName] ($master)"
    }
    continue
  }
  if {![info exists scan_flop($kind)]} {
    lappend missing "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
  }

  # the scan twin has two more pins, so it replaces the flop under the same name
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$database findMaster $scan_flop($kind)_ASAP7_75t_$vt] $name]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect $output
  incr swapped
}
if {[llength $missing]} {
  error "[llength $missing] sequential cells have no scan twin: [lrange $missing 0 9]"
}
puts "scan flops: $swapped flops swapped to their scan twins"
