# Hand-off views of the final database
#
# One session a view: VIEW is a corner (ss, tt, ff: parasitics and Liberty),
# a mode (func, shift, capture: the chip's SDC) or abstract (netlists, LEF, GDS,
# the scan chain description and the spare cell list). A Liberty view is
# written with one corner loaded, because with several the fast view takes the
# slow clock to output.
source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set final [file normalize $build/../final]
set views [file normalize $build/../views]
file mkdir $views
log_step "reading the final database"
read_db $final/usb_ep_engine.odb
set block [ord::get_db_block]

# Read one corner's Liberty: the kit's cells, and the macros' one typical view
proc read_view_libraries {corner} {
  global lib_dir macro_masters vt_tags
  suppress_message STA 1212
  set kit_corner [string toupper $corner]
  foreach tag $vt_tags {
    set vt [string map {L LVT R RVT SL SLVT} $tag]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach name $macro_masters {
    read_liberty $lib_dir/$name.lib
  }
}

# SDC recorder
#
# The project's SDCs source shared files and sign-off's port budget helper. To
# give the chip one self-contained file a mode, every constraint command is
# wrapped while the mode's SDC is read: the wrapper applies the command and
# writes it out with its objects named and its figures resolved, under the
# comment that stands above its step in the source, which gives the reason.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_clock_transition set_propagated_clock set_input_delay set_output_delay set_driving_cell
  set_load set_input_transition set_case_analysis set_false_path set_multicycle_path set_max_delay
  set_min_delay set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_disable_timing set_clock_sense set_sense group_path
}
set sdc_dir [file dirname [file normalize $::env(SDC_FUNC)]]
set sdc_lines {}
set sdc_last_reason ""
set sdc_skip {}

proc sdc_object_name {object} {
  regexp {_p_(\w+)$} $object -> type
  switch $type {
    Clock {return [list get_clocks [get_name $object]]}
    Port {return [list get_ports [get_full_name $object]]}
    Pin {return [list get_pins [get_full_name $object]]}
    Instance {return [list get_cells [get_full_name $object]]}
    Net {return [list get_nets [get_full_name $object]]}
    LibertyCell {return [list get_lib_cells [get_name [$object liberty_library]]/[get_name $object]]}
    default {error "SDC recorder: no name for a $type object"}
  }
}

# Name a list of objects by kind, such as [get_cells {a b}], or keep a plain value
proc sdc_argument {value} {
  if {[catch {llength $value} count] || $count == 0} {
    return [list $value]
  }
  set groups [dict create]
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_\w+$} $item]} {
      return [list $value]
    }
    lassign [sdc_object_name $item] getter name
    dict lappend groups $getter $name
  }
  set parts {}
  dict for {getter names} $groups {
    lappend parts "\[$getter [list [lsort -unique $names]]\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts { }]\]"
}

# The comment block that heads the step at a line of a constraint file
proc sdc_comment {file line} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set index [expr {$line - 2}]
  while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![string match #* [string trim [lindex $lines $index]]]} {
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  return $block
}

# The reason for the command being recorded: the comment at its call site in
# the constraint files, and the comment above the procedure that issued it
proc sdc_reason {} {
  set site {}
  set procedure {}
  for {set level [expr {[info frame] - 2}]} {$level >= 1} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    if {[file dirname [file normalize [dict get $frame file]]] ne $::sdc_dir} continue
    set caller [expr {[dict exists $frame proc] ? [dict get $frame proc] : ""}]
    if {$caller eq "::sta::include_file" || $caller eq ""} {
      set site [sdc_comment [dict get $frame file] [dict get $frame line]]
      break
    }
    if {![llength $procedure]} {
      set handle [open [dict get $frame file]]
      set text [split [read $handle] \n]
      close $handle
      set name [namespace tail $caller]
      set start [lsearch -regexp $text "^\\s*proc\\s+(::)?$name\\s"]
      if {$start >= 0} {
        set procedure [sdc_comment [dict get $frame file] [expr {$start + 1}]]
      }
    }
  }
  # read_sdc evaluates the SDC's own lines at the global level, one command at
  # a time, and keeps the file and line in info script and sta::include_line
  if {![llength $site] && [info exists ::sta::include_line]} {
    set site [sdc_comment [info script] $::sta::include_line]
  }
  return [concat $site $procedure]
}

proc sdc_record {command arguments} {
  global sdc_lines sdc_last_reason
  set reason [sdc_reason]
  if {$reason ne $sdc_last_reason} {
    lappend sdc_lines "" {*}$reason
    set sdc_last_reason $reason
  }
  lappend sdc_lines [join [concat $command [lmap argument $arguments {sdc_argument $argument}]] " "]
}

# OpenSTA reads each frame's command as a list, so the wrapper's own commands must be lists
foreach command $sdc_commands {
  rename ::$command ::sdc_original_$command
  proc ::$command {args} [string map [list @ $command] {
    if {"@" in $::sdc_skip} return
    set call [linsert $args 0 ::sdc_original_@]
    set result [uplevel 1 $call]
    sdc_record @ $args
    return $result
  }]
}

# Read a mode's SDC through the recorder, as the flow reads it after the tree
proc read_recorded_sdc {mode} {
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC_[string toupper $mode])
  sdc_original_set_propagated_clock [all_clocks]
}

# Parasitics with the kit's extraction rules and the platform's via resistances
proc extract_view {corner} {
  global platform views
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/usb_ep_engine_$corner.spef
  read_spef $views/usb_ep_engine_$corner.spef
}

switch $view {
  ss - tt - ff {
    read_view_libraries $view
    suppress_message STA 1010
    log_step "extracting parasitics for $view"
    extract_view $view

    # Drop the driving cells, which write_timing_model would count into every arc
    set sdc_skip set_driving_cell
    read_recorded_sdc func
    log_step "writing the $view Liberty"
    set lib $views/usb_ep_engine_$view.lib
    write_timing_model -library_name usb_ep_engine_$view -cell_name usb_ep_engine $lib

    # Mark the ports whose timing passes a macro, whose one view is typical: an
    # input that reaches a macro pin, an output whose worst path starts at one.
    # get_fanin crashed on this netlist, so outputs take their worst paths.
    set estimated {}
    foreach port [get_ports -filter "direction == input"] {
      if {[string match clk_* [get_full_name $port]]} continue
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $cell ref_name] in $macro_masters} {
          lappend estimated [get_full_name $port]
          break
        }
      }
    }
    foreach path [find_timing_paths -to [all_outputs] -endpoint_path_count 1 -group_path_count 1000] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && [get_property $cell ref_name] in $macro_masters} {
          lappend estimated [get_full_name [get_property $path endpoint]]
          break
        }
      }
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    foreach name [lsort -unique $estimated] {
      set quoted [string map {[ \\[ ] \\]} $name]
      regsub -line "^(\\s*)pin\\s*\\(\\s*\"?$quoted\"?\\s*\\)\\s*\\x7b" $text "&\n\\1  /* estimate: this pin is timed through a macro that has a typical view only, derated by 10% */" text
    }
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
    log_step "[llength [lsort -unique $estimated]] ports marked as estimates"
  }

  func - shift - capture {
    read_view_libraries ss
    read_spef $views/usb_ep_engine_ss.spef
    read_recorded_sdc $view
    set handle [open $views/usb_ep_engine_$view.sdc w]
    puts $handle "# usb_ep_engine $view mode, as the flow signs it off"
    puts $handle "# Times in ps, capacitance in fF. Port delays count from the clock arrival at the"
    puts $handle "# named register's clock pin (-reference_pin), as in the block's own constraints."
    puts $handle "set_units -time ps -capacitance fF"
    foreach line $sdc_lines {
      puts $handle $line
    }
    puts $handle ""
    puts $handle "# Clocks are propagated through the block's routed trees"
    puts $handle "set_propagated_clock \[all_clocks\]"
    close $handle
    log_step "wrote the $view SDC, [llength [lsearch -all -regexp $sdc_lines {^[a-z]}]] commands"
  }

  abstract {
    read_view_libraries ss
    set removed {TAPCELL_ASAP7_75t_L}
    foreach tag $vt_tags {
      lappend removed FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
    }
    write_verilog -remove_cells $removed $views/usb_ep_engine.v
    write_verilog -include_pwr_gnd -remove_cells $removed $views/usb_ep_engine_pg.v
    log_step "wrote the netlists"

    # Abstract: signal pins as placed, VDD and VSS on their M9 straps, and
    # every layer up to M7 blocked, so the chip routes nothing over the block
    # below M8. The M8 straps are blocked as drawn.
    set tech [ord::get_db_tech]
    set unit [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $unit}]
    set height [expr {double([$die dy]) / $unit}]
    set handle [open $views/usb_ep_engine.lef w]
    puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $handle "MACRO usb_ep_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN usb_ep_engine 0 0 ;"
    puts $handle [format "  SIZE %.4f BY %.4f ;" $width $height]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
      set sig [$bterm getSigType]
      if {$sig in {POWER GROUND}} continue
      puts $handle "  PIN [$bterm getName]"
      puts $handle "    DIRECTION [$bterm getIoType] ;"
      puts $handle "    USE $sig ;"
      foreach bpin [$bterm getBPins] {
        puts $handle "    PORT"
        foreach box [$bpin getBoxes] {
          puts $handle "      LAYER [[$box getTechLayer] getName] ;"
          puts $handle [format "        RECT %.4f %.4f %.4f %.4f ;" \
            [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
            [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
        }
        puts $handle "    END"
      }
      puts $handle "  END [$bterm getName]"
    }
    set m8 {}
    foreach supply {VDD VSS} use {POWER GROUND} {
      set net [$block findNet $supply]
      set straps {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} continue
          set layer [[$wire getTechLayer] getName]
          set rect [format "%.4f %.4f %.4f %.4f" \
            [expr {double([$wire xMin]) / $unit}] [expr {double([$wire yMin]) / $unit}] \
            [expr {double([$wire xMax]) / $unit}] [expr {double([$wire yMax]) / $unit}]]
          if {$layer eq "M9"} {
            lappend straps $rect
          } elseif {$layer eq "M8"} {
            lappend m8 $rect
          }
        }
      }
      if {![llength $straps]} {
        error "$supply has no M9 strap"
      }
      puts $handle "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;"
      foreach rect $straps {
        puts $handle "        RECT $rect ;"
      }
      puts $handle "    END\n  END $supply"
      log_step "$supply: [llength $straps] M9 straps as pins"
    }
    # Keep the pin layers' obstructions 0.3 um off the edges, where the pins reach in 0.2 um
    set pin_layers {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
    puts $handle "  OBS"
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7} {
      set inset [expr {[dict exists $pin_layers $layer] ? 0.3 : 0.0}]
      puts $handle "    LAYER $layer ;"
      puts $handle [format "      RECT %.4f %.4f %.4f %.4f ;" $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
    }
    puts $handle "    LAYER M8 ;"
    foreach rect $m8 {
      puts $handle "      RECT $rect ;"
    }
    puts $handle "  END\nEND usb_ep_engine\n\nEND LIBRARY"
    close $handle
    log_step "wrote the abstract LEF"

    # GDS as streamed by the final stage: the macros are empty cells named as the kit's abstracts
    file copy -force $final/usb_ep_engine.gds $views/usb_ep_engine.gds

    # Scan chain description as the flow wrote it from the database
    file copy -force $build/scan_chains.txt $views/usb_ep_engine_scan_chains.txt
    log_step "copied the GDS and the scan chain description"

    # Collect the spare cells and their ties as placed
    set spare_lines {}
    set spare_groups {}
    set spare_names [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]
    foreach name [lsort -dictionary $spare_names] {
      set inst [$block findInst $name]
      if {![regexp {^spare_g(\d+)_\w+$} $name -> digits]} {
        error "spare cell $name has no group number in its name"
      }
      set group [scan $digits %d]
      set property [odb::dbStringProperty_find $inst spare_region]
      if {$property eq "NULL" || ![regexp {^\S+$} [$property getValue]]} {
        error "spare cell $name has no spare_region property, or one that is not a single word"
      }
      lassign [$inst getLocation] x y
      lappend spare_lines [format "%-20s %-22s %9.3f %9.3f %-4s %3d %s" $name [[$inst getMaster] getName] \
        [microns $x] [microns $y] [$inst getOrient] $group [$property getValue]]
      dict set spare_groups $group 1
    }

    # Write the list only after every spare has passed, so that an error leaves no partial list
    set handle [open $views/usb_ep_engine_spare_cells.txt w]
    puts $handle "# spare cells: name master x_um y_um orientation group region, x and y at the placed lower left corner"
    foreach line $spare_lines {
      puts $handle $line
    }
    close $handle
    log_step "wrote the spare cell list, [llength $spare_lines] spares in [dict size $spare_groups] groups"
  }

  default {
    error "VIEW must be ss, tt, ff, func, shift, capture or abstract, not $view"
  }
}
