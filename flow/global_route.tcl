# Global routing
source [file dirname [info script]]/setup.tcl

load_stage_corners 11_capture_hold
source $platform/setRC.tcl
set_clock_wire_rc
set_dont_use $dont_use_cells
read_mode_sdc $::env(SDC_FUNC)

# Signals on M2 to M7 and clocks on M4 to M7, with M1 for pin access only. The
# macro channels are the crowded places, so M2 and M3 keep more room for pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

log_step "global routing"
global_route -congestion_iterations 100 -congestion_report_file $build/reports/12_congestion.rpt -verbose

estimate_parasitics -global_routing
log_step "timing at global route"
save_stage 12_global_route
source [file dirname [info script]]/report_stage.tcl
report_stage 12_global_route
