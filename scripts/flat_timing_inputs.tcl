source flow/common.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set folder $::env(FOLDER)
file mkdir $folder/layout $folder/parasitics

# Physical-only cells have no signal pin and no place in a netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/layout/final.v

# The kit has one set of layer RC values, so the estimate is the same at every corner. Clock wires
# are estimated on M5, where the tree routes.
read_timing_views SS
set_parasitic_estimates
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $folder/parasitics/SS.spef
foreach corner {TT FF} {
  file copy -force $folder/parasitics/SS.spef $folder/parasitics/$corner.spef
}
