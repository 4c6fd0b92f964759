# Spare cells
# Sourced after the last legalization of detailed placement, so after the tie
# split: repair_tie_fanout would give every tied spare input a tie of its own,
# and stops with ODB-0370 on a dont_touch spare.

foreach hole $spare_holes {
  odb::dbBlockage_destroy $hole
}

# Write the rows, the placed cells and the group for the packing
set pack_input $build/spare_pack_in.txt
set out [open $pack_input w]
puts $out [format "core %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts $out "site 0.054 0.270"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out [format "row %.3f %.3f %.3f" [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]]]
}
# Padded cells keep their padding, as the legalizer would
set padding {}
foreach name $padded_masters {
  dict set padding $name [expr {$padded_sites * 0.054}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set pad [expr {[dict exists $padding [$master getName]] ? [dict get $padding [$master getName]] : 0.0}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    puts $out [format "used %.3f %.3f %.3f" [microns $y] [expr {[microns [$box xMin]] - $pad}] [expr {[microns [$box xMax]] + $pad}]]
  }
}
foreach name $spare_ties {
  puts $out [format "member %.3f" [microns [[[ord::get_db] findMaster $name] getWidth]]]
}
foreach {kind name tie} $spare_mix {
  puts $out [format "member %.3f" [microns [[spare_master $name u_none] getWidth]]]
}
foreach entry $spare_sites {
  puts $out "site $entry"
}
close $out

# Pack each group into the free sites nearest its hole
set places {}
foreach line [split [exec python3 [file dirname [info script]]/../scripts/spare_sites.py pack $pack_input] \n] {
  if {[lindex $line 0] ne "place" || [llength $line] != 5} {
    error "spares: unparsed place line '$line'"
  }
  lassign $line - group index x y
  dict set places $group $index [list $x $y]
}

# Lock every placed cell, so that only the spares can move
set fixed_status {}
foreach inst [$block getInsts] {
  dict set fixed_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

# Create each group with its two ties
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set spare_insts {}
set spare_nets {}
foreach entry $spare_sites {
  lassign $entry group x y region
  set prefix [format spare_g%02d $group]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  set low [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $spare_ties 0]] ${prefix}_tielo]
  set high [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $spare_ties 1]] ${prefix}_tiehi]
  [$low findITerm L] connect $low_net
  [$high findITerm H] connect $high_net
  set members [list $low $high]
  set count {}
  foreach {kind name tie} $spare_mix {
    dict incr count $kind
    set inst [odb::dbInst_create $block [spare_master $name $region] ${prefix}_${kind}[expr {[dict get $count $kind] - 1}]]
    set net [expr {$tie eq "hi" ? $high_net : $low_net}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }
    lappend members $inst
  }
  foreach inst $members index [lsort -integer [dict keys [dict get $places $group]]] {
    lassign [dict get $places $group $index] place_x place_y
    set row_y [dbu $place_y]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [dbu $place_x] $row_y
    $inst setPlacementStatus PLACED
    odb::dbStringProperty_create $inst spare_region $region
    lappend spare_insts $inst
  }
  lappend spare_nets $low_net $high_net
}

# Connect the supplies before dont_touch, which global_connect skips
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Legalize with every other cell locked, which finds nothing to move when
# every spare stands in a free gap
detailed_placement
check_placement -verbose
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $fixed_status $name]} continue
  lassign [dict get $fixed_status $name] status location
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
  $inst setPlacementStatus $status
}
if {[llength $moved]} {
  error "spares: legalization moved [llength $moved] other cells: [lrange $moved 0 9]"
}

# Write the list, which later stages count against
set out [open $build/spare_cells.txt w]
puts $out "# spare cells: name master x_um y_um group region"
set spare_area 0.0
set farthest {0.0 {}}
set site_of {}
foreach entry $spare_sites {
  dict set site_of [lindex $entry 0] [lrange $entry 1 2]
}
foreach inst $spare_insts {
  regexp {^spare_g(\d+)_} [$inst getName] -> group
  set group [scan $group %d]
  lassign [$inst getLocation] x y
  lassign [dict get $site_of $group] site_x site_y
  set distance [expr {hypot([microns $x] - $site_x, [microns $y] - $site_y)}]
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance [$inst getName]]
  }
  puts $out [format "%s %s %.3f %.3f %d %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
    $group [[odb::dbStringProperty_find $inst spare_region] getValue]]
  set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
}
close $out
log_step [format "spares: %d cells in %d groups, %.1f um2 (%.2f%% of the %.1f um2 at the start of the stage), farthest %.1f um from its site (%s)" \
  [llength $spare_insts] [llength $spare_sites] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area {*}$farthest]

# List the spare flops as left off the chains
set stitched [open $build/scan_chains_stitched.txt]
set text [read $stitched]
close $stitched
set out [open $build/scan_chains.txt w]
puts -nonewline $out $text
foreach inst $spare_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts $out [format "  %-60s %-9s %s" [$inst getName] none "spare flop, clock and inputs tied, for metal-only ECOs"]
  }
}
close $out
