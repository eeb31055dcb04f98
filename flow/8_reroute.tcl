source flow/common.tcl

# ROUTING REPAIR
# The top's ECO rounds stop their detailed routing after 24 iterations, and in run T34 the second
# round left 7 violations at slice 1's south-east corner. Here the detailed router runs once more on
# the last round's routed database, with its wires, fill and guides as they stand, as
# OpenROAD-flow-scripts does after antenna repair. The stage runs whatever the round's count, since
# a round that found nothing to repair writes no count.

set from $::env(REROUTE_FROM)
set to $::env(REROUTE_TO)
read_db $out/$from.odb

source flow/routing.tcl
set report [open $out/reports/$to.rpt w]
set started [clock seconds]
set violations [route_detailed $out/reports/${to}_drc.rpt $::env(REROUTE_ITERATIONS)]
puts $report "detailed_route [expr {[clock seconds] - $started}] s, router violations $violations"
close $report

# As in the ECO rounds, the database is written without an extraction in this session, which would
# drop the router's patches.
write_db $out/$to.odb
