# Clock tree synthesis and the repair after it
source [file dirname [info script]]/setup.tcl

load_stage_corners 8_detail_place
source [file dirname [info script]]/padding.tcl
read_sdc_strict $::env(SDC_FUNC)
set_wire_estimate
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Size the clock gates for their loads. The RTL's ICGx1 gave 340 ps of slew into
# the OCC mux and 385 ps into each macro's clock pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set size [expr {[string match u_occ_* [$inst getName]] ? "ICGx5" : "ICGx3"}]
  $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
}

# Buffer each fast clock port, and each OCC mux output, beside the OCC. The
# mux (AO21x2) cannot drive the 100 um to the middle of the die itself.
foreach {port tree} {clk_core core_clk clk_link link_clk} {
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  foreach iterm [[$block findNet $tree] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set mux [[$iterm getInst] getLocation]
    }
  }
  set port_x [expr {[microns [$pin xMin]] < 10 ? [microns [[$block getCoreArea] xMin]] + 1.0 : [microns [[$block getCoreArea] xMax]] - 3.0}]
  buffer_net_driver $port BUFx16f_ASAP7_75t_SL clkbuf_port_$port $port_x [microns [$pin yMin]]
  buffer_net_driver $tree BUFx16f_ASAP7_75t_SL clkbuf_root_$tree [microns [lindex $mux 0]] [microns [lindex $mux 1]]
}
global_connect

detailed_placement

# Keep each OCC beside its clock port, where its tree starts. The tree builder
# otherwise moves the OCC mux to the middle of its sinks.
foreach inst [$block getInsts] {
  if {[string match u_occ_* [$inst getName]] || [string match clkbuf_port_* [$inst getName]] || [string match clkbuf_root_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Take the macros' clock gates off their clock nets: the tree builder would put
# them on a macro tree of their own, clocked apart from the registers beside them.
set macro_gates {}
foreach iterm [macro_clock_pins] {
  set gate [macro_clock_gate $iterm]
  set clock_pin [$gate findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  lappend macro_gates [list [$gate getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
log_step "took [llength $macro_gates] macro clock gates off their nets"

# Build one tree below each OCC, one for the register port and one for clk_scan.
# The OCC's own flops clock ahead of its gate and stay on the port buffer. Leaf
# clusters of up to 30 sinks within 40 um. Run closure-1's 60 sinks within
# 60 um gave 206 leaves under four H-tree levels, but the level-4 nets then
# fed 8 to 16 leaf buffers over 46 to 100 um, and their slow slew passed on to
# 399 register clock pins over the 60 ps limit at TT. On closure-1's
# placement (run tree-trial-2), 30 within 40 left 32 pins over 60 ps at TT,
# against 159 with 60 within 60 and 103 with 40 within 50, and the latest
# clk_core sink at 379 ps of the placement estimate, against 393 and 373.
set leaf_sinks 30
set leaf_diameter 40
log_step "building the clock trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -clk_nets {core_clk link_clk cfg_clk clk_scan} \
  -sink_clustering_enable -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_diameter \
  -repair_clock_nets -dont_use_dummy_load

# Move each buffer that drives leaf buffers to the middle of its leaves. The
# tree builder keeps its branch buffers off the macros, and so left the
# fourth-level buffers of the eastern bank pairs up to 107 um from their leaves,
# whose wires then set the latest arrivals. The tree's wire repair buffers
# (wire*) move too: in the tree stage of commit b789443 one stood beside its
# level-5 driver and sent 71 um of wire to 12 leaf buffers, whose input slew
# of 106 ps set clk_core's latest sink (375 ps at SS).
#
# A wire repair buffer that is the only load of a branch buffer and drives only
# leaf buffers is taken out first, and its leaves hang on the branch buffer,
# which then moves to their middle. In run closure-4 the level-5 buffer
# clkbuf_5_31_0 stayed at x 125 um while its repeater wire3653 moved 86 um
# east to its 12 leaves: the branch kept both the 118 um wire and the extra
# BUFx16f stage (42.3 ps), and its retry queue flops set clk_core's latest sink
# (351.8 ps at SS, against 347.9 ps on the next branch).
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]] || [lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} continue
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} continue
  set driver ""
  set in_loads 0
  foreach iterm [$in_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[$iterm getIoType] eq "INPUT"} {
      incr in_loads
    }
  }
  if {$driver eq "" || $in_loads != 1 || ![string match clkbuf_* [$driver getName]] || [string match clkbuf_root_* [$driver getName]]} continue
  set loads {}
  set only_leaves 1
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      set only_leaves 0
    }
    lappend loads $iterm
  }
  if {!$only_leaves || ![llength $loads] || [llength [$out_net getBTerms]]} continue
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr bypassed
  log_step "$name taken out: its [llength $loads] leaf buffers hang on [$driver getName]"
}
log_step "$bypassed wire repair buffers taken out of the trees"

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    dict lappend leaves [[[$inst findITerm A] getNet] getName] $inst
  }
}
dict for {net_name loads} $leaves {
  set driver ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match clkbuf_root_* [$driver getName]]} continue
  if {![string match clkbuf_* [$driver getName]] && !([string match wire* [$driver getName]] && [lsearch -exact $clock_buffers [[$driver getMaster] getName]] >= 0)} continue
  set xs [lsort -integer [lmap load $loads {lindex [$load getLocation] 0}]]
  set ys [lsort -integer [lmap load $loads {lindex [$load getLocation] 1}]]
  set middle [expr {[llength $loads] / 2}]
  lassign [$driver getLocation] x y
  set moved [microns [expr {abs([lindex $xs $middle] - $x) + abs([lindex $ys $middle] - $y)}]]
  $driver setLocation [lindex $xs $middle] [lindex $ys $middle]
  log_step [format "%s moved %.1f um to the middle of its %d leaves" [$driver getName] $moved [llength $loads]]
}

# Buffer nets of the tree below a net, each with its driver's output pin
proc tree_nets {net} {
  set nets {}
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lappend nets $entry
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] "[$inst getName]/Y"]
      }
    }
  }
  return $nets
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "net [$net getName] has no driver"
}

# Time the tree as built
read_mode_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Hang each macro's clock gate on the nearest tree net that brings the macro's
# clock about 40 ps ahead of the registers' mean arrival. The macros' inputs
# need 50 ps of hold, and a macro clocked with its registers took 13,000 hold
# buffers; its inputs have over 800 ps of setup slack to give. A gate more than
# 30 um from the net's driver hangs on it through a buffer of its own beside
# the driver, because gates hung straight on a third-level net put up to 90 um
# of channel wire and 50 fF on it. Each choice counts 0.2 ps a micron for the
# wire to the gate, about what 100 um of M5 takes behind a buffer.
set macro_lead_ps 40.0
set gate_delay_ps 45.0
set buffer_delay_ps 25.0
set macro_buffer BUFx8_ASAP7_75t_SL
set direct_reach_um 30.0
set wire_delay_ps_per_um 0.2
log_step "hanging the macro clock gates on the register trees"
foreach clock {clk_core clk_link} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match u_occ_* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean($clock) [expr {$total / $count}]
  log_step [format "%s: mean arrival %.1f ps at %d register clock pins" $clock $mean($clock) $count]
}
set index 0
foreach entry $macro_gates {
  lassign $entry gate_name net_name
  set clock [expr {[string match link_clk* $net_name] ? "clk_link" : "clk_core"}]
  set wanted [expr {$mean($clock) - $macro_lead_ps - $gate_delay_ps}]
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] px py
  set candidates {}
  foreach tree_net [tree_nets [$block findNet $net_name]] {
    lassign $tree_net net driver
    if {$driver eq ""} continue
    lassign [net_driver_xy $net] x y
    set arrival [get_property [get_pins $driver] arrival_max_rise]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set arrival [expr {$arrival + $wire_delay_ps_per_um * [microns $distance]}]
    if {[microns $distance] <= $direct_reach_um} {
      lappend candidates [list $net $arrival $distance $x $y 0]
    } else {
      lappend candidates [list $net [expr {$arrival + $buffer_delay_ps}] $distance $x $y 1]
    }
  }
  if {![llength $candidates]} {
    error "no tree net below $net_name for $gate_name"
  }
  set best ""
  for {set window 10.0} {$best eq ""} {set window [expr {$window * 2}]} {
    foreach candidate [lsort -real -index 2 $candidates] {
      if {abs([lindex $candidate 1] - $wanted) <= $window} {
        set best $candidate
        break
      }
    }
  }
  lassign $best net arrival distance x y buffered
  if {!$buffered} {
    [$gate findITerm CLK] connect $net
    log_step [format "%s on %s, %.1f ps for %.1f, %.1f um away" $gate_name [$net getName] $arrival $wanted [microns $distance]]
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] macro_clkbuf_$index]
  set branch [odb::dbNet_create $block macro_clknet_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  [$gate findITerm CLK] connect $branch
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
  log_step [format "%s through %s on %s, %.1f ps for %.1f, %.1f um away" $gate_name [$buffer getName] [$net getName] $arrival $wanted [microns $distance]]
}

# Buffer each OCC flop group that its clock reaches from afar. The tree builder
# drives the four clk_scan control flops of each OCC from an H-tree branch 70
# to 80 um away; their clock pins saw 62.5 ps of slew at TT.
set occ_buffer BUFx4f_ASAP7_75t_SL
set occ_reach_um 20.0
set occ_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^u_occ_[a-z]+/} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  dict lappend occ_groups [[$clock_pin getNet] getName] $clock_pin
}
dict for {net_name pins} $occ_groups {
  set net [$block findNet $net_name]
  lassign [net_driver_xy $net] dx dy
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $pins]}]
  set cy [expr {$sy / [llength $pins]}]
  set reach [microns [expr {abs($dx - $cx) + abs($dy - $cy)}]]
  if {$reach < $occ_reach_um} continue
  set buffer [odb::dbInst_create $block [$db findMaster $occ_buffer] occ_clkbuf_$index]
  set branch [odb::dbNet_create $block occ_clknet_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch
  }
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  incr index
  log_step [format "%d OCC flops on %s through %s, %.1f um from its driver" [llength $pins] $net_name [$buffer getName] $reach]
}

# Buffer each far group of sinks on a leaf net. Clustering keeps to its
# diameter only where the sinks allow it: in run tree-trial-2 one clk_link leaf
# reached 14 ITP receive flops 80 um east of its buffer and, through the tree's
# wire buffer, ten more 100 um west, at 142 and 162 ps of slew at TT. Sinks are
# grouped on a 20 um grid; a group whose middle lies over 30 um from the
# net's driver gets a buffer of its own there, on the same net.
set group_um 20.0
set far_um 30.0
set split 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $inst
    } elseif {[$iterm getIoType] eq "INPUT"} {
      if {[[$inst getMaster] isBlock]} {
        incr other
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        incr other
      }
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  if {![string match clkbuf_leaf_* [$driver getName]] && !([string match wire* [$driver getName]] && [lsearch -exact $clock_buffers [[$driver getMaster] getName]] >= 0 && $other == 0)} continue
  lassign [$driver getLocation] dx dy
  set groups [dict create]
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    dict lappend groups "[expr {int([microns $x] / $group_um)}] [expr {int([microns $y] / $group_um)}]" $sink
  }
  dict for {cell pins} $groups {
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    set reach [microns [expr {abs($dx - $cx) + abs($dy - $cy)}]]
    if {$reach <= $far_um} continue
    set master [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] leaf_clkbuf_$split]
    set branch [odb::dbNet_create $block leaf_clknet_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach pin $pins {
      $pin disconnect
      $pin connect $branch
    }
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    incr split
    log_step [format "%d sinks of %s through %s, %.1f um from its driver" [llength $pins] [$net getName] [$buffer getName] $reach]
  }
}
log_step "$split far sink groups buffered"

log_step "legalizing the tree buffers"
detailed_placement

# Port budgets follow the tree, so the SDC is read again with the tree built
read_mode_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
write_db $build/9_cts_tree.odb
log_step "clock tree before repair"
report_clock_skew
report_clock_latency -clock {clk_core clk_link}

log_step "repairing setup"
repair_timing -setup -repair_tns 50
log_step "repairing hold at both corners"
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 9_cts
source [file dirname [info script]]/report_stage.tcl
report_stage 9_cts
stage_image 9_cts
