# OUTLINE
# The outline is fixed since RTL freeze, because the top is laid out around it. It came from the rule
# that standard cells fill 48% of the core less the SRAMs, on the frozen netlist with scan flops
# (11,191 um2), with the slice twice as tall as it is wide: four slices, the node cache column and two
# channels in a row then come to twice the height of a slice and the south strip, which gives the top
# its 2:1 outline. The floorplan check holds the utilization to 44 to 56%.
set margin 1.08
set width 117.072
set height 231.120
set core_width [expr {$width - 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site $kit_site
make_layer_tracks M6

# SRAMS
# The data SRAMs stand in the north-west and north-east corners with their pins facing each other, and
# the tag SRAM stands between them at the north edge. The cache control sits in the space they enclose.
set data_rams [macro_insts fakeram_256x128]
set tag_rams [macro_insts fakeram7_128x64]
set core_top [expr {$height - $margin}]
set core_right [expr {$width - $margin}]
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_128x64] tag_width tag_height

place_macro -macro_name [[lindex $data_rams 0] getName] -orientation MY \
  -location [list $margin [snap [expr {$core_top - $data_height}]]]
place_macro -macro_name [[lindex $data_rams 1] getName] -orientation R0 \
  -location [list [expr {$core_right - $data_width}] [snap [expr {$core_top - $data_height}]]]

set pin_gap_middle [expr {($margin + $data_width + $core_right - $data_width) / 2}]
place_macro -macro_name [[lindex $tag_rams 0] getName] -orientation MY \
  -location [list [expr {$pin_gap_middle - $tag_width / 2}] [snap [expr {$core_top - $tag_height}]]]

foreach inst [concat $data_rams $tag_rams] {
  $inst setPlacementStatus LOCKED
}

# PINS
# All pins are on the south edge, on M5, in this order from west to east: the input bus, the clock
# and test pins in the middle, then the downstream request bus and the slice's other outputs.
set pin_order {
  in_valid in_kind* in_write in_tag* in_addr* in_aux* in_level* in_last in_data*
  req_credit job_credit slice_id* rst_n scan_en test_mode scan_in* clk scan_out*
  dn_valid dn_ready dn_write dn_tag* dn_addr* dn_mac* dn_last dn_forward dn_up_tag* dn_accept mc_restart dn_data*
  rsp_* node_* job_done job_id* job_mac* event_* idle
}

proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> a_base a_bit
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> b_base b_bit
  if {$a_base ne $b_base} {
    return [string compare $a_base $b_base]
  }
  return [expr {($a_bit eq "" ? 0 : $a_bit) - ($b_bit eq "" ? 0 : $b_bit)}]
}

set placed {}
set ordered {}
foreach pattern $pin_order {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ![dict exists $placed $name]} {
      lappend group $name
      dict set placed $name 1
    }
  }
  lappend ordered {*}[lsort -command bit_order $group]
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "pin order leaves out [expr {[llength [$block getBTerms]] - [llength $ordered]}] pins"
}

set pin_pitch [expr {floor($core_width / [llength $ordered] / 0.048) * 0.048}]
set pin_x [expr {$width / 2 - $pin_pitch * ([llength $ordered] - 1) / 2}]
set pin_x [expr {0.012 + [snap [expr {$pin_x - 0.012}]]}]
foreach name $ordered {
  place_pin -pin_name $name -layer M5 -location [list $pin_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_pitch}]
}
