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

# A density screen in front of the first northern bank pair, west of the
# context files. Ring control's slot lookup (wide OA33x2 and AND4 select trees)
# gathers there; in run route-82k its 10 um bins held 72 to 88% of cells and
# 3,300 pins, and 1,600 of the 1,852 violations after the fifth detailed
# routing pass lay in it. The placer fills the screen to half at most; it is
# removed after global placement, so that legalization and repair see none.
set block [ord::get_db_block]
set banks {}
set context_box {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  } elseif {$master eq "fakeregfile_32x46" && [string match u_cfg_regs/* [$inst getName]]} {
    set context_box [$inst getBBox]
  }
}
if {[llength $banks] != 16 || $context_box eq {}} {
  error "density screen: expected 16 banks and the register file under u_cfg_regs"
}
set first_bank [[lindex [lsort -dictionary -index 0 $banks] 0 1] getBBox]
set screen_box [list [expr {[$first_bank xMin] - [dbu 6.0]}] [expr {[$first_bank yMin] - [dbu 28.0]}] \
  [expr {[$context_box xMin] - [dbu 1.0]}] [$first_bank yMin]]
set screen [odb::dbBlockage_create $block {*}$screen_box]
$screen setMaxDensity 50
log_step [format "density screen of 50%% over x %.2f to %.2f um, y %.2f to %.2f um" \
  [microns [lindex $screen_box 0]] [microns [lindex $screen_box 2]] [microns [lindex $screen_box 1]] [microns [lindex $screen_box 3]]]

# Timing-driven mode was stopped after six minutes in its first repair pass at
# 64,000 endpoints; timing is repaired after stitching instead.
global_placement -density $place_density
odb::dbBlockage_destroy $screen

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
