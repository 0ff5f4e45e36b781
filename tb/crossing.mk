.PHONY: crossing-sim

# CROSSING SIMULATION
# The testbench with tb/crossing/ufd_sync_skew.sv in place of rtl/ufd_sync.sv, built apart from the sign-off bench.
# The build leaves out --x-initial, so the delayed copy of each synchronizer input starts at zero like the input.
CROSSING_WORK ?= build/checks/crossing
CROSSING_TRIALS ?= 100
CROSSING_BENCH := $(CROSSING_WORK)/obj/crossing_bench
CROSSING_SOURCES ?= $(filter-out rtl/ufd_sync.sv,$(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")) \
  tb/crossing/ufd_sync_skew.sv rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_128x64.sv tb/scan/icg_model.v \
  tb/warta_ufd_tb.sv

$(CROSSING_BENCH): $(CROSSING_SOURCES) design.json
	@mkdir -p $(CROSSING_WORK)
	@start=$$(date +%s); \
	  verilator --binary --timing -j 4 --threads 1 -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module warta_ufd_tb --Mdir $(CROSSING_WORK)/obj -o crossing_bench $(CROSSING_SOURCES) \
	    > $(CROSSING_WORK)/verilate.log 2>&1 \
	    || { tail -n 20 $(CROSSING_WORK)/verilate.log >&2; rm -f $@; echo "crossing-sim: Verilator build failed" >&2; exit 1; }; \
	  echo "crossing-sim: built in $$(( $$(date +%s) - start )) s"

# Each trial takes about 1.3 us of simulated time.
crossing-sim: $(CROSSING_BENCH)
	@log=$(CROSSING_WORK)/crossing_reset.log; \
	  timeout 300 $(CROSSING_BENCH) +test=crossing_reset +trials=$(CROSSING_TRIALS) \
	    +limit_ns=$$(( $(CROSSING_TRIALS) * 2000 + 5000 )) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || ! grep -q 'crossing sweep: ' $$log; then \
	    echo "crossing-sim: failed (exit status $$status): $$(grep -m 1 '^BENCH FAIL' $$log || tail -n 1 $$log)" >&2; exit 1; fi; \
	  echo "crossing-sim: passed, $$(sed -n 's/.*crossing sweep: //p' $$log), every counter read 5 or 0"
