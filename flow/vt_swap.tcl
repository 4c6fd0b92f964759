# Threshold swap on the routed database: the combinational cells of the paths
# that miss the setup margin at SS, in func, and the drivers of nets over the
# slew target move to their SLVT twins
#
# An RVT or LVT cell and its SLVT twin have the same outline and pins, so the
# swap moves no cell and changes no wire; only the GDS takes the other cell.
# In run mend-2 the ECO route read -37.2 ps on the scheduler's slot
# budget (u_sched winner_ep_q to each slot's bursts_left_q, 16 endpoints),
# where the ECO stage had read no path under +15.5 ps: the ECO route routes every
# wire again, the clock's too, and the launching register's clock came 78 ps
# after the capturing one's. Sequential cells, clock tree cells and spares
# keep their masters, and a twin that the flow may not use is not taken.
source [file dirname [info script]]/setup.tcl

# The routed database before the swap: the ECO route's, or the slew ECO's
# where the Makefile's SLEW_ECO puts that stage in
set from $::env(VT_SWAP_FROM)
if {$from ni {17_eco_route 18_eco_slew}} {
  error "VT_SWAP_FROM is $from, not 17_eco_route or 18_eco_slew"
}
set to 19_vt_swap
load_stage_corners $from
set block [ord::get_db_block]
set_wire_estimate
read_mode_sdc $::env(SDC_FUNC)

log_step "extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.before.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/$to.before.spef
}
file delete $build/$to.before.spef

# The margin covers the difference between the flow's extraction and
# sign-off's; the hold floor is the hold repair's own margin at FF.
set setup_margin_ps 15.0
set hold_floor_ps 0.0
proc worst {corner kind} {
  set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1 -sort_by_slack]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
log_step "before the swap: setup [format %.1f [worst ss max]] ps at SS, hold [format %.1f [worst ff min]] ps at FF"

proc dont_use {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped {}
# the same as {name master twin} lists, for names with escaped brackets
set swap_items {}
for {set round 1} {$round <= 5} {incr round} {
  set candidates [dict create]
  foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin_ps] {
    foreach pin [[$path path] pins] {
      # Ports have no instance terminal
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}} continue
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] || [string match clk* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base tag]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base]} continue
      set twin ${base}_ASAP7_75t_SL
      if {[dont_use $twin] || [[ord::get_db] findMaster $twin] eq "NULL"} continue
      dict set candidates [$inst getName] $twin
    }
  }
  if {![dict size $candidates]} break
  dict for {name twin} $candidates {
    set inst [$block findInst $name]
    lappend swapped "$name [[$inst getMaster] getName] $twin"
    lappend swap_items [list $name [[$inst getMaster] getName] $twin]
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  log_step "round $round: [dict size $candidates] cells swapped to SLVT; setup [format %.1f [worst ss max]] ps at SS, hold [format %.1f [worst ff min]] ps at FF"
}

# Drivers of nets over the slew target at SS take their SLVT twins as well.
# Run rel-13's ECO route left 11 pins 3.2 to 19.7 ps over the 320 ps limit,
# and on that route the slew ECO's swap of 3 RVT drivers brought 6 of 19
# pins over 310 ps under it. The target lies 10 ps under the limit for the
# difference between this extraction and sign-off's. The test pins are freed,
# as in the ECO func stage, since sign-off times their nets' slew.
set slew_target_ps 310.0
set test_pins [get_ports {scan_mode scan_en scan_in[*]}]
unset_case_analysis $test_pins
set_max_transition $slew_target_ps [current_design]

# Load pins over the target at SS; the block's ports have no limit of their own
proc slew_loads {} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes ss -violators -max_count 10000000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack*" $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "vt_swap: unparsed slew report line '$line'"
    }
    if {![llength [get_pins -quiet $pin]]} {
      if {![llength [get_ports -quiet $pin]]} {
        error "vt_swap: $pin in the slew report is neither a pin nor a port"
      }
      continue
    }
    lappend pins [list $pin $slew]
  }
  return $pins
}

set slew_before [slew_loads]
log_step "[llength $slew_before] pins over $slew_target_ps ps at SS before the slew swap"
set slew_swaps [dict create]
foreach item $slew_before {
  lassign $item pin slew
  puts "  $pin [format %.1f $slew] ps"
  set net [[sta::sta_to_db_pin [get_pins [lindex $item 0]]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] || [string match clk* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base tag]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base]} continue
    set twin ${base}_ASAP7_75t_SL
    if {[dont_use $twin] || [[ord::get_db] findMaster $twin] eq "NULL"} continue
    dict set slew_swaps [$inst getName] $twin
  }
}
dict for {name twin} $slew_swaps {
  set inst [$block findInst $name]
  lappend swapped "$name [[$inst getMaster] getName] $twin"
  lappend swap_items [list $name [[$inst getMaster] getName] $twin]
  $inst swapMaster [[ord::get_db] findMaster $twin]
}
set slew_after [slew_loads]
log_step "slew swap: [dict size $slew_swaps] drivers to SLVT, [llength $slew_after] pins over $slew_target_ps ps at SS left"
foreach item $slew_after {
  puts "  [lindex $item 0] [format %.1f [lindex $item 1]] ps"
}
# back to the cells' own limit
set_max_transition 320 [current_design]
set_case_analysis 0 $test_pins

set setup [worst ss max]
set hold [worst ff min]
log_step "[llength $swapped] cells swapped in all: setup [format %.1f $setup] ps at SS, hold [format %.1f $hold] ps at FF"
set list [open $build/reports/${to}_swapped.txt w]
puts $list [join $swapped \n]
close $list
if {$hold < $hold_floor_ps} {
  error "the swap left hold at [format %.1f $hold] ps at FF, under $hold_floor_ps ps"
}

# extract_parasitics drops the router's patch wires from the loaded block, so
# the swap is applied to a second copy of the routed database, read without
# extraction, and that copy is written. In run rel-13 the stage wrote the
# extracted block itself, and sign-off's routing and DRC checks found the
# missing patches: 25,419 V1 enclosure markers and about 22,000 corner
# spacing violations on a route that the router had left at 0.
count_spares $to
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build/$from.odb
set routed_block [[$routed_db getChip] getBlock]
foreach item $swap_items {
  lassign $item name master twin
  set inst [$routed_block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "$name is not $master in $from.odb"
  }
  $inst swapMaster [$routed_db findMaster $twin]
}
odb::write_db $routed_db $build/$to.odb
log_step "wrote $to.odb: $from.odb with [llength $swapped] cells swapped, its wires as routed"
source [file dirname [info script]]/report_stage.tcl
report_stage $to
