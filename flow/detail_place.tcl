# Repair and detailed placement
source [file dirname [info script]]/setup.tcl

load_stage 7_scan_stitch
source [file dirname [info script]]/padding.tcl
read_sdc_strict $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

log_step "repairing slew, capacitance and fanout"
repair_design

log_step "legalizing"
detailed_placement
estimate_parasitics -placement

log_step "repairing setup"
repair_timing -setup -repair_tns 50

log_step "legalizing"
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

save_stage 8_detail_place
source [file dirname [info script]]/report_placed.tcl
