source [file join [file dirname [info script]] config.tcl]
yosys -import

file mkdir $report_dir
set lib_args {}
foreach lib [list {*}$slow_libs $macro_lib] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline -glob $slow_libs *SEQ_LVT_SS*]

# kit cells and the macro as black boxes
foreach lib [list {*}$slow_libs $macro_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# Each file is read by its path in the checkout, because the reader puts the path into the names of some
# wires, and the placer's results then depended on the folder that the checkout lies in.
cd $root_dir
foreach file $rtl_files {
  read_verilog -defer -sv [string range $file [string length $root_dir/] end]
}
hierarchy -check -top $design

# units stay whole until they are counted
synth -top $design -run :fine
chformal -remove
foreach unit $synth_units {
  setattr -mod -set keep_hierarchy 1 *$unit*
}
flatten
synth -top $design -run fine: -noabc

opt -purge
techmap
opt -fast -purge

# registers named after their outputs, with the top's ports left whole
splitnets -ports {*}[lmap unit $synth_units {string cat * $unit *}]
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops with a scan twin
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
abc -D $clock_period -constr $constraints -script $flow_dir/abc.script {*}$lib_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

tee -q -o $report_dir/1_synth_units.rpt stat {*}$lib_args

setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -q -o $report_dir/1_synth_check.rpt check -assert -mapped
tee -q -o $report_dir/1_synth_stat.rpt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
