# Partition flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff

ECC_PART_BUILD := $(FLOW_ROOT)/build/ecc_part
ECC_PART_LOGS := $(ECC_PART_BUILD)/logs
ECC_PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/designs/ecc_part.json"))["files"]))')
FLOW_LIB := $(wildcard $(FLOW_ROOT)/flow/lib/*)
ECC_PART_SETUP := $(FLOW_ROOT)/flow/ecc_part/setup.tcl $(FLOW_LIB)
ECC_PART_SDC := $(wildcard $(FLOW_ROOT)/constraints/ecc_part/*.sdc)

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
	$(call content_stamp,floorplan,flow/ecc_part/floorplan.tcl $(ECC_PART_SETUP) $(ECC_PART_SDC))

$(ECC_PART_BUILD)/floorplan.odb: $(ECC_PART_BUILD)/synth/ecc_part.v $(ECC_PART_BUILD)/floorplan.inputs.sha256
	@mkdir -p $(ECC_PART_LOGS)
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(OPENROAD) -no_init -exit flow/ecc_part/floorplan.tcl 2>&1 | tee $(ECC_PART_LOGS)/floorplan.log

$(ECC_PART_BUILD)/power.inputs.sha256: FORCE
	$(call content_stamp,power grid,flow/ecc_part/power.tcl $(ECC_PART_SETUP))

$(ECC_PART_BUILD)/power.odb: $(ECC_PART_BUILD)/floorplan.odb $(ECC_PART_BUILD)/power.inputs.sha256
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(OPENROAD) -no_init -exit flow/ecc_part/power.tcl 2>&1 | tee $(ECC_PART_LOGS)/power.log

$(ECC_PART_BUILD)/place.inputs.sha256: FORCE
	$(call content_stamp,placement,flow/ecc_part/place.tcl flow/scan_swap.tcl $(ECC_PART_SETUP) $(ECC_PART_SDC))

$(ECC_PART_BUILD)/place.odb: $(ECC_PART_BUILD)/power.odb $(ECC_PART_BUILD)/place.inputs.sha256
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(OPENROAD) -no_init -exit flow/ecc_part/place.tcl 2>&1 | tee $(ECC_PART_LOGS)/place.log

# Checks on the placed partition
ecc_part-early: $(ECC_PART_BUILD)/place.odb
	cd $(FLOW_ROOT) && $(SIGNOFF) run signoff/ecc_part.toml -j 4 --early build/ecc_part/place.odb --out build/signoff/ecc_part.early 2>&1 | tee $(ECC_PART_LOGS)/early.log

ecc_part-floorplan-check: $(ECC_PART_BUILD)/place.odb
	cd $(FLOW_ROOT) && DESIGN=ecc_part $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(ECC_PART_LOGS)/floorplan_check.log

ecc_part-clean:
	rm -rf $(ECC_PART_BUILD)/synth $(ECC_PART_BUILD)/*.odb $(ECC_PART_BUILD)/*.sha256 $(ECC_PART_BUILD)/reports $(ECC_PART_LOGS)

FORCE:
