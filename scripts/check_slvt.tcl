# SLVT share check
# Run in openroad with LAYOUT_DB set; SLVT_LIMIT_PCT may tighten the limit.
source [file join [file dirname [info script]] .. flow setup.tcl]

# target of the specification
set spec_slvt_pct 35.0

set limit_pct $spec_slvt_pct
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit_pct $::env(SLVT_LIMIT_PCT)
}
if {![string is double -strict $limit_pct] || $limit_pct > $spec_slvt_pct} {
  puts "FAIL slvt/limit $limit_pct% is not a number at or below the specification's $spec_slvt_pct%"
  exit 1
}

set layout_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : [file normalize [file join [file dirname [info script]] .. build final usb_ep_engine.odb]]}]
if {![file exists $layout_db]} {
  puts "FAIL input $layout_db is missing"
  exit 1
}
log_step "reading $layout_db"
read_db $layout_db
set block [ord::get_db_block]

# Sort every instance by the flavour of its master
# Taps, fill and decap are physical only and the macros have no threshold
# flavour, so all four are left out of the share. ASAP7 gives decap the class
# of fill (CORE SPACER), so the two are told apart by name.
set flavours {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT}
foreach group {SLVT LVT RVT macro tap fill decap unknown} {
  set count($group) 0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set group macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set group tap
  } elseif {$type eq "CORE_SPACER"} {
    set group [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } else {
    set group unknown
    foreach {suffix flavour} $flavours {
      if {[string match *$suffix $name]} {
        set group $flavour
        break
      }
    }
    if {$group eq "unknown"} {
      dict incr unknown $name
    }
  }
  incr count($group)
}

# Report the share of each flavour
set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT) + $count(unknown)}]
puts [format "left out: %d macros, %d taps, %d fill, %d decap" $count(macro) $count(tap) $count(fill) $count(decap)]
puts "standard cells: $cells"
foreach group {SLVT LVT RVT} {
  set share($group) [expr {$cells ? 100.0 * $count($group) / $cells : 0.0}]
  puts [format "  %-4s %6d  %5.1f%%" $group $count($group) $share($group)]
}

# Judge the share
set failed 0
if {$cells < 1000} {
  puts "FAIL slvt/cells only $cells standard cells, so the database was not read as a placed design"
  incr failed
}
if {$count(unknown)} {
  puts "FAIL slvt/flavour $count(unknown) cells of no known threshold flavour: [dict keys $unknown]"
  incr failed
}
if {$share(SLVT) > $limit_pct} {
  puts [format "FAIL slvt/share %.1f%% above the limit of %.1f%%" $share(SLVT) $limit_pct]
  incr failed
} else {
  puts [format "PASS slvt/share %.1f%% within the limit of %.1f%%" $share(SLVT) $limit_pct]
}
puts "check_slvt: $layout_db, [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
