# REFERENCE MODEL, CASES AND PROTOCOL MODELS
PYTHON ?= python3
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR := rumur --deadlock-detection stuck
MODEL_CC := gcc -O2 -mcx16
CASE_FILES := $(sort $(wildcard tests/cases/*.hex))

.PHONY: model model-tools model-dispatch model-pipeline model-faults check-model check-bank-map check-cases

# model_run NAME SOURCE: generate, compile and run one verifier, which must report no error
define model_run
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(grep -E '^\s+[0-9]+ states' $(MODEL_BUILD)/$(1).log | tail -1 | sed -e 's/^\s*//' -e 's/\.$$//'), $$(( $$(date +%s) - start )) s wall"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  tail -60 $(MODEL_BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; fi
endef

# model_fault NAME SOURCE FAULT MESSAGE: a deliberately broken variant must fail with MESSAGE. It runs on one
# thread, because the first error found is then always the same.
define model_fault
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(3);/' $(2) > $(MODEL_BUILD)/$(1).m
	@grep -q '^  FAULT: $(3);' $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads 1 --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "$(1): fault not detected"; exit 1; fi; \
	if ! grep -q '$(4)' $(MODEL_BUILD)/$(1).log; then \
	  tail -40 $(MODEL_BUILD)/$(1).log; echo "$(1): failed for another reason"; exit 1; fi; \
	echo "$(1): failed as expected ($(4))"
endef

model: model-dispatch model-pipeline model-faults
	@echo "model: 2 models and 6 fault runs passed"

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is missing"; exit 1; }

model-dispatch: model-tools
	$(call model_run,dispatch,model/dispatch.m)

model-pipeline: model-tools
	$(call model_run,pipeline,model/pipeline.m)

model-faults: model-tools
	$(call model_fault,dispatch_fault1,model/dispatch.m,1,a free engine still has a window)
	$(call model_fault,dispatch_fault2,model/dispatch.m,2,belongs to another window)
	$(call model_fault,dispatch_fault3,model/dispatch.m,3,no first beat is accepted while no enabled engine is free)
	$(call model_fault,pipeline_fault1,model/pipeline.m,1,read misses the youngest write)
	$(call model_fault,pipeline_fault2,model/pipeline.m,2,growth lost or added)
	$(call model_fault,pipeline_fault3,model/pipeline.m,3,vertex listed twice)

# PYTHON CHECKS
check-model: check-cases
	$(PYTHON) model/ufd_model.py selftest
	@if $(PYTHON) model/ufd_model.py selftest-bad; then echo "graph self-test passed a wrong slot table"; exit 1; fi

check-bank-map:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) tests/check_bank_map.py
	@if $(PYTHON) tests/check_bank_map.py --time-coefficient 2 > $(MODEL_BUILD)/bank_map_bad.log 2>&1; then \
	  cat $(MODEL_BUILD)/bank_map_bad.log; echo "check-bank-map: wrong hash passed"; exit 1; fi; \
	tail -1 $(MODEL_BUILD)/bank_map_bad.log; echo "check-bank-map: wrong hash failed as expected"

# The committed cases must match a fresh run of the generator, and a corrupted copy must fail.
check-cases:
	@mkdir -p $(MODEL_BUILD)/cases
	@test -n "$(CASE_FILES)" || { echo "check-cases: no case files"; exit 1; }
	$(PYTHON) tests/gen_cases.py --out $(MODEL_BUILD)/cases > $(MODEL_BUILD)/gen_cases.log
	@for file in $(MODEL_BUILD)/cases/*.hex; do \
	  diff -q $$file tests/cases/$$(basename $$file) || { echo "check-cases: tests/cases/$$(basename $$file) is stale"; exit 1; }; \
	done
	$(PYTHON) model/ufd_model.py check $(CASE_FILES)
	@$(PYTHON) -c "import sys; words = [l for l in open(sys.argv[1]).read().splitlines() if not l.startswith('//')]; \
	  words[-1] = format(int(words[-1], 16) ^ 1, '032x'); open(sys.argv[2], 'w').write(chr(10).join(words) + chr(10))" \
	  tests/cases/adjacent.hex $(MODEL_BUILD)/corrupt.hex
	@if $(PYTHON) model/ufd_model.py check $(MODEL_BUILD)/corrupt.hex > $(MODEL_BUILD)/corrupt.log; then \
	  echo "check-cases: corrupted case passed"; exit 1; fi; \
	grep '^FAIL' $(MODEL_BUILD)/corrupt.log; echo "check-cases: corrupted case failed as expected"
