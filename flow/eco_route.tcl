# ECO after detailed routing: route the repairs of the ECO stages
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

# Two ways to route the repairs. "all" (the default) takes every signal wire
# off and routes the whole block again from the guides: on closure-3's
# detailed route it left 0 violations in 77 minutes at 12 threads and about
# 33 GB, as long as detailed routing itself. "changed" (ECO_ROUTE=changed)
# routes only the nets that the ECO stages left without wires, beside the
# detailed route's wires. Run closure-4 tried it at 6 threads with every
# routed net's guides over its pins (flow/eco_hold.tcl checks that): the
# router read the guides of all 98,911 routed nets, routed them again over
# their own wires, and counted 1,699,084 violations at 30% of its first pass,
# at 36 GB; it was stopped. Closure-3's attempt, with guides that a global
# route of the whole block had renewed, had stopped on signal 11.
set eco_route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
if {$eco_route_mode ni {changed all}} {
  error "ECO_ROUTE is '$eco_route_mode', not changed or all"
}
if {$eco_route_mode eq "all"} {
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
}
set_routing_layers -signal M2-M7 -clock $clock_layers
set drc_report $build/reports/17_eco_route_drc.rpt
# Bounded at 24 passes, as detailed routing is. At twelve, closure-4's ECO
# route ended at 21 violations (43, 21, 21 in its last reports), where its
# detailed route of the same block had gone on from 21 to 0, and at sixteen
# mend-2's ended at 8.
# A routed block's ECO route can stop with a pin that has no access point on
# a net that the ECO did not touch. That net's wires are taken off too and
# the route runs again, three times at most.
set attempt 1
while {[catch {detailed_route -output_drc $drc_report -droute_end_iter 24 -drc_report_iter_step 4 -verbose 1} message]} {
  set nets {}
  foreach token [regexp -all -inline {[^\s()]+/[^\s()]+} $message] {
    set iterm [$block findITerm $token]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {![llength $nets] || $attempt >= 3} {
    error "ECO route stopped ($message)"
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    log_step "ECO route stopped at a pin of [$net getName]; its wires taken off"
  }
  incr attempt
}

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
