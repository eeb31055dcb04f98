source flow/kit.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set slice_out $::env(SLICE_OUT)
set top_out $::env(TOP_OUT)
set report [open $::env(REPORT) w]
sta::set_thread_count 4

proc result {name ok detail} {
  global report
  set line [expr {$ok ? "PASS $name: $detail" : "FAIL $name: $detail"}]
  puts $report $line
  puts $line
}

# LIBERTY
# The slice is read as its netlist, so its own Liberty views stay out of this session.
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty [kit_macro_lib $macro]
}

# NETLISTS
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design mie_top

set slices [lsort [lmap inst [get_cells -filter "ref_name == mie_slice" *] {get_full_name $inst}]]
result link/slices [expr {[llength $slices] == 4}] "[llength $slices] instances of mie_slice at the top: [join $slices { }]"

set unbound {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq ""} {
    lappend unbound "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
result link/cells [expr {[llength $unbound] == 0}] "[llength $unbound] leaf instances without a Liberty cell [lrange $unbound 0 2]"

# PARASITICS
# The SDC sets port loads, and a load set after the SPEF is timed wrongly until the SPEF is read
# again, so the parasitics are read before and after the constraints.
proc read_parasitics {} {
  global top_out slice_out corner slices
  read_spef $top_out/parasitics/$corner.spef
  foreach slice $slices {
    read_spef -path $slice $slice_out/parasitics/$corner.spef
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/mie_top.$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Every driver with a load must be annotated. Drivers of dangling nets are left out of the SPEF.
report_parasitic_annotation -report_unannotated > $::env(REPORT).annotation
set file [open $::env(REPORT).annotation]
set annotation [read $file]
close $file
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  set net [get_nets -of_objects $driver]
  foreach other [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {$other ne $driver} {
      lappend loaded $name
      break
    }
  }
}
result parasitics [expr {[llength $loaded] == 0 && $partial == 0}] \
  "[llength $loaded] loaded and [expr {$unannotated - [llength $loaded]}] dangling drivers without parasitics, $partial partly annotated [lrange $loaded 0 2]"

# SLACK
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  result $check [expr {$worst >= 0}] [format "wns %.1f ps tns %.1f ps" $worst $total]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(REPORT).hold

# SKEW
# The latency of a register is the arrival of its active clock edge at the clock pin, less the
# edge's time at the source, taken late and early. The spread of a group is the largest latency less
# the smallest, judged on the larger of the late and the early spread. SRAM clock pins are listed
# apart and judged with nothing.
proc active_edge {cell} {
  switch -regexp -- $cell {
    {^(S?DFFH|SDFH|DHL|fakeram|fakeregfile)} { return rise }
    {^(S?DFFL|SDFL|DLL)} { return fall }
  }
  error "no active edge known for $cell"
}

proc spread {latencies} {
  return [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
}

# The slices run on clk_core alone.
set skew_limits {slice 80.0 block 100.0}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set edge_time [dict create rise [$clock time rise] fall [$clock time fall]]
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set edge [active_edge $cell]
    set kind [expr {[string match fake* $cell] ? "sram" : "register"}]
    set scopes block
    foreach slice $slices {
      if {[string match $slice/* $pin_name]} {
        lappend scopes $slice
      }
    }
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {!($late > -1e30 && $late < 1e30 && $early > -1e30 && $early < 1e30)} {
      foreach scope $scopes {
        dict lappend groups $scope,$kind,unclocked $pin_name
      }
      continue
    }
    foreach scope $scopes {
      dict lappend groups $scope,$kind,max [expr {$late - [dict get $edge_time $edge]}]
      dict lappend groups $scope,$kind,min [expr {$early - [dict get $edge_time $edge]}]
    }
  }

  foreach scope [concat $slices block] {
    set limit [dict get $skew_limits [expr {$scope eq "block" ? "block" : "slice"}]]
    if {$scope ne "block" && $name ne "clk_core"} continue
    if {[dict exists $groups $scope,register,unclocked]} {
      set unclocked [dict get $groups $scope,register,unclocked]
      result skew/$name/$scope 0 "[llength $unclocked] register clock pins see no $name edge, first [lindex $unclocked 0]"
      continue
    }
    if {![dict exists $groups $scope,register,max]} {
      result skew/$name/$scope 0 "no register clock pin found"
      continue
    }
    set late [dict get $groups $scope,register,max]
    set early [dict get $groups $scope,register,min]
    set worst [expr {max([spread $late], [spread $early])}]
    result skew/$name/$scope [expr {$worst <= $limit}] [format "%.1f ps over %d registers (late %.1f to %.1f ps, early %.1f to %.1f ps), limit %.0f ps" \
      $worst [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $limit]
    if {[dict exists $groups $scope,sram,max]} {
      set sram [dict get $groups $scope,sram,max]
      puts $report [format "NOTE sram/%s/%s: %d SRAM clock pins, late latency %.1f to %.1f ps" $name $scope [llength $sram] \
        [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
    }
  }
}
close $report
