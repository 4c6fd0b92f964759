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
set_wire_estimate
set_dont_use $dont_use_cells
read_mode_sdc $::env(SDC_[string toupper $mode])
set block [ord::get_db_block]

# Extract the routed wires with the kit's rules; nets without wires (the last
# session's repairs) get none, which makes their hold look worse, not better.
log_step "extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.before.spef
foreach corner {ss tt ff} {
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

# Record the routed placement
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Open an incremental global routing session around the repairs: the resizer
# reports each change to the global router, which crashes in addDirtyNet when
# its nets were never loaded.
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental

# Repair setup in func first, as hold buffers then see the final gates. The
# 20 ps margin covers the changed nets, whose parasitics are estimated until
# they are routed. Buffer removal is left out: its estimate rebuilds a net's
# tree from the global routes, which failed on the routed database (RSZ-0074,
# and a crash in getPinGridPositions without the incremental router).
if {$mode eq "func"} {
  # Slew, capacitance and fanout first, on the extracted wires: the routed
  # wires are longer than global routing's estimate, and in run closure-1
  # 279 pins at SS exceeded the 320 ps limit with no repair after routing.
  # The margin is 20%, as at global routing, because the ECO route routes
  # every net again and its wires differ from the ones extracted here. At 5%
  # (run closure-5) two single-load nets of the bank read data selection,
  # below 304 ps here, came out of the ECO route at 331.3 and 325.7 ps; at
  # 20% on closure-5's detailed route (run eco-slew-6) the repair found 185
  # nets, inserted 261 buffers and resized 59 cells, these two among them.
  # The test pins are freed for this repair, as at detailed placement: func
  # holds them by case analysis, repair skips a constant net, and sign-off
  # still times its slew. In run closure-6 the chain input buffer
  # scan_in_buffer_11 (BUFx2 beside its pin) drove the chain's first flop
  # 127 um away at 320.9 ps after the ECO route, unrepaired. Run rel-13's
  # ECO route still left 11 pins up to 19.7 ps over the limit on nets that
  # this repair had passed under 256 ps. A 30% margin on run rel-15's
  # detailed route repaired 556 pins with 682 buffers on 377 nets, most of
  # them repeaters in ring control, and the incremental global route guided
  # 35 changed nets more than 40 um and 3 more than 70 um beyond their
  # pins, which stops the stage below. The margin stays at 20%, and the
  # threshold swap takes the drivers of the nets still over.
  set test_pins [get_ports {scan_mode scan_en scan_in[*]}]
  unset_case_analysis $test_pins
  log_step "repairing slew, capacitance and fanout"
  repair_design -slew_margin 20 -cap_margin 5
  set_case_analysis 0 $test_pins
  log_step "repairing setup"
  repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
}
log_step "repairing $mode hold at both corners"
repair_timing -hold -hold_margin $hold_margin_ps

# Cells around detailed routing's violations are not spread here. Run mend-2
# gave 58 such cells 5 sites of padding in func and legalized them: the
# session's global routing then guided their nets around the crowded spot,
# over up to 100 um of the die's height (u_ring_ctrl/_02618_: 39 guides
# within its pins' box at detailed routing, 119 over y 48 to 147 um after),
# and after the ECO route they carried 40 to 50 fF of wire against 5 to
# 8 fF before, with 318 pins over the slew limit at SS.

# Lock every routed cell that kept its master, so that legalization moves only
# new and resized cells. Unlocked, it shifted 2,008 routed neighbours of the
# func repair by up to 5 um, and every net on them had to be routed again.
# With lock_resized, the resized cells stay where they are as well.
proc legalize_unlocked {keep {lock_resized 0}} {
  global placed block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || $inst in $keep} continue
    lassign [dict get $placed $name] master location orient status
    if {$status eq "PLACED" && ($lock_resized || $master eq [[$inst getMaster] getName])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_step "[llength $locked] routed cells locked for legalization"
  if {[catch {detailed_placement} message]} {
    log_step "legalization failed in the default window ($message); again within 100 um across and 50 um up or down"
    detailed_placement -max_displacement {100 50}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_unlocked {}

check_placement -verbose

# Compare every cell's place with the routed one
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] master location orient status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
log_step "$resized cells resized, $moved routed cells moved"
if {$moved > 0} {
  error "legalization moved $moved routed cells"
}

# Take the wires off every net whose pins changed, moved or were resized
set after [net_signatures]
set changed {}
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $net
}
log_step "[llength $changed] nets changed or new, their wires removed"

# Close the incremental global routing session only now, after legalization
# and with the changed nets' wires off, so that the router sees every moved
# pin and gives the changed nets new guides while the routed nets keep the
# guides that detailed routing followed. Closed before legalization, as it
# was until run release-1.0, it kept the old guides of nets whose pins the
# legalizer then moved (35 pins outside their net's guides after the func
# repair), and the global route of the whole block that made up for it gave
# the routed nets new guides too; with those, routing only the changed nets
# beside the old wires found 24,340 nets whose guides missed their wires'
# pins (run closure-3).
log_step "global routing of the changed nets"
global_route -end_incremental -allow_congestion

# The pins of nets without wires that lie outside their net's guides, as
# {net iterm} pairs; counts the nets without wires and without guides
proc uncovered_pins {} {
  global block unwired unguided
  set unwired 0
  set unguided {}
  set uncovered {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr unwired
    set guides [lmap guide [$net getGuides] {$guide getBox}]
    if {![llength $guides]} {
      lappend unguided [$net getName]
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set covered 0
      foreach guide $guides {
        if {[$guide xMin] <= [$box xMax] && [$guide xMax] >= [$box xMin] && [$guide yMin] <= [$box yMax] && [$guide yMax] >= [$box yMin]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend uncovered [list $net $iterm]
      }
    }
  }
  return $uncovered
}
set uncovered [uncovered_pins]
log_step "$unwired nets without wires, [llength $unguided] of them without guides, [llength $uncovered] pins outside their net's guides"

# A resized cell that legalization moved can keep its old place in the global
# router's session: in run mend-1 an AO22 upsized to x2 went two rows down and
# its input net was guided to the old row, and connecting the pin again in a
# second session gave the same guides. Such a cell goes back to its routed
# master and site, and a second session guides its nets from there; only new
# cells may move in its legalization.
set reverted {}
foreach pair $uncovered {
  set inst [[lindex $pair 1] getInst]
  set name [$inst getName]
  if {![dict exists $placed $name] || $inst in $reverted} continue
  lassign [dict get $placed $name] master location orient status
  if {$master ne [[$inst getMaster] getName] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
    lappend reverted $inst
  }
}
if {[llength $reverted]} {
  global_route -start_incremental
  foreach inst $reverted {
    lassign [dict get $placed [$inst getName]] master location orient status
    log_step "[$inst getName] back to $master at $location"
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
  legalize_unlocked {} 1
  check_placement -verbose
  log_step "global routing of the nets of [llength $reverted] cells taken back"
  global_route -end_incremental -allow_congestion
  set uncovered [uncovered_pins]
  log_step "$unwired nets without wires, [llength $unguided] of them without guides, [llength $uncovered] pins outside their net's guides"
}

# A net that this session guided far outside its pins' box detours around
# crowded routing, and its wire can break the slew limit after the ECO route
# (run mend-2, above). On run mend-1's detailed route this stage without the
# spreading guided no changed net more than 30.8 um beyond its pins; run
# mend-2's spreading guided 47 nets more than 40 um beyond, up to 85.7 um.
# Run rel-13's func stage, without spreading, guided 8 of its 1,176 changed
# nets 40.4 to 65.0 um beyond their pins, all in ring control, where the
# incremental global route ended with congestion. The stage lists the nets
# beyond 40 um and stops beyond 70 um, which still stops a spreading like
# mend-2's; sign-off's slew check judges the routed wires.
source [file dirname [info script]]/guide_detours.tcl
set long_guides [guide_detours 40.0]
log_step "[llength $long_guides] nets without wires guided more than 40 um beyond their pins"
foreach item $long_guides {
  set net [$block findNet [lindex $item 0]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  puts "  [join $item] um, [llength [$net getITerms]] pins, driven by [join $drivers {, }]"
}
set detoured [guide_detours 70.0]
log_step "[llength $detoured] nets without wires guided more than 70 um beyond their pins"

# The routed nets must keep guides over their pins, or the ECO route cannot
# follow their wires: count those whose guides miss a pin
set wired 0
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr wired
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set covered 0
    foreach guide $guides {
      if {[$guide xMin] <= [$box xMax] && [$guide xMax] >= [$box xMin] && [$guide yMin] <= [$box yMax] && [$guide yMax] >= [$box yMin]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend missed [$net getName]
      break
    }
  }
}
log_step "$wired routed nets, [llength $missed] of them with a pin outside their guides"
if {[llength $missed]} {
  puts [join [lrange $missed 0 19] \n]
  error "routed nets lost the guides over their pins"
}
if {[llength $detoured]} {
  puts [join [lmap item [lrange $detoured 0 19] {join $item}] \n]
  error "nets without wires are guided far beyond their pins"
}
if {[llength $unguided] || [llength $uncovered]} {
  set names [lmap pair $uncovered {list [[lindex $pair 0] getName] [[[lindex $pair 1] getInst] getName]/[[[lindex $pair 1] getMTerm] getName]}]
  puts [join [lrange [concat $unguided $names] 0 19] \n]
  error "nets without wires lack guides to their pins"
}

save_stage $to
