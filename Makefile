# usb_ep_engine build and test

SIGNOFF_CONFIG := signoff/usb_ep_engine.toml
NUM_CORES ?= 8
export NUM_CORES
# extra arguments of the whole sign-off run in make signoff, such as --record
SIGNOFF_ARGS ?=

.PHONY: ci bench mutants coverage synth place early check-floorplan model signoff layout views area own-checks own-tests clean

# what CI runs on every landing
ci: bench mutants coverage flow-ci

# bench and lock on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# implementation through global placement, the early sign-off and the floorplan check
flow-ci:
	$(MAKE) -C flow ci

synth:
	$(MAKE) -C flow synth

place:
	$(MAKE) -C flow place

early:
	$(MAKE) -C flow early

check-floorplan:
	$(MAKE) -C flow checks

# Full implementation: from synthesis to the final database, netlist and GDS
layout:
	$(MAKE) -C flow final

# Hand-off views of the final database in build/views
views:
	$(MAKE) -C flow views

# Standard-cell area of the final layout by class, and the utilization
area:
	@mkdir -p build/own
	LAYOUT_DB=$(FINAL_DB) OUT=build/own/area_by_class.txt openroad -no_init -exit scripts/area_by_class.tcl

# The project's own checks of what signoff does not measure, on the final
# layout. Each one runs even after another fails.
FINAL_DB = build/final/usb_ep_engine.odb
FINAL_NETLIST = build/final/usb_ep_engine.v
OWN_CHECKS = scan_shift reset_xsim occ_sim itp_latency clock_tree slvt utilization views

check-scan_shift:
	scripts/scan_shift/scan_shift.sh $(FINAL_NETLIST) build/flow/scan_chains.txt
check-reset_xsim:
	scripts/reset_xsim/reset_xsim.sh $(FINAL_NETLIST)
check-occ_sim:
	scripts/occ_sim/occ_sim.sh
check-itp_latency:
	scripts/check_itp_latency.sh
# Each corner in a session of its own, TT and FF side by side on the SS session's extraction
check-clock_tree:
	@db=$(or $(CLOCK_DB),$(FINAL_DB)); out=$(or $(OUT_DIR),build/layoutchecks); spef=$(SPEF); \
	mkdir -p $$out; rm -f $$out/ss/extracted.spef; \
	CORNER=ss CLOCK_DB=$$db OUT_DIR=$$out/ss SPEF=$$spef openroad -no_init -exit -threads 2 scripts/check_clock_tree.tcl > $$out/clock_ss.log 2>&1; \
	status_ss=$$?; \
	if [ -z "$$spef" ] && [ -f $$out/ss/extracted.spef ]; then spef=$$out/ss/extracted.spef; fi; \
	CORNER=tt CLOCK_DB=$$db OUT_DIR=$$out/tt SPEF=$$spef openroad -no_init -exit -threads 2 scripts/check_clock_tree.tcl > $$out/clock_tt.log 2>&1 & \
	job_tt=$$!; \
	CORNER=ff CLOCK_DB=$$db OUT_DIR=$$out/ff SPEF=$$spef openroad -no_init -exit -threads 2 scripts/check_clock_tree.tcl > $$out/clock_ff.log 2>&1 & \
	job_ff=$$!; \
	wait $$job_tt; status_tt=$$?; \
	wait $$job_ff; status_ff=$$?; \
	failed=""; \
	for corner in ss tt ff; do \
	  echo "== clock tree at $$corner"; \
	  cat $$out/clock_$$corner.log; \
	  eval "status=\$$status_$$corner"; \
	  if [ "$$status" -ne 0 ] || ! grep -q '^check_clock_tree: .*, 0 failed$$' $$out/clock_$$corner.log; then failed="$$failed $$corner"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check_clock_tree: FAIL at$$failed"; exit 1; fi; \
	echo "check_clock_tree: PASS at ss, tt and ff"
check-slvt:
	LAYOUT_DB=$(FINAL_DB) openroad -no_init -exit scripts/check_slvt.tcl
check-utilization:
	PLACED_DB=$(FINAL_DB) START_DB=build/flow/2_floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl
# after scan_shift, whose chain lengths it compares with the description
check-views:
	VIEWS=build/views SHIFT_LOG=build/own/scan_shift.log openroad -no_init -exit scripts/check_views.tcl

own-checks:
	@mkdir -p build/own
	@failed=""; listed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory check-$$check > build/own/$$check.log 2>&1; then \
	    grep -E '^(PASS|FAIL)|: (PASS|FAIL)' build/own/$$check.log | tail -20; \
	  else \
	    grep -E '^(PASS|FAIL)|: (PASS|FAIL)' build/own/$$check.log | tail -20; \
	    if grep -q "^$$check " signoff/pending 2>/dev/null; then listed="$$listed $$check"; else failed="$$failed $$check"; fi; \
	  fi; \
	done; \
	if [ -n "$$listed" ]; then echo "== own checks failed and listed in signoff/pending:$$listed"; fi; \
	if [ -n "$$failed" ]; then echo "== own checks failed:$$failed"; exit 1; fi; \
	echo "== own checks passed or listed"

# Each own check on its bad inputs, which it must reject
own-tests:
	@failed=""; \
	scripts/scan_shift/scan_shift_test.sh $(FINAL_NETLIST) || failed="$$failed scan_shift"; \
	scripts/reset_xsim/reset_xsim_test.sh $(FINAL_NETLIST) || failed="$$failed reset_xsim"; \
	scripts/occ_sim/occ_sim_test.sh || failed="$$failed occ_sim"; \
	scripts/check_itp_latency_test.sh || failed="$$failed itp_latency"; \
	scripts/check_layout_scripts_test.sh $(FINAL_DB) || failed="$$failed clock_tree,slvt"; \
	START_DB=build/flow/2_floorplan.odb scripts/check_floorplan_test.sh $(FINAL_DB) || failed="$$failed utilization"; \
	scripts/chain_ends_test.sh || failed="$$failed chain_ends"; \
	scripts/spare_count_test.sh $(FINAL_DB) || failed="$$failed spare_count"; \
	scripts/area_by_class_test.sh $(FINAL_DB) || failed="$$failed area_by_class"; \
	scripts/check_views_test.sh build/views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "== own tests failed:$$failed"; exit 1; fi; \
	echo "== own tests passed"

# Everything from a clean checkout: the layout, its views, the whole sign-off
# and the project's own checks. A miss listed in signoff/pending leaves the run OPEN.
signoff:
	$(MAKE) layout
	$(MAKE) views
	scripts/chain_ends.py build/flow/scan_chains.txt signoff/crossings.toml
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-tests || failed="$$failed own-tests"; \
	if [ -n "$$failed" ]; then echo "== make signoff failed:$$failed"; exit 1; fi; \
	echo "== make signoff passed"

# protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/flow build/signoff
