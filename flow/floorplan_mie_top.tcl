# OUTLINE
# The slices stand in a row above the south strip, west to east S0, S1, the node cache column, S2 and
# S3. Slice origins sit on a 0.768 um grid, a common multiple of the M5 pitch and of the four-track
# period of M6 and M7, so that their pins meet the top's tracks and their reserved tracks stay in
# phase with the top's. The strip and the column carry every wire between the slices and the ports,
# since the slices block M2 to M6: with a 50 um strip and a 60 um column the top's global routing
# overflowed in the strip and spilled over the slices (run T10).
set margin 1.08
set strip_height 100.0
set channel 10.0
set column_width 100.0
set phase 0.768

set slices [macro_insts mie_slice]
lassign [master_size mie_slice] slice_width slice_height

proc on_phase {value} {
  return [expr {ceil($value / $::phase - 1e-6) * $::phase}]
}

set slice_y [on_phase [expr {$margin + $strip_height}]]
set slice_x {}
set x [on_phase $margin]
foreach index {0 1 2 3} {
  lappend slice_x $x
  set gap [expr {$index == 1 ? $column_width : $channel}]
  set x [on_phase [expr {$x + $slice_width + $gap}]]
}
set column_x [expr {[lindex $slice_x 1] + $slice_width}]
set column_right [lindex $slice_x 2]

set width [expr {ceil(([lindex $slice_x 3] + $slice_width + $margin) / $site_width) * $site_width}]
set height [expr {$margin + ceil(($slice_y + $slice_height) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site $kit_site
make_layer_tracks {M6 M7}

# SLICES
# All four slices keep R0, so that their pins face the strip.
foreach inst $slices x $slice_x {
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $slice_y]
  $inst setPlacementStatus LOCKED
}

# NODE CACHE
# Its data SRAMs stand in the column's north corners with their pins facing each other, and its tag
# SRAM between them at the north edge, as in a slice.
set core_top [expr {$height - $margin}]
set node_rams [macro_insts fakeram_256x128]
set node_tags [macro_insts fakeram7_256x32]
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_256x32] tag_width tag_height
set column_left [expr {$column_x + 2.0}]
set column_end [expr {$column_right - 2.0}]

place_macro -macro_name [[lindex $node_rams 0] getName] -orientation MY \
  -location [list $column_left [snap [expr {$core_top - $data_height}]]]
place_macro -macro_name [[lindex $node_rams 1] getName] -orientation R0 \
  -location [list [expr {$column_end - $data_width}] [snap [expr {$core_top - $data_height}]]]
place_macro -macro_name [[lindex $node_tags 0] getName] -orientation MY \
  -location [list [expr {($column_left + $column_end) / 2 - $tag_width / 2}] [snap [expr {$core_top - $tag_height}]]]

# CROSSING REGISTER FILES
# Bank k of the request store and bank k of the response store form pair k, back to back with their
# pins outward. Banks 0 to 3 carry data bytes 8k to 8k + 7 and stand under those byte lanes of the
# south edge. Bank 4 carries the MAC, address and control bits and stands under the node cache column,
# where the control pins are. The pairs stand at the strip's south edge, since a file blocks M1 to
# M4: in the middle of the strip, bank 2's pair left only M6 for the east-west wires there, and
# global routing kept 682 overflowed edges around it (T13).
set banks {}
foreach inst [macro_insts fakeregfile_64x64] {
  regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
  dict lappend banks $bank $inst
}
lassign [master_size fakeregfile_64x64] file_width file_height
set file_y [snap [expr {$margin + 2.0}]]
set lane_width [expr {([lindex $slice_x 1] + $slice_width - $margin) / 2}]
set pair_centers [list \
  [expr {$margin + $lane_width / 2}] \
  [expr {$margin + 3 * $lane_width / 2}] \
  [expr {[lindex $slice_x 2] + ($width - $margin - [lindex $slice_x 2]) / 4}] \
  [expr {[lindex $slice_x 2] + 3 * ($width - $margin - [lindex $slice_x 2]) / 4}] \
  [expr {($column_x + $column_right) / 2}]]
dict for {bank pair} $banks {
  set center [lindex $pair_centers $bank]
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] request response
  place_macro -macro_name [$request getName] -orientation R0 -location [list [expr {$center - 2.0 - $file_width}] $file_y]
  place_macro -macro_name [$response getName] -orientation MY -location [list [expr {$center + 2.0}] $file_y]
}

foreach inst [concat $node_rams $node_tags {*}[dict values $banks]] {
  $inst setPlacementStatus LOCKED
}

# SOUTH PINS
# The written order holds the byte lanes 0 to 15, then the MAC, address and control pins, then lanes 16
# to 31. The first group lies west of the node cache column, the second under it and the third east of it.
set south_groups {{} {} {}}
set group 0
set source [open flow/mie_top.south_pins]
foreach line [split [read $source] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set data [regexp {_data\[} $line]
  if {($group == 0 && !$data) || ($group == 1 && $data)} {
    incr group
  }
  lset south_groups $group [concat [lindex $south_groups $group] [list $line]]
}
close $source
set written [llength [concat {*}$south_groups]]
set south_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(up|dn)_} [$bterm getName]]} {
    incr south_ports
  }
}
if {$written != $south_ports} {
  error "flow/mie_top.south_pins names $written pins, and the top has $south_ports south pins"
}

proc spread_pins {names layer from to side} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
  foreach name $names {
    set location [expr {$side eq "south" ? [list $position 0] : [list 0 $position]}]
    set size [expr {$side eq "south" ? [list $width 0.192] : [list 0.192 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

spread_pins [lindex $south_groups 0] M5 $margin $column_x south
spread_pins [lindex $south_groups 1] M5 $column_x $column_right south
spread_pins [lindex $south_groups 2] M5 $column_right [expr {$width - $margin}] south

# WEST PINS
# Clocks, resets, test and side-band pins sit on the west edge of the strip. The clock pins are on M6,
# so that each clock reaches its first buffer on a layer that rule 1 allows, and the rest on M4.
spread_pins {clk_mc clk_core} M6 $margin [expr {$margin + 4}] west
set west_pins {}
foreach pattern {rst_core_n rst_mc_n scan_en test_mode scan_in* scan_out* sb_*} {
  set group {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend group [$bterm getName]
    }
  }
  lappend west_pins {*}[lsort -dictionary $group]
}
spread_pins $west_pins M4 [expr {$margin + 4}] [expr {$margin + $strip_height}] west
