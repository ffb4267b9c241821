yosys -import
source flow/platform.tcl

set level $::env(LEVEL)
set out build/$level
set period $::env(CLOCK_PERIOD)
file mkdir $out/reports

# cells, macros and hardened partitions as black boxes
set synth_libs [concat [corner_libs ss $synth_vt_tags] $macro_libs]
foreach lib $synth_libs {
  read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --top $level --keep-hierarchy --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $level

# generic synthesis; every module keeps its own boundary
synth -top $level -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# flops keep their RTL names, bit by bit, so that sign-off partners them with the RTL's registers
splitnets
yosys rename -wire t:*DFF*

# flops map to DFFHQN, whose scan twin is SDFH
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [corner_libs ss L] 3] {*}$dont_use_args
opt

setundef -zero

# logic maps for delay at the clock period, on LVT and RVT only
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $min_buffer 0]"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib [corner_libs ss $synth_vt_tags] {
  lappend liberty_args -liberty $lib
}
abc -D $period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# black-box partitions come out with the values of their generate indices as parameters,
# which the netlist reader refuses and a hardened block cannot take: drop them
if {[llength $::env(BLACKBOXES)]} {
  set handle [open $out/1_synth.v]
  set netlist [read $handle]
  close $handle
  regsub -all "\n  ([join $::env(BLACKBOXES) |]) #\\(\n\[^;\]*?\n  \\) " $netlist "\n  \\1 " netlist
  set handle [open $out/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
