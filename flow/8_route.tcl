source flow/common.tcl

read_db $out/7_grt.odb
source flow/routing.tcl
fill_rows

set started [clock seconds]
set violations [route_detailed $out/reports/8_route_drc.rpt]
set seconds [expr {[clock seconds] - $started}]

set report [open $out/reports/8_route.rpt w]
puts $report "detailed_route $seconds s"
puts $report "router violations $violations"
close $report

# Violations left by the router do not stop the flow: the routing check of sign-off lists them, and
# the database goes on to the ECO stage.
write_db $out/8_route.odb
