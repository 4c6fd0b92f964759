# Cell area by class
# Run in openroad with LAYOUT_DB set; OUT names a file for a copy of the table.
source [file join [file dirname [info script]] .. flow setup.tcl]

set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : [file normalize [file join [file dirname [info script]] .. build final usb_ep_engine.odb]]}]
if {![file exists $layout_db]} {
  puts "FAIL input $layout_db is missing"
  exit 1
}
log_step "reading $layout_db"
read_db $layout_db
set block [ord::get_db_block]

# Names that the flow's stages give the cells they add, by class. Clock tree:
# the tree builder (clkbuf_*, delaybuf_*) and cts.tcl's own buffers. Repair:
# the port buffers of global placement and scan stitching, and the resizer's
# buffers and clones from slew, capacitance, fanout, wire length and setup.
set clock_tree_names {^clkbuf_ ^delaybuf_ ^macro_clkbuf_[0-9]+$ ^occ_clkbuf_[0-9]+$ ^leaf_clkbuf_[0-9]+$}
set hold_names {^hold[0-9]+$}
set repair_names {
  ^input[0-9]+$ ^output[0-9]+$ ^wire[0-9]+$ ^load_slew[0-9]+$ ^max_cap[0-9]+$ ^max_length[0-9]+$
  ^fanout[0-9]+$ ^rebuffer[0-9]+$ ^split[0-9]+$ ^clone[0-9]+$
  ^scan_in_buffer_[0-9]+$ ^scan_chain_buffer_[0-9]+$ ^scan_en_occ_buffer$ ^scan_en_flops_buffer$
}
set synthesized_name {^_[0-9]+_$}
set spare_name {^spare_g[0-9]{2,}_(tielo|tiehi|[a-z]+[0-9]+)$}

proc matches_any {patterns text} {
  foreach pattern $patterns {
    if {[regexp $pattern $text]} {
      return 1
    }
  }
  return 0
}

# A wire buffer of the tree builder's net repair, told from the resizer's by its nets
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc add {class area {detail ""}} {
  global count area_of details
  incr count($class)
  set area_of($class) [expr {$area_of($class) + $area}]
  if {$detail ne ""} {
    dict incr details($class) $detail
  }
}

set classes {logic flops clock_tree hold repair ties spares}
set physical {taps fill decap}
foreach class [concat $classes $physical macros] {
  set count($class) 0
  set area_of($class) 0.0
  set details($class) {}
}

# Sort every instance into one class
log_step "sorting the cells by class"
set unclassified {}
set spare_groups {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]

  if {[$master isBlock]} {
    add macros $area
  } elseif {[string match spare_* $name]} {
    # Leave a spare_* name outside the group convention unclassified
    if {![regexp $spare_name $name -> kind]} {
      lappend unclassified "$name ($master_name)"
      continue
    }
    regexp {^spare_g([0-9]+)_} $name -> group
    dict set spare_groups [scan $group %d] 1
    regsub {[0-9]+$} $kind {} kind
    add spares $area [expr {$kind in {tielo tiehi} ? "ties" : ($kind eq "flop" ? "flops" : "gates")}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    add taps $area
  } elseif {$type eq "CORE_SPACER"} {
    # ASAP7 gives decap the class of fill, so the name tells them apart
    if {[string match DECAP* $master_name]} {
      add decap $area
    } elseif {[string match FILLER* $master_name]} {
      add fill $area
    } else {
      lappend unclassified "$name ($master_name)"
    }
  } elseif {$type ne "CORE" && $type ni {CORE_TIEHIGH CORE_TIELOW}} {
    lappend unclassified "$name ($master_name, $type)"
  } elseif {[regexp {^TIE(HI|LO)} $master_name]} {
    add ties $area
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    add flops $area [expr {[string match SDF* $master_name] ? "scan flops" : ([regexp {^D[HL]L} $master_name] ? "latches" : "plain flops")}]
  } elseif {[string match ICG* $master_name]} {
    # Clock gates count with the tree, though synthesis made them. The OCCs'
    # clock muxes and gating stay with the logic.
    add clock_tree $area "clock gates"
  } elseif {[matches_any $clock_tree_names $leaf] || ([regexp {^wire[0-9]+$} $leaf] && [on_clock_net $inst])} {
    add clock_tree $area "tree buffers"
  } elseif {[matches_any $hold_names $leaf]} {
    add hold $area
  } elseif {[matches_any $repair_names $leaf]} {
    regsub {_?[0-9]+$} $leaf {} kind
    add repair $area $kind
  } elseif {[regexp $synthesized_name $leaf]} {
    add logic $area
  } else {
    lappend unclassified "$name ($master_name)"
  }
}

if {[llength $unclassified]} {
  puts "FAIL area/classes [llength $unclassified] [expr {[llength $unclassified] == 1 ? "cell falls" : "cells fall"}] in no class: [join [lrange $unclassified 0 19] {, }]"
  exit 1
}

# Totals
set cells 0
set cell_area 0.0
foreach class $classes {
  incr cells $count($class)
  set cell_area [expr {$cell_area + $area_of($class)}]
}
if {$cells == 0} {
  puts "FAIL area/cells no standard cells in $layout_db"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $area_of(macros)}]
if {$free_area <= 0} {
  puts "FAIL area/core the core ($core_area um2) has no area outside the macros"
  exit 1
}

# Build the table
set lines {}
lappend lines "area by class: $layout_db"
lappend lines [format "%-12s %8s %10s %7s  %s" class cells area_um2 share detail]
proc row {class cells area share {detail ""}} {
  return [string trimright [format "%-12s %8d %10.1f %7s  %s" $class $cells $area $share $detail]]
}
foreach class $classes {
  set detail [join [lmap {key value} [lsort -stride 2 -index 0 $details($class)] {format "%d %s" $value $key}] ", "]
  if {$class eq "spares" && [dict size $spare_groups]} {
    set detail "[dict size $spare_groups] groups: $detail"
  }
  lappend lines [row $class $count($class) $area_of($class) [format "%.2f%%" [expr {100 * $area_of($class) / $cell_area}]] $detail]
}
lappend lines [row cells $cells $cell_area 100.00% "standard cells without taps, fill and decap"]
foreach class [concat $physical macros] {
  lappend lines [row $class $count($class) $area_of($class) ""]
}
set all_area [expr {$cell_area + $area_of(taps) + $area_of(fill) + $area_of(decap) + $area_of(macros)}]
lappend lines [row all $instances $all_area ""]

# Utilization, as sign-off gives it and as the floorplan check measures its start
set occupied [expr {$cell_area + $area_of(taps) + $area_of(macros)}]
lappend lines [format "utilization %.1f%%: cells, taps and macros (%.1f um2) over the core (%.1f um2)" \
  [expr {100 * $occupied / $core_area}] $occupied $core_area]
lappend lines [format "cells in the free core %.1f%%: cells without taps (%.1f um2) over the core less the macros (%.1f um2)" \
  [expr {100 * $cell_area / $free_area}] $cell_area $free_area]

set table [join $lines \n]
puts $table
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set file [open $::env(OUT) w]
  puts $file $table
  close $file
  log_step "wrote $::env(OUT)"
}
puts "area_by_class: $instances cells in [expr {[llength $classes] + [llength $physical] + 1}] classes, PASS"
