# usb_ep_engine implementation flow

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW := $(ROOT)/flow
BUILD ?= $(ROOT)/build/flow
FINAL ?= $(ROOT)/build/final
VIEWS ?= $(ROOT)/build/views
NUM_CORES ?= 8
export NUM_CORES
# Detailed routing runs alone at the end of the flow, so it takes more threads;
# the count is pinned so that a run repeats exactly. The routing targets set it
# as private, since a target's variable otherwise passes to every stage that it
# depends on.
ROUTE_CORES ?= 12
# The routed database that the final stage fills and writes out: the
# threshold swap after the ECO route and its slew ECO, or 13_detail_route to leave the ECO stages out when there is no time for them
# (a run that does so says so in its record)
FINAL_FROM ?= 19_vt_swap

RTL_FILES ?= $(ROOT)/rtl/usb_ep_pkg.sv $(filter-out %/usb_ep_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
SDC_FUNC ?= $(ROOT)/constraints/func.sdc
SDC_SHIFT ?= $(ROOT)/constraints/shift.sdc
SDC_CAPTURE ?= $(ROOT)/constraints/capture.sdc
SDC_SHARED = $(filter-out %.sdc,$(wildcard $(ROOT)/constraints/*.tcl))
export SDC_FUNC SDC_SHIFT SDC_CAPTURE BUILD

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
TIME = /usr/bin/time -f '%e s, peak %M kB'
SIGNOFF_CONFIG ?= $(ROOT)/signoff/usb_ep_engine.toml
SHELL = /bin/bash

.PHONY: all synth floorplan place cts route eco final views ci checks early check-floorplan-test times clean FORCE
all: place
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/4_pdn.odb
place: $(BUILD)/8_detail_place.odb
	@echo "== floorplan and scan check of the detailed placement"
	PLACED_DB=$< openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan_placed.log | \
	  grep -E '^(PASS|FAIL|check_floorplan:)'; grep -q '^check_floorplan: .* 0 failed' $(BUILD)/logs/check_floorplan_placed.log

cts: $(BUILD)/11_capture_hold.odb
route: $(BUILD)/13_detail_route.odb
# The ECO stages after detailed routing (slew, setup and hold repair on the
# extracted wires, the ECO route, then the threshold swap), whose result the
# final stage takes. The ECO route writes 17_eco_route.odb when it leaves no
# more violations than detailed routing, and needs about 30 GB, so it runs
# alone; the threshold swap moves the cells of paths under the setup margin
# to SLVT and changes no wire.
# The slew ECO (flow/eco_slew.tcl) between the ECO route and the swap mends
# the pins that the ECO route's wires leave over the slew limit with SLVT
# drivers and spare buffers, and routes only the nets that it changes. It is
# left out unless SLEW_ECO=1: in run rel-14 its route ran out of the
# machine's memory in its seventh pass, at 8 threads and at 6
# (runs/rel_14.rst), so with it in, the flow does not reach the final stage.
SLEW_ECO ?= 0
VT_SWAP_FROM = $(if $(filter 1,$(SLEW_ECO)),18_eco_slew,17_eco_route)
export VT_SWAP_FROM
eco: $(BUILD)/19_vt_swap.odb
final: $(FINAL)/usb_ep_engine.gds
views: $(VIEWS)/views.done

# CI: the stages through chain stitching, then every check even after one fails
ci:
	@mkdir -p $(BUILD)/logs
	@touch $(BUILD)/logs/ci.start
	@$(MAKE) --no-print-directory $(CHECK_DB) || { $(MAKE) --no-print-directory times; exit 1; }
	@failed=""; \
	for target in checks check-floorplan-test early; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory times; \
	if [ -n "$$failed" ]; then echo "== ci failed:$$failed"; exit 1; fi; \
	echo "== ci passed"

# Synthesis
# The platform sets DONT_USE_CELLS with '=', so the list goes on make's command line.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
# OA33x2 (seven pins in ten sites) is left out for the router: in run mend-4,
# 197 of the 319 cells under or beside the markers on M1 to M3 after pass 8
# of detailed routing were OA33x2, in ring control's slot lookup, in spite of
# the padding that flow/padding.tcl gives them (which now finds none). Without
# it, synthesis maps those terms to OA22x2 and OR3x1, ring control grows from
# 19,197 to 19,419 cells, and the fullest 5 um bin at global routing falls
# from 1.04 to 0.94 (runs/ring_room.rst). flow/setup.tcl keeps the same list
# for the repairs.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* OA33x2_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW)/config.mk \
	WORK_HOME=$(BUILD)/orfs RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/usb_ep_engine/base

$(BUILD)/1_synth.v: $(BUILD)/keys/synth.key
	@echo "== synth"
	$(ORFS) clean_synth
	$(TIME) -o $(BUILD)/logs/1_synth.time $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(OPENROAD) $(FLOW)/unit_count.tcl 2>&1 | tee $(BUILD)/logs/unit_count.log; test $${PIPESTATUS[0]} -eq 0
	grep -A40 '^unit ' $(BUILD)/logs/unit_count.log > $(BUILD)/reports/unit_cells.txt
	@cat $(BUILD)/logs/1_synth.time

# Implementation stages, each from the database of the one before
$(BUILD)/2_floorplan.odb: $(BUILD)/keys/floorplan.key
	$(call stage,floorplan)
$(BUILD)/3_macro_place.odb: $(BUILD)/keys/macro_place.key
	$(call stage,macro_place)
$(BUILD)/4_pdn.odb: $(BUILD)/keys/pdn.key
	$(call stage,pdn)
$(BUILD)/5_scan_swap.odb: $(BUILD)/keys/scan_swap.key
	$(call stage,scan_swap)
$(BUILD)/6_global_place.odb: $(BUILD)/keys/global_place.key
	$(call stage,global_place)
$(BUILD)/7_scan_stitch.odb: $(BUILD)/keys/scan_stitch.key
	$(call stage,scan_stitch)
$(BUILD)/8_detail_place.odb: $(BUILD)/keys/detail_place.key
	$(call stage,detail_place)
$(BUILD)/9_cts.odb: $(BUILD)/keys/cts.key
	$(call stage,cts)
$(BUILD)/10_shift_hold.odb: $(BUILD)/keys/shift_hold.key
	$(call stage,test_hold,HOLD_MODE=shift)
$(BUILD)/11_capture_hold.odb: $(BUILD)/keys/capture_hold.key
	$(call stage,test_hold,HOLD_MODE=capture)
$(BUILD)/12_global_route.odb: $(BUILD)/keys/global_route.key
	$(call stage,global_route)
$(BUILD)/13_detail_route.odb: private NUM_CORES = $(ROUTE_CORES)
$(BUILD)/13_detail_route.odb: $(BUILD)/keys/detail_route.key
	$(call stage,detail_route)
$(BUILD)/14_eco_func.odb: $(BUILD)/keys/eco_func.key
	$(call stage,eco_hold,HOLD_MODE=func)
$(BUILD)/15_eco_shift.odb: $(BUILD)/keys/eco_shift.key
	$(call stage,eco_hold,HOLD_MODE=shift)
$(BUILD)/16_eco_capture.odb: $(BUILD)/keys/eco_capture.key
	$(call stage,eco_hold,HOLD_MODE=capture)
$(BUILD)/17_eco_route.odb: private NUM_CORES = $(ROUTE_CORES)
$(BUILD)/17_eco_route.odb: $(BUILD)/keys/eco_route.key
	$(call stage,eco_route)
# The slew ECO's route passed 46 GB in its seventh pass at 8 threads and at 6
# (run rel-14), where the kernel ended it; 6 threads gave the same passes.
$(BUILD)/18_eco_slew.odb: private NUM_CORES = 6
$(BUILD)/18_eco_slew.odb: $(BUILD)/keys/eco_slew.key
	$(call stage,eco_slew)
$(BUILD)/19_vt_swap.odb: $(BUILD)/keys/vt_swap.key
	$(call stage,vt_swap)
$(FINAL)/usb_ep_engine.gds: $(BUILD)/keys/final.key
	$(call stage,final,FINAL_FROM=$(FINAL_FROM))

# Hand-off views: the SS session writes the parasitics that the SDC sessions
# read, then every other view runs in a session of its own, side by side
VIEW_NAMES = tt ff func shift capture abstract
$(VIEWS)/views.done: $(BUILD)/keys/views.key
	@mkdir -p $(VIEWS) $(BUILD)/logs
	@rm -f $@
	@echo "== views ss"
	VIEW=ss $(TIME) -o $(BUILD)/logs/views_ss.time openroad -no_init -exit -threads 2 $(FLOW)/views.tcl > $(BUILD)/logs/views_ss.log 2>&1 || \
	  { tail -20 $(BUILD)/logs/views_ss.log; exit 1; }
	@echo "== views $(VIEW_NAMES)"
	@pids=(); for view in $(VIEW_NAMES); do \
	  VIEW=$$view $(TIME) -o $(BUILD)/logs/views_$$view.time openroad -no_init -exit -threads 1 $(FLOW)/views.tcl > $(BUILD)/logs/views_$$view.log 2>&1 & \
	  pids+=($$!); \
	done; \
	failed=""; index=0; for view in $(VIEW_NAMES); do \
	  wait $${pids[$$index]} || failed="$$failed $$view"; index=$$((index + 1)); \
	done; \
	for view in ss $(VIEW_NAMES); do printf '%-9s %s\n' $$view "$$(tail -1 $(BUILD)/logs/views_$$view.time)"; done; \
	if [ -n "$$failed" ]; then echo "== views failed:$$failed"; exit 1; fi
	@touch $@

define stage
	@echo "== $(1) $(2)"
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(2) $(TIME) -o $(BUILD)/logs/$(notdir $(basename $@)).time $(OPENROAD) $(FLOW)/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $@)).log; \
	  test $${PIPESTATUS[0]} -eq 0
	@cat $(BUILD)/logs/$(notdir $(basename $@)).time
endef

# Stage keys
# A key is rewritten only when the content of its inputs changes, so that a
# rebuilt but identical database does not start the stages after it.
COMMON = $(FLOW)/setup.tcl
# The netlist depends on the SDC only through the clock period, which config.mk pins.
$(BUILD)/keys/synth.key: $(RTL_FILES) $(FLOW)/config.mk $(FLOW)/synth_names.tcl
$(BUILD)/keys/floorplan.key: $(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(COMMON)
$(BUILD)/keys/macro_place.key: $(BUILD)/2_floorplan.odb $(FLOW)/macro_place.tcl $(COMMON)
$(BUILD)/keys/pdn.key: $(BUILD)/3_macro_place.odb $(FLOW)/pdn.tcl $(COMMON)
$(BUILD)/keys/scan_swap.key: $(BUILD)/4_pdn.odb $(FLOW)/scan_swap.tcl $(COMMON)
$(BUILD)/keys/global_place.key: $(BUILD)/5_scan_swap.odb $(FLOW)/global_place.tcl $(ROOT)/scripts/route_congestion.py \
	$(SDC_FUNC) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/scan_stitch.key: $(BUILD)/6_global_place.odb $(FLOW)/scan_stitch.tcl $(COMMON)
$(BUILD)/keys/detail_place.key: $(BUILD)/7_scan_stitch.odb $(BUILD)/scan_chains_stitched.txt $(BUILD)/spare_keepouts.txt \
	$(FLOW)/detail_place.tcl $(FLOW)/spare_sites.tcl $(FLOW)/spares.tcl $(ROOT)/scripts/spare_sites.py $(FLOW)/padding.tcl $(FLOW)/report_placed.tcl \
	$(FLOW)/layout_image.py $(SDC_FUNC) $(SDC_SHARED) $(COMMON)
# Files that a stage writes beside its database
$(BUILD)/spare_keepouts.txt: $(BUILD)/6_global_place.odb ;
$(BUILD)/scan_chains_stitched.txt: $(BUILD)/7_scan_stitch.odb ;
$(BUILD)/scan_chains.txt $(BUILD)/spare_cells.txt: $(BUILD)/8_detail_place.odb ;

$(BUILD)/keys/cts.key: $(BUILD)/8_detail_place.odb $(FLOW)/cts.tcl $(FLOW)/padding.tcl $(FLOW)/report_stage.tcl $(FLOW)/layout_image.py \
	$(SDC_FUNC) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/shift_hold.key: $(BUILD)/9_cts.odb $(FLOW)/test_hold.tcl $(FLOW)/padding.tcl $(FLOW)/report_stage.tcl $(SDC_SHIFT) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/capture_hold.key: $(BUILD)/10_shift_hold.odb $(FLOW)/test_hold.tcl $(FLOW)/padding.tcl $(FLOW)/report_stage.tcl $(SDC_CAPTURE) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/global_route.key: $(BUILD)/11_capture_hold.odb $(FLOW)/global_route.tcl $(FLOW)/padding.tcl $(FLOW)/report_stage.tcl \
	$(SDC_FUNC) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/detail_route.key: $(BUILD)/12_global_route.odb $(FLOW)/detail_route.tcl $(COMMON)
$(BUILD)/keys/eco_func.key: $(BUILD)/13_detail_route.odb $(FLOW)/eco_hold.tcl $(FLOW)/guide_detours.tcl $(FLOW)/padding.tcl $(SDC_FUNC) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/eco_shift.key: $(BUILD)/14_eco_func.odb $(FLOW)/eco_hold.tcl $(FLOW)/guide_detours.tcl $(FLOW)/padding.tcl $(SDC_SHIFT) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/eco_capture.key: $(BUILD)/15_eco_shift.odb $(FLOW)/eco_hold.tcl $(FLOW)/guide_detours.tcl $(FLOW)/padding.tcl $(SDC_CAPTURE) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/eco_route.key: $(BUILD)/16_eco_capture.odb $(FLOW)/eco_route.tcl $(FLOW)/report_stage.tcl $(SDC_FUNC) $(SDC_SHARED) $(COMMON)
$(BUILD)/17_eco_route.spef: $(BUILD)/17_eco_route.odb ;
$(BUILD)/keys/eco_slew.key: $(BUILD)/17_eco_route.odb $(BUILD)/17_eco_route.spef $(FLOW)/eco_slew.tcl $(FLOW)/report_stage.tcl \
	$(SDC_FUNC) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/vt_swap.key: $(BUILD)/$(VT_SWAP_FROM).odb $(FLOW)/vt_swap.tcl $(FLOW)/report_stage.tcl $(SDC_FUNC) $(SDC_SHARED) $(COMMON)
$(BUILD)/keys/final.key: $(BUILD)/$(FINAL_FROM).odb $(FLOW)/final.tcl $(FLOW)/routed_image.py $(COMMON)
$(BUILD)/keys/views.key: $(FINAL)/usb_ep_engine.gds $(FINAL)/usb_ep_engine.odb $(FLOW)/views.tcl $(BUILD)/scan_chains.txt \
	$(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) $(SDC_SHARED) $(COMMON)

# The synthesis key also holds the cells that synthesis may not use
$(BUILD)/keys/synth.key: KEY_TEXT = $(DONT_USE)
$(BUILD)/keys/%.key: FORCE
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(KEY_TEXT)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== $* inputs changed"; fi
FORCE:

# Checks of the scan-stitched database
CHECK_DB = $(BUILD)/7_scan_stitch.odb
SDC_MODES = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
checks: $(CHECK_DB)
	@echo "== layout checks"
	$(TIME) -o $(BUILD)/logs/check_layout.time $(OPENROAD) $(FLOW)/check_layout.tcl 2>&1 | tee $(BUILD)/logs/check_layout.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@echo "== constraint checks on the synthesized netlist and on $(notdir $(CHECK_DB))"
	@start=$$(date +%s); pids=(); logs=(); \
	for stage in 1_synth $(basename $(notdir $(CHECK_DB))); do \
	  for sdc in $(SDC_MODES); do \
	    log=$(BUILD)/logs/check_sdc_$${stage}_$$(basename $$sdc .sdc).log; \
	    CHECK_STAGE=$$stage CHECK_SDC=$$sdc openroad -no_init -exit -threads 1 $(FLOW)/check_sdc.tcl > $$log 2>&1 & \
	    pids+=($$!); logs+=($$log); \
	  done; \
	done; \
	failed=0; \
	for index in $${!pids[@]}; do \
	  wait $${pids[$$index]} || failed=1; \
	  grep -E '^(FAIL|constraint check)|^Error' $${logs[$$index]} || { echo "no verdict in $${logs[$$index]}"; failed=1; }; \
	done; \
	echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/logs/check_sdc.time; \
	test $$failed -eq 0

early: $(CHECK_DB)
	@echo "== signoff early"
	cd $(ROOT) && $(TIME) -o $(BUILD)/logs/signoff_early.time \
	  signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB) --out $(ROOT)/build/signoff/early

check-floorplan-test: $(CHECK_DB)
	@echo "== floorplan and scan check, and its bad input"
	$(TIME) -o $(BUILD)/logs/check_floorplan.time $(ROOT)/scripts/check_floorplan_test.sh $(CHECK_DB)

# Time of every stage and check, marking those that were up to date
times:
	@echo "== times"
	@for name in 1_synth 2_floorplan 3_macro_place 4_pdn 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place \
	    check_layout check_sdc check_floorplan signoff_early; do \
	  file=$(BUILD)/logs/$$name.time; \
	  if [ -f $$file ] && [ $$file -nt $(BUILD)/logs/ci.start ]; then \
	    printf '%-16s %s\n' $$name "$$(tail -1 $$file)"; \
	  elif [ -f $$file ] && [ $$name != 8_detail_place ]; then \
	    printf '%-16s %s\n' $$name "up to date"; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/keys $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.def $(BUILD)/logs $(BUILD)/reports
