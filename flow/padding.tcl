# Placement padding, sourced by every stage that legalizes
#
# Detailed routing of run route-82k converged slowly in ring control's slot
# lookup, whose OA33x2 cells (seven pins in ten sites) stood up to 139 to a
# 10 um square at 74% utilization; every net among the most frequent sources of
# its violations there drove OA33x2 pins. Two free sites on each side of these
# cells leave their neighbours' pins off the tracks that their own pins need.
# Global placement has padding only for all cells at once, so the legalizer
# spreads them; they are under 1% of the cell area, so the padding adds about
# 0.2% of it.
set padded_masters {OA33x2_ASAP7_75t_R OA33x2_ASAP7_75t_L OA33x2_ASAP7_75t_SL}
set padded_sites 2
foreach master $padded_masters {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "padding: no master $master in the libraries"
  }
  set_placement_padding -masters $master -left $padded_sites -right $padded_sites
}
