# Floorplan and scan check
# Run in openroad with PLACED_DB set; START_DB defaults to 2_floorplan.odb beside it.
source [file join [file dirname [info script]] .. flow setup.tcl]

# targets of the specification
set spec_utilization 0.56
set spec_aspect 1.5
set spec_core_width 216.702
set spec_core_height 144.450
set spec_chains 16
set spec_channel 10.0
set spec_pin_clearance 4.0
set spec_keepout 1.0
set spec_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set spec_supply_layers {M8 M9}
set spec_pin_layers {M4 M5 M6 M7}

set passed 0
set failed 0
proc result {ok name {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $detail"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
  flush stdout
}

set placed_db $::env(PLACED_DB)
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : [file join [file dirname $placed_db] 2_floorplan.odb]}]
foreach path [list $placed_db $start_db] {
  if {![file exists $path]} {
    puts "FAIL input $path is missing"
    exit 1
  }
}

# Flow settings
log_step "checking the flow's settings"
result [expr {abs($target_utilization - $spec_utilization) < 1e-6}] settings/utilization $target_utilization
result [expr {abs($aspect_ratio - $spec_aspect) < 1e-6}] settings/aspect $aspect_ratio
result [expr {$scan_chains == $spec_chains}] settings/chains $scan_chains
result [expr {$signal_layers eq $spec_signal_layers}] settings/signal_layers $signal_layers
result [expr {$supply_layers eq $spec_supply_layers}] settings/supply_layers $supply_layers
result [expr {abs($channel_width - $spec_channel) < 0.5}] settings/channel $channel_width

# Placed design
log_step "reading $placed_db"
read_db $placed_db
read_timing_libraries

# Starting utilization, from the synthesized netlist in its outline
log_step "reading $start_db"
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set core [$start_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was frozen at RTL freeze, when cells filled 56% of the area
# outside the macros, so the core must keep its figures while the cell area moves
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set frozen [expr {abs([microns [$core dx]] - $spec_core_width) < 0.001 && abs([microns [$core dy]] - $spec_core_height) < 0.001}]
result $frozen floorplan/outline [format "core %.3f x %.3f um, frozen at %.3f x %.3f um; cells fill %.1f%% of %.1f um2 free (%.0f%% at RTL freeze)" \
  [microns [$core dx]] [microns [$core dy]] $spec_core_width $spec_core_height [expr {100 * $utilization}] [expr {$core_area - $macro_area}] [expr {100 * $spec_utilization}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $spec_aspect) < 0.01}] floorplan/aspect [format "%.3f:1, %.2f x %.2f um" $aspect [microns [$core dx]] [microns [$core dy]]]
odb::dbDatabase_destroy $start

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# The side of a macro that carries its pins: west unless mirrored about y
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Macro orientation: the space in front of every macro's pins is open
log_step "checking macros"
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set blocked {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[pin_side $inst] eq "west"} {
    set front [list [expr {$x0 - $spec_pin_clearance}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $spec_pin_clearance}] $y1]
  }
  set clear [expr {[lindex $front 0] >= $core_x0 - 1e-6 && [lindex $front 2] <= $core_x1 + 1e-6}]
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $front [box_of $other]]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend blocked [$inst getName]
  }
}
result [expr {[llength $blocked] == 0}] macros/pins_face_open_space [expr {[llength $blocked] ? $blocked : "[llength $macros] macros"}]

# Bank rows: mirrored pairs across a channel, backs abutting
# A macro's pins are put on tracks, which can leave it a track short of the core's edge.
set edge_tolerance 0.1
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
set bad_rows {}
foreach row {north south} {
  set members {}
  foreach inst $banks {
    lassign [box_of $inst] x0 y0 x1 y1
    if {($row eq "north" && abs($y1 - $core_y1) < $edge_tolerance) || ($row eq "south" && abs($y0 - $core_y0) < $edge_tolerance)} {
      lappend members [list $x0 $inst]
    }
  }
  set members [lsort -real -index 0 $members]
  if {[llength $members] != 8} {
    lappend bad_rows "$row row holds [llength $members] banks at the edge"
    continue
  }
  for {set index 0} {$index < 8} {incr index} {
    set inst [lindex $members $index 1]
    set expected [expr {$index % 2 ? "west" : "east"}]
    if {[pin_side $inst] ne $expected} {
      lappend bad_rows "[$inst getName] faces [pin_side $inst]"
    }
    if {$index < 7} {
      set gap [expr {[lindex [box_of [lindex $members [expr {$index + 1}] 1]] 0] - [lindex [box_of $inst] 2]}]
      set want [expr {$index % 2 ? 0.0 : $spec_channel}]
      if {abs($gap - $want) > 0.5} {
        lappend bad_rows [format "%s to its neighbour %.2f um, want %.1f" [$inst getName] $gap $want]
      }
    }
  }
}
result [expr {[llength $bad_rows] == 0}] macros/bank_rows [expr {[llength $bad_rows] ? [join $bad_rows "; "] : "16 banks in mirrored pairs"}]

# Channels carry a soft blockage beyond the interface flops
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 8}] macros/channel_blockages "$soft soft blockages"

# Keep-outs: no row and no legalized cell within the keep-out of a macro.
# Cells are legalized only in detailed placement, so before it the rows decide.
proc keepout_zone {macro} {
  global spec_keepout
  lassign [box_of $macro] x0 y0 x1 y1
  return [list [expr {$x0 - $spec_keepout + 0.01}] [expr {$y0 - $spec_keepout + 0.01}] [expr {$x1 + $spec_keepout - 0.01}] [expr {$y1 + $spec_keepout - 0.01}]]
}
set zones [lmap macro $macros {list [$macro getName] [keepout_zone $macro]}]
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach zone $zones {
    if {[boxes_overlap $row_box [lindex $zone 1]]} {
      incr bad_rows
    }
  }
}

# Judge the cells once every one of them stands on a row
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
}
set placed_legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {![dict exists $row_origins [[$inst getBBox] yMin]]} {
    set placed_legal 0
    break
  }
}
set intruders 0
set example ""
if {$placed_legal} {
  set zone_boxes [lmap zone $zones {lmap value [lindex $zone 1] {dbu $value}}]
  set zone_names [lmap zone $zones {lindex $zone 0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach zone $zone_boxes name $zone_names {
      lassign $zone zx0 zy0 zx1 zy1
      if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
        incr intruders
        set example "[$inst getName] at $name"
      }
    }
  }
}
set detail "${spec_keepout} um clear of rows"
if {$bad_rows} {
  set detail "$bad_rows rows cross a keep-out"
} elseif {$intruders} {
  set detail "$intruders cells, for example $example"
} elseif {$placed_legal} {
  append detail " and cells"
} else {
  append detail ", cells not legalized yet"
}
result [expr {$bad_rows == 0 && $intruders == 0}] macros/keepouts $detail

# Pin sides and layers
log_step "checking pins"
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer [microns [$box yMin]]] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer [microns [$box yMin]]] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer [microns [$box xMin]]] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer [microns [$box xMin]]] }
      return [list inside $layer 0]
    }
  }
  return [list none none 0]
}
set die_middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
set wrong {}
set off_layer {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_edge $bterm] edge layer position

  # Supply pins are the grid's own, on its top layers
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $spec_supply_layers} {
          lappend off_layer "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    incr supply_pins
    continue
  }

  set want ""
  switch -glob -- $name {
    clk_core - rst_core_n - pk_* { set want west }
    clk_link - rst_link_n - lnk_* { set want east }
    clk_cfg - rst_cfg_n - cfg_* - clk_scan - scan_* { set want south }
  }
  if {$want eq "" || $edge ne $want} {
    lappend wrong "$name on $edge"
  }
  if {[string match cfg_* $name] && $position > $die_middle} {
    lappend wrong "$name east of the middle"
  }
  if {$layer ni $spec_pin_layers} {
    lappend off_layer "$name on $layer"
  }
}
result [expr {[llength $wrong] == 0}] pins/sides [expr {[llength $wrong] ? [lrange $wrong 0 9] : "[expr {[llength [$block getBTerms]] - $supply_pins}] ports"}]
result [expr {[llength $off_layer] == 0}] pins/layers [expr {[llength $off_layer] ? [lrange $off_layer 0 9] : "signals on $spec_pin_layers, supplies on $spec_supply_layers"}]

# Each OCC beside its clock port, at the root of its tree. Buffers that repair
# adds on the OCC control chain, which crosses the die, may stand anywhere on it.
set spec_occ_distance 10.0
set far {}
foreach {unit port} {u_occ_core clk_core u_occ_link clk_link} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $unit/* [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} continue
    incr count
    set box [$inst getBBox]
    set dx [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
    set dy [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
    set distance [microns [expr {$dx + $dy}]]
    if {$distance > $spec_occ_distance} {
      lappend far [format "%s %.1f um from %s" [$inst getName] $distance $port]
    }
  }
  if {$count == 0} {
    lappend far "no cells under $unit"
  }
}
result [expr {[llength $far] == 0}] clocks/occ_beside_port [expr {[llength $far] ? [lrange $far 0 4] : "within $spec_occ_distance um"}]

# Routing layers of the grid: straps on M8 and M9, none on M7
log_step "checking the grid"
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set length [microns [expr {max([$box getDX], [$box getDY])}]]
      if {$length > 5.0} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set straps [lsort [dict keys $strap_layers]]
result [expr {"M7" ni $straps && "M8" in $straps && "M9" in $straps}] grid/layers $straps

# Scan chains
log_step "checking scan chains"
foreach port $clock_ports {
  create_clock -name $port -period 10 [get_ports $port]
}
set domain_of {}
foreach clock $clock_ports {
  foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict lappend domain_of [[sta::sta_to_db_inst $inst] getName] $clock
  }
}
proc domain {name} {
  global domain_of functional_clocks
  set found {}
  foreach clock [lsort -unique [dict get $domain_of $name]] {
    if {$clock in $functional_clocks} {
      lappend found $clock
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ([llength $found] ? "mixed" : "clk_scan")}]
}

# Loads of a net, seen through buffers and inverters
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Next flop of an RTL-built chain, through its shift muxes
proc rtl_next {from visited} {
  set next {}
  foreach pin [get_fanout -from $from -endpoints_only -flat -trace_arcs enabled] {
    if {[$pin is_top_level_port]} {
      if {[string match scan_out* [get_full_name $pin]]} {
        lappend next [list [get_full_name $pin] {}]
      }
      continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[get_name [$pin port]] eq "D" && [dict exists $::domain_of $name] && [domain $name] eq "clk_scan" && $name ni $visited} {
      lappend next [list $name [$pin instance]]
    }
  }
  return $next
}

set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set chain_faults {}
set chained 0
set on_chains {}
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set order {}
  set ended 0

  # Stitched chain: QN to SI, through buffers and inverters
  while {$net ne "NULL" && [llength $order] < 100000} {
    set next ""
    foreach load [net_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} break
    lappend order [$next getName]
    set net [[$next findITerm QN] getNet]
  }

  # Chain built in the RTL: through its shift muxes, with scan_mode and scan_en at 1
  if {!$ended && [llength $order] == 0} {
    set from [get_ports scan_in\[$chain\]]
    while {[llength $order] < 1000} {
      set found [rtl_next $from $order]
      if {[llength $found] != 1} break
      lassign [lindex $found 0] name sta_inst
      if {$name eq "scan_out\[$chain\]"} {
        set ended 1
        break
      }
      lappend order $name
      set from [get_pins -of_objects $sta_inst -filter "direction == output"]
    }
  }
  if {!$ended || [llength $order] == 0} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  set domains [lsort -unique [lmap name $order {domain $name}]]
  if {[llength $domains] != 1 || $domains eq "mixed"} {
    lappend chain_faults "chain $chain spans $domains"
  }
  if {[string match $sync_first_stage_pattern [lindex $order end]]} {
    lappend chain_faults "chain $chain ends on [lindex $order end]"
  }
  incr chained
  lappend on_chains {*}$order
  set chain_domain($chain) [lindex $domains 0]
  puts [format "  chain %2d %-9s %6d flops" $chain [lindex $domains 0] [llength $order]]
}
result [expr {$chained == $spec_chains && [llength $chain_faults] == 0}] scan/chains [expr {[llength $chain_faults] ? $chain_faults : "$chained chains, one domain each"}]

# A buffer at every chain end: each scan_in drives buffers only, and a buffer drives each scan_out
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc buffer_pin {iterm} {
  return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
}
set unbuffered {}
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set loads 0
  set bare {}
  if {$in_net ne "NULL"} {
    foreach iterm [$in_net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {![buffer_pin $iterm]} {
        lappend bare [pin_name $iterm]
      }
    }
  }
  if {$loads == 0} {
    lappend unbuffered "scan_in\[$chain\] drives nothing"
  } elseif {[llength $bare]} {
    lappend unbuffered "scan_in\[$chain\] to [lindex $bare 0]"
  }

  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set drivers {}
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
  }
  if {[llength $drivers] == 0} {
    lappend unbuffered "scan_out\[$chain\] has no driver"
  } elseif {![buffer_pin [lindex $drivers 0]]} {
    lappend unbuffered "scan_out\[$chain\] from [pin_name [lindex $drivers 0]]"
  }
}
result [expr {[llength $unbuffered] == 0}] scan/port_buffers [expr {[llength $unbuffered] ? [lrange $unbuffered 0 9] : "$spec_chains chain inputs and outputs"}]

# Scan pins at the end of the south edge nearest their chain's domain
set misplaced {}
foreach chain [array names chain_domain] {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    lassign [pin_edge [$block findBTerm $port]] edge layer position
    set east [expr {$position > $die_middle}]
    if {$east != ($chain_domain($chain) eq "clk_link")} {
      lappend misplaced "$port ($chain_domain($chain)) at x $position"
    }
  }
}
result [expr {[llength $misplaced] == 0}] pins/scan_ends [expr {[llength $misplaced] ? $misplaced : "link chains east, others west"}]

# A spare flop is a scan flop named spare_* whose clock is tied low or undriven
proc spare_flop {inst} {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT} && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 0
    }
  }
  return 1
}

# Every scan flop but the spares is on exactly one chain, and no spare is on one
set chained_flops {}
foreach name $on_chains {
  dict set chained_flops $name 1
}
set scan_flops 0
set spares 0
set spares_chained {}
set unchained {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[spare_flop $inst]} {
    incr spares
    if {[dict exists $chained_flops [$inst getName]]} {
      lappend spares_chained [$inst getName]
    }
    continue
  }
  incr scan_flops
  if {![dict exists $chained_flops [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
set repeated [expr {[llength $on_chains] - [dict size $chained_flops]}]
set detail "$scan_flops scan flops, [llength $on_chains] flops on chains, [llength $unchained] scan flops off them"
if {[llength $unchained]} {
  append detail " [lrange $unchained 0 4]"
}
append detail "; $spares spare flops, clock tied, left out"
if {$repeated} {
  append detail "; $repeated flops on two chains"
}
if {[llength $spares_chained]} {
  append detail "; [llength $spares_chained] spare flops on a chain [lrange $spares_chained 0 4]"
}
result [expr {$repeated == 0 && ![llength $unchained] && ![llength $spares_chained]}] scan/coverage $detail

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
