source [file join [file dirname [info script]] library.tcl]

# The router runs alone on the machine with a fixed thread count (ROUTE_THREADS, 12 unless set; part of the
# stage's stamp), so that its result repeats. The route takes about 110 minutes at 6 threads against 57 at 12 on
# earlier layouts, and 4 hours 40 minutes at 6 threads on the current one (run 032), which with the stages after
# it does not fit in a working session. Memory: the stubborn-tile iteration, which starts once the markers fall
# below the router's threshold, took the process from 17.0 GB to 36.7 GB at 6 threads in run 019 and to 46.0 GB
# in run 021; it holds workers for every box of markers of a batch at once, so its peak follows the markers left
# (run 023) as well as the thread count, and the command has no bound on it. At 8 and 12 threads it grew past
# 40 GB in runs 006 to 010, where a 48 GB machine without swap ended the process. So the stage stops at once
# unless memory and swap together hold 20 GB plus 3.5 GB a thread (62 GB at 12 threads).
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 12}]
if {![string is integer -strict $route_threads] || $route_threads < 1} {
  error "ROUTE_THREADS must be a positive integer, not '$route_threads'"
}
set meminfo_kib [dict create]
set meminfo [open /proc/meminfo]
foreach line [split [read $meminfo] "\n"] {
  if {[regexp {^(\w+):\s+(\d+) kB} $line -> key value]} {
    dict set meminfo_kib $key $value
  }
}
close $meminfo
foreach key {MemTotal SwapTotal} {
  if {![dict exists $meminfo_kib $key]} {
    error "/proc/meminfo has no $key line"
  }
}
set have_gib [expr {([dict get $meminfo_kib MemTotal] + [dict get $meminfo_kib SwapTotal]) / 1048576.0}]
set need_gib [expr {20.0 + 3.5 * $route_threads}]
if {$have_gib < $need_gib} {
  error [format "the route at %d threads needs %.1f GiB of memory and swap, and this machine has %.1f GiB:\
    add swap or run with ROUTE_THREADS set lower (6 threads need 41 GiB)" $route_threads $need_gib $have_gib]
}
puts [format "route: %d threads, %.1f GiB of memory and swap (%.1f GiB needed)" $route_threads $have_gib $need_gib]
set_thread_count $route_threads
read_views slow
read_db $build_dir/5_1_grt.odb
set_parasitics

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}
# Ten iterations: the router starts its stubborn-tile iteration once the markers stop falling, and that iteration
# grew past 40 GB and ended the process without a database every time: run 006 (14th, 60 markers left), run 008
# (13th, 58 left) and run 010 (11th, after 62, 61 and 61). The markers left are listed and repaired after.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -output_maze $build_dir/5_2_maze.log \
  -droute_end_iter 10 -or_seed 1 -verbose 1

# A marker on M3 between a signal wire and the M3 pad of a rail stack is cleared by taking out that whole
# stack. Splitting the stack into single cuts and taking out only those at the marker, as -repair_pdn_vias
# does, left separate pads that broke end-of-line and corner spacing on run 016's layout (83 markers from
# 40); taking out its 39 whole stacks left none.
source $flow_dir/rail_stacks.tcl
lassign [clear_stacks_at_markers $report_dir/5_2_route_drc.rpt] marker_count cleared kept
report_to $report_dir/5_2_route_stacks.rpt {
  puts "$marker_count markers on M3 against VDD or VSS, [llength $cleared] rail stacks taken out,\
    [llength $kept] kept as the last of their rail segment"
  puts "net x_um y_um vias"
  foreach line $cleared {
    puts "$line taken out"
  }
  foreach line $kept {
    puts "$line kept"
  }
}
puts "rail stacks at $marker_count supply markers on M3: [llength $cleared] taken out, [llength $kept] kept"

write_stage $build_dir/5_2_route_unfilled.odb

# Filler of each threshold flavour, since a gap beside a cell of one flavour takes a filler with its implant.
set fill_cells {}
foreach size {FILLER FILLERxp5} {
  foreach tag $vt_tags {
    lappend fill_cells ${size}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_stage $build_dir/5_2_route.odb
