# Reference model, code vectors and ordering models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MURPHI_MODELS = partition_messages partition_cycle

# Rules flipped to replay each counterexample (model:RULE=value,...)
MURPHI_COUNTEREXAMPLES = \
  partition_cycle:BYPASS_PREVIOUS_ALLOCATION=false \
  partition_cycle:HAZARD_ON_WRITES=false \
  partition_cycle:MERGED_LINE_YIELDS_TO_DECODE=false \
  partition_cycle:WRITE_BACK_MERGED_LINE=false \
  partition_cycle:WRITE_BACK_KEEPS_MASK=false \
  partition_messages:DFI_DROPS_READS_ON_RESET=false \
  partition_messages:DFI_DROPS_READS_ON_RESET=false,IGNORE_UNEXPECTED_READ_DATA=true

.PHONY: model model-selftest model-vectors model-counterexamples

# Build and run one checker: $(1) model source, $(2) name in the build folder
define murphi_check
command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }; \
mkdir -p $(MODEL_BUILD); \
$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$(2).c $(1) || exit 1; \
gcc -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread || exit 1; \
start=$$(date +%s); \
timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; \
status=$$?; \
echo "model: $(2) exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -m1 -E '^\s+[0-9]+ states' $(MODEL_BUILD)/$(2).log | sed 's/^\s*//')"
endef

model:
	@for name in $(MURPHI_MODELS); do \
	  echo "model: checking model/murphi/$$name.m"; \
	  $(call murphi_check,model/murphi/$$name.m,$$name); \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -m1 -A2 "error trace for" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done; \
	echo "model: PASS"

# Every flipped rule must bring its counterexample back
model-counterexamples:
	@mkdir -p $(MODEL_BUILD)/counterexamples
	@for case in $(MURPHI_COUNTEREXAMPLES); do \
	  name=$${case%%:*}; rules=$${case#*:}; \
	  variant=$$name-$$(echo $$rules | tr ',=' '_-' | tr 'A-Z' 'a-z'); \
	  cp model/murphi/$$name.m $(MODEL_BUILD)/counterexamples/$$variant.m; \
	  for rule in $$(echo $$rules | tr ',' ' '); do \
	    sed -i "s/^  $${rule%%=*}: [a-z]*;/  $${rule%%=*}: $${rule#*=};/" $(MODEL_BUILD)/counterexamples/$$variant.m; \
	  done; \
	  if cmp -s model/murphi/$$name.m $(MODEL_BUILD)/counterexamples/$$variant.m; then \
	    echo "model: $$case changed nothing"; exit 1; \
	  fi; \
	  echo "model: replaying $$case"; \
	  $(call murphi_check,$(MODEL_BUILD)/counterexamples/$$variant.m,counterexamples/$$variant); \
	  if [ $$status -eq 0 ] || ! grep -q "error trace for" $(MODEL_BUILD)/counterexamples/$$variant.log; then \
	    echo "model: $$case found no counterexample"; exit 1; \
	  fi; \
	  grep -A2 "error trace for" $(MODEL_BUILD)/counterexamples/$$variant.log | tail -1 | sed 's/^\s*/model:   /'; \
	done; \
	echo "model: every counterexample reproduced"

model-selftest:
	@echo "model: reference model self-test"
	@python3 model/selftest.py
	@echo "model: device errors that make poison correctable"
	@python3 model/poison_distance.py
	@echo "model: checking that tests/cases holds the current vectors"
	@mkdir -p $(MODEL_BUILD)/vectors
	@python3 model/gen_vectors.py --out $(MODEL_BUILD)/vectors
	@for file in code_vectors.hex merge_vectors.hex; do \
	  cmp -s $(MODEL_BUILD)/vectors/$$file tests/cases/$$file || { echo "model: tests/cases/$$file is stale, run make model-vectors"; exit 1; }; \
	done
	@echo "model: vectors current"

model-vectors:
	@python3 model/gen_vectors.py
