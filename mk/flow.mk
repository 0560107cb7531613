# Partition flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff

ECC_PART_BUILD := $(FLOW_ROOT)/build/ecc_part
ECC_PART_LOGS := $(ECC_PART_BUILD)/logs

# Thread count of every partition stage. Results repeat only at a fixed
# count, and a run alone on the machine can take eight.
ECC_PART_THREADS ?= 4
ECC_PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/designs/ecc_part.json"))["files"]))')
# Stamps list inputs relative to the checkout, so that a clone elsewhere
# reuses the stages that a build folder already holds.
FLOW_LIB := $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/flow/lib/*))
ECC_PART_SETUP := flow/ecc_part/setup.tcl $(FLOW_LIB)
ECC_PART_SDC := $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(FLOW_ROOT)/constraints/ecc_part/*.sdc))
# Only the final stage times the test modes. The stages before it read the
# functional constraints alone, so a test mode's change reruns only the final stage.
ECC_PART_FUNC_SDC := constraints/ecc_part/func.sdc

# Stop a piped recipe when the tool fails
ecc_part-% $(ECC_PART_BUILD)/%: SHELL := /bin/bash
ecc_part-% $(ECC_PART_BUILD)/%: .SHELLFLAGS := -o pipefail -c

# Record the content of a stage's inputs
# The file is rewritten only when a hash changes, so a fresh checkout or a
# touched file with the same content does not rerun the stage.
define content_stamp
	@mkdir -p $(dir $@)
	@cd $(FLOW_ROOT) && sha256sum $(2) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(1) changed"; fi
endef

.PHONY: ecc_part-synth ecc_part-floorplan ecc_part-power ecc_part-place ecc_part-early ecc_part-floorplan-check ecc_part-clean FORCE
.PHONY: ecc_part-clock ecc_part-groute ecc_part-route ecc_part-eco ecc_part-final ecc_part-signoff

ecc_part-synth: $(ECC_PART_BUILD)/synth/ecc_part.v
ecc_part-floorplan: $(ECC_PART_BUILD)/floorplan.odb
ecc_part-power: $(ECC_PART_BUILD)/power.odb
ecc_part-place: $(ECC_PART_BUILD)/place.odb

# Synthesis
$(ECC_PART_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,synthesis,designs/ecc_part.json $(ECC_PART_RTL) flow/synth.tcl $(FLOW_LIB))

$(ECC_PART_BUILD)/synth/ecc_part.v: $(ECC_PART_BUILD)/synth/inputs.sha256
	@mkdir -p $(ECC_PART_LOGS)
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(YOSYS) -q -c flow/synth.tcl 2>&1 | tee $(ECC_PART_LOGS)/synth.log

# Floorplan, power grid and placement
$(ECC_PART_BUILD)/floorplan.inputs.sha256: FORCE
	$(call content_stamp,floorplan,flow/ecc_part/floorplan.tcl $(ECC_PART_SETUP) $(ECC_PART_FUNC_SDC))

$(ECC_PART_BUILD)/floorplan.odb: $(ECC_PART_BUILD)/synth/ecc_part.v $(ECC_PART_BUILD)/floorplan.inputs.sha256
	@mkdir -p $(ECC_PART_LOGS)
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(OPENROAD) -no_init -threads $(ECC_PART_THREADS) -exit flow/ecc_part/floorplan.tcl 2>&1 | tee $(ECC_PART_LOGS)/floorplan.log

$(ECC_PART_BUILD)/power.inputs.sha256: FORCE
	$(call content_stamp,power grid,flow/ecc_part/power.tcl $(ECC_PART_SETUP))

$(ECC_PART_BUILD)/power.odb: $(ECC_PART_BUILD)/floorplan.odb $(ECC_PART_BUILD)/power.inputs.sha256
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(OPENROAD) -no_init -threads $(ECC_PART_THREADS) -exit flow/ecc_part/power.tcl 2>&1 | tee $(ECC_PART_LOGS)/power.log

$(ECC_PART_BUILD)/place.inputs.sha256: FORCE
	$(call content_stamp,placement,flow/ecc_part/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl scripts/scan_trace.tcl $(ECC_PART_SETUP) $(ECC_PART_FUNC_SDC))

$(ECC_PART_BUILD)/place.odb: $(ECC_PART_BUILD)/power.odb $(ECC_PART_BUILD)/place.inputs.sha256
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(OPENROAD) -no_init -threads $(ECC_PART_THREADS) -exit flow/ecc_part/place.tcl 2>&1 | tee $(ECC_PART_LOGS)/place.log

# Stages after placement run on pinned cores
ECC_PART_CPUS ?= 4-7
ECC_PART_OPENROAD := cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen DESIGN=ecc_part taskset -c $(ECC_PART_CPUS) $(OPENROAD) -no_init -threads $(ECC_PART_THREADS) -exit
ECC_PART_MODES := func shift capture bist
ECC_PART_TIMING := $(foreach mode,$(ECC_PART_MODES),$(foreach tag,SS FF,$(ECC_PART_BUILD)/final_$(mode)_$(tag).figures)) \
	$(ECC_PART_BUILD)/final_func_TT.figures

ecc_part-clock: $(ECC_PART_BUILD)/clock.odb
ecc_part-groute: $(ECC_PART_BUILD)/groute.odb
ecc_part-route: $(ECC_PART_BUILD)/route.odb
ecc_part-eco: $(ECC_PART_BUILD)/eco.odb
ecc_part-final: $(ECC_PART_BUILD)/final.odb $(ECC_PART_TIMING)
	@cd $(ECC_PART_BUILD) && for figures in $(notdir $(ECC_PART_TIMING)); do echo "$$figures: $$(tr '\n' ' ' < $$figures)"; done

# Clock tree
$(ECC_PART_BUILD)/clock.inputs.sha256: FORCE
	$(call content_stamp,the clock tree,flow/ecc_part/clock.tcl flow/clock_strays.tcl flow/scan_reorder.tcl scripts/scan_trace.tcl $(ECC_PART_SETUP) $(ECC_PART_FUNC_SDC))

$(ECC_PART_BUILD)/clock.odb: $(ECC_PART_BUILD)/place.odb $(ECC_PART_BUILD)/clock.inputs.sha256
	$(ECC_PART_OPENROAD) flow/ecc_part/clock.tcl 2>&1 | tee $(ECC_PART_LOGS)/clock.log

# Global and detailed routing
$(ECC_PART_BUILD)/route.inputs.sha256: FORCE
	$(call content_stamp,routing,flow/ecc_part/route.tcl $(ECC_PART_SETUP) $(ECC_PART_FUNC_SDC))

$(ECC_PART_BUILD)/groute.odb: $(ECC_PART_BUILD)/clock.odb $(ECC_PART_BUILD)/route.inputs.sha256
	$(ECC_PART_OPENROAD) flow/ecc_part/route.tcl 2>&1 | tee $(ECC_PART_LOGS)/groute.log

$(ECC_PART_BUILD)/route.odb: $(ECC_PART_BUILD)/groute.odb
	cd $(FLOW_ROOT) && export ROUTE_PART=detail && $(ECC_PART_OPENROAD) flow/ecc_part/route.tcl 2>&1 | tee $(ECC_PART_LOGS)/route.log

# Timing ECO on the extracted route: repair and reroute, then threshold swaps
$(ECC_PART_BUILD)/eco.inputs.sha256: FORCE
	$(call content_stamp,the ECO,flow/ecc_part/eco.tcl flow/ecc_part/eco_timing.tcl $(ECC_PART_SETUP) $(ECC_PART_FUNC_SDC))

$(ECC_PART_BUILD)/eco_routed.odb: $(ECC_PART_BUILD)/route.odb $(ECC_PART_BUILD)/eco.inputs.sha256
	$(ECC_PART_OPENROAD) flow/ecc_part/eco.tcl 2>&1 | tee $(ECC_PART_LOGS)/eco.log

$(ECC_PART_BUILD)/eco_swap.inputs.sha256: FORCE
	$(call content_stamp,the ECO swaps,flow/ecc_part/eco_swap.tcl flow/ecc_part/eco_timing.tcl $(ECC_PART_SETUP) $(ECC_PART_FUNC_SDC))

$(ECC_PART_BUILD)/eco.odb: $(ECC_PART_BUILD)/eco_routed.odb $(ECC_PART_BUILD)/eco_swap.inputs.sha256
	$(ECC_PART_OPENROAD) flow/ecc_part/eco_swap.tcl 2>&1 | tee $(ECC_PART_LOGS)/eco_swap.log

# Final database, netlist, SPEF and GDS, then timing by mode and corner
$(ECC_PART_BUILD)/final.inputs.sha256: FORCE
	$(call content_stamp,the final stage,flow/ecc_part/final.tcl $(ECC_PART_SETUP) $(ECC_PART_SDC))

# ECC_PART_FINAL_SOURCE=route finishes the routed database without the ECO round.
ECC_PART_FINAL_SOURCE ?= eco
$(ECC_PART_BUILD)/final.odb: $(ECC_PART_BUILD)/$(ECC_PART_FINAL_SOURCE).odb $(ECC_PART_BUILD)/final.inputs.sha256
	cd $(FLOW_ROOT) && export FINAL_SOURCE=$(ECC_PART_FINAL_SOURCE) && \
	  $(ECC_PART_OPENROAD) flow/ecc_part/final.tcl 2>&1 | tee $(ECC_PART_LOGS)/final.log

$(ECC_PART_BUILD)/final.gds $(ECC_PART_BUILD)/final.v: $(ECC_PART_BUILD)/final.odb

$(ECC_PART_BUILD)/final_%.figures: $(ECC_PART_BUILD)/final.odb
	cd $(FLOW_ROOT) && export FINAL_MODE=$(word 1,$(subst _, ,$*)) \
	  FINAL_CORNER=$(if $(filter SS,$(word 2,$(subst _, ,$*))),slow,$(if $(filter TT,$(word 2,$(subst _, ,$*))),typical,fast)) && \
	  $(ECC_PART_OPENROAD) flow/ecc_part/final.tcl 2>&1 | tee $(ECC_PART_LOGS)/final_$*.log

# Whole sign-off run on the final layout
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
ecc_part-signoff: $(ECC_PART_BUILD)/final.odb
	cd $(FLOW_ROOT) && taskset -c $(ECC_PART_CPUS) $(SIGNOFF) run signoff/ecc_part.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/ecc_part.full 2>&1 | tee $(ECC_PART_LOGS)/signoff.log

# Checks on the placed partition
ecc_part-early: $(ECC_PART_BUILD)/place.odb
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/ecc_part.toml -j 4 --early build/ecc_part/place.odb --out build/signoff/ecc_part.early 2>&1 | tee $(ECC_PART_LOGS)/early.log

ecc_part-floorplan-check: $(ECC_PART_BUILD)/place.odb
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(ECC_PART_LOGS)/floorplan_check.log

ecc_part-clean:
	rm -rf $(ECC_PART_BUILD)/synth $(ECC_PART_BUILD)/*.odb $(ECC_PART_BUILD)/*.sha256 $(ECC_PART_BUILD)/reports $(ECC_PART_LOGS)
	rm -f $(ECC_PART_BUILD)/*.figures $(ECC_PART_BUILD)/*.spef $(ECC_PART_BUILD)/final.* $(ECC_PART_BUILD)/eco_misses_before.txt

FORCE:
