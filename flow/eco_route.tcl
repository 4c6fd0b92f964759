# ECO after detailed routing: route the block again with the repairs of the hold stages
source [file dirname [info script]]/setup.tcl

load_stage_corners 16_eco_capture
set block [ord::get_db_block]

# Count the nets left without wires
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
log_step "$unwired nets without wires"

# Every signal wire is taken off and the whole block is routed again from
# the guides: the routed nets keep the global routes that detailed routing
# followed, and the changed nets have their own from the hold stages. Run
# closure-3 routed only the nets without wires, beside the wires of the
# detailed route: the router's first pass then found 24,340 nets whose wires
# did not reach their pins ("pin not visited"), broke 123 nets' connectivity
# and stopped on signal 11 at 40 GB. Bounded at twelve passes, as detailed
# routing is; run it alone (about 33 GB at 12 threads).
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
log_step "$destroyed signal wires taken off"
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report $build/reports/17_eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 12 -drc_report_iter_step 5 -verbose 1

# The final stage takes 17_eco_route. It is written when the ECO route leaves
# no more violations than detailed routing did, so that the repairs after
# routing reach the final database while any violations that detailed routing
# left stay listed; a result with more is kept as 17_eco_route_unclean and the
# stage fails.
proc count_violations {path} {
  if {![file exists $path]} {
    error "no violation report $path"
  }
  set report [open $path]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $violations
}
set routed [count_violations $build/reports/13_route_drc.rpt]
set violations [count_violations $drc_report]
log_step "$violations violations after the ECO route, $routed after detailed routing"
set result [expr {$violations > $routed ? "17_eco_route_unclean" : "17_eco_route"}]
save_stage $result

# Functional timing of the routed result on extracted parasitics
set_wire_estimate
read_mode_sdc $::env(SDC_FUNC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$result.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/$result.spef
}
source [file dirname [info script]]/report_stage.tcl
report_stage $result

if {$violations > $routed} {
  error "the ECO route left $violations violations, more than the $routed of detailed routing"
}
