# FILL
# Every row is filled before detailed routing, so that the router sees the fill's pins and no wire
# has to move afterwards. Fill has no decap, since a decap's gate fingers block the M1 pin access. The
# placer takes fill of each threshold flavour, to match the implant of its neighbours.
proc fill_rows {} {
  global kit_flavours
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
}

# DETAILED ROUTE
# Routes with the level's layers and writes the router's own markers to drc_report. Returns the
# number of violations that the router left; they do not stop the flow, since the routing check of
# sign-off lists them. End_iteration bounds the router's iterations.
proc route_detailed {drc_report {end_iteration 64}} {
  global design
  set top_layer [expr {$design eq "mie_slice" ? "M6" : "M7"}]
  set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
  file delete $drc_report
  # The router writes its markers every fourth iteration as well, so that a run that stalls shows
  # where its last violations stand.
  detailed_route -droute_end_iter $end_iteration -output_drc $drc_report -drc_report_iter_step 4 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set source [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $source]]
    close $source
  }
  return $violations
}
