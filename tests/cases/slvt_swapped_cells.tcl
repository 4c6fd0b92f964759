# Layout with RVT cells swapped to SLVT
# Swaps RVT cells to their SLVT twins until SLVT holds 40% of the standard
# cells, above the 35% limit. check_slvt must reject it.
read_db $::env(LAYOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Count the standard cells and the SLVT ones
set cells 0
set slvt 0
set rvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_R $name]} {
    lappend rvt $inst
  }
}

# Swap RVT cells in netlist order until the share reaches 40%
set swapped 0
foreach inst $rvt {
  if {$slvt >= 0.40 * $cells} break
  set name [[$inst getMaster] getName]
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
puts [format "swapped %d RVT cells to SLVT, %d of %d cells now SLVT" $swapped $slvt $cells]

write_db $::env(BAD_DB)
