# Scan chain definitions and shift simulation

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_CPUS ?= 0-3
SCAN_OPENROAD := taskset -c $(SCAN_CPUS) $(or $(OPENROAD),openroad) -no_init -threads 4 -exit
SCAN_SIMULATE := taskset -c $(SCAN_CPUS) python3 scripts/scan_shift.py --jobs 4

# Databases to read, placed by default
# SCAN_DB names the database of whichever level is run, for example
# make ecc_part-scan-sim SCAN_DB=build/ecc_part/final.odb
ECC_PART_SCAN_DB ?= build/ecc_part/place.odb
DARWEN_ECC_SCAN_DB ?= build/darwen_ecc/place.odb
SCAN_PART_DB ?= build/ecc_part/place.odb

.PHONY: ecc_part-scan-chains ecc_part-scan-sim darwen_ecc-scan-chains darwen_ecc-scan-sim

ecc_part-scan-% darwen_ecc-scan-%: SHELL := /bin/bash
ecc_part-scan-% darwen_ecc-scan-%: .SHELLFLAGS := -o pipefail -c

# Partition chains and netlist
ecc_part-scan-chains:
	@mkdir -p $(SCAN_ROOT)/build/ecc_part/logs $(SCAN_ROOT)/build/ecc_part/scan
	cd $(SCAN_ROOT) && DESIGN=ecc_part SCAN_DB=$(or $(SCAN_DB),$(ECC_PART_SCAN_DB)) SCAN_NETLIST=build/ecc_part/scan/ecc_part.v \
	  $(SCAN_OPENROAD) scripts/scan_chains.tcl 2>&1 | tee build/ecc_part/logs/scan_chains.log

ecc_part-scan-sim: ecc_part-scan-chains
	cd $(SCAN_ROOT) && $(SCAN_SIMULATE) --design ecc_part --netlist build/ecc_part/scan/ecc_part.v \
	  --chains build/ecc_part/scan_chains.txt --build build/ecc_part/scan/sim 2>&1 | tee build/ecc_part/logs/scan_sim.log

# Top chains and netlist, with the partition's from its own database
# The partition's netlist goes into the top's simulation, so the 128 chains
# that pass through the partitions are shifted there as well.
darwen_ecc-scan-chains:
	@mkdir -p $(SCAN_ROOT)/build/darwen_ecc/logs $(SCAN_ROOT)/build/darwen_ecc/scan
	cd $(SCAN_ROOT) && DESIGN=ecc_part SCAN_DB=$(SCAN_PART_DB) SCAN_CHAINS=build/darwen_ecc/scan/ecc_part_chains.txt \
	  SCAN_NETLIST=build/darwen_ecc/scan/ecc_part.v $(SCAN_OPENROAD) scripts/scan_chains.tcl 2>&1 | tee build/darwen_ecc/logs/scan_part_chains.log
	cd $(SCAN_ROOT) && DESIGN=darwen_ecc SCAN_DB=$(or $(SCAN_DB),$(DARWEN_ECC_SCAN_DB)) SCAN_BLOCK_CHAINS=build/darwen_ecc/scan/ecc_part_chains.txt \
	  SCAN_NETLIST=build/darwen_ecc/scan/darwen_ecc.v $(SCAN_OPENROAD) scripts/scan_chains.tcl 2>&1 | tee build/darwen_ecc/logs/scan_chains.log

darwen_ecc-scan-sim: darwen_ecc-scan-chains
	cd $(SCAN_ROOT) && $(SCAN_SIMULATE) --design darwen_ecc --netlist build/darwen_ecc/scan/darwen_ecc.v \
	  --netlist build/darwen_ecc/scan/ecc_part.v --chains build/darwen_ecc/scan_chains.txt \
	  --build build/darwen_ecc/scan/sim 2>&1 | tee build/darwen_ecc/logs/scan_sim.log
