# Scan chain stitching
source [file dirname [info script]]/setup.tcl

load_stage 6_global_place
set block [ord::get_db_block]
set db [ord::get_db]

set domains [flop_domains]
lassign [scan_candidates $domains] candidates excluded
set allotment [chain_allotment $candidates]

proc location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order a domain's flops into chains: equal vertical slices by x, each walked
# in 3 um bands from south to north, alternating direction
proc order_chains {names count} {
  set located [lmap name $names {list $name {*}[location $name]}]
  set located [lsort -real -index 1 $located]
  set chains {}
  set total [llength $located]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set bands {}
    foreach entry [lrange $located $first $last] {
      dict lappend bands [expr {int([lindex $entry 2] / 3.0)}] $entry
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set members [lsort -real -index 1 [dict get $bands $band]]
      if {!$forward} {
        set members [lreverse $members]
      }
      lappend order {*}[lmap entry $members {lindex $entry 0}]
      set forward [expr {!$forward}]
    }
    lappend chains $order
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, whose value at the end of
# shift is unreliable. Move the nearest other flop to the end instead.
proc fix_chain_end {order} {
  global sync_first_stage_pattern
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage_pattern [lindex $order $index]]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  error "chain holds only synchronizer first stages"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch every chain from its scan_in to its scan_out port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set description {}
set old_out_nets {}
dict for {domain names} $candidates {
  set indices [dict keys [dict filter $allotment value $domain]]
  set orders [order_chains $names [llength $indices]]
  foreach chain $indices order $orders {
    set order [fix_chain_end $order]
    set net [port_net scan_in\[$chain\]]
    foreach name $order {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # Drive scan_out from the last flop through a buffer placed beside it
    set out_port [$block findBTerm scan_out\[$chain\]]
    if {[$out_port getNet] ne "NULL"} {
      lappend old_out_nets [[$out_port getNet] getName]
    }
    $out_port disconnect
    set out_net [odb::dbNet_create $block scan_chain_out_$chain]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_chain_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [location [lindex $order end]] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED

    dict set description $chain [list $domain $order]
    log_step "chain $chain: $domain, [llength $order] flops"
  }
}

# Remove what drove the scan outputs before (tie cells and port buffers), now left without loads
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    log_step "removing [$inst getName] ([[$inst getMaster] getName]), left without loads"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}
foreach name [lsort -unique $old_out_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

# Put a buffer beside an input pin, in front of the loads that match the pattern
# The port's net keeps the port's name and the loads move to a net of the
# buffer's, since write_verilog joins a net to a port of the same name.
set port_buffers {}
proc buffer_port {port_name pattern master inst_name} {
  global port_buffers
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    error "$port_name drives nothing after stitching"
  }
  set net [odb::dbNet_create $block ${inst_name}_net]
  set moved 0
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string match $pattern $name] && $name ni $port_buffers} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  set core [$block getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach pin {VDD VSS} {
    [$buffer findITerm $pin] connect [$block findNet $pin]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $inst_name
  log_step [format "buffered %s at (%.2f, %.2f) um, %d loads" $port_name [microns $x] [microns $y] $moved]
}

# Buffer every chain input beside its pin
# global_place buffers the ports before the chains exist, and the chain inputs
# are held by case analysis then, so none of them has a port buffer yet.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  buffer_port scan_in\[$chain\] * BUFx2_ASAP7_75t_L scan_in_buffer_$chain
}

# Split scan_en at its pin: one buffer for the OCCs, one for the scan flops
# The OCC select flops take scan_en on the falling edge of clk_scan, 1 ns after
# the tester may move it, while its 12,700 scan enables have 6 ns. On one net,
# repair strings the OCCs at the end of a chain of some 45 buffers (2.4 ns at SS).
buffer_port scan_en u_occ_* BUFx4_ASAP7_75t_R scan_en_occ_buffer
buffer_port scan_en * BUFx4_ASAP7_75t_R scan_en_flops_buffer

global_connect

# OCC control chain, built in the RTL
set chain0 [trace_rtl_chain 0 $domains]
dict set description 0 [list clk_scan $chain0]

# Write the chain description
set file [open $build/scan_chains_stitched.txt w]
puts $file "# usb_ep_engine scan chains, scan_in\[n\] to scan_out\[n\], SDFH flops (QN, so each step inverts)"
puts $file [format "%-6s %-9s %7s" chain domain length]
foreach chain [lsort -integer [dict keys $description]] {
  lassign [dict get $description $chain] domain order
  puts $file [format "%-6d %-9s %7d" $chain $domain [llength $order]]
}
foreach chain [lsort -integer [dict keys $description]] {
  lassign [dict get $description $chain] domain order
  puts $file "\nchain $chain ($domain)"
  foreach name $order {
    puts $file "  $name"
  }
}
puts $file "\nleft off the chains"
dict for {name entry} $excluded {
  if {$name ni $chain0} {
    puts $file [format "  %-60s %-9s %s" $name {*}$entry]
  }
}
close $file
log_step "wrote $build/scan_chains_stitched.txt"

save_stage 7_scan_stitch
