# Capelin-RPE

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
export RPE_THREADS ?= 8

DESIGN := rpe
BUILD := build/$(DESIGN)
export RPE_BUILD := $(BUILD)
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RPE_RTL := $(RTL)

SYNTH_V := $(BUILD)/synth/$(DESIGN)_synth.v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN)_floorplan.odb
PDN_DB := $(BUILD)/pdn/$(DESIGN)_pdn.odb
PLACE_DB := $(BUILD)/place/$(DESIGN)_place.odb
CLOCK_DB := $(BUILD)/clock/$(DESIGN)_clock.odb
ROUTE_DB := $(BUILD)/route/$(DESIGN)_route.odb
ECO_DB := $(BUILD)/eco/$(DESIGN)_eco.odb
FINAL_DB := $(BUILD)/final/$(DESIGN)_final.odb
FINAL_GDS := $(BUILD)/final/$(DESIGN)_final.gds
# Hand-off views and the final stage folder they are written from. VIEW_FROM and VIEW_DIR can name a
# stand-in's folders, which no rule of the flow remakes.
VIEW_FROM ?= $(BUILD)/final
VIEW_DIR ?= $(BUILD)/views
VIEW_DB := $(VIEW_FROM)/$(DESIGN)_final.odb
VIEWS := $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .lef _SS.lib _FF.lib .v .spef _func.sdc _shift.sdc)

.PHONY: all synth floorplan pdn place clock cts route eco swap final gds picture place-picture views check-views bumps signoff check-floorplan signoff-bench signoff-early signoff-ci ci clean FORCE
all: place

# Case files from the C model
include model/cases.mk

# Stamps hold the hashes of a stage's inputs and change only when the content does, so a stage
# reruns when its scripts, sources or the previous stage's result change, not when a date does.
update_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
SYNTH_INPUTS := flow/setup.tcl flow/synth.tcl $(RTL)
$(BUILD)/synth/inputs.sha256: $(SYNTH_INPUTS) FORCE
	@$(call update_stamp,$(SYNTH_INPUTS))
$(SYNTH_V): $(BUILD)/synth/inputs.sha256
	@echo "synth: $(words $(RTL)) RTL files"
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(BUILD)/synth/stat.rpt | tail -2
synth: $(SYNTH_V)

# Floorplan: scan flops, core size, macros, taps, blockages and pins
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(SYNTH_V)
$(BUILD)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	@$(call update_stamp,$(FLOORPLAN_INPUTS))
$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	$(OPENROAD) -no_init -exit flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }
	@grep "^floorplan:\|^scan:" $(BUILD)/floorplan/floorplan.log
floorplan: $(FLOORPLAN_DB)

# Power grid
PDN_INPUTS := flow/setup.tcl flow/pdn.tcl $(FLOORPLAN_DB)
$(BUILD)/pdn/inputs.sha256: $(PDN_INPUTS) FORCE
	@$(call update_stamp,$(PDN_INPUTS))
$(PDN_DB): $(BUILD)/pdn/inputs.sha256
	$(OPENROAD) -no_init -exit flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn/pdn.log; exit 1; }
	@grep "PSM-0040" $(BUILD)/pdn/pdn.log
pdn: $(PDN_DB)

# Placement: global placement, scan stitching, repair and legalization
PLACE_INPUTS := flow/setup.tcl flow/helpers.tcl flow/scan.tcl flow/place.tcl sdc/$(DESIGN)_func.sdc sdc/$(DESIGN)_shift.sdc $(PDN_DB)
$(BUILD)/place/inputs.sha256: $(PLACE_INPUTS) FORCE
	@$(call update_stamp,$(PLACE_INPUTS))
$(PLACE_DB): $(BUILD)/place/inputs.sha256
	$(OPENROAD) -no_init -exit flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -20 $(BUILD)/place/place.log; exit 1; }
	@grep "^place:\|^constraints:\|^macros:\|^supplies:" $(BUILD)/place/place.log
place: $(PLACE_DB)

# Clock tree: root gates at the clock pin, tree, branch balancing, functional repair at both
# corners, then shift-mode hold
CLOCK_INPUTS := flow/setup.tcl flow/helpers.tcl flow/scan.tcl flow/clock.tcl flow/shift_hold.tcl sdc/$(DESIGN)_func.sdc sdc/$(DESIGN)_shift.sdc $(PLACE_DB)
$(BUILD)/clock/inputs.sha256: $(CLOCK_INPUTS) FORCE
	@$(call update_stamp,$(CLOCK_INPUTS))
$(CLOCK_DB): $(BUILD)/clock/inputs.sha256
	$(OPENROAD) -no_init -exit flow/clock.tcl > $(BUILD)/clock/clock.log 2>&1 || { tail -20 $(BUILD)/clock/clock.log; exit 1; }
	@grep "^clock:" $(BUILD)/clock/clock.log
	$(OPENROAD) -no_init -exit flow/shift_hold.tcl > $(BUILD)/clock/shift_hold.log 2>&1 || { tail -20 $(BUILD)/clock/shift_hold.log; exit 1; }
	@grep "^shift:" $(BUILD)/clock/shift_hold.log
clock cts: $(CLOCK_DB)

# Global and detailed routing, antenna check and fill
ROUTE_INPUTS := flow/setup.tcl flow/helpers.tcl flow/route.tcl sdc/$(DESIGN)_func.sdc $(CLOCK_DB)
$(BUILD)/route/inputs.sha256: $(ROUTE_INPUTS) FORCE
	@$(call update_stamp,$(ROUTE_INPUTS))
$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	$(OPENROAD) -no_init -exit flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -20 $(BUILD)/route/route.log; exit 1; }
	@grep "^route:" $(BUILD)/route/route.log
route: $(ROUTE_DB)

# ECO round on the routed database: routed parasitics in a session of their own, repair of each
# mode in its own, then only the touched nets routed again
ECO_INPUTS := flow/setup.tcl flow/helpers.tcl flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_route.tcl sdc/$(DESIGN)_func.sdc sdc/$(DESIGN)_shift.sdc $(ROUTE_DB)
$(BUILD)/eco/inputs.sha256: $(ECO_INPUTS) FORCE
	@$(call update_stamp,$(ECO_INPUTS))
$(ECO_DB): $(BUILD)/eco/inputs.sha256
	$(OPENROAD) -no_init -exit flow/eco_extract.tcl > $(BUILD)/eco/eco_extract.log 2>&1 || { tail -20 $(BUILD)/eco/eco_extract.log; exit 1; }
	@grep "^eco:" $(BUILD)/eco/eco_extract.log
	RPE_ECO_MODE=func $(OPENROAD) -no_init -exit flow/eco_repair.tcl > $(BUILD)/eco/eco_func.log 2>&1 || { tail -20 $(BUILD)/eco/eco_func.log; exit 1; }
	@grep "^eco:" $(BUILD)/eco/eco_func.log
	RPE_ECO_MODE=shift $(OPENROAD) -no_init -exit flow/eco_repair.tcl > $(BUILD)/eco/eco_shift.log 2>&1 || { tail -20 $(BUILD)/eco/eco_shift.log; exit 1; }
	@grep "^eco:" $(BUILD)/eco/eco_shift.log
	$(OPENROAD) -no_init -exit flow/eco_route.tcl > $(BUILD)/eco/eco_route.log 2>&1 || { tail -20 $(BUILD)/eco/eco_route.log; exit 1; }
	@grep "^eco:" $(BUILD)/eco/eco_route.log
eco: $(ECO_DB)

# Threshold-voltage swaps on the routed database, one session a mode; no wire changes
SWAP_DB := $(BUILD)/swap/$(DESIGN)_swap_shift.odb
SWAP_INPUTS := flow/setup.tcl flow/helpers.tcl flow/eco_swap.tcl sdc/$(DESIGN)_func.sdc sdc/$(DESIGN)_shift.sdc $(ECO_DB)
$(BUILD)/swap/inputs.sha256: $(SWAP_INPUTS) FORCE
	@$(call update_stamp,$(SWAP_INPUTS))
$(SWAP_DB): $(BUILD)/swap/inputs.sha256
	RPE_SWAP_MODE=func $(OPENROAD) -no_init -exit flow/eco_swap.tcl > $(BUILD)/swap/swap_func.log 2>&1 || { tail -20 $(BUILD)/swap/swap_func.log; exit 1; }
	@grep "^swap:" $(BUILD)/swap/swap_func.log
	RPE_SWAP_MODE=shift $(OPENROAD) -no_init -exit flow/eco_swap.tcl > $(BUILD)/swap/swap_shift.log 2>&1 || { tail -20 $(BUILD)/swap/swap_shift.log; exit 1; }
	@grep "^swap:" $(BUILD)/swap/swap_shift.log
swap: $(SWAP_DB)

# Final database, DEF, netlist, SPEF and SDC
FINAL_INPUTS := flow/setup.tcl flow/helpers.tcl flow/finish.tcl sdc/$(DESIGN)_func.sdc $(SWAP_DB)
$(BUILD)/final/inputs.sha256: $(FINAL_INPUTS) FORCE
	@$(call update_stamp,$(FINAL_INPUTS))
$(FINAL_DB): $(BUILD)/final/inputs.sha256
	$(OPENROAD) -no_init -exit flow/finish.tcl > $(BUILD)/final/final.log 2>&1 || { tail -20 $(BUILD)/final/final.log; exit 1; }
	@grep "^final:" $(BUILD)/final/final.log
final: $(FINAL_DB)

# GDS: the DEF streamed with the platform's layer map, merged with the kit's cell layouts
$(FINAL_GDS): flow/stream.py $(FINAL_DB)
	$(PYTHON_EXE) flow/stream.py $(BUILD)/final/$(DESIGN)_final.def $@ > $(BUILD)/final/stream.log 2>&1 || { tail -20 $(BUILD)/final/stream.log; exit 1; }
	@grep "^stream:" $(BUILD)/final/stream.log
gds: $(FINAL_GDS)

# Layout picture for the documents
doc/rpe_layout.png: flow/picture.py $(FINAL_GDS)
	$(PYTHON_EXE) flow/picture.py $(FINAL_GDS) $@
picture: doc/rpe_layout.png

# Abstract and timing views, one corner a session
VIEW_INPUTS := flow/setup.tcl flow/helpers.tcl flow/views.tcl sdc/$(DESIGN)_func.sdc $(VIEW_DB)
VIEW_RUN := RPE_VIEW_FROM=$(VIEW_FROM) RPE_VIEW_DIR=$(VIEW_DIR) $(OPENROAD) -no_init -exit
$(VIEW_DIR)/$(DESIGN)_SS.lib $(VIEW_DIR)/$(DESIGN).lef &: $(VIEW_INPUTS)
	mkdir -p $(VIEW_DIR)
	RPE_VIEW_CORNER=slow $(VIEW_RUN) flow/views.tcl > $(VIEW_DIR)/views_SS.log 2>&1 || { tail -20 $(VIEW_DIR)/views_SS.log; exit 1; }
	@grep "^views:" $(VIEW_DIR)/views_SS.log
$(VIEW_DIR)/$(DESIGN)_FF.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEW_DIR)
	RPE_VIEW_CORNER=fast $(VIEW_RUN) flow/views.tcl > $(VIEW_DIR)/views_FF.log 2>&1 || { tail -20 $(VIEW_DIR)/views_FF.log; exit 1; }
	@grep "^views:" $(VIEW_DIR)/views_FF.log

# Constraints of each mode, resolved on the final layout
$(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc: $(VIEW_DIR)/$(DESIGN)_%.sdc: flow/setup.tcl flow/helpers.tcl flow/view_constraints.tcl sdc/$(DESIGN)_%.sdc $(VIEW_DB)
	mkdir -p $(VIEW_DIR)
	RPE_VIEW_MODE=$* $(VIEW_RUN) flow/view_constraints.tcl > $(VIEW_DIR)/$*_sdc.log 2>&1 || { tail -20 $(VIEW_DIR)/$*_sdc.log; exit 1; }
	@grep "^views:" $(VIEW_DIR)/$*_sdc.log

# Layout, netlist and parasitics as the final stage wrote them
$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_FROM)/$(DESIGN)_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@
$(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef: $(VIEW_DIR)/$(DESIGN).%: $(VIEW_DB)
	mkdir -p $(VIEW_DIR)
	cp $(VIEW_FROM)/$(DESIGN)_final.$* $@
views: $(VIEWS)
	@echo "views: $(words $(VIEWS)) views in $(VIEW_DIR)"

# Read the views back: the abstract against the floorplan, each timing model against the flat block
VIEW_CHECK_OUT ?= build/checks/views
check-views: $(VIEWS)
	tests/views/run.sh --out $(VIEW_CHECK_OUT) $(VIEW_DIR)

# Bump sources of the static drop analysis, at the nominal and the widest allowed pitch; the
# generated files are committed
bumps: $(PDN_DB)
	RPE_BUMP_DB=$(PDN_DB) RPE_BUMP_PITCH=50 $(OPENROAD) -no_init -exit flow/bumps.tcl | grep "^bumps:"
	RPE_BUMP_DB=$(PDN_DB) RPE_BUMP_PITCH=55 $(OPENROAD) -no_init -exit flow/bumps.tcl | grep "^bumps:"

# Full sign-off, recorded in runs/signoff.csv, the static drop at the widest bump pitch and over the
# straps alone (the block's own share), and the project's own checks on the final layout. The steps run
# in four groups side by side (the full run, the power script, the two drop runs, the other scripts),
# each step with its log in build/signoff/logs. Every step runs, so that one failure does not hide the
# others' figures, and the target fails if any did.
SIGNOFF_LOGS := build/signoff/logs
signoff: $(FINAL_GDS) $(VIEWS)
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	run() { local log=$(SIGNOFF_LOGS)/$$1.log; shift; echo "signoff: $$* (log $$log)"; \
	  if "$$@" > $$log 2>&1; then echo "signoff: done: $$*"; \
	  else echo "signoff: failed with $$?: $$*"; echo "  $$*" >> $(SIGNOFF_LOGS)/failed; fi; }; \
	run full $(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) --record --out build/signoff/full & \
	run power tests/power/run.sh --spef $(BUILD)/final/$(DESIGN)_final.spef $(FINAL_DB) & \
	{ run ir-wide $(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) -D feed=bumps55 --only ir --out build/signoff/ir-wide; \
	  run ir-straps $(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) -D feed=straps --only ir --out build/signoff/ir-straps; } & \
	{ run scan tests/scan/run.sh $(FINAL_DB) $(BUILD)/place/scan_chains.txt; \
	  run xcheck-rtl tests/xcheck/run.sh; \
	  run xcheck-netlist tests/xcheck/run.sh --netlist $(FINAL_DB); \
	  run metrics tests/metrics/run.sh --spef $(BUILD)/final/$(DESIGN)_final.spef $(FINAL_DB); \
	  run views tests/views/run.sh --out build/checks/views $(VIEW_DIR); } & \
	wait; \
	for step in full ir-wide ir-straps scan xcheck-rtl xcheck-netlist metrics power views; do \
	  echo "signoff: --- $$step, last lines"; tail -n 4 $(SIGNOFF_LOGS)/$$step.log; done; \
	if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff: failed:"; cat $(SIGNOFF_LOGS)/failed; exit 1; fi; \
	echo "signoff: every step passed"

# Floorplan and scan targets on the placed database
check-floorplan: $(PLACE_DB)
	RPE_CHECK_DB=$(PLACE_DB) $(OPENROAD) -no_init -exit tests/check_floorplan.tcl

# Sign-off runs for CI
signoff-bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
signoff-early: $(PLACE_DB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DB) --out build/signoff/ci-early
signoff-ci: signoff-bench signoff-early

ci:
	.ci/run

clean:
	rm -rf $(BUILD)

# Placement picture, flops coloured by unit, committed as doc/rpe_place.png
place-picture: $(PLACE_DB)
	PICTURE_DB=$(PLACE_DB) PICTURE_BOXES=$(BUILD)/place/boxes.txt $(OPENROAD) -no_init -exit flow/picture.tcl
	$(PYTHON_EXE) flow/place_picture.py $(BUILD)/place/boxes.txt doc/rpe_place.png 480
