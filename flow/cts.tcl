# Clock tree synthesis and the repair after it
source [file dirname [info script]]/setup.tcl

load_stage_corners 8_detail_place
source [file dirname [info script]]/padding.tcl
read_sdc_strict $::env(SDC_FUNC)
source $platform/setRC.tcl
set_clock_wire_rc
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
# The OCC's own flops clock ahead of its gate and stay on the port buffer.
log_step "building the clock trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -clk_nets {core_clk link_clk cfg_clk clk_scan} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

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
# buffers; its inputs have over 800 ps of setup slack to give.
set macro_lead_ps 40.0
set gate_delay_ps 45.0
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
    lappend candidates [list $net [get_property [get_pins $driver] arrival_max_rise] [expr {abs($x - $px) + abs($y - $py)}]]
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
  lassign $best net arrival distance
  [$gate findITerm CLK] connect $net
  log_step [format "%s on %s, driver at %.1f ps for %.1f, %.1f um away" $gate_name [$net getName] $arrival $wanted [microns $distance]]
}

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
