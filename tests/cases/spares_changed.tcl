# Spare cells removed or resized
# Reads LAYOUT_DB and runs the flow's spare count on it as CASE asks: as it is,
# with one spare removed, or with one spare resized.
source [file join [file dirname [info script]] .. .. flow setup.tcl]
set build $::env(SPARE_BUILD)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set spare [$block findInst spare_g00_nand0]
if {$spare eq "NULL"} {
  puts "no spare_g00_nand0 in $::env(LAYOUT_DB)"
  exit 2
}

# Break the copy as the case asks, past the database's own dont_touch guard
switch $::env(CASE) {
  good {}
  removed {
    $spare setDoNotTouch 0
    [$block findNet spare_g00_hi] setDoNotTouch 0
    odb::dbInst_destroy $spare
    puts "removed spare_g00_nand0"
  }
  resized {
    $spare setDoNotTouch 0
    $spare swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
    puts "resized spare_g00_nand0 to NAND2x2_ASAP7_75t_R"
  }
  default {
    puts "unknown case $::env(CASE)"
    exit 2
  }
}

# Count as a stage after detailed placement does
if {[catch {count_spares 99_test} message]} {
  puts "FAIL $message"
  exit 1
}
puts "PASS spare count"
