yosys -import

set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
source flow/common/asap7.tcl
source flow/$block/setup.tcl

# LIBRARIES
set libs [concat [kit_liberty SS $synth_flavours] $macro_libs]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Scan flops and ICGs are placed by the flow and the RTL alone.
set dont_use_args {}
foreach cell [concat $dont_use_cells {SDF*} {ICG*}] {
  lappend dont_use_args -dont_use $cell
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# COARSE
synth -top $design -run :fine
if { $keep_hierarchy_min_cost > 0 } {
  keep_hierarchy -min_cost $keep_hierarchy_min_cost
} else {
  keep_hierarchy
}
foreach module $synth_flatten {
  setattr -mod -unset keep_hierarchy $module*
}
synth -top $design -flatten -run coarse:fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# FINE
# The kit's full and half adders are slow at this clock, so adders stay in
# gates and the platform's adder map is not used.
synth -top $design -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# FLOPS
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# GATES
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer_cell 0]"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# SYNCHRONIZERS
# Their flops stay out of scan. Their names are listed as the flat netlist
# will have them.
setattr -set synchronizer 1 spb_sync*/t:DFF*
design -save mapped
setattr -mod -unset keep_hierarchy *
scratchpad -set flatten.separator /
flatten
set names [tee -q -s result.string select -list a:synchronizer]
design -load mapped
set file [open $out_dir/synchronizers.txt w]
foreach name [split [string trim $names] "\n"] {
  puts $file [string range $name [string length $design/] end]
}
close $file

# REPORTS
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v.tmp

# BLACK BOXES
# slang leaves package constants on a black box's instances as parameters,
# which OpenSTA's netlist reader rejects, so they are dropped from the text.
if { [llength $synth_blackboxes] > 0 } {
  set file [open $out_dir/synth.v.tmp]
  set netlist [read $file]
  close $file
  foreach module $synth_blackboxes {
    regsub -all "\n  $module #\\(\n(    \\.\[^\n\]*\n)+  \\) " $netlist "\n  $module " netlist
  }
  set file [open $out_dir/synth.v.tmp w]
  puts -nonewline $file $netlist
  close $file
}
