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

# No density screen. Screens of 50% pushed ring control's slot lookup against
# their edges: in run closure-1, 428 of the 440 violations left after
# detailed routing lay just east of the screen in front of the first northern
# bank pair, where the global routes filled the horizontal layers (M2, M4,
# M6) to 0.9 to 1.1 of their tracks. On closure-1's scan-swapped database
# (run screen-trial), placement and global routing without a screen left 12
# bins of 5 um over 0.85 of the horizontal tracks, against 29 with that
# screen, 29 with a second one under the context files and 26 with a broad
# screen of 70% over the western band.

# Timing-driven mode was stopped after six minutes in its first repair pass at
# 64,000 endpoints; timing is repaired after stitching instead.
global_placement -density $place_density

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
