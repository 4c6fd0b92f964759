# Spare cell sites
# Sourced at the start of detailed placement. Each group's site gets a hard
# placement blockage through the repairs and legalizations of the stage, so
# that a hole is left for the group once they are done. With every placed cell
# locked, 25-site gaps for the spare flops lay up to 51 um from their sites in
# the band.

set spare_share 0.015
set spare_radius 20.0
set spare_fast_regions {u_sched u_ring_ctrl}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_hole_sites 50
set spare_hole_rows 5

# Group mix: kind, master, and the tie that each input takes. NAND and OAI
# inputs sit high and the rest low, so that both tie nets reach the group and
# an ECO can take either level by cutting one branch.
set spare_mix {
  inv INVx1 lo inv INVx1 lo inv INVx1 lo inv INVx2 lo inv INVx2 lo inv INVx4 lo inv INVx4 lo
  buf BUFx2 lo buf BUFx2 lo buf BUFx2 lo buf BUFx4 lo buf BUFx4 lo
  nand NAND2x1 hi nand NAND2x1 hi nand NAND2x1 hi
  nor NOR2x1 lo nor NOR2x1 lo nor NOR2x1 lo
  aoi AOI21x1 lo aoi AOI22x1 lo oai OAI21x1 hi oai OAI22x1 hi
  xor XOR2x2 lo
  flop FLOP lo flop FLOP lo
}
set spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}

proc spare_master {name region} {
  global spare_fast_regions spare_flop
  if {$name eq "FLOP"} {
    set full $spare_flop
  } else {
    set full ${name}_ASAP7_75t_[expr {$region in $spare_fast_regions ? "L" : "R"}]
  }
  set master [[ord::get_db] findMaster $full]
  if {$master eq "NULL"} {
    error "spares: no master $full"
  }
  return $master
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Size the groups to the share of the standard-cell area
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set group_area 0.0
foreach {kind name tie} $spare_mix {
  set group_area [expr {$group_area + [master_area [spare_master $name u_none]]}]
}
foreach name $spare_ties {
  set group_area [expr {$group_area + [master_area [[ord::get_db] findMaster $name]]}]
}
set groups [expr {max(1, round($spare_share * $cell_area / $group_area))}]
log_step [format "spares: %.1f um2 of standard cells, %d groups of %d cells and two ties, %.2f um2 each" \
  $cell_area $groups [expr {[llength $spare_mix] / 3}] $group_area]

# Write the cells, macros, blockages and keepouts for the site search
set site_input $build/spare_sites_in.txt
set out [open $site_input w]
set core [$block getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts $out "groups $groups"
puts $out "radius $spare_radius"
set halo [expr {$macro_keepout + 1.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out [format "block %.3f %.3f %.3f %.3f" [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TIE* [$master getName]]} continue
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  puts $out [format "cell %.3f %.3f %s %.4f" [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
    [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}] $unit [master_area $master]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "block %.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set keepouts [open $build/spare_keepouts.txt]
foreach line [split [read $keepouts] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 4} {
    error "spares: unparsed keepout '$line'"
  }
  puts $out "block $line"
}
close $keepouts
close $out

# Choose the sites
set spare_sites {}
foreach line [split [exec python3 [file dirname [info script]]/../scripts/spare_sites.py sites $site_input] \n] {
  switch -- [lindex $line 0] {
    site {
      lappend spare_sites [lrange $line 1 end]
    }
    units {
      log_step "spares: groups by unit, [lrange $line 1 end]"
    }
    coverage {
      lassign $line - worst mean added
      log_step "spares: every logic cell within $worst um of a site (mean $mean um), $added groups added for that"
    }
    default {
      error "spares: unparsed site line '$line'"
    }
  }
}

# Block a hole at each site until the spares go in
set site_width [dbu 0.054]
set row_height [dbu 0.270]
set spare_holes {}
foreach entry $spare_sites {
  lassign $entry group x y region
  set left [expr {[$core xMin] + round(([dbu $x] - [$core xMin]) / double($site_width) - $spare_hole_sites / 2) * $site_width}]
  set bottom [expr {[$core yMin] + round(([dbu $y] - [$core yMin]) / double($row_height) - $spare_hole_rows / 2.0) * $row_height}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $spare_hole_sites * $site_width))}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $spare_hole_rows * $row_height))}]
  lappend spare_holes [odb::dbBlockage_create $block $left $bottom \
    [expr {$left + $spare_hole_sites * $site_width}] [expr {$bottom + $spare_hole_rows * $row_height}]]
}
log_step "spares: [llength $spare_holes] holes of $spare_hole_sites sites by $spare_hole_rows rows blocked"
