# The nets without wires whose guides reach more than limit_um beyond the box
# of their pins, as {net excess_um} lists, which keep a name's escaped
# brackets for findNet. In run mend-2 the ECO stage's
# global routing guided the nets of cells that it had moved in a crowded spot
# over up to 100 um of the die's height, and after the ECO route they broke
# the slew limit at SS.
proc guide_detours {limit_um} {
  set block [ord::get_db_block]
  set limit [dbu $limit_um]
  set detoured {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set pins [$net getTermBBox]
    set excess 0
    foreach guide $guides {
      set box [$guide getBox]
      set excess [expr {max($excess, [$pins xMin] - [$box xMin], [$box xMax] - [$pins xMax], [$pins yMin] - [$box yMin], [$box yMax] - [$pins yMax])}]
    }
    if {$excess > $limit} {
      lappend detoured [list [$net getName] [format %.1f [microns $excess]]]
    }
  }
  return $detoured
}
