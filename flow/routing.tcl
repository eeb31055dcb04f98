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
# On a layout whose other wires stay, the router can stop in its first pass on a pin without an
# access point (DRT-1231), on a net that the stage did not touch: T38's first ECO round stopped that
# way at 30% of its first pass, and S26's first round and the fix stage on S26's routes (run X47) on
# the SE pin of a commit-buffer register. The router's log is kept beside drc_report. On DRT-1231 the
# cells that its lines name are added to the drc_report's .no_access file, and the session exits
# with status 3; scripts/route_attempts runs the stage again, and the stage clears the wires of the
# nets on those cells with those of its own changed cells (no_access_nets). A second routing in the
# same session, after the nets' wires were cleared, read 10,124 violations in its first pass and kept
# 3,709 to its 64th, spread over the whole slice (S26's first round).
proc route_detailed {drc_report {end_iteration 64}} {
  global design
  set top_layer [expr {$design eq "mie_slice" ? "M6" : "M7"}]
  set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
  set capture [file rootname $drc_report].log
  file delete $drc_report
  # The router writes its markers every fourth iteration as well, so that a run that stalls shows
  # where its last violations stand.
  if {[catch {tee -file $capture [list detailed_route -droute_end_iter $end_iteration -output_drc $drc_report \
      -drc_report_iter_step 4 -verbose 1]} message]} {
    if {$message ne "DRT-1231"} {
      error "route_detailed: the router stopped with $message"
    }
    set names [lmap cell [cells_without_access $capture] {$cell getName}]
    set list [open [file rootname $drc_report].no_access a]
    foreach name $names {
      puts $list $name
    }
    close $list
    puts "route_detailed: pins without access on [join $names {, }]; the stage runs again"
    exit 3
  }
  set violations 0
  if {[file exists $drc_report]} {
    set source [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $source]]
    close $source
  }
  return $violations
}

# The signal nets on the cells that earlier attempts of the stage found pins without access on
proc no_access_nets {drc_report} {
  set file [file rootname $drc_report].no_access
  if {![file exists $file]} {
    return {}
  }
  set source [open $file]
  set names [lsearch -all -inline -not -exact [split [read $source] \n] ""]
  close $source
  set cells {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "route_detailed: $file names $name, which is no cell of the layout"
    }
    lappend cells $inst
  }
  return [cell_nets $cells]
}

# The cells that the router's DRT-1231 lines in a log name, by their pins (cell/pin, with or without
# the backslashes before brackets).
proc cells_without_access {log} {
  set source [open $log]
  set lines [regexp -all -inline -line {^.*DRT-1231.*$} [read $source]]
  close $source
  set block [ord::get_db_block]
  set cells {}
  foreach line $lines {
    set found 0
    foreach token [regexp -all -inline {[^\s]+/[^\s/]+} $line] {
      set token [string trimright $token ".,;:"]
      set name [string range $token 0 [expr {[string last / $token] - 1}]]
      set bare [string map {\\ ""} $name]
      foreach candidate [list $name $bare [string map {[ \\[ ] \\]} $bare]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
          dict set cells [$inst getName] $inst
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "route_detailed: no cell of the layout in the router's line: $line"
    }
  }
  if {![dict size $cells]} {
    error "route_detailed: the router stopped on DRT-1231 but $log has no such line"
  }
  return [dict values $cells]
}

# The signal nets on the given cells
proc cell_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Destroys the wires of the given nets and returns how many had one.
proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
