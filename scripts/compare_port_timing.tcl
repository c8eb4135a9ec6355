set drivers [lassign $argv folder tolerance]
set corners {SS FF}

set groups {
  "Ingress flits" {^in\d_(valid|sop|eop|prio|dest|data|peer_ready)(\[\d+\])?$}
  "Ingress credits" {^in\d_(credit|ready)(\[\d+\])?$}
  "Egress flits" {^out\d_(valid|sop|eop|prio|src|data|ready)(\[\d+\])?$}
  "Downstream credits" {^out\d_(credit|peer_ready)(\[\d+\])?$}
  "Register outputs" {^cfg_(ack|rdata)(\[\d+\])?$}
  "Scan chains" {^scan_(in|out)\[\d+\]$}
}
# The resets and the register inputs are bounded by set_max_delay -ignore_clock_latency, which a timing model
# cannot hold, and the scan enable is held at 0 in func.
set bounded {^(rst_n|cfg_rst_n|cfg_req|cfg_we|cfg_addr\[\d+\]|cfg_wdata\[\d+\]|scan_en)$}

if {![llength $drivers]} {
  puts "LIBERTY FAIL: no driving cell to compare with"
  exit 1
}

proc load {path} {
  if {![file exists $path]} {
    puts "LIBERTY FAIL: no $path"
    exit 1
  }
  set channel [open $path]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port direction check edge slack time
    dict set rows $port,$check,$edge [list $direction $slack $time]
  }
  close $channel
  return $rows
}

# slack of the model with the array's clock where the layout has it, so that a positive difference is optimism
proc model_slack {direction check flat model} {
  lassign $flat - flat_slack flat_time
  lassign $model - model_slack model_time
  switch $direction,$check {
    input,max { return [expr {$model_time + $model_slack - $flat_time}] }
    input,min { return [expr {$flat_time - ($model_time - $model_slack)}] }
    output,max { return [expr {$flat_time + $flat_slack - $model_time}] }
    output,min { return [expr {$model_time - ($flat_time - $flat_slack)}] }
  }
}

set failures 0
set misses {}
set results {}
foreach driver $drivers {
  foreach corner $corners {
    set flat [load $folder/flat_${corner}_$driver.tsv]
    set model [load $folder/model_${corner}_$driver.tsv]
    dict for {key row} $flat {
      lassign [split $key ,] port check edge
      if {![dict exists $model $key]} {
        lappend misses "$port $check $edge $corner $driver: not in the model's wrapper"
        incr failures
        continue
      }
      set other [dict get $model $key]
      set group ""
      foreach {name pattern} $groups {
        if {[regexp $pattern $port]} {
          set group $name
        }
      }
      if {$group eq ""} {
        if {![regexp $bounded $port]} {
          lappend misses "$port belongs to no port group"
          incr failures
        }
        continue
      }
      if {[lindex $row 1] eq "-" || [lindex $other 1] eq "-"} {
        if {[lindex $row 1] ne [lindex $other 1]} {
          lappend misses "$port $check $edge $corner $driver: timed in one view only"
          incr failures
        }
        continue
      }
      set flat_slack [lindex $row 1]
      set slack [model_slack [lindex $row 0] $check $row $other]
      set difference [expr {$slack - $flat_slack}]
      dict lappend results $group,$check,$corner,$driver [list "$port $edge" $flat_slack $slack $difference]
      if {abs($difference) > $tolerance} {
        incr failures
      }
    }
  }
}

# table, one row for each group, check and driving cell
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" "" "   * - Ports" "     - Check" "     - Driving cell" \
  {*}[concat {*}[lmap corner $corners {list "     - $corner layout" "     - $corner model" "     - $corner difference"}]] \
  "     - Result"
puts [format "%-19s %-6s %-20s %s %s" ports check "driving cell" \
  [join [lmap corner $corners {format "%9s %9s %17s" "$corner flat" "$corner model" "$corner difference"}]] result]
set ranges {}
foreach {group -} $groups {
  foreach check {max min} label {setup hold} {
    foreach driver $drivers {
      set cells {}
      set passed 1
      set worst_port ""
      set worst 0.0
      foreach corner $corners {
        if {![dict exists $results $group,$check,$corner,$driver]} {
          lappend misses "$group $label $corner $driver: no port compared"
          incr failures
          set passed 0
          lappend cells - - -
          continue
        }
        set rows [dict get $results $group,$check,$corner,$driver]
        set flat_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
        set model_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
        set differences [lmap row $rows {lindex $row 3}]
        set low [tcl::mathfunc::min {*}$differences]
        set high [tcl::mathfunc::max {*}$differences]
        foreach row $rows {
          if {abs([lindex $row 3]) > abs($worst)} {
            set worst [lindex $row 3]
            set worst_port "[lindex $row 0] at $corner"
          }
        }
        if {max(abs($low), abs($high)) > $tolerance} {
          set passed 0
        }
        lappend cells [format %.1f $flat_worst] [format %.1f $model_worst] [format "%+.1f to %+.1f" $low $high]
        if {[dict exists $ranges $driver,$corner]} {
          lassign [dict get $ranges $driver,$corner] lowest highest
          set low [expr {min($low, $lowest)}]
          set high [expr {max($high, $highest)}]
        }
        dict set ranges $driver,$corner [list $low $high]
      }
      set result [expr {$passed ? "pass" : "fail"}]
      puts [format "%-19s %-6s %-20s %s %s" $group $label $driver [join [lmap {a b c} $cells {format "%9s %9s %17s" $a $b $c}]] $result]
      if {!$passed && $worst_port ne ""} {
        lappend misses [format "%s %s, %s: %+.1f ps at %s, tolerance %s ps" $group $label $driver $worst $worst_port $tolerance]
      }
      lappend lines "   * - $group" "     - $label" "     - $driver" {*}[lmap cell $cells {string cat "     - " $cell}] "     - $result"
    }
  }
}
set channel [open $folder/table.rst w]
puts $channel [join $lines \n]
close $channel

# range of the differences for each driving cell over every group
puts ""
foreach driver $drivers {
  set spans {}
  foreach corner $corners {
    if {[dict exists $ranges $driver,$corner]} {
      lappend spans [format "%s %+.1f to %+.1f ps" $corner {*}[dict get $ranges $driver,$corner]]
    } else {
      lappend spans "$corner none"
    }
  }
  puts [format "%-20s %s" $driver [join $spans ", "]]
}

foreach miss $misses {
  puts "FAIL $miss"
}
if {$failures} {
  puts "LIBERTY FAIL ($failures port checks beyond $tolerance ps or not comparable)"
  exit 1
}
puts "LIBERTY PASS"
