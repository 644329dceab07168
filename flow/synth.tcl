# Synthesis at the slow corner

yosys -import
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(FLOW_HOME) $::env(FLOW_HOME)
source $project_dir/flow/platform.tcl
source $project_dir/flow/$level.tcl

# Read the cells and the macro as black boxes
set map_libs [corner_libs SS $map_flavours]
foreach file [corner_libs SS RVT] {
  read_liberty -lib -overwrite $file
}
foreach file [corner_libs SS LVT] {
  read_liberty -lib -overwrite $file
}
read_liberty -lib -overwrite $macro_lib

# Elaborate the level, with partitions as black boxes at the top
# The make file names the level's sources, package first
set sources {}
foreach file $::env(RTL_FILES) {
  lappend sources $project_dir/$file
}
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions -j $::env(THREADS)]
foreach module $top_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design

# Run the coarse steps and flatten the partition
synth -top $design -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -purge

# Gate enabled registers with the integrated clock gate
clockgate -pos $clock_gate_master ENA:CLK:GCLK -min_net_size 4

# Drive the test enable of each inferred clock gate from scan_en
yosys cd $design
set gates [tee -q -s result.string select -list t:$clock_gate_master]
set gate_count 0
foreach path [split [string trim $gates] "\n"] {
  set name [string range $path [string length $design/] end]
  if {[string index $name 0] ne "\$"} {
    continue
  }
  connect -port $name SE scan_en
  incr gate_count
}
yosys cd
log "connected SE of $gate_count inferred clock gates to scan_en"

# Name each flop after the register bit that it holds, so that the layout's registers keep the RTL's names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to cells that have scan twins
dfflegalize -cell {$_DFF_P_} 01
set dff_lib [lindex [corner_libs SS LVT] end]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

# Map logic for delay with LVT and RVT
setundef -zero
set abc_libs {}
foreach file $map_libs {
  lappend abc_libs -liberty $file
}
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D 700 -constr $constraints {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
if {![info exists tie_per_bit]} {
  set tie_per_bit 0
}
hilomap {*}[expr {$tie_per_bit ? {} : {-singleton}}] -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y
opt_clean -purge

# Check and record the mapped netlist
tee -o $build/1_synth.check check -mapped
check -assert -mapped
tee -o $build/1_synth.stat stat {*}$abc_libs -liberty $macro_lib
tee -q -o $build/1_synth.stat.json stat -json {*}$abc_libs -liberty $macro_lib
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# Drop the package constants that the partition black boxes carry as parameters, since a hardened block takes none
if {[llength $top_blackboxes]} {
  set handle [open $build/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $top_blackboxes {
    regsub -all "\n  $module #\\(\n(    \\.\[^\n\]*\n)*  \\) " $netlist "\n  $module " netlist
  }
  set handle [open $build/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
