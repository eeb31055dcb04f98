yosys -import
source flow/kit.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set period_ps $::env(PERIOD_PS)
set flavours $::env(FLAVOURS)

# LIBRARIES
set liberty_args {}
foreach file [kit_cell_libs SS $flavours] {
  read_liberty -lib $file
  lappend liberty_args -liberty $file
}
foreach macro $kit_macros {
  read_liberty -lib [kit_macro_lib $macro]
}

# Hardened blocks stand in the RTL list as sources, but only their ports are kept here.
set blackbox_args {}
foreach block $::env(BLOCKS) {
  lappend blackbox_args --blackboxed-module $block
}

set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
# The sources are read with the compatibility settings of the sign-off tool.
read_slang --top $design --compat vcs --ignore-assertions {*}$blackbox_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# COARSE
# No state machine is extracted or re-encoded. Yosys's extraction took four registers as state
# machines (among them the commit buffer's install index, a data register) and the re-encoded
# netlist did not do what the RTL does: the sign-off command's RTL check found exactly those
# registers differing, and every gate-level bench run failed (run S9).
synth -top $design -flatten -nofsm -run :fine
opt_clean -purge

# Adders take the Kogge-Stone carry tree, and no full-adder cells are extracted, so no ripple chain
# reaches the netlist.
synth -top $design -nofsm -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# CLOCK GATES
# A gate saves power only from about eight registers on.
clockgate -pos $kit_clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# FLOPS
# Registers take the names of their RTL signals, which the scan stage and the checks rely on.
renames -wire
set seq_lib [lsearch -inline [kit_cell_libs SS [lindex $flavours 0]] *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# GATES
# ABC maps for the period, with each gate driving the load of four BUFx2 inputs.
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $kit_buffer 0]"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_buffer

# NETLIST
check -assert -mapped
tee -o $out/1_synth.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# A hardened block's instance keeps the parameters of its RTL, which the later readers do not take.
if {[llength $::env(BLOCKS)]} {
  set file [open $out/1_synth.v]
  set netlist [read $file]
  close $file
  foreach block $::env(BLOCKS) {
    regsub -all "\n  $block #\\(\n.*?\n  \\) " $netlist "\n  $block " netlist
  }
  set file [open $out/1_synth.v w]
  puts -nonewline $file $netlist
  close $file
}
