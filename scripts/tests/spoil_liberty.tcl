lassign $argv source target shift
set channel [open $source]
set text [read $channel]
close $channel

# every delay of the egress pins shortened by shift ps, or lengthened where it is negative, in every row of a table
set spoiled 0
set result {}
set rest $text
while {[regexp -indices {pin\("out\d_(valid|sop|eop|prio|src|data|ready)(\[\d+\])?"\)} $rest match]} {
  lassign $match start end
  append result [string range $rest 0 $end]
  set rest [string range $rest [expr {$end + 1}] end]
  set next [string first "pin(" $rest]
  set block [expr {$next < 0 ? $rest : [string range $rest 0 [expr {$next - 1}]]}]
  set rest [expr {$next < 0 ? "" : [string range $rest $next end]}]
  while {[regexp -indices {cell_(rise|fall)\([^)]*\)\s*\{[^\}]*?values\(([^)]*)\)} $block - - values]} {
    lassign $values low high
    set rows [lmap {outside inside} [split [string range $block $low $high] \"] {
      list $outside [join [lmap value [split $inside ,] {format %.5f [expr {[string trim $value] - $shift}]}] ,]
    }]
    set block [string replace $block $low $high [join [lrange [concat {*}$rows] 0 end-1] \"]]
    regsub {cell_(rise|fall)\(} $block {spoiled_\1(} block
    incr spoiled
  }
  append result [string map {spoiled_rise cell_rise spoiled_fall cell_fall} $block]
}
append result $rest
if {!$spoiled} {
  error "no egress delay in $source"
}
set channel [open $target w]
puts -nonewline $channel $result
close $channel
puts [format "moved %d egress delay tables by %+g ps" $spoiled [expr {-$shift}]]
