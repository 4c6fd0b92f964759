# Global placement
source [file dirname [info script]]/setup.tcl

load_stage 5_scan_swap
read_sdc_strict $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Buffer the ports
buffer_ports

# Aim the density a fixed step above the share of the rows that the cells fill
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_utilization [expr {$cell_area / $row_area}]
set place_density [expr {min(0.95, $row_utilization + $place_headroom)}]
log_step [format "cells %.1f um2 in %.1f um2 of rows (%.1f%%), global placement at density %.2f" \
  $cell_area $row_area [expr {100 * $row_utilization}] $place_density]

# Density screens from the global routes. A first pass places the design, a
# global route on that placement (the routing stage's layers and
# reservations, no repair) gives each 5 um bin's use of the horizontal
# tracks (scripts/route_congestion.py), and each group of touching bins over
# $screen_limit gets a screen of $screen_density, grown by a bin on every
# side, for a second pass from the start. Detailed routing fails where the
# global routes fill the horizontal layers: in run closure-1 its last 440
# violations, and in run closure-2 its violations after the fifth pass, lay
# in and beside the bins over 0.9. Screens placed by rules or by cell counts
# pushed ring control's slot lookup against their edges (run screen-trial);
# screens over closure-2's bins over 0.9 took them from 6 to none, and the
# bins over 0.85 from 20 to 6 (run gr-screen-trial). The screens are removed
# after global placement, so that legalization and repair see none.
set screen_limit 0.9
set screen_density 60
# A screen moves the cells that it thins to its edges, and in run rel-15 the
# crowding moved north of the one screen, into the mouth of the first north
# bank channel (x 40 to 50 um, y 90 to 100 um), where the detailed route's last
# violations and the ECO func stage's detoured nets lay. So the screened
# placement is routed again, each new group of bins over the limit gets a
# screen too, and the placement starts again with all of them, for at most
# $screen_rounds rounds of screening.
set screen_rounds 2
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set block [ord::get_db_block]
set congestion [file normalize [file dirname [info script]]/../scripts/route_congestion.py]
set guide_file $build/6_global_place_guides.txt
set screens {}
set hot_bins ""
log_step "global placement, first pass"
global_placement -density $place_density
for {set round 1} {$round <= $screen_rounds} {incr round} {
  log_step "global routing of the placement with [llength $screens] screens"
  global_route -allow_congestion
  set out [open $guide_file w]
  set guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $out [format "%s %.4f %.4f %.4f %.4f" [[$guide getLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      incr guides
    }
    $net clearGuides
  }
  close $out
  if {$guides == 0} {
    error "density screens: the global route of round $round left no guides"
  }
  set map [exec python3 $congestion $guide_file]
  log_step "round $round: [lindex [split $map \n] 0]"
  set report [open $build/reports/6_congestion_round$round.txt w]
  puts $report $map
  close $report
  set hot_bins [string trim [exec python3 $congestion --bins 0.85 $guide_file]]
  set added 0
  foreach line [split [string trim [exec python3 $congestion --screens $screen_limit $guide_file]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 4} {
      error "density screens: unparsed line '$line'"
    }
    lassign $line x0 y0 x1 y1
    # a group already screened in an earlier round is left as it is
    set known 0
    foreach screen $screens {
      set box [$screen getBBox]
      if {[$box xMin] == [dbu $x0] && [$box yMin] == [dbu $y0] && [$box xMax] == [dbu $x1] && [$box yMax] == [dbu $y1]} {
        set known 1
      }
    }
    if {$known} continue
    set screen [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $screen setMaxDensity $screen_density
    lappend screens $screen
    incr added
    log_step [format "round %d: density screen of %d%% over x %.1f to %.1f um, y %.1f to %.1f um" \
      $round $screen_density $x0 $x1 $y0 $y1]
  }
  file delete $guide_file
  if {$added == 0} {
    log_step "round $round added no screen; the placement stands"
    break
  }
  # Timing-driven mode was stopped after six minutes in its first repair pass at
  # 64,000 endpoints; timing is repaired after stitching instead.
  log_step "global placement again from the start, with [llength $screens] screens"
  global_placement -density $place_density
}
if {$round > $screen_rounds} {
  log_step "the placement of the last round's screens is not routed again"
}

# Keep the screens and the last routed round's bins over 0.85 for the spare
# cells of detailed placement, which stay out of both
set out [open $build/spare_keepouts.txt w]
puts $out "# spare cell keepouts: the density screens and the bins over 0.85 of the last routed placement, x0 y0 x1 y1 in um"
foreach screen $screens {
  set box [$screen getBBox]
  puts $out [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {$hot_bins ne ""} {
  puts $out $hot_bins
}
close $out
log_step "[llength [split $hot_bins \n]] bins over 0.85 kept free of spare cells"
foreach screen $screens {
  odb::dbBlockage_destroy $screen
}

# Move each OCC beside its clock port, where its tree starts. The placer pulls it
# toward the OCC control chain at the south-west corner otherwise.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {unit port} {u_occ_core clk_core u_occ_link clk_link} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {[$pin xMin] <= [$core xMin] ? [$core xMin] + [dbu 2.0] : [$core xMax] - [dbu 4.0]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  log_step [format "moved the %d cells of %s beside %s, to %.1f %.1f um" $moved $unit $port [microns $x] [microns $y]]
}

estimate_parasitics -placement
report_design_area

save_stage 6_global_place
