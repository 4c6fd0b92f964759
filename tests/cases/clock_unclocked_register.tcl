# Clock tree with one register's clock tied low
# Ties the clock pin of a clk_core scan flop behind the OCC's gate to a TIELO
# cell, as a spare flop's clock is tied, but leaves the flop its own name.
# check_clock_tree must reject it.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(CLOCK_DB)
read_timing_libraries
set block [ord::get_db_block]

# Pick a clk_core scan flop outside the OCC in functional mode
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_mode]
set register ""
foreach pin [all_registers -clock clk_core -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![string match u_occ_* $name] && ![string match spare_* $name]} {
    set register $iterm
    break
  }
}
if {$register eq ""} {
  error "no clk_core scan flop outside the OCC"
}
set inst [$register getInst]

# Tie its clock pin to a TIELO cell beside it
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] unclocked_tielo]
set low [odb::dbNet_create $block unclocked_lo]
[$tie findITerm L] connect $low
foreach pin {VDD VSS} {
  [$tie findITerm $pin] connect [$block findNet $pin]
}
lassign [$inst getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set old_net [$register getNet]
$register disconnect
$register connect $low
puts "tied [$inst getName]/CLK low, off [$old_net getName]"

# Drop the wires of a routed design, so that the check estimates the copy
# from placement instead of reporting the tie net as unextracted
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
