# Layout with a cell that no class takes
# Adds a NAND2 beside a synthesized cell, under a name that no stage of the
# flow gives (CELL_NAME, eco_patch_0 unless set) or a spare name outside the
# group convention. area_by_class must reject it.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set name [expr {[info exists ::env(CELL_NAME)] ? $::env(CELL_NAME) : "eco_patch_0"}]
puts "instances [llength [$block getInsts]] in $::env(LAYOUT_DB)"

# Find a synthesized cell to stand beside
set anchor ""
foreach inst [$block getInsts] {
  if {[regexp {(^|/)_[0-9]+_$} [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
    set anchor $inst
    break
  }
}
if {$anchor eq ""} {
  error "no synthesized NAND2 to place the cell beside"
}
if {[$block findInst $name] ne "NULL"} {
  error "$name is already in the layout"
}

# Add the cell on the anchor's inputs, its output open
set inst [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R] $name]
foreach pin {A B} {
  [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet]
}
foreach pin {VDD VSS} {
  [$inst findITerm $pin] connect [$block findNet $pin]
}
$inst setLocation {*}[$anchor getLocation]
$inst setPlacementStatus PLACED
puts "added $name (NAND2x1_ASAP7_75t_R) beside [$anchor getName]"

write_db $::env(BAD_DB)
