# Detailed routing
source [file dirname [info script]]/setup.tcl

load_stage_corners 12_global_route
if {![grt::have_routes]} {
  error "12_global_route.odb holds no global routes"
}

log_step "detailed routing"
# Bounded at 24 passes; the router stops early at 0. Route-82k left 318
# violations after thirteen passes, its late passes taking 9 to 18 minutes on
# about one thread. Mend-1 was still falling at its last pass, pass 16
# (81, 71, 71, 31, 28, 27 in passes 11 to 16, one cluster), its last passes
# taking 1 to 7 minutes, so eight more passes cost at most about an hour. A run
# that has not converged keeps its violations, which sign-off's drc lists.
set_routing_layers -signal M2-M7 -clock $clock_layers
detailed_route -output_drc $build/reports/13_route_drc.rpt \
  -droute_end_iter 24 -drc_report_iter_step 4 -verbose 1

save_stage 13_detail_route
