source flow/common.tcl

# Views come from the routed database and its parasitics. EARLY names a folder for early views
# written from the global-routing database instead, with which a top can build its tree while the
# block is still being routed.
set corner $::env(CORNER)
set views $out/abstract
if {[info exists ::env(EARLY)]} {
  set views $::env(EARLY)
  read_db $out/7_grt.odb
  read_timing_views $corner
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
} else {
  read_db $out/final.odb
  read_timing_views $corner
  read_spef $out/final.spef
}

# The views leave out the ports' driving cells, since write_timing_model would count the driver's
# delay into every arc and hide hold misses at the top.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The mean clock latency of the block's flip-flops, which the top's clock trunk is aligned to
set total 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  incr count
}
set latency [open $views/${design}_$corner.latency w]
puts $latency [format "%.2f" [expr {$total / $count}]]
close $latency
