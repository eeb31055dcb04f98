source flow/common.tcl

# ROUTING REPAIR ON THE ROUTED DATABASE
# The top's ECO rounds end their detailed routing after 24 iterations, and in run T34 the second round
# left 7 violations at slice 1's south-east corner, which no later stage routed again. This stage runs
# the detailed router once more on the last round's routed database (REROUTE_FROM), wires and guides
# kept: the router reads the routed nets as they stand, checks the whole layout in its first iteration
# and searches and repairs where its markers are, and it stops after the first iteration that leaves
# none. It runs whatever the last round's count, since a round that found nothing to repair writes no
# count of its own.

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
