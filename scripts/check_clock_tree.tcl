# Clock insertion and skew check
# Run in openroad with CLOCK_DB and CORNER (ss, tt or ff) set, and SPEF for
# extracted parasitics. INSERTION_LIMIT_PS and SKEW_LIMIT_PS may tighten the limits.
source [file join [file dirname [info script]] .. flow setup.tcl]

# targets of the specification
set spec_insertion_ps 350.0
set spec_skew_ps 80.0
set measured_clocks {clk_core clk_link}
set least_pins 100
set listed_pins 5

set root [file normalize [file join [file dirname [info script]] ..]]
set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$root/build/final/usb_ep_engine.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? [string tolower $::env(CORNER)] : ""}]
if {$corner ni {ss tt ff}} {
  puts "FAIL clock/corner CORNER is '$corner', not one of ss, tt and ff"
  exit 1
}
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$root/build/layoutchecks/$corner"}]
file mkdir $out_dir

# Take a tighter limit from the environment, never a looser one
proc limit {variable spec} {
  if {![info exists ::env($variable)]} {
    return $spec
  }
  set value $::env($variable)
  if {![string is double -strict $value] || $value > $spec} {
    puts "FAIL clock/$::corner/limit $variable=$value is not a number at or below the specification's $spec ps"
    exit 1
  }
  return $value
}
set insertion_limit [limit INSERTION_LIMIT_PS $spec_insertion_ps]
set skew_limit [limit SKEW_LIMIT_PS $spec_skew_ps]

foreach path [concat $clock_db $spef] {
  if {![file exists $path]} {
    puts "FAIL input $path is missing"
    exit 1
  }
}

# Read the design in functional mode
log_step "reading $clock_db"
read_db $clock_db

# Read the one corner's Liberty, named as the flow names it
# Each session times one corner, as sign-off does, because with several
# corners loaded the timer mixes their latencies on generated and divided clocks.
log_step "reading the [string toupper $corner] libraries"
suppress_message STA 1212
define_corners $corner
foreach tag $vt_tags {
  set vt [string map {L LVT R RVT SL SLVT} $tag]
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_${date}.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_[string toupper $corner]_nldm_220123.lib
}
foreach name $macro_masters {
  read_liberty -corner $corner $lib_dir/$name.lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-18} {
  puts "FAIL clock/$corner/units the time unit is [sta::unit_scale time] s, not 1 ps"
  exit 1
}
set ::clock_tree_built 1
read_sdc_strict $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Pick the parasitics: a given SPEF, else extraction of a routed design, else placement estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  log_step "reading $spef"
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  log_step "extracting the routed design"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
  set parasitics "extracted from the routing with rcx_patterns.rules"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock nets on M5"
}
puts "parasitics: $parasitics"

# Stop on a clock net that the SPEF left bare, because its wires would count as zero
if {$spef ne "" || $routed} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "FAIL clock/$corner/parasitics the annotation report has no count of unannotated drivers"
    exit 1
  }
  set bare {}
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    set name [string trim $line]
    if {[string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "FAIL clock/$corner/parasitics unannotated driver $name is not in the design"
      exit 1
    }
    if {[$pin is_top_level_port]} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1 && [llength [get_property $pin clocks]]} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    puts "FAIL clock/$corner/parasitics [llength $bare] clock nets have no parasitics: [lrange $bare 0 9]"
    exit 1
  }
  puts "parasitics: $unannotated unannotated drivers, none on a clock net"
}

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

# Gather the sinks: register clock pins from the timer, macro clock pins by name
# Clock gates are not registers, so the ICG CLK pins drop out here while the
# registers behind each gate stay in.
set sinks {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  if {[spare_flop $inst]} {
    incr spares
    continue
  }
  lappend sinks $pin register
}
puts "$spares spare flops, clock tied, left out"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {clk wclk rclk}} {
      set pin [sta::find_pin [$inst getName]/[$mterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        puts "FAIL clock/$corner/macro_pins [$inst getName]/[$mterm getName] is not in the timing graph"
        exit 1
      }
      lappend sinks $pin macro
    }
  }
}

# Find each OCC's gate and every sink behind it
# The walk goes from the gate's output through buffers, the OCC mux and the
# macro clock gates, and stops at the first register or macro pin. Sinks that a
# clock reaches without passing its OCC's gate are the OCC's own flops, which
# the timer keeps in every mode but which lie outside the tree under measure.
proc pin_key {iterm} {
  return "[[$iterm getInst] getId]/[[$iterm getMTerm] getName]"
}
set sink_keys {}
set sink_insts {}
foreach {pin kind} $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  dict set sink_keys [pin_key $iterm] 1
  dict set sink_insts [[$iterm getInst] getId] 1
}

proc behind_gate {gate} {
  global sink_keys sink_insts
  set reached {}
  set seen {}
  set queue [lmap iterm [$gate getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set key [pin_key $iterm]
      if {[dict exists $sink_keys $key]} {
        dict set reached $key 1
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $sink_insts [$inst getId]] || [[$inst getMaster] isBlock]} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $reached
}

# Take the late rise arrival of every sink from the timer
# The figure is OpenSTA's own pin arrival (get_property arrival_max_rise), so
# it holds the SDC's 5% late derate. Skew is taken among late arrivals alone,
# unlike report_clock_latency, which sets the early minimum against the late
# maximum and so adds the OCV spread that timing already derates for.
log_step "timing the clock network at [string toupper $corner]"
set unclocked {}
set mixed {}
set shared {}
foreach clock [all_clocks] {
  set arrivals([get_name $clock]) {}
}
foreach {pin kind} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[llength $clocks] > 1} {
    set measured 0
    foreach clock $clocks {
      if {$clock in $measured_clocks} {
        set measured 1
      }
    }
    if {$measured} {
      lappend mixed "[get_full_name $pin] ($clocks)"
    } else {
      lappend shared [get_full_name $pin]
    }
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals($clocks) [list [get_full_name $pin] $arrival $kind [pin_key [sta::sta_to_db_pin $pin]]]
}

set passed 0
set failed 0
proc result {ok name detail} {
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

proc spread {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc summary {entries} {
  return [format "%d pins, min %.1f, mean %.1f, max %.1f ps" {*}[spread $entries]]
}

# Keep a row of the arrival table, and every arrival for a closer look
set table {}
proc tabulate {clock sinks entries} {
  global table
  if {[llength $entries]} {
    lappend table [list $clock $sinks {*}[spread $entries]]
  } else {
    lappend table [list $clock $sinks 0]
  }
}

proc keep_arrivals {clock entries own} {
  global out_dir
  set file [open $out_dir/${clock}_arrivals.txt w]
  foreach entry $entries {
    puts $file [format "%.1f %s %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
  }
  foreach entry $own {
    puts $file [format "%.1f own %s" [lindex $entry 1] [lindex $entry 0]]
  }
  close $file
}

result [expr {![llength $unclocked]}] clock/$corner/unclocked "[llength $unclocked] register or macro clock pins with no clock arrival [lrange $unclocked 0 9]"
result [expr {![llength $mixed]}] clock/$corner/mixed "[llength $mixed] pins reached by two clocks [lrange $mixed 0 9]"

# Judge each tree behind its OCC's gate, from the port
foreach clock $measured_clocks {
  set gate ""
  foreach inst [$block getInsts] {
    if {![string match u_occ_*/u_gate/* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [sta::find_pin [$inst getName]/CLK]
    if {$clock in [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
      set gate $inst
    }
  }
  result [expr {$gate ne ""}] clock/$corner/$clock/gate [expr {$gate eq "" ? "no OCC gate passes $clock" : "[$gate getName]"}]
  if {$gate eq ""} {
    tabulate $clock registers {}
    continue
  }
  set occ [lindex [split [$gate getName] /] 0]
  set reached [behind_gate $gate]

  set origin [get_property [sta::find_pin $clock] arrival_max_rise]
  set falling [llength [all_registers -fall_clock $clock -edge_triggered]]
  set entries {}
  set own {}
  set stray {}
  foreach entry [lsort -real -index 1 $arrivals($clock)] {
    set entry [lreplace $entry 1 1 [expr {[lindex $entry 1] - $origin}]]
    if {[dict exists $reached [lindex $entry 3]]} {
      lappend entries $entry
    } elseif {[string match $occ/* [lindex $entry 0]]} {
      lappend own $entry
    } else {
      lappend stray $entry
    }
  }
  set count [llength $entries]
  set register_entries [lsearch -all -inline -index 2 $entries register]
  set macro_entries [lsearch -all -inline -index 2 $entries macro]
  tabulate $clock registers $register_entries
  tabulate $clock "macro pins" $macro_entries
  tabulate $clock "OCC flops" $own
  puts "$clock: $count clock pins behind $occ's gate, [llength $register_entries] registers and [llength $macro_entries] macro pins, port arrival [format %.1f $origin] ps"
  result [expr {$count >= $least_pins}] clock/$corner/$clock/pins "$count reached, at least $least_pins expected"
  result [expr {$falling == 0}] clock/$corner/$clock/edges "$falling falling-edge registers, which this check does not measure"
  result [expr {![llength $stray]}] clock/$corner/$clock/ahead "[llength $stray] pins outside $occ take $clock without passing its gate [lrange [lmap entry $stray {lindex $entry 0}] 0 9]"
  puts "  $occ's own flops, ahead of the gate and left out of the figures:"
  foreach entry $own {
    puts [format "    %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  if {$count == 0} continue

  set earliest [lindex $entries 0 1]
  set latest [lindex $entries end 1]
  puts "  all pins: [summary $entries]"
  if {[llength $register_entries]} {
    puts "  registers: [summary $register_entries]"
  }
  if {[llength $macro_entries]} {
    puts "  macro pins: [summary $macro_entries]"
  }
  puts "  latest:"
  foreach entry [lreverse [lrange $entries end-[expr {$listed_pins - 1}] end]] {
    puts [format "    %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts "  earliest:"
  foreach entry [lrange $entries 0 [expr {$listed_pins - 1}]] {
    puts [format "    %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  keep_arrivals $clock $entries $own

  result [expr {$latest <= $insertion_limit}] clock/$corner/$clock/insertion [format "%.1f ps, limit %.1f ps" $latest $insertion_limit]
  result [expr {$latest - $earliest <= $skew_limit}] clock/$corner/$clock/skew [format "%.1f ps, limit %.1f ps" [expr {$latest - $earliest}] $skew_limit]
}

# Describe the slow clocks over all their register clock pins, with no limit
foreach clock $clock_ports {
  if {$clock in $measured_clocks} continue
  if {![info exists arrivals($clock)]} {
    puts "$clock: not a clock in functional mode"
    tabulate $clock registers {}
    continue
  }
  set origin [get_property [sta::find_pin $clock] arrival_max_rise]
  set entries [lmap entry [lsort -real -index 1 $arrivals($clock)] {lreplace $entry 1 1 [expr {[lindex $entry 1] - $origin}]}]
  set register_entries [lsearch -all -inline -index 2 $entries register]
  set macro_entries [lsearch -all -inline -index 2 $entries macro]
  tabulate $clock registers $register_entries
  if {[llength $macro_entries]} {
    tabulate $clock "macro pins" $macro_entries
  }
  puts "$clock: [llength $entries] clock pins, port arrival [format %.1f $origin] ps, no limit"
  if {[llength $entries]} {
    puts "  all pins: [summary $entries]"
  }
  keep_arrivals $clock $entries {}
}
if {[llength $shared]} {
  puts "[llength $shared] clock pins take more than one slow clock and stay out of the figures [lrange $shared 0 9]"
}

# Print the arrival table
puts "clock arrivals from the port at [string toupper $corner], functional mode, 5% late derate:"
puts [format "  %-9s %-10s %6s %8s %8s %8s" clock sinks pins min mean max]
foreach row $table {
  if {[lindex $row 2] == 0} {
    puts [format "  %-9s %-10s %6d %8s %8s %8s" {*}[lrange $row 0 2] - - -]
  } else {
    puts [format "  %-9s %-10s %6d %8.1f %8.1f %8.1f" {*}$row]
  }
}

puts "check_clock_tree: [string toupper $corner], $clock_db, $parasitics, $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
