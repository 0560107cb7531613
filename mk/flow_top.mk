# Top-level flow targets

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff

# Heavy runs take four pinned cores
# TOP_THREADS gives a run fewer threads while another session shares the cores.
TOP_CPUS ?= 0-3
TOP_THREADS ?= 4
TOP_RUN := taskset -c $(TOP_CPUS)
TOP_OPENROAD := cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen DESIGN=darwen_ecc $(TOP_RUN) $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit

TOP_BUILD := $(FLOW_ROOT)/build/darwen_ecc
TOP_LOGS := $(TOP_BUILD)/logs
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/designs/darwen_ecc.json"))["files"]))')
TOP_SETUP := flow/darwen_ecc/setup.tcl $(wildcard flow/lib/*.tcl)
TOP_SDC := $(wildcard constraints/darwen_ecc/*.sdc)

# The partition's abstract comes from its final database and SPEF
# ABSTRACT_SOURCE=$(PART_BUILD)/clock.odb gives views with the partition's
# tree and estimated wires, and place.odb views with an ideal clock, for
# work on the top before the partition is routed.
PART_BUILD := $(FLOW_ROOT)/build/ecc_part
ABSTRACT_SOURCE ?= $(PART_BUILD)/final.odb
PART_VIEWS := $(PART_BUILD)/views
PART_LEF := $(PART_VIEWS)/ecc_part.lef
PART_LIBS := $(foreach tag,SS TT FF,$(PART_VIEWS)/ecc_part_$(tag).lib)

# Record the content of a stage's inputs
# The stamp is rewritten only when a hash changes, so an untouched input
# does not rerun the stage.
define top_stamp
	@mkdir -p $(dir $@)
	@cd $(FLOW_ROOT) && sha256sum $(2) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(1) changed"; fi
endef

.PHONY: ecc_part-abstract darwen_ecc-synth darwen_ecc-floorplan darwen_ecc-power darwen_ecc-place \
	darwen_ecc-groute darwen_ecc-early darwen_ecc-early-synth darwen_ecc-clean TOP_FORCE \
	darwen_ecc-clock darwen_ecc-route darwen_ecc-final darwen_ecc-timing darwen_ecc-bumps darwen_ecc-gds \
	darwen_ecc-eco darwen_ecc-signoff

ecc_part-abstract: $(PART_LEF) $(PART_LIBS)
darwen_ecc-synth: $(TOP_BUILD)/synth/darwen_ecc.v
darwen_ecc-floorplan: $(TOP_BUILD)/floorplan.odb
darwen_ecc-power: $(TOP_BUILD)/power.odb
darwen_ecc-place: $(TOP_BUILD)/place.odb
darwen_ecc-groute: $(TOP_BUILD)/groute.odb

# Partition abstract, one session per corner
$(PART_VIEWS)/abstract.inputs.sha256: TOP_FORCE
	$(call top_stamp,the abstract,flow/abstract.tcl constraints/ecc_part/func.sdc $(wildcard flow/lib/*.tcl))

$(PART_VIEWS)/ecc_part_%.lib: $(ABSTRACT_SOURCE) $(PART_VIEWS)/abstract.inputs.sha256
	@mkdir -p $(PART_BUILD)/logs
	cd $(FLOW_ROOT) && ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) DESIGN=ecc_part \
	  ABSTRACT_CORNER=$(if $(filter SS,$*),slow,$(if $(filter TT,$*),typical,fast)) \
	  $(TOP_RUN) $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/abstract.tcl 2>&1 | tee $(PART_BUILD)/logs/abstract_$*.log

$(PART_LEF): $(PART_VIEWS)/ecc_part_SS.lib

# Synthesis of the top around the partition
$(TOP_BUILD)/synth/inputs.sha256: TOP_FORCE
	$(call top_stamp,top synthesis,designs/darwen_ecc.json designs/ecc_part.json $(TOP_RTL) flow/darwen_ecc/synth.tcl $(wildcard flow/lib/*.tcl))

$(TOP_BUILD)/synth/darwen_ecc.v: $(TOP_BUILD)/synth/inputs.sha256
	@mkdir -p $(TOP_LOGS)
	cd $(FLOW_ROOT) && DESIGN=darwen_ecc SYNTH_PERIOD_NS=0.937 $(TOP_RUN) $(YOSYS) -q -c flow/darwen_ecc/synth.tcl 2>&1 | tee $(TOP_LOGS)/synth.log

# Floorplan, power grid and placement
$(TOP_BUILD)/floorplan.inputs.sha256: TOP_FORCE
	$(call top_stamp,the top floorplan,flow/darwen_ecc/floorplan.tcl $(TOP_SETUP))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/darwen_ecc.v $(PART_LEF) $(TOP_BUILD)/floorplan.inputs.sha256
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/darwen_ecc/floorplan.tcl 2>&1 | tee $(TOP_LOGS)/floorplan.log

$(TOP_BUILD)/power.inputs.sha256: TOP_FORCE
	$(call top_stamp,the top power grid,flow/darwen_ecc/power.tcl $(TOP_SETUP))

$(TOP_BUILD)/power.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/power.inputs.sha256
	$(TOP_OPENROAD) flow/darwen_ecc/power.tcl 2>&1 | tee $(TOP_LOGS)/power.log

$(TOP_BUILD)/place.inputs.sha256: TOP_FORCE
	$(call top_stamp,the top placement,flow/darwen_ecc/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl scripts/scan_trace.tcl $(TOP_SETUP) $(TOP_SDC))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/power.odb $(PART_LIBS) $(TOP_BUILD)/place.inputs.sha256
	$(TOP_OPENROAD) flow/darwen_ecc/place.tcl 2>&1 | tee $(TOP_LOGS)/place.log

# Global route of the placed top, or of its clock stage once that exists,
# for the north strip's overflow
$(TOP_BUILD)/groute.odb: $(if $(wildcard $(TOP_BUILD)/clock.odb),$(TOP_BUILD)/clock.odb,$(TOP_BUILD)/place.odb) flow/darwen_ecc/route.tcl
	cd $(FLOW_ROOT) && ROUTE_STAGES=global QT_QPA_PLATFORM=offscreen DESIGN=darwen_ecc \
	  $(TOP_RUN) $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit flow/darwen_ecc/route.tcl 2>&1 | tee $(TOP_LOGS)/groute.log

# Stages after placement
# TOP_PLACE_DB names another placed database to start from, so that a trial
# can leave place.odb alone. PARTITION_IDEAL_CLOCK=1 accepts partition views
# written before the partition's tree was built.
TOP_PLACE_DB ?= $(TOP_BUILD)/place.odb
TOP_MODES := func shift capture bist
TOP_STAGE = cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen DESIGN=darwen_ecc
TOP_SESSION = $(TOP_RUN) $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit
TOP_LATE_TCL := flow/darwen_ecc/corners.tcl $(TOP_SETUP)
PART_GDS := $(PART_BUILD)/final.gds

darwen_ecc-clock: $(TOP_BUILD)/clock.odb
darwen_ecc-route: $(TOP_BUILD)/route.odb
darwen_ecc-timing: $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/final_$(mode).txt)
darwen_ecc-bumps: $(TOP_BUILD)/final_bumps.txt
darwen_ecc-gds: $(TOP_BUILD)/final.gds
darwen_ecc-final: darwen_ecc-timing darwen_ecc-bumps darwen_ecc-gds
darwen_ecc-eco: $(TOP_BUILD)/eco.odb

# Clock trees and timing repair
# The second session repairs shift hold on the database of the first. A
# failure there removes clock.odb, so that make runs both again.
$(TOP_BUILD)/clock.inputs.sha256: TOP_FORCE
	$(call top_stamp,the top clock trees,flow/darwen_ecc/clock.tcl flow/darwen_ecc/clock_shift.tcl flow/clock_strays.tcl flow/scan_reorder_runs.tcl scripts/scan_trace.tcl $(TOP_LATE_TCL) $(TOP_SDC))

$(TOP_BUILD)/clock.odb: $(TOP_PLACE_DB) $(PART_LIBS) $(TOP_BUILD)/clock.inputs.sha256
	@mkdir -p $(TOP_LOGS)
	$(TOP_STAGE) PLACE_ODB=$(TOP_PLACE_DB) $(TOP_SESSION) flow/darwen_ecc/clock.tcl 2>&1 | tee $(TOP_LOGS)/clock.log
	$(TOP_STAGE) $(TOP_SESSION) flow/darwen_ecc/clock_shift.tcl 2>&1 | tee $(TOP_LOGS)/clock_shift.log || { rm -f $@; exit 1; }

# Detailed route, fill and the keep-out check
# ROUTE_STAGES=resume starts from groute.odb and its guides, once the
# global route has been judged.
ROUTE_STAGES ?= detail
$(TOP_BUILD)/route.inputs.sha256: TOP_FORCE
	$(call top_stamp,the top routing,flow/darwen_ecc/route.tcl $(TOP_LATE_TCL))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/clock.odb $(TOP_BUILD)/route.inputs.sha256
	$(TOP_STAGE) ROUTE_STAGES=$(ROUTE_STAGES) $(TOP_SESSION) flow/darwen_ecc/route.tcl 2>&1 | tee $(TOP_LOGS)/route.log

# Final database, netlist and parasitics
# FINAL_SOURCE=route finishes the routed database without the ECO round.
FINAL_SOURCE ?= eco
$(TOP_BUILD)/final.inputs.sha256: TOP_FORCE
	$(call top_stamp,the top final stage,flow/darwen_ecc/final.tcl $(TOP_LATE_TCL) $(TOP_SDC))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(FINAL_SOURCE).odb $(TOP_BUILD)/final.inputs.sha256
	$(TOP_STAGE) FINAL_STEP=views FINAL_SOURCE=$(FINAL_SOURCE) $(TOP_SESSION) flow/darwen_ecc/final.tcl 2>&1 | tee $(TOP_LOGS)/final.log

# Final timing, one session a mode with both corners
$(TOP_BUILD)/final_%.txt: $(TOP_BUILD)/final.odb
	$(TOP_STAGE) FINAL_STEP=timing FINAL_MODE=$* $(TOP_SESSION) flow/darwen_ecc/final.tcl 2>&1 | tee $(TOP_LOGS)/final_$*.log

# Bump feed points, checked against the sign-off configuration
# The IR drop itself is the sign-off command's to judge.
$(TOP_BUILD)/final_bumps.txt: $(TOP_BUILD)/final.odb
	$(TOP_STAGE) FINAL_STEP=bumps $(TOP_SESSION) flow/darwen_ecc/final.tcl 2>&1 | tee $(TOP_LOGS)/final_bumps.log

# Layout with the partitions' own GDS
# A missing partition GDS stops the stream with a plain message from the
# script, rather than starting the partition's flow from here.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(wildcard $(PART_GDS))
	$(TOP_STAGE) FINAL_STEP=gds $(TOP_SESSION) flow/darwen_ecc/final.tcl 2>&1 | tee $(TOP_LOGS)/final_gds.log

# ECO round on the routed database
# The round extracts route.odb in a second session of its own, so it
# reads nothing that a later stage writes.
$(TOP_BUILD)/eco.inputs.sha256: TOP_FORCE
	$(call top_stamp,the top ECO round,flow/darwen_ecc/eco.tcl $(TOP_LATE_TCL) $(TOP_SDC))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco.inputs.sha256
	$(TOP_STAGE) $(TOP_SESSION) flow/darwen_ecc/eco.tcl 2>&1 | tee $(TOP_LOGS)/eco.log

# Whole sign-off run on the final layout
# It can take more cores than the flow, once the flow has ended.
TOP_SIGNOFF_CPUS ?= $(TOP_CPUS)
TOP_SIGNOFF_JOBS ?= 4
darwen_ecc-signoff: darwen_ecc-final
	cd $(FLOW_ROOT) && taskset -c $(TOP_SIGNOFF_CPUS) $(SIGNOFF) run signoff/darwen_ecc.toml -j $(TOP_SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) --out build/signoff/darwen_ecc.full 2>&1 | tee $(TOP_LOGS)/signoff.log

# Early sign-off on the placed top, or on its netlist
darwen_ecc-early: $(TOP_BUILD)/place.odb
	cd $(FLOW_ROOT) && $(TOP_RUN) $(SIGNOFF) run signoff/darwen_ecc.toml -j 4 --early build/darwen_ecc/place.odb \
	  --out build/signoff/darwen_ecc.early 2>&1 | tee $(TOP_LOGS)/early.log

darwen_ecc-early-synth: $(TOP_BUILD)/synth/darwen_ecc.v $(PART_LEF) $(PART_LIBS)
	cd $(FLOW_ROOT) && $(TOP_RUN) $(SIGNOFF) run signoff/darwen_ecc.toml -j 4 --early build/darwen_ecc/synth/darwen_ecc.v \
	  --out build/signoff/darwen_ecc.early 2>&1 | tee $(TOP_LOGS)/early_synth.log

darwen_ecc-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.png $(TOP_BUILD)/*.sha256 $(TOP_BUILD)/reports $(TOP_LOGS)
	rm -f $(TOP_BUILD)/*.txt $(TOP_BUILD)/*.def $(TOP_BUILD)/*.spef $(TOP_BUILD)/*.csv $(TOP_BUILD)/final.* $(TOP_BUILD)/klayout.lyt

TOP_FORCE:
