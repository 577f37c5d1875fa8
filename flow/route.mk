ROUTE_DIR ?= build/route
PLACED_DB ?= $(BUILD)/8_scan_stitch.odb
ROUTE_LOGS = $(ROUTE_DIR)/logs
ROUTE_STAMPS = $(ROUTE_DIR)/stamps
# The thread count is fixed, so that a rerun on another machine repeats the same result.
ROUTE_THREADS := 14
# Last router iteration, counted from 0. The first full pass stopped after iteration 0 and the second after iteration 1.
DETAIL_ROUTE_ITERATIONS ?= 64

# Arguments: script, log name, environment. A stage stops the build on any Tcl error, and on an SDC name that
# matches nothing.
define route_stage
	@mkdir -p $(ROUTE_LOGS)
	@start=$$(date +%s); \
	env ROUTE_DIR=$(ROUTE_DIR) PLACED_DB=$(PLACED_DB) $(3) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(1) > $(ROUTE_LOGS)/$(2).log 2>&1 \
	  || { tail -40 $(ROUTE_LOGS)/$(2).log; echo "$(1) failed, see $(ROUTE_LOGS)/$(2).log"; exit 1; }; \
	if grep -E '^\[(WARNING|ERROR) STA-[0-9]+\] .*not found' $(ROUTE_LOGS)/$(2).log; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(ROUTE_LOGS)/$(2).time
endef

TREE_INPUTS := flow/settings.tcl flow/corners.tcl constraints/func.sdc

.PHONY: cts route
.PRECIOUS: $(ROUTE_STAMPS)/final_timing_%.hash $(ROUTE_DIR)/14_detail_route.spef $(ROUTE_DIR)/final_timing_%.txt

# CLOCK TREE
cts: $(ROUTE_DIR)/12_scan_hold.odb

$(ROUTE_STAMPS)/clock_tree.hash: $(PLACED_DB) FORCE
	$(call hash,$^ flow/clock_groups.tcl flow/cts.tcl scripts/clock_report.tcl $(TREE_INPUTS),)

$(ROUTE_DIR)/10_clock_tree.odb: $(ROUTE_STAMPS)/clock_tree.hash
	$(call route_stage,flow/cts.tcl,10_clock_tree)

$(ROUTE_STAMPS)/repair.hash: $(ROUTE_DIR)/10_clock_tree.odb FORCE
	$(call hash,$^ flow/repair.tcl $(TREE_INPUTS),)

$(ROUTE_DIR)/11_repair.odb: $(ROUTE_STAMPS)/repair.hash
	$(call route_stage,flow/repair.tcl,11_repair)

$(ROUTE_STAMPS)/scan_hold.hash: $(ROUTE_DIR)/11_repair.odb FORCE
	$(call hash,$^ flow/scan_hold.tcl constraints/scan.sdc $(TREE_INPUTS),)

$(ROUTE_DIR)/12_scan_hold.odb: $(ROUTE_STAMPS)/scan_hold.hash
	$(call route_stage,flow/scan_hold.tcl,12_scan_hold)

# ROUTING
route: $(ROUTE_DIR)/summary.txt $(ROUTE_DIR)/final.gds

$(ROUTE_STAMPS)/global_route.hash: $(ROUTE_DIR)/12_scan_hold.odb FORCE
	$(call hash,$^ flow/global_route.tcl $(TREE_INPUTS),)

$(ROUTE_DIR)/13_global_route.odb: $(ROUTE_STAMPS)/global_route.hash
	$(call route_stage,flow/global_route.tcl,13_global_route)

$(ROUTE_STAMPS)/detail_route.hash: $(ROUTE_DIR)/13_global_route.odb FORCE
	$(call hash,$^ flow/detail_route.tcl flow/settings.tcl,iterations=$(DETAIL_ROUTE_ITERATIONS))

$(ROUTE_DIR)/14_detail_route.odb: $(ROUTE_STAMPS)/detail_route.hash
	$(call route_stage,flow/detail_route.tcl,14_detail_route,DETAIL_ROUTE_ITERATIONS=$(DETAIL_ROUTE_ITERATIONS))

# REPAIR ON ROUTED WIRES
# Extraction of the routed database in a session of its own, then slew, setup and hold repair on its parasitics. The
# nets that the repair touched are then routed with every other net held, by the ECO's held-net stages (export,
# scratch block, import, open check) and its fill stage.
$(ROUTE_STAMPS)/route_extract.hash: $(ROUTE_DIR)/14_detail_route.odb FORCE
	$(call hash,$^ flow/route_extract.tcl flow/settings.tcl,)

$(ROUTE_DIR)/14_detail_route.spef: $(ROUTE_STAMPS)/route_extract.hash
	$(call route_stage,flow/route_extract.tcl,14_route_extract)

$(ROUTE_STAMPS)/route_repair.hash: $(ROUTE_DIR)/14_detail_route.odb $(ROUTE_DIR)/14_detail_route.spef FORCE
	$(call hash,$^ flow/route_repair.tcl flow/wire_copy.tcl $(TREE_INPUTS),)

$(ROUTE_DIR)/14_route_repair_edit.odb: $(ROUTE_STAMPS)/route_repair.hash
	$(call route_stage,flow/route_repair.tcl,14_route_repair)

$(ROUTE_STAMPS)/route_repair_route.hash: $(ROUTE_DIR)/14_route_repair_edit.odb FORCE
	$(call hash,$^ $(ROUTE_DIR)/14_route_repair_changed.txt flow/eco_hold_route.tcl flow/wire_copy.tcl flow/eco_finish.tcl flow/settings.tcl,)

# A scratch run that ends with violations against held nets adds those nets to the touched ones and is run again. The
# router cannot move a held net, so such a violation outlasts every later iteration, and a run stops after 24 of them
# rather than the ECO's 64.
REPAIR_HOLD := HOLD_NAME=14_route_repair HOLD_DRC=14_route_repair_drc.rpt HOLD_ITERATIONS=23
REPAIR_SCRATCH_ATTEMPTS := 4

$(ROUTE_DIR)/14_route_repair.odb: $(ROUTE_STAMPS)/route_repair_route.hash
	$(call route_stage,flow/eco_hold_route.tcl,14_route_repair_export,$(REPAIR_HOLD) HOLD_STAGE=export)
	@cp $(ROUTE_DIR)/14_route_repair_changed.txt $(ROUTE_DIR)/14_route_repair_touched.txt
	@rm -f $(ROUTE_DIR)/14_route_repair_neighbours.txt
	@start=$$(date +%s); \
	for attempt in $$(seq $(REPAIR_SCRATCH_ATTEMPTS)); do \
	  log=$(ROUTE_LOGS)/14_route_repair_scratch_$$attempt.log; \
	  env ROUTE_DIR=$(ROUTE_DIR) $(REPAIR_HOLD) HOLD_STAGE=scratch openroad -no_init -no_splash -exit \
	    -threads $(ROUTE_THREADS) flow/eco_hold_route.tcl > $$log 2>&1 && break; \
	  tail -5 $$log; \
	  if ! grep -q "neighbouring nets added" $$log || [ $$attempt -eq $(REPAIR_SCRATCH_ATTEMPTS) ]; then \
	    echo "flow/eco_hold_route.tcl failed, see $$log"; exit 1; fi; \
	done; \
	echo "14_route_repair_scratch $$(( $$(date +%s) - start )) s" | tee $(ROUTE_LOGS)/14_route_repair_scratch.time
	$(call route_stage,flow/eco_hold_route.tcl,14_route_repair_import,$(REPAIR_HOLD) HOLD_STAGE=import)
	$(call route_stage,flow/eco_hold_route.tcl,14_route_repair_check,$(REPAIR_HOLD) HOLD_STAGE=check)
	$(call route_stage,flow/eco_finish.tcl,14_route_repair_finish,$(REPAIR_HOLD) FINISH_DB=14_route_repair.odb)

# FINAL VIEWS AND REPORTS
# ROUTE_REPAIR=0 takes the detailed route as it is, without the repair on the routed wires.
ROUTE_REPAIR ?= 1
FINAL_SOURCE := $(if $(filter 0,$(ROUTE_REPAIR)),14_detail_route,14_route_repair)
FINAL_DRC := $(if $(filter 0,$(ROUTE_REPAIR)),14_route_drc.rpt,14_route_repair_drc.rpt)

$(ROUTE_STAMPS)/final.hash: $(ROUTE_DIR)/$(FINAL_SOURCE).odb FORCE
	$(call hash,$^ flow/final.tcl flow/settings.tcl,)

$(ROUTE_DIR)/final.odb: $(ROUTE_STAMPS)/final.hash
	$(call route_stage,flow/final.tcl,15_final,FINAL_DB=$(FINAL_SOURCE).odb FINAL_DRC=$(FINAL_DRC))

$(ROUTE_STAMPS)/final_timing_%.hash: $(ROUTE_DIR)/final.odb FORCE
	$(call hash,$^ flow/final_timing.tcl scripts/clock_report.tcl constraints/$*.sdc $(TREE_INPUTS),)

$(ROUTE_DIR)/final_timing_%.txt: $(ROUTE_STAMPS)/final_timing_%.hash
	$(call route_stage,flow/final_timing.tcl,16_timing_$*,TIMING_MODE=$*)

$(ROUTE_STAMPS)/gds.hash: $(ROUTE_DIR)/final.odb FORCE
	$(call hash,$^ flow/gds.py,)

$(ROUTE_DIR)/final.gds: $(ROUTE_STAMPS)/gds.hash
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(ROUTE_DIR)/final.def $@ $(ROUTE_DIR)/final.png > $(ROUTE_LOGS)/17_gds.log 2>&1 \
	  || { tail -20 $(ROUTE_LOGS)/17_gds.log; exit 1; }; \
	echo "17_gds $$(( $$(date +%s) - start )) s" | tee $(ROUTE_LOGS)/17_gds.time

$(ROUTE_DIR)/summary.txt: $(ROUTE_DIR)/final_timing_func.txt $(ROUTE_DIR)/final_timing_scan.txt
	cat $(ROUTE_DIR)/final_design.txt $^ $(ROUTE_DIR)/final_clocks_func.txt $(ROUTE_LOGS)/*.time > $@
	cat $@
