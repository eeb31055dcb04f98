source flow/common.tcl

set fault $::env(FAULT)
set folder $out/faults
file mkdir $folder
read_db $out/5_place.odb
read_timing_views SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sdc_copy {name drop} {
  global design folder
  set file [open constraints/$design.func.sdc]
  set text [read $file]
  close $file
  regsub -all -line $drop $text "" text
  set file [open $folder/$name.func.sdc w]
  puts $file $text
  if {$name eq "unmatched"} {
    puts $file "set_input_delay 0 -clock clk_core \[get_ports no_such_port\]"
  }
  close $file
  return ../$folder/$name
}

switch $fault {
  unmatched_constraint {
    set design [sdc_copy unmatched {^$}]
    set check {read_mode func}
  }
  unconstrained_endpoint {
    set design [sdc_copy unconstrained {^set_output_delay.*$}]
    read_mode func
    set check check_constrained
  }
  illegal_macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + round(20 * $dbu)}]
        $inst setPlacementStatus LOCKED
        break
      }
    }
    set check check_macros
  }
  unconnected_supply {
    odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] floating_buffer
    set check check_supplies
  }
}

if {[catch $check message]} {
  puts "caught $fault: [lindex [split $message \n] 0]"
  exit 0
}
puts "missed $fault"
exit 1
