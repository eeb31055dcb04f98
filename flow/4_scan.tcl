source flow/common.tcl

open_stage 3_pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP REPLACEMENT
# Each DFFHQNx1 to x3 becomes the SDFH of the same drive and flavour under its own name, with SE on
# scan_en. SI stays open until the chains are stitched by location after global placement.
set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it adds low. Shift must clock every register, so
# each of them joins the RTL's own gates on scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

global_connect
check_supplies

# REPORT
set flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set report [open $out/reports/4_scan.rpt w]
puts $report "flops replaced by scan flops $replaced"
puts $report "flops left without scan $flops"
puts $report "clock gates moved to scan_en $gates"
close $report
if {$flops} {
  error "$flops flops have no scan form"
}

write_db $out/4_scan.odb
