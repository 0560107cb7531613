# Testbench runs outside the sign-off tool

BENCH_DIR ?= build/bench
VERILATOR ?= verilator
JOBS ?= 4
DEPTHS ?= 16 32

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
macro_models = sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv $(BENCH_DIR)/cells/clock_gate_cell.sv
bench_flags = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb -j $(JOBS)

PART_TESTS = workload throughput errors mode backpressure resets hazards bist convert_stall poison_alias convert_reset_rmw poison_error
TOP_TESTS = bist bist_traffic ring errlog resets tap traffic errors convert_reset

.PHONY: depth-runs part-runs top-runs x-check clean-bench

# Behavioural clock gate cell, since Verilator cannot read the kit's primitives
$(BENCH_DIR)/cells/clock_gate_cell.sv:
	mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable;' '  always_latch if (!CLK) enable = ENA | SE;' '  assign GCLK = CLK & enable;' 'endmodule' > $@

# Partition bench at other tracker depths
depth-runs: $(BENCH_DIR)/cells/clock_gate_cell.sv
	@for depth in $(DEPTHS); do \
	  echo "depth-runs: building the partition bench with TRACKER_DEPTH $$depth"; \
	  $(VERILATOR) $(bench_flags) --top-module ecc_part_tb -DBENCH_TRACKER_DEPTH=$$depth \
	    --Mdir $(BENCH_DIR)/depth$$depth tb/ecc_part_tb.sv $(call design_files,ecc_part) $(macro_models) \
	    > $(BENCH_DIR)/depth$$depth.build.log 2>&1 || { echo "depth-runs: build failed, see $(BENCH_DIR)/depth$$depth.build.log"; exit 1; }; \
	  echo "depth-runs: running +test=throughput at TRACKER_DEPTH $$depth"; \
	  $(BENCH_DIR)/depth$$depth/Vecc_part_tb +test=throughput +period_ns=0.937 > $(BENCH_DIR)/depth$$depth.log 2>&1; \
	  grep -E "FIGURE|entry life" $(BENCH_DIR)/depth$$depth.log; \
	  awk -v depth=$$depth '$$2 == "rmw_writes_per_kcycle" { rate = $$3 } \
	    END { printf "depth-runs: %.1f sub-line writes per 1,000 cycles scaled to 16 entries, at least 200 required\n", rate * 16 / depth; \
	          exit rate * 16 / depth < 200 }' $(BENCH_DIR)/depth$$depth.log || { echo "depth-runs: TRACKER_DEPTH $$depth is below the rate"; exit 1; }; \
	  grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/depth$$depth.log | tail -1 | grep -qx "BENCH PASS" || { echo "depth-runs: TRACKER_DEPTH $$depth failed"; exit 1; }; \
	  echo "depth-runs: TRACKER_DEPTH $$depth passed"; \
	done

# Every run of a bench without extra plusargs; the bist_fault runs of the block
# bench need theirs and run only under the sign-off tool
$(BENCH_DIR)/part/Vecc_part_tb: tb/ecc_part_tb.sv tb/bench_code_pkg.svh tb/partition_checker.svh $(BENCH_DIR)/cells/clock_gate_cell.sv
	$(VERILATOR) $(bench_flags) --top-module ecc_part_tb --Mdir $(BENCH_DIR)/part \
	  tb/ecc_part_tb.sv $(call design_files,ecc_part) $(macro_models) > $(BENCH_DIR)/part.build.log 2>&1

$(BENCH_DIR)/top/Vdarwen_ecc_tb: tb/darwen_ecc_tb.sv tb/bench_code_pkg.svh tb/partition_checker.svh $(BENCH_DIR)/cells/clock_gate_cell.sv
	$(VERILATOR) $(bench_flags) --top-module darwen_ecc_tb --Mdir $(BENCH_DIR)/top \
	  tb/darwen_ecc_tb.sv $(call design_files,darwen_ecc) $(macro_models) > $(BENCH_DIR)/top.build.log 2>&1

part-runs: $(BENCH_DIR)/part/Vecc_part_tb
	@for test in $(PART_TESTS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +period_ns=0.937 > $(BENCH_DIR)/part.$$test.log 2>&1; \
	  echo "part $$test: $$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/part.$$test.log | tail -1) in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	done

top-runs: $(BENCH_DIR)/top/Vdarwen_ecc_tb
	@for test in $(TOP_TESTS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +period_ns=0.937 > $(BENCH_DIR)/top.$$test.log 2>&1; \
	  echo "top $$test: $$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/top.$$test.log | tail -1) in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	done

# Four-state simulation of the top after reset
x-check:
	scripts/x_after_reset.sh

clean-bench:
	rm -rf $(BENCH_DIR)
