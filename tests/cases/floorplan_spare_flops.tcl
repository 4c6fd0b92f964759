# Placed design with a spare group added
# Adds two spare flops whose CLK, D, SE and SI sit on the group's TIELO net,
# as the flow's spare groups do. check_floorplan must leave them out of the
# scan coverage and count them.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Place the group on a scan flop's site, under a group number that is free
set anchor ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set anchor $inst
    break
  }
}
if {$anchor eq ""} {
  error "no scan flop to place the group beside"
}
lassign [$anchor getLocation] x y
set group 90
while {[$block findInst [format spare_g%02d_tielo $group]] ne "NULL"} {
  incr group
}
set prefix [format spare_g%02d $group]

proc add_cell {master name} {
  global block db x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set low [odb::dbNet_create $block ${prefix}_lo]
set high [odb::dbNet_create $block ${prefix}_hi]
[[add_cell TIELOx1_ASAP7_75t_R ${prefix}_tielo] findITerm L] connect $low
[[add_cell TIEHIx1_ASAP7_75t_R ${prefix}_tiehi] findITerm H] connect $high
foreach index {0 1} {
  set flop [add_cell SDFHx1_ASAP7_75t_R ${prefix}_flop$index]
  foreach pin {CLK D SE SI} {
    [$flop findITerm $pin] connect $low
  }
}

# Mark the group dont_touch once it is connected
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
$low setDoNotTouch 1
$high setDoNotTouch 1
puts "added ${prefix}_flop0 and ${prefix}_flop1 on ${prefix}_lo beside [$anchor getName]"

write_db $::env(BAD_DB)
