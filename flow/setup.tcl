# Flow settings and shared steps

set design usb_ep_engine
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : [file normalize [file dirname [info script]]/../build/flow]}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
set vt_tags {L R SL}

# floorplan targets
set target_utilization 0.56
set aspect_ratio 1.5
set core_margin 1.08
set channel_width 10.0
set macro_keepout 1.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# scan
set scan_chains 16
set clock_ports {clk_core clk_link clk_cfg clk_scan}
set functional_clocks {clk_core clk_link clk_cfg}
# The last pattern that matches a flop gives its reason
set off_chain_patterns {
  u_occ_* "OCC control register, shifted on chain 0 by the RTL"
  u_occ_*/scan_select_q* "OCC clock mux select, on the falling edge of clk_scan"
  u_occ_*/trigger_q* "OCC trigger"
  u_occ_*/u_trigger_sync/* "OCC trigger synchronizer"
  u_occ_*/trigger_seen_q* "OCC pulse counter"
  u_occ_*/pulse_* "OCC pulse counter"
  u_occ_*/pulse_enable_q* "OCC clock gate enable, on the fast clock"
}
set sync_first_stage_pattern {*stage1*}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* OA33x2_ASAP7*}
set place_headroom 0.10

proc log_step {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
  flush stdout
}

# Read the kit's LEFs and the SS Liberty of every threshold flavour
proc read_libraries {} {
  global platform lib_dir macro_masters vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach name $macro_masters {
    read_lef $platform/lef/$name.lef
  }
  read_timing_libraries
}

proc read_timing_libraries {} {
  global lib_dir macro_masters vt_tags
  # the kit's own Liberty has timing groups on output pins
  suppress_message STA 1212
  foreach tag $vt_tags {
    set vt [string map {L LVT R RVT SL SLVT} $tag]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach name $macro_masters {
    read_liberty $lib_dir/$name.lib
  }
}

proc load_stage {name} {
  global build
  log_step "reading $name.odb"
  read_db $build/$name.odb
  read_timing_libraries
}

proc save_stage {name} {
  global build
  count_spares $name
  write_db $build/$name.odb
  log_step "wrote $name.odb"
}

# Count the spare cells against the list that detailed placement wrote. From
# that stage on, no repair or legalization may add, remove or resize one.
proc count_spares {stage} {
  global build
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr count
    }
  }
  if {[regexp {^[2-7]_} $stage]} {
    log_step "spares: $count in $stage"
    return
  }
  set listed {}
  set file [open $build/spare_cells.txt]
  foreach line [split [read $file] \n] {
    if {$line ne "" && ![string match #* $line]} {
      dict set listed [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
  set changed {}
  dict for {name master} $listed {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend changed $name
    }
  }
  log_step "spares: $count in $stage, [dict size $listed] listed, [llength $changed] missing or resized"
  if {$count != [dict size $listed] || [llength $changed]} {
    error "spares: $stage holds $count spare cells against [dict size $listed] listed ([lrange $changed 0 9])"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read a mode's SDC and stop on any object that it names but does not find
proc read_sdc_strict {path} {
  if {![file exists $path]} {
    error "SDC $path is missing"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $path failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matched no|no objects|is not a)} $text]
  if {$unmatched > 0} {
    error "$path names $unmatched objects that match nothing"
  }
}

# Functional clock domain of every flop, by the clock ports that reach its clock pin.
# clk_scan reaches most flops through the OCC and test muxes, so it decides only
# where no functional clock arrives.
proc flop_domains {} {
  global clock_ports functional_clocks
  foreach port $clock_ports {
    create_clock -name $port -period 10 [get_ports $port]
  }
  set domains {}
  foreach clock $clock_ports {
    foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
      dict lappend domains [[sta::sta_to_db_inst $inst] getName] $clock
    }
  }
  set result {}
  dict for {name clocks} $domains {
    set functional {}
    foreach clock [lsort -unique $clocks] {
      if {$clock in $functional_clocks} {
        lappend functional $clock
      }
    }
    if {[llength $functional] > 1} {
      error "flop $name is clocked from $functional"
    }
    dict set result $name [expr {[llength $functional] ? [lindex $functional 0] : "clk_scan"}]
  }
  return $result
}

# Scan flops of each domain, and the flops that stay off the chains with the reason
proc scan_candidates {domains} {
  global off_chain_patterns
  set candidates {}
  set excluded {}
  dict for {name domain} $domains {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set reason ""
    foreach {pattern text} $off_chain_patterns {
      if {[string match $pattern $name]} {
        set reason $text
      }
    }
    if {$reason eq "" && ![string match {DFFHQN*} $master] && ![string match {SDFH*} $master]} {
      set reason [expr {[string match {DFFASRHQN*} $master] ? "asynchronous reset" : "no scan twin ($master)"}]
    }
    if {$reason ne ""} {
      dict set excluded $name [list $domain $reason]
    } else {
      dict lappend candidates $domain $name
    }
  }
  return [list $candidates $excluded]
}

# Chains 1 to 15 shared among the domains in proportion to their flops, at least one each
proc chain_allotment {candidates} {
  global scan_chains functional_clocks
  set total 0
  foreach clock $functional_clocks {
    set count($clock) [expr {[dict exists $candidates $clock] ? [llength [dict get $candidates $clock]] : 0}]
    incr total $count($clock)
  }
  set free [expr {$scan_chains - 1}]
  set given 0
  set remainders {}
  foreach clock $functional_clocks {
    set share [expr {$total ? double($count($clock)) * $free / $total : 0.0}]
    set chains($clock) [expr {max(1, int($share))}]
    incr given $chains($clock)
    lappend remainders [list $clock [expr {$share - int($share)}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $free} break
    incr chains([lindex $entry 0])
    incr given
  }
  while {$given > $free} {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get chains]] 0]
    incr chains($largest) -1
    incr given -1
  }
  # chain 0 is the OCC control chain
  set allotment [list 0 clk_scan]
  set index 1
  foreach clock $functional_clocks {
    for {set i 0} {$i < $chains($clock)} {incr i} {
      lappend allotment $index $clock
      incr index
    }
  }
  return $allotment
}

# Follow a chain that the RTL builds with its own shift muxes, from scan_in to
# scan_out, with scan_mode and scan_en held at 1
proc trace_rtl_chain {chain domains} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  set order {}
  set from [get_ports scan_in\[$chain\]]
  while {1} {
    set next {}
    set reached_port 0
    foreach pin [get_fanout -from $from -endpoints_only -flat -trace_arcs enabled] {
      if {[$pin is_top_level_port]} {
        if {[get_full_name $pin] eq "scan_out\[$chain\]"} {
          set reached_port 1
        }
        continue
      }
      set inst [$pin instance]
      set name [[sta::sta_to_db_inst $inst] getName]
      if {[get_name [$pin port]] eq "D" && [dict exists $domains $name] && [dict get $domains $name] eq "clk_scan" && $name ni $order} {
        lappend next [list $name $inst]
      }
    }
    if {[llength $next] == 1} {
      lassign [lindex $next 0] name inst
      lappend order $name
      set from [get_pins -of_objects $inst -filter "direction == output"]
    } elseif {[llength $next] == 0 && $reached_port} {
      break
    } else {
      error "chain $chain branches or stops after [llength $order] flops: [lmap entry $next {lindex $entry 0}]"
    }
  }
  unset_case_analysis [get_ports scan_mode]
  unset_case_analysis [get_ports scan_en]
  return $order
}

# From detailed placement on, every stage reads the three corners that sign-off
# checks: SS for setup, FF for hold, and all three for slew, capacitance and
# fanout. The macros have one view, which every corner reads, derated by the SDC.
proc read_corner_libraries {} {
  global lib_dir macro_masters vt_tags
  suppress_message STA 1212
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    set kit_corner [string toupper $corner]
    foreach tag $vt_tags {
      set vt [string map {L LVT R RVT SL SLVT} $tag]
      foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach name $macro_masters {
      read_liberty -corner $corner $lib_dir/$name.lib
    }
  }
}

proc load_stage_corners {name} {
  global build
  log_step "reading $name.odb"
  read_db $build/$name.odb
  read_corner_libraries
}

# Clock trees in SLVT buffers, estimated on M5. From global routing on, the
# trees' trunk and branch nets route on M6 and M7, whose resistance is about
# 12 ohm a micron against 18 to 20 on M4 and M5; the global router keeps the
# leaf nets, which reach the flops, on the signal layers. On M4 to M7, run
# closure-5 put the 107 um trunk from the OCC on M4 and the branches mostly on
# M4 and M5, and clk_core's latest sink came to 356.8 ps; the same design
# routed globally with the branches on M6 and M7 (run clock-layers-6) brought
# the latest sink from 374.5 to 360.5 ps of the global route's estimate, and
# the mean from 338.8 to 330.0 ps.
set clock_layers M6-M7
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set hold_margin_ps 10

proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Wire parasitics of the estimates before extraction, fitted to sign-off's
# extraction of route-screen's routed signal nets. Each layer's capacitance is
# 5 to 42% above the platform's, and its resistance up to 32% below (M2). A
# signal estimated at placement takes 0.202 fF and 45.9 ohm a micron, the
# extracted totals over the routed length: the vias, about half the
# resistance, are in it. The platform's 32.3 ohm and 0.173 fF left the 20
# worst paths 150 ps fast on average.
proc set_wire_estimate {} {
  global platform
  source $platform/setRC.tcl
  foreach {layer resistance capacitance} {
    M2 3.150E-02 1.934E-01
    M3 3.236E-02 1.801E-01
    M4 1.838E-02 2.252E-01
    M5 1.904E-02 1.963E-01
    M6 1.196E-02 2.087E-01
    M7 1.257E-02 2.083E-01
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 4.59E-02 -capacitance 2.02E-01
  set_clock_wire_rc
}

# Read a mode's SDC after the tree: port budgets then count from the mean arrival
proc read_mode_sdc {path} {
  set ::clock_tree_built 1
  read_sdc_strict $path
  set_propagated_clock [all_clocks]
}

# The clock pins of every macro, as {instance pin} pairs
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The clock gate that drives a macro clock pin, which the SRAM wrappers put beside each macro
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate"
}

# Put a buffer of the given master between a net's driver and its loads, at a
# location in um, and return it. The loads stay on the named net.
proc buffer_net_driver {net_name master inst_name x y} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set source [odb::dbNet_create $block ${net_name}_source]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  if {$driver ne ""} {
    $driver disconnect
    $driver connect $source
  } else {
    # a port net: the port keeps its name and drives the buffer
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $source
    }
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  foreach pin {VDD VSS} {
    [$buffer findITerm $pin] connect [$block findNet $pin]
  }
  return $buffer
}
