# Placed timing report at SS, and slew, capacitance and fanout at every corner
set reports $build/reports
file mkdir $reports

# Worst and total negative setup slack and worst hold slack of each path group.
# The crossings bounded by set_max_delay form the group "path delay".
set groups [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] [list {path delay}]]
set summary [open $reports/placed_timing.txt w]
puts $summary [format "%-12s %10s %12s %9s %10s" group wns_ps tns_ps failing hold_ps]
foreach group $groups {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -corner ss -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set worst [lmap path [find_timing_paths -corner ss -path_delay max -path_group [list $group] -group_path_count 1] {get_property $path slack}]
  set hold [lmap path [find_timing_paths -corner ss -path_delay min -path_group [list $group] -group_path_count 1] {get_property $path slack}]
  puts $summary [format "%-12s %10s %12.1f %9d %10s" [string map {" " _} $group] \
    [expr {[llength $worst] ? [format %.1f $worst] : "-"}] $total $failing [expr {[llength $hold] ? [format %.1f $hold] : "-"}]]
}
close $summary
puts [exec cat $reports/placed_timing.txt]

# Worst paths of each group
foreach group $groups {
  report_checks -corner ss -path_delay max -path_group [list $group] -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/placed_paths_[string map {" " _} $group].txt
}
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $reports/placed_worst_ends.txt

# Summarize the worst paths of the fast clocks: slack, logic levels and the units they cross
set file [open $reports/placed_worst_paths.txt w]
puts $file [format "%-9s %8s %6s  %-60s %-60s %s" group slack_ps levels start end units]
foreach group {clk_core clk_link} {
  foreach path [find_timing_paths -corner ss -path_delay max -path_group $group -group_path_count 20 -endpoint_path_count 1] {
    set units {}
    set levels 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        incr levels
      }
      set unit [lindex [split [get_full_name $pin] /] 0]
      if {[string match u_* $unit] && [lindex $units end] ne $unit} {
        lappend units $unit
      }
    }
    puts $file [format "%-9s %8.1f %6d  %-60s %-60s %s" $group [get_property $path slack] $levels \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $units " > "]]
  }
}
close $file
report_checks -corner ss -path_delay min -group_path_count 5 -format end > $reports/placed_hold_ends.txt

# Pins over the slew, capacitance and fanout limits at each corner, counted as sign-off counts them
set file [open $reports/placed_electrical.txt w]
puts $file [format "%-8s %8s %12s %8s" corner slew capacitance fanout]
foreach corner [sta::scenes] {
  set counts {}
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -scenes $corner -violators -max_count 10000000 -no_line_splits
    lappend counts [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  puts $file [format "%-8s %8d %12d %8d" $corner {*}$counts]
}
close $file
puts [exec cat $reports/placed_electrical.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 40 -no_line_splits > $reports/placed_electrical_pins.txt
tee -quiet -file $reports/placed_area.txt {report_design_area}
tee -quiet -file $reports/placed_cells.txt {report_cell_usage}

# Placed cells of each unit, by the first level of the instance name
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  dict incr counts [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
}
set file [open $reports/placed_unit_cells.txt w]
dict for {unit count} [lsort -stride 2 $counts] {
  puts $file [format "%-20s %8d" $unit $count]
}
puts $file [format "%-20s %8d" total [tcl::mathop::+ {*}[dict values $counts]]]
close $file

# Layout picture, drawn by klayout from a DEF, because save_image needs a display
write_def $build/8_detail_place.def
set ::env(IMAGE_DEF) $build/8_detail_place.def
set ::env(IMAGE_PNG) $reports/placed.png
set ::env(IMAGE_SPARES) $build/spare_cells.txt
exec klayout -zz -r [file dirname [info script]]/layout_image.py >@ stdout 2>@ stderr
log_step "wrote $reports"
