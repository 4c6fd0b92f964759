# ECO after detailed routing: route the nets that the hold repairs changed
source [file dirname [info script]]/setup.tcl

load_stage_corners 16_eco_capture
log_step "detailed routing of the changed nets"
# Bounded at eight passes, for the reason given in the detailed routing stage
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/17_eco_route_drc.rpt \
  -droute_end_iter 8 -drc_report_iter_step 5 -verbose 1

save_stage 17_eco_route

# Functional timing of the routed result on extracted parasitics
source $platform/setRC.tcl
read_mode_sdc $::env(SDC_FUNC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/17_eco_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/17_eco_route.spef
}
source [file dirname [info script]]/report_stage.tcl
report_stage 17_eco_route
