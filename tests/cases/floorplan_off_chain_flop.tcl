# Placed design with one scan flop off its chain
# Takes the tenth flop of chain 3 off the chain: the next flop's SI moves onto
# the net that fed the flop's SI, which is left open, so the chain still
# reaches scan_out[3]. With SPARE_NAME set the flop is renamed to it and keeps
# its clock. check_floorplan must reject it.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set chain 3
set position 10

# First SI reached from a net, through buffers and inverters
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_input [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Walk the chain to the flop
set net [[$block findBTerm scan_in\[$chain\]] getNet]
for {set index 1} {$index <= $position} {incr index} {
  set scan_input [next_scan_input $net]
  if {$scan_input eq ""} {
    error "chain $chain ends before flop $index"
  }
  set flop [$scan_input getInst]
  set net [[$flop findITerm QN] getNet]
}
set next_input [next_scan_input $net]
if {$next_input eq ""} {
  error "chain $chain ends at flop $position"
}

# Bridge the flop and leave its SI open
set feed [$scan_input getNet]
$next_input disconnect
$next_input connect $feed
$scan_input disconnect
puts "took [$flop getName] off chain $chain, [[$next_input getInst] getName]/SI now on [$feed getName]"

if {[info exists ::env(SPARE_NAME)] && $::env(SPARE_NAME) ne ""} {
  set old_name [$flop getName]
  if {![$flop rename $::env(SPARE_NAME)]} {
    error "could not rename $old_name to $::env(SPARE_NAME)"
  }
  puts "renamed $old_name to $::env(SPARE_NAME), clock on [[[$flop findITerm CLK] getNet] getName]"
}

write_db $::env(BAD_DB)
