# ECO COPIES
# The frozen design stays as it is, so that make rebuilds its database. An ECO level is a copy of the committed
# project with the patches of every level up to its own applied in order, so ECO 2 lies on top of ECO 1.
ECO ?= eco1
ECO_LEVELS_eco1 := eco1
ECO_LEVELS_eco2 := eco1 eco2
ECO_ROOT = build/$(ECO)/src
ECO_STAMP = build/$(ECO)/copy.hash
ECO_COPY = build/$(ECO)/copy.done
ECO_CHECKS ?= lock,design,bench,mutants,coverage
PLUSARGS ?=

.PHONY: eco-copy eco-sim eco-function

# The copy is brought up to date when the committed tree changes. eco/copy.py writes only the files whose content
# differs and keeps the copy's build folder, so the stages below, stamped by the content of their inputs, rerun only
# when an input of theirs has changed.
$(ECO_STAMP): FORCE
	@test -n "$(ECO_LEVELS_$(ECO))" || { echo "ECO must be one of: eco1 eco2"; exit 1; }
	$(call hash,eco/eco.mk,$(ECO) $(shell git rev-parse HEAD^{tree}))

$(ECO_COPY): $(ECO_STAMP)
	python3 eco/copy.py $(ECO_ROOT) $(ECO_LEVELS_$(ECO))
	cd $(ECO_ROOT) && python3 model/check_model.py
	cd $(ECO_ROOT) && python3 model/generate_cases.py
	touch $@

eco-copy: $(ECO_COPY)

# One bench case on the patched RTL: make eco-sim ECO=eco2 CASE=malformed PLUSARGS="+seed=2"
eco-sim: $(ECO_COPY)
	$(MAKE) --no-print-directory -C $(ECO_ROOT) build/sim/Vprojector_tb
	cd $(ECO_ROOT) && build/sim/Vprojector_tb +case=$(CASE) $(PLUSARGS)

# The sign-off function checks at the ECO's own level, run from the copy so that they read the patched sources.
eco-function: $(ECO_COPY)
	cd $(ECO_ROOT) && signoff run signoff/projector_$(ECO).toml --only $(ECO_CHECKS) --out build/signoff/function \
	  -j $(SIGNOFF_CORES)

# ECO LAYOUT
# ECO 1 starts from the base's routed database and ECO 2 from ECO 1's. The copy keeps its own synthesis of the
# patched RTL, which the equivalence check at its level reads, and its own scan chain listing.
ECO_START_eco1 := build/route/final.odb
ECO_START_eco2 := build/eco1/src/build/route/final.odb
ECO_CHAINS_eco1 := build/flow/scan_chains.txt
ECO_CHAINS_eco2 := build/eco1/src/build/flow/scan_chains.txt
ECO_ROUTE = $(ECO_ROOT)/build/route
# Runs repeat exactly at a fixed thread count, so each ECO's is pinned. The router of the held-net stage peaked at
# 10.3 GB for ECO 1 on 8 threads, against 47.6 GB when it routed the whole block.
ECO_THREADS_eco1 := 14
ECO_THREADS_eco2 := 14
ECO_THREADS = $(ECO_THREADS_$(ECO))

.PHONY: eco-route eco-report eco-route-diff eco-signoff

define eco_stage
	@mkdir -p $(ECO_ROUTE)/logs
	@start=$$(date +%s); \
	cd $(ECO_ROOT) && env ROUTE_DIR=build/route $(2) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) $(1) \
	  > build/route/logs/$(3).log 2>&1 || { tail -40 build/route/logs/$(3).log; echo "$(1) failed"; exit 1; }; \
	echo "$(ECO) $(3) $$(( $$(date +%s) - start )) s"
endef

ECO_STAMPS = $(ECO_ROUTE)/stamps
.PRECIOUS: $(ECO_STAMPS)/final_timing_%.hash $(ECO_ROUTE)/final_timing_%.txt
ECO_SETTINGS = $(addprefix $(ECO_ROOT)/,flow/settings.tcl flow/corners.tcl constraints/func.sdc constraints/scan.sdc)

$(ECO_STAMPS)/eco_route.hash: $(ECO_COPY) $(ECO_START_$(ECO)) $(ECO_CHAINS_$(ECO)) FORCE
	$(call hash,$(ECO_START_$(ECO)) $(ECO_CHAINS_$(ECO)) $(ECO_SETTINGS) $(addprefix $(ECO_ROOT)/,flow/eco_route.tcl \
	  flow/eco_hold_route.tcl flow/wire_copy.tcl flow/eco_finish.tcl eco/$(ECO)/netlist.tcl),$(ECO))

# The edit, then the touched nets routed with every other net held (export, scratch block, import, open check), then
# the fill.
$(ECO_ROUTE)/14_detail_route.odb: $(ECO_STAMPS)/eco_route.hash
	$(call eco_stage,flow/eco_route.tcl,ECO_START=$(abspath $(ECO_START_$(ECO))) \
	  ECO_START_CHAINS=$(abspath $(ECO_CHAINS_$(ECO))) ECO_CHAINS=build/flow/scan_chains.txt \
	  ECO_EDIT=eco/$(ECO)/netlist.tcl,14_eco_route)
	$(call eco_stage,flow/eco_hold_route.tcl,HOLD_STAGE=export,14_eco_hold_export)
	@cd $(ECO_ROOT) && rm -f build/route/14_eco_neighbours.txt && for attempt in 1 2 3; do \
	  env ROUTE_DIR=build/route HOLD_STAGE=scratch openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
	    flow/eco_hold_route.tcl > build/route/logs/14_eco_hold_scratch_$$attempt.log 2>&1 && break; \
	  tail -5 build/route/logs/14_eco_hold_scratch_$$attempt.log; \
	  grep -q "neighbouring nets added" build/route/logs/14_eco_hold_scratch_$$attempt.log && [ $$attempt -lt 3 ] || exit 1; \
	done
	$(call eco_stage,flow/eco_hold_route.tcl,HOLD_STAGE=import,14_eco_hold_import)
	$(call eco_stage,flow/eco_hold_route.tcl,HOLD_STAGE=check,14_eco_hold_check)
	$(call eco_stage,flow/eco_finish.tcl,,14_eco_finish)

$(ECO_STAMPS)/final.hash: $(ECO_ROUTE)/14_detail_route.odb FORCE
	$(call hash,$< $(ECO_SETTINGS) $(ECO_ROOT)/flow/final.tcl,)

$(ECO_ROUTE)/final.odb: $(ECO_STAMPS)/final.hash
	$(call eco_stage,flow/final.tcl,,15_final)

$(ECO_STAMPS)/gds.hash: $(ECO_ROUTE)/final.odb FORCE
	$(call hash,$< $(ECO_ROOT)/flow/gds.py,)

$(ECO_ROUTE)/final.gds: $(ECO_STAMPS)/gds.hash
	cd $(ECO_ROOT) && $(PYTHON_EXE) flow/gds.py build/route/final.def build/route/final.gds build/route/final.png \
	  > build/route/logs/17_gds.log 2>&1 || { tail -20 $(ECO_ROUTE)/logs/17_gds.log; exit 1; }

$(ECO_STAMPS)/final_timing_%.hash: $(ECO_ROUTE)/final.odb FORCE
	$(call hash,$< $(ECO_SETTINGS) $(addprefix $(ECO_ROOT)/,flow/final_timing.tcl scripts/clock_report.tcl),$*)

$(ECO_ROUTE)/final_timing_%.txt: $(ECO_STAMPS)/final_timing_%.hash
	$(call eco_stage,flow/final_timing.tcl,TIMING_MODE=$*,16_timing_$*)

eco-route: $(ECO_ROUTE)/final.gds $(ECO_ROUTE)/final_timing_func.txt $(ECO_ROUTE)/final_timing_scan.txt
	$(MAKE) --no-print-directory -C $(ECO_ROOT) synth

# Instances added, removed, resized and moved against the allowance of 1.5% of the synthesized cells.
eco-report: $(ECO_ROUTE)/final.odb
	ECO_START=$(abspath $(ECO_START_$(ECO))) ECO_SYNTH=$(abspath build/flow/synth_stat.txt) \
	  openroad -no_init -no_splash -exit -db $(ECO_ROUTE)/final.odb scripts/eco_report.tcl

# Nets whose wires the ECO changed, against the nets that it touched: routing must be incremental.
ECO_START_DEF_eco1 := build/route/final.def
ECO_START_DEF_eco2 := build/eco1/src/build/route/final.def

eco-route-diff: $(ECO_ROUTE)/final.odb
	python3 scripts/route_diff.py $(ECO_START_DEF_$(ECO)) $(ECO_ROUTE)/final.def

# The sign-off command and the own checks at the ECO's level, run from the copy. Results go to the main summary, as
# for the base; a failing check is recorded and the next one still runs.
eco-signoff: eco-route
	$(call signoff_level,projector_$(ECO),$(ECO_ROOT),build/signoff/projector_$(ECO))
	$(if $(findstring --record,$(SIGNOFF_FLAGS)),python3 eco/record.py $(ECO_ROOT)/runs/signoff.csv runs/signoff.csv projector_$(ECO))
	$(call signoff_check,$(ECO)-scan-test,$(MAKE) --no-print-directory -C $(ECO_ROOT) scan-test SCAN_DB=build/route/final.odb)
	$(call signoff_check,$(ECO)-xcheck,$(MAKE) --no-print-directory -C $(ECO_ROOT) xcheck)
	$(call signoff_check,$(ECO)-check-targets,$(MAKE) --no-print-directory -C $(ECO_ROOT) check-targets DB=build/route/final.odb)
	$(call signoff_check,$(ECO)-eco-report,$(MAKE) --no-print-directory eco-report ECO=$(ECO))
	$(call signoff_check,$(ECO)-route-diff,$(MAKE) --no-print-directory eco-route-diff ECO=$(ECO))
