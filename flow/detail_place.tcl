# Repair and detailed placement
source [file dirname [info script]]/setup.tcl

load_stage_corners 7_scan_stitch
source [file dirname [info script]]/padding.tcl
read_sdc_strict $::env(SDC_FUNC)
set_wire_estimate
set_dont_use $dont_use_cells
estimate_parasitics -placement
source [file dirname [info script]]/spare_sites.tcl

# Free the test pins until repair is done. Every mode holds them by case
# analysis, and repair skips a net that is constant, while sign-off still
# times its slew. Only the tie cells' nets stay constant then.
set test_pins [get_ports {scan_mode scan_en scan_in[*]}]
unset_case_analysis $test_pins

# Move the loads of constant nets onto tie cells. The descriptor leaves 52 bits
# of the bank write data at zero, and synthesis kept an inverter for each bit
# that reaches all 16 banks, with 1.7 ns of slew at SS once routed.
set block [ord::get_db_block]
set tie_masters {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R}
set tied_loads {0 {} 1 {}}
set orphans {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1}} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match TIE* $cell]} continue
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {![llength $loads] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} continue
  foreach load $loads {
    dict lappend tied_loads $value [sta::sta_to_db_pin $load]
  }
  lappend orphans [[sta::sta_to_db_pin $pin] getInst]
}
foreach value {0 1} {
  if {![llength [dict get $tied_loads $value]]} continue
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $tie_masters $value]] tie_constant_$value]
  set net [odb::dbNet_create $block tie_constant_${value}_net]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  foreach iterm [dict get $tied_loads $value] {
    $iterm disconnect
    $iterm connect $net
  }
  set location [[lindex [dict get $tied_loads $value] 0] getAvgXY]
  $tie setLocation [lindex $location 1] [lindex $location 2]
  $tie setPlacementStatus PLACED
  log_step "tied [llength [dict get $tied_loads $value]] loads of constant nets to $value"
}

# Remove the gates that drove only those loads, and the gates that fed only
# them, up to the registers, which stay for the equivalence check
set removed 0
while {[llength $orphans]} {
  set orphans [lassign $orphans inst]
  if {[$block findInst [$inst getName]] eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {DFF|SDF|DLL|DHL|ICG} [$master getName]]} continue
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
    } else {
      lappend inputs $net
    }
  }
  if {$used} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend orphans [$iterm getInst] }
    }
  }
}
log_step "removed $removed gates left without loads"

# Split every tie net, one tie cell beside each load. Synthesis gives a module
# one tie cell: in the receive engine and the retry queue that net reached the
# SE pins of two clock gates with 0.8 to 1.1 ns of slew at SS.
foreach vt {R L SL} {
  repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_$vt/L
  repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$vt/H
}
global_connect
estimate_parasitics -placement

log_step "repairing slew, capacitance and fanout"
repair_design
set_case_analysis 0 $test_pins

log_step "legalizing"
detailed_placement
estimate_parasitics -placement

log_step "repairing setup"
repair_timing -setup -repair_tns 50

# Repair again the slews that resizing and the new buffers left over the limit
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins

log_step "legalizing"
detailed_placement
source [file dirname [info script]]/spares.tcl
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

save_stage 8_detail_place
source [file dirname [info script]]/report_placed.tcl
