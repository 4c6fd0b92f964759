# Global route guides of a routed or globally routed database, one line a
# guide (layer and box in um), for scripts/route_congestion.py
#
#   CONGESTION_DB=build/flow/12_global_route.odb CONGESTION_OUT=guides.txt \
#     openroad -no_init -exit scripts/route_congestion.tcl
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CONGESTION_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out [format "%s %.4f %.4f %.4f %.4f" [[$guide getLayer] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr count
  }
}
close $out
if {$count == 0} {
  error "no global route guides in $::env(CONGESTION_DB)"
}
puts "route_congestion: $count guides"
