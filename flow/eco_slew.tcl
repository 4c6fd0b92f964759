# ECO on the routed database: pins over the slew limit after the ECO route
#
# The ECO route routes every net again from the guides, and in a crowded spot
# its wires can come out longer than the ones that the ECO func stage
# repaired: run rel-13 left 11 pins 3.2 to 19.7 ps over the 320 ps limit at
# SS, 9 in ring control and 2 on 100 um nets of the bank array. No stage after
# the ECO route may move a routed cell, so this stage mends such nets with
# cells that stand where they are:
#   1. a driver in RVT or LVT takes its SLVT twin, which has the same outline
#      and pins and needs no new wire;
#   2. a net still over the target gets a spare buffer, the one nearest to the
#      midpoint between the driver and its far loads (the loads over the
#      target, and the loads nearer to those than to the driver). The spare's
#      input leaves its group's tie net and joins the net, and the far loads
#      move to the spare's output.
# The nets whose pins changed, and the scan enable nets (below), lose their
# wires. The detailed router routes them beside the routed wires, which keep
# theirs and lose their guides, so that the router takes them as they are.
# The Makefile runs this stage only with SLEW_ECO=1: in run rel-14 its route
# left 53 violations after six passes and ran out of the machine's memory in
# the seventh, at 8 threads and at 6.
source [file dirname [info script]]/setup.tcl

set from 17_eco_route
set to 18_eco_slew
load_stage_corners $from
set block [ord::get_db_block]
set_wire_estimate
read_mode_sdc $::env(SDC_FUNC)
# The ECO route stage extracted its wires into this file. The block is not
# extracted here, since extract_parasitics drops the router's patch wires from
# the loaded block (flow/vt_swap.tcl).
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/$from.spef
}
# The test pins are freed, as in the ECO func stage: func holds them by case
# analysis, and sign-off still times their nets' slew.
unset_case_analysis [get_ports {scan_mode scan_en scan_in[*]}]

# The nets with a pin over the target are mended. The target lies 10 ps under
# the 320 ps limit of the cells' Liberty, for the coupling to the wires that
# this stage routes again; a net that it leaves alone keeps its wires.
set slew_target_ps 310.0
set_max_transition $slew_target_ps [current_design]

# Cell pins over the target at SS, as {pin slew_ps} pairs. The block's
# output ports are left out: the cells' Liberty limits cell pins, and the
# ports have no limit of their own (scan_out[13] read 488 ps on run rel-13's
# ECO route, where sign-off counted no pin over).
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes ss -violators -max_count 10000000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack*" $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "eco_slew: unparsed slew report line '$line'"
    }
    if {![llength [get_pins -quiet $pin]]} {
      if {![llength [get_ports -quiet $pin]]} {
        error "eco_slew: $pin in the slew report is neither a pin nor a port"
      }
      continue
    }
    dict set pins $pin $slew
  }
  return $pins
}

# The net of a load pin, as an odb net, and its driving instance terminal
proc pin_net {pin} {
  global block
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm in {"" NULL}} {
    error "eco_slew: $pin is not an instance pin"
  }
  return [$iterm getNet]
}
proc net_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    error "eco_slew: [$net getName] has [llength $drivers] driving cells and [llength [$net getBTerms]] ports"
  }
  return [lindex $drivers 0]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc dont_use {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Nets over the target, each with its load pins over it (none where only the
# driver's own pin is over)
proc nets_over {} {
  set nets [dict create]
  dict for {pin slew} [slew_violators] {
    set net [pin_net $pin]
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] {}
    }
    if {[$iterm isInputSignal]} {
      dict lappend nets [$net getName] $iterm
    }
  }
  return $nets
}

set edits {}
set over [slew_violators]
log_step "[dict size $over] load pins over $slew_target_ps ps at SS before the ECO"
dict for {pin slew} $over {
  puts "  $pin [format %.1f $slew] ps"
}

# 1. SLVT twins of the drivers
set swapped 0
dict for {name iterms} [nets_over] {
  set net [$block findNet $name]
  set inst [[net_driver $net] getInst]
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || [string match clk* [$inst getName]]} continue
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base tag]} continue
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base]} continue
  set twin ${base}_ASAP7_75t_SL
  if {[dont_use $twin] || [[ord::get_db] findMaster $twin] eq "NULL"} continue
  $inst swapMaster [[ord::get_db] findMaster $twin]
  lappend edits "swap [$inst getName] $master $twin"
  incr swapped
}
log_step "$swapped drivers swapped to SLVT; [dict size [slew_violators]] load pins over the target after"

# 2. Spare buffers. Open an incremental global routing session first, as the
# ECO stages do, so that the router learns of every connection that changes.
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_buf[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  }
}
set used {}
set changed {}
set index 0
dict for {name iterms} [nets_over] {
  set net [$block findNet $name]
  set driver [net_driver $net]
  set origin [centre [$driver getInst]]
  # Where only the driver's pin is over, every load counts as far
  if {![llength $iterms]} {
    set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set far [lmap iterm $iterms {$iterm getInst}]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $far {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set far_centre [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  set moved {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set point [centre [$iterm getInst]]
    if {$iterm in $iterms || [distance $point $far_centre] < [distance $point $origin]} {
      lappend moved $iterm
    }
  }
  set middle [list [expr {([lindex $origin 0] + [lindex $far_centre 0]) / 2}] [expr {([lindex $origin 1] + [lindex $far_centre 1]) / 2}]]
  # A BUFx2 counts 5 um farther than a BUFx4
  set best ""
  set best_cost 1e9
  foreach spare $spares {
    if {$spare in $used} continue
    set cost [distance [centre $spare] $middle]
    if {![string match BUFx4* [[$spare getMaster] getName]]} {
      set cost [expr {$cost + 5.0}]
    }
    if {$cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco_slew: no spare buffer left for $name"
  }
  lappend used $best
  set input [$best findITerm A]
  set output [$best findITerm Y]
  set tie [$input getNet]
  if {$tie eq "NULL" || [$output getNet] ne "NULL"} {
    error "eco_slew: spare [$best getName] is not free (input on [expr {$tie eq "NULL" ? "no net" : [$tie getName]}], output on [expr {[$output getNet] eq "NULL" ? "no net" : [[$output getNet] getName]}])"
  }
  # Spares and their tie nets are dont_touch; a spare in use stays so
  $best setDoNotTouch 0
  set tie_touch [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch $tie_touch
  $input connect $net
  set new_net [odb::dbNet_create $block eco_slew_net$index]
  incr index
  $output connect $new_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  $best setDoNotTouch 1
  lappend changed $net $new_net $tie
  lappend edits "spare [$best getName] [[$best getMaster] getName] at [centre $best] on $name from [[$driver getInst] getName] at $origin; [llength $moved] loads to [$new_net getName]: [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
}
log_step "[llength $used] spare buffers used"

set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_step "[llength $changed] nets changed, their wires removed"
global_route -end_incremental -allow_congestion

# The routed nets keep their wires and lose their guides: the router then
# routes only the changed nets, which hold the new guides.
set cleared 0
foreach net [$block getNets] {
  if {$net in $changed} continue
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
log_step "guides cleared on $cleared routed nets"
foreach net $changed {
  if {[llength [$net getITerms]] > 1 && ![llength [$net getGuides]]} {
    error "eco_slew: changed net [$net getName] has no guides"
  }
}

set list [open $build/reports/${to}_edits.txt w]
puts $list [join $edits \n]
close $list
puts [join $edits \n]

# A detailed route on the routed block can stop with a pin that has no access
# point (DRT-1231) on a net that this stage did not change. The router takes
# the routed nets as they are, and a worker whose box meets a pin of such a
# net but none of that pin's access points stops. In the trials of this stage
# on run rel-13's ECO route, the route stopped three times so, each time at
# the scan enable pin of a scan flop far from any changed net
# (u_sched/owed_ep_q[0][6], u_ring_ctrl/rel_q[372] and count_q[315]), each
# stop 15 to 20 minutes into the run. The nets into the scan flops' SE pins therefore lose
# their wires and take back the guides that they have in the ECO route's
# database, so that the router routes them again from the guides. A net
# named in a stop all the same is treated so too, and the route runs again,
# five times at most. The router writes nothing when it stops, and the error
# that the command returns holds only the message's number, so the router's
# output is kept in a file and the pin is read from there.
proc restore_guides {nets} {
  global build from
  set tech [[ord::get_db] getTech]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $build/$from.odb
  set source [[$source_db getChip] getBlock]
  foreach net $nets {
    set original [$source findNet [$net getName]]
    if {$original eq "NULL" || ![llength [$original getGuides]]} {
      error "eco_slew: [$net getName] has no guides in $from.odb"
    }
    foreach guide [$original getGuides] {
      set layer [$tech findLayer [[$guide getLayer] getName]]
      set via [$guide getViaLayer]
      set via [expr {$via eq "NULL" ? "NULL" : [$tech findLayer [$via getName]]}]
      set box [$guide getBox]
      odb::dbGuide_create $net $layer $via [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]
    }
  }
  odb::dbDatabase_destroy $source_db
}
proc reroute_from_guides {nets} {
  global changed
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  restore_guides $nets
  lappend changed {*}$nets
}
set scan_enable {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && $net ni $changed} {
    dict set scan_enable [$net getName] $net
  }
}
reroute_from_guides [dict values $scan_enable]
log_step "[dict size $scan_enable] scan enable nets taken off, their guides back"

set drc_report $build/reports/${to}_drc.rpt
set attempt 1
while {[catch {tee -file $build/logs/${to}_route_$attempt.log {detailed_route -output_drc $drc_report -droute_end_iter 24 -drc_report_iter_step 4 -verbose 1}} message]} {
  set log [open $build/logs/${to}_route_$attempt.log]
  set text [read $log]
  close $log
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set nets [lsort -unique $nets]
  if {![llength $nets] || $attempt >= 5} {
    error "eco_slew: detailed routing stopped ($message; [llength $nets] nets named)"
  }
  foreach net $nets {
    if {$net in $changed} {
      error "eco_slew: detailed routing stopped at a pin of the changed net [$net getName]"
    }
    log_step "detailed routing stopped at a pin of [$net getName]; its wires taken off, its guides back"
  }
  reroute_from_guides $nets
  incr attempt
}

proc count_violations {path} {
  if {![file exists $path]} {
    error "no violation report $path"
  }
  set report [open $path]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $violations
}
set violations [count_violations $drc_report]
log_step "$violations violations after routing the changed nets"
save_stage $to

# Timing and slew of the result on extracted parasitics, after the database
# is written
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*]}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/$to.spef
}
source [file dirname [info script]]/report_stage.tcl
report_stage $to
set left [slew_violators]
log_step "[dict size $left] load pins over the 320 ps limit at SS after the ECO"
if {$violations > 0} {
  error "routing the changed nets left $violations violations"
}
if {[dict size $left]} {
  error "[dict size $left] load pins are still over the slew limit"
}
