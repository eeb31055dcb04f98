source flow/common.tcl

read_db $out/8_trim.odb
global_connect
check_supplies

# HAND-OFF VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $out/final_pg.v

read_timing_views SS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
write_sdc $out/final.sdc

# REPORTS
set report [open $out/reports/9_final.rpt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach {kind delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1] {
      set worst [get_property $path slack]
    }
    puts $report [format "SS %s %s wns %s ps" $name $kind $worst]
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/reports/9_final_paths.rpt
