# Clock tree with a spare group and a clocked flop named spare_x
# Adds a group of two spare flops whose CLK, D, SE and SI sit on the group's
# TIELO net, as the flow's spare groups do, and renames a clk_core scan flop
# behind the OCC's gate to spare_x, its clock kept. check_clock_tree must leave
# the two spares out and still time spare_x.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(CLOCK_DB)
read_timing_libraries
set block [ord::get_db_block]
set db [ord::get_db]

# Pick a clk_core scan flop outside the OCC in functional mode
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_mode]
set register ""
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]] && ![string match spare_* [$inst getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "no clk_core scan flop outside the OCC"
}
lassign [$register getLocation] x y

# Add the group beside it, under a group number that is free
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
puts "added ${prefix}_flop0 and ${prefix}_flop1 on ${prefix}_lo"

# Rename the clocked flop
set old_name [$register getName]
if {![$register rename spare_x]} {
  error "could not rename $old_name to spare_x"
}
puts "renamed $old_name to spare_x, on [[[$register findITerm CLK] getNet] getName]"

# Drop the wires of a routed design, so that the check estimates the copy
# from placement instead of reporting the tie nets as unextracted
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
if {$dropped > 0} {
  puts "dropped the wires of $dropped nets"
}

write_db $::env(BAD_DB)
