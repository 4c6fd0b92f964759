# ECO after detailed routing: setup in func, and hold in one mode, on extracted parasitics
#
# Global routing repairs hold in func only, and its final reroute moves the
# clock wires, so the routed block can miss hold at FF, mostly on the scan
# links between branches of the tree. Each mode runs in a session of its own
# (func, then shift, then capture), because an SDC read on top of another keeps
# the first one's exceptions. The nets whose pins a repair changed or moved
# lose their wires here and get new guides; flow/eco_route.tcl routes them.
source [file dirname [info script]]/setup.tcl

set mode $::env(HOLD_MODE)
set stages {func {13_detail_route 14_eco_func} shift {14_eco_func 15_eco_shift} capture {15_eco_shift 16_eco_capture}}
lassign [dict get $stages $mode] from to
load_stage_corners $from
source [file dirname [info script]]/padding.tcl
source $platform/setRC.tcl
set_dont_use $dont_use_cells
read_mode_sdc $::env(SDC_[string toupper $mode])

# Extract the routed wires with the kit's rules; nets without wires (the last
# session's repairs) get none, which makes their hold look worse, not better.
log_step "extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/$to.before.spef
}
file delete $build/$to.before.spef
log_step "timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# What each net connects, through which cells, and where, before the repair
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}
set before [net_signatures]

global_route -start_incremental

# Repair setup in func first, as hold buffers then see the final gates. The
# 20 ps margin covers the changed nets, whose parasitics are estimated until
# they are routed. Buffer removal is left out: its estimate rebuilds a net's
# tree from the global routes, which failed on the routed database (RSZ-0074,
# and a crash in getPinGridPositions without the incremental router).
if {$mode eq "func"} {
  log_step "repairing setup"
  repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
}
log_step "repairing $mode hold at both corners"
repair_timing -hold -hold_margin $hold_margin_ps
if {[catch {detailed_placement} message]} {
  log_step "legalization failed in the default window ($message); again within 100 um across and 50 um up or down"
  detailed_placement -max_displacement {100 50}
}
check_placement -verbose

# Take the wires off every net whose pins changed, moved or were resized
set after [net_signatures]
set changed 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
log_step "$changed nets changed or new, their wires removed"
global_route -end_incremental

save_stage $to
