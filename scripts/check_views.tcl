# Hand-off views check

set views [file normalize [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]]
set shift_log [expr {[info exists ::env(SHIFT_LOG)] ? $::env(SHIFT_LOG) : "build/own/scan_shift.log"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/final/usb_ep_engine.odb"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc result {ok name detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc need {path} {
  if {![file exists $path]} {
    result 0 files "$path is missing"
    puts "check_views: FAIL"
    exit 1
  }
}

set files {}
foreach name {usb_ep_engine.v usb_ep_engine_pg.v usb_ep_engine.lef usb_ep_engine.gds usb_ep_engine_scan_chains.txt usb_ep_engine_spare_cells.txt} {
  lappend files $views/$name
}
foreach corner {ss tt ff} {
  lappend files $views/usb_ep_engine_$corner.lib $views/usb_ep_engine_$corner.spef
}
foreach mode {func shift capture} {
  lappend files $views/usb_ep_engine_$mode.sdc
}
foreach path [concat $files [list $shift_log $final_db]] {
  need $path
}

# Netlist, linked with the kit's SS cells and the macros
puts "reading the netlist"
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
foreach name $macro_masters {
  read_lef $platform/lef/$name.lef
}
foreach tag {L R SL} {
  set vt [string map {L LVT R RVT SL SLVT} $tag]
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach name $macro_masters {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_verilog $views/usb_ep_engine.v
link_design usb_ep_engine
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "netlist: [dict size $ports] ports"

# Supply netlist: the same cells, with every cell's VDD and VSS connected
set handle [open $views/usb_ep_engine_pg.v]
set text [read $handle]
close $handle
set supplied [regexp -all {\.VDD\(VDD\)} $text]
result [expr {$supplied > 0}] netlist/supplies "$supplied cell VDD pins tied to VDD in the supply netlist"

# Each mode's SDC on the netlist, with nothing unmatched
foreach mode {func shift capture} {
  utl::teeStringBegin
  set failed [catch {read_sdc $views/usb_ep_engine_$mode.sdc} message]
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $text]
  result [expr {!$failed && $unmatched == 0}] sdc/$mode [expr {$failed ? $message : "$unmatched warnings"}]
}

# Abstract: the same pins, each on the edge that the floorplan gives, and supplies on M9
puts "reading the abstract"
read_lef $views/usb_ep_engine.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster usb_ep_engine]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  result 0 lef/macro "no macro usb_ep_engine in [file tail $views/usb_ep_engine.lef]"
  puts "check_views: FAIL"
  exit 1
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

proc expected_edge {name} {
  switch -glob -- $name {
    clk_core - rst_core_n - pk_* {return west}
    clk_link - rst_link_n - lnk_* {return east}
    clk_cfg - rst_cfg_n - cfg_* - clk_scan - scan_* {return south}
  }
  return ""
}

set lef_pins {}
set wrong_edge {}
set wrong_direction {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {$name in {VDD VSS}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    dict set supplies $name "[llength $boxes] shapes on $layers"
    result [expr {$layers eq "M9" && [llength $boxes] > 0}] lef/supply/$name "[llength $boxes] shapes on $layers"
    continue
  }
  dict set lef_pins $name 1
  set direction [string tolower [$mterm getIoType]]
  if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
    lappend wrong_direction "$name $direction"
  }
  set edges {}
  foreach box $boxes {
    if {[$box xMin] <= 0} { lappend edges west }
    if {[$box xMax] >= $width} { lappend edges east }
    if {[$box yMin] <= 0} { lappend edges south }
    if {[$box yMax] >= $height} { lappend edges north }
  }
  set want [expected_edge $name]
  if {$want eq "" || [lsort -unique $edges] ne $want} {
    lappend wrong_edge "$name on [expr {[llength $edges] ? [lsort -unique $edges] : "no edge"}]"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    result 0 lef/supply/$supply "no pin"
  }
}
set missing [lmap name [dict keys $ports] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $lef_pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
result [expr {![llength $missing] && ![llength $extra]}] lef/pins "[dict size $lef_pins] signal pins; missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4]"
result [expr {![llength $wrong_direction]}] lef/directions "[llength $wrong_direction] differ from the netlist [lrange $wrong_direction 0 4]"
result [expr {![llength $wrong_edge]}] lef/edges "[llength $wrong_edge] pins off their edge [lrange $wrong_edge 0 4]"

# Every layer up to M7 blocked over the block, but for a strip of at most 0.5 um along the edges
set blocked {}
set margin [expr {round(0.5 * $unit)}]
foreach box [$master getObstructions] {
  if {[$box xMin] <= $margin && [$box yMin] <= $margin && [$box xMax] >= $width - $margin && [$box yMax] >= $height - $margin} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $blocked ? [continue] : $layer}}]
result [expr {![llength $unblocked]}] lef/obstructions "whole-block obstructions on [lsort -unique $blocked]; open: $unblocked"

# Liberty: the same timing arcs at every corner, and an arc at every port that has a clock
puts "reading the Liberty views"
set arcs {}
foreach corner {ss tt ff} {
  read_liberty $views/usb_ep_engine_$corner.lib
  set library [lindex [get_libs usb_ep_engine_$corner] 0]
  set cell [expr {$library eq "" ? "NULL" : [$library find_liberty_cell usb_ep_engine]}]
  if {$cell eq "NULL" || $cell eq ""} {
    result 0 liberty/$corner "no cell usb_ep_engine"
    continue
  }
  set found {}
  foreach arc_set [$cell timing_arc_sets] {
    set ends [lmap port [list [$arc_set from] [$arc_set to]] {expr {$port eq "NULL" ? "-" : [get_name $port]}}]
    lappend found "$ends [$arc_set role]"
  }
  dict set arcs $corner [lsort -unique $found]
  puts "$corner: [llength [dict get $arcs $corner]] timing arcs"
}
if {[dict size $arcs] == 3} {
  foreach corner {tt ff} {
    set only_ss [lmap arc [dict get $arcs ss] {expr {$arc in [dict get $arcs $corner] ? [continue] : $arc}}]
    set only_here [lmap arc [dict get $arcs $corner] {expr {$arc in [dict get $arcs ss] ? [continue] : $arc}}]
    result [expr {![llength $only_ss] && ![llength $only_here]}] liberty/ss_$corner \
      "[llength $only_ss] arcs in ss only [lrange $only_ss 0 2], [llength $only_here] in $corner only [lrange $only_here 0 2]"
  }
  set timed {}
  foreach arc [dict get $arcs ss] {
    dict set timed [lindex $arc 1] 1
  }
  set untimed {}
  foreach name [dict keys $ports] {
    if {[string match clk_* $name] || [dict exists $timed $name]} continue
    if {[dict get $ports $name] eq "input" && [lsearch -glob [dict get $arcs ss] "* $name *"] >= 0} continue
    lappend untimed $name
  }
  set data_untimed [lmap name $untimed {expr {[regexp {^(pk_|lnk_|cfg_)} $name] ? $name : [continue]}}]
  result [expr {![llength $data_untimed]}] liberty/ports "[llength $data_untimed] packer, link or register ports without an arc [lrange $data_untimed 0 4]; without an arc by design: [lsort $untimed]"
}

# Chain description against the scan shift simulation
set described {}
set handle [open $views/usb_ep_engine_scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+)\s+(clk_\w+)\s+(\d+)\s*$} $line -> chain domain length]} {
    dict set described $chain $length
  }
}
close $handle
set simulated {}
set handle [open $shift_log]
foreach line [split [read $handle] \n] {
  if {[regexp {chain\s+(\d+): length (\d+)} $line -> chain length]} {
    dict set simulated $chain $length
  }
}
close $handle
set differ {}
foreach chain [lsort -integer -unique [concat [dict keys $described] [dict keys $simulated]]] {
  set a [expr {[dict exists $described $chain] ? [dict get $described $chain] : "none"}]
  set b [expr {[dict exists $simulated $chain] ? [dict get $simulated $chain] : "none"}]
  if {$a ne $b} {
    lappend differ "chain $chain described $a, simulated $b"
  }
}
result [expr {[dict size $described] == 16 && ![llength $differ]}] chains/lengths "[dict size $described] chains described, [dict size $simulated] simulated; [llength $differ] differ [lrange $differ 0 3]"

# Spare cells of the final database, read into a database of their own beside the netlist
puts "reading the final database"
set layout [odb::dbDatabase_create]
odb::read_db $layout $final_db
set layout_block [[$layout getChip] getBlock]
set layout_unit [$layout_block getDbUnitsPerMicron]
set placed {}
set incomplete {}
foreach inst [$layout_block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set group [expr {[regexp {^spare_g(\d+)_\w+$} $name -> digits] ? [scan $digits %d] : ""}]
  set property [odb::dbStringProperty_find $inst spare_region]
  set region [expr {$property eq "NULL" ? "" : [$property getValue]}]
  if {$group eq "" || ![regexp {^\S+$} $region]} {
    lappend incomplete $name
  }
  lassign [$inst getLocation] x y
  dict set placed $name [list [[$inst getMaster] getName] $x $y [$inst getOrient] $group $region]
}
set groups [lsort -unique [lmap {name fields} $placed {expr {[lindex $fields 4] eq "" ? [continue] : [lindex $fields 4]}}]]
puts "database: [dict size $placed] spares in [llength $groups] groups"

# Spare list: one line a spare, in the database's units
set listed {}
set twice {}
set unparsed {}
set handle [open $views/usb_ep_engine_spare_cells.txt]
set lines [split [read $handle] \n]
close $handle
if {![string match #* [lindex $lines 0]]} {
  lappend unparsed "no header"
}
foreach line [lrange $lines 1 end] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(R0|R90|R180|R270|MX|MY|MXR90|MYR90)\s+(\d+)\s+(\S+)\s*$} \
          $line -> name master x y orient group region]} {
    lappend unparsed $line
    continue
  }
  if {[dict exists $listed $name]} {
    lappend twice $name
  }
  dict set listed $name [list $master [expr {round([scan $x %f] * $layout_unit)}] [expr {round([scan $y %f] * $layout_unit)}] \
    $orient [scan $group %d] $region]
}

# Every spare listed once as placed, and nothing else
set missing {}
set differ {}
dict for {name fields} $placed {
  if {![dict exists $listed $name]} {
    lappend missing $name
  } elseif {[dict get $listed $name] ne $fields} {
    lassign $fields master x y orient group region
    lappend differ [format "%s placed as %s %.3f %.3f %s %s %s" $name $master [expr {double($x) / $layout_unit}] \
      [expr {double($y) / $layout_unit}] $orient $group $region]
  }
}
set extra [lmap name [dict keys $listed] {expr {[dict exists $placed $name] ? [continue] : $name}}]
set problems {}
foreach {items text} [list $incomplete "without group or region in the database" $unparsed "lines unparsed" \
    $missing missing $twice "listed twice" $extra "not in the database" $differ "listed otherwise"] {
  if {[llength $items]} {
    lappend problems "[llength $items] $text [lrange $items 0 2]"
  }
}
result [expr {![llength $problems]}] spares/list "[dict size $placed] spares in [llength $groups] groups, [dict size $listed] listed[expr {[llength $problems] ? "; [join $problems {; }]" : ", each once as placed"}]"

puts "check_views: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
