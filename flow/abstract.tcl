source flow/common.tcl

set corner $::env(CORNER)
read_db $out/5_place.odb
read_timing_views $corner

# The views leave out the ports' driving cells, since write_timing_model would count the driver's
# delay into every arc and hide hold misses at the top.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_mode func
set_parasitic_estimates
estimate_parasitics -placement

file mkdir $out/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $out/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
