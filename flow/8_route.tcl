source flow/common.tcl

read_db $out/7_grt.odb
set top_layer [expr {$design eq "mie_slice" ? "M6" : "M7"}]

# FILL
# Every row is filled before detailed routing, so that the router sees the fill's pins and no wire
# has to move afterwards. Fill has no decap, since a decap's gate fingers block the M1 pin access. The
# placer takes fill of each threshold flavour, to match the implant of its neighbours.
set fill_cells {}
foreach flavour $kit_flavours {
  foreach size {FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# DETAILED ROUTE
set started [clock seconds]
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
detailed_route -droute_end_iter 64 -output_drc $out/reports/8_route_drc.rpt -verbose 1
set seconds [expr {[clock seconds] - $started}]

set violations 0
if {[file exists $out/reports/8_route_drc.rpt]} {
  set source [open $out/reports/8_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $source]]
  close $source
}
set report [open $out/reports/8_route.rpt w]
puts $report "detailed_route $seconds s"
puts $report "router violations $violations"
close $report

# Violations left by the router do not stop the flow: the routing check of sign-off lists them, and
# the database goes on to the ECO stage.
write_db $out/8_route.odb
