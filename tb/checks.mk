CHECKS := build/checks
SCAN_NETLIST_ufd_engine ?= build/ufd_engine/6_final.v
SCAN_NETLIST_warta_ufd ?= build/warta_ufd/6_final.v
SCAN_REPORT_ufd_engine ?= build/ufd_engine/reports/scan_chains.rpt
SCAN_REPORT_warta_ufd ?= build/warta_ufd/reports/scan_chains.rpt
SCAN_BAD_CHAIN ?= 7
RESET_FORM ?= elaborated
CELL_MODELS := $(CHECKS)/cells/kit_cells.v

.PHONY: scan-netlists scan-shift-ufd_engine scan-shift-warta_ufd scan-shift-bad
.PHONY: reset-sim reset-sim-ufd_engine reset-sim-warta_ufd reset-sim-bad
.PHONY: expansion-rate expansion-rate-bad

# CELL MODELS
$(CELL_MODELS): tb/scan/cell_models.tcl
	@mkdir -p $(dir $@)
	@CELL_MODELS=$@ yosys -q -l $(CHECKS)/cells/cell_models.log -c tb/scan/cell_models.tcl > /dev/null

# NETLISTS FROM PLACEMENT
# Netlists of the placed databases, for the scan checks before routing
# (make scan-shift-LEVEL SCAN_NETLIST_ufd_engine=build/checks/netlists/ufd_engine.v ...)
scan-netlists:
	@mkdir -p $(CHECKS)/netlists
	@NETLIST_DB=build/ufd_engine/3_place.odb NETLIST_OUT=$(CHECKS)/netlists/ufd_engine.v \
	  openroad -no_init -no_splash -exit tb/scan/write_netlist.tcl > $(CHECKS)/netlists/ufd_engine.log 2>&1
	@NETLIST_DB=build/warta_ufd/3_place.odb NETLIST_OUT=$(CHECKS)/netlists/warta_ufd.v \
	  BLOCK_LEFS=build/ufd_engine/abstract/ufd_engine.lef \
	  openroad -no_init -no_splash -exit tb/scan/write_netlist.tcl > $(CHECKS)/netlists/warta_ufd.log 2>&1
	@ls -l $(CHECKS)/netlists/*.v

# SCAN SHIFT
scan-shift-ufd_engine: $(CELL_MODELS)
	@tb/scan/scan_shift.sh ufd_engine $(CHECKS)/scan_ufd_engine $(SCAN_NETLIST_ufd_engine) $(SCAN_NETLIST_ufd_engine) \
	  $(CELL_MODELS) ufd_engine=$(SCAN_REPORT_ufd_engine)

scan-shift-warta_ufd: $(CELL_MODELS)
	@tb/scan/scan_shift.sh warta_ufd $(CHECKS)/scan_warta_ufd $(SCAN_NETLIST_warta_ufd) $(SCAN_NETLIST_ufd_engine) \
	  $(CELL_MODELS) ufd_engine=$(SCAN_REPORT_ufd_engine) warta_ufd=$(SCAN_REPORT_warta_ufd)

# The engine netlist with the scan input of one flop moved to a functional net must fail on that chain alone.
scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_bad
	@python3 tb/scan/break_chain.py $(SCAN_NETLIST_ufd_engine) $(SCAN_BAD_CHAIN) $(CHECKS)/scan_bad/ufd_engine.v \
	  --models $(CELL_MODELS) tb/scan/icg_model.v rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_128x64.sv
	@tb/scan/scan_shift.sh ufd_engine $(CHECKS)/scan_bad/run $(CHECKS)/scan_bad/ufd_engine.v \
	  $(CHECKS)/scan_bad/ufd_engine.v $(CELL_MODELS) ufd_engine=$(SCAN_REPORT_ufd_engine) \
	  > $(CHECKS)/scan_bad/check.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^scan-shift' $(CHECKS)/scan_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "scan-shift-bad: the check passed a broken chain" >&2; exit 1; fi; \
	  grep -q -E '^FAIL chain +$(SCAN_BAD_CHAIN) .*pattern not received' $(CHECKS)/scan_bad/check.log \
	    && grep -q '^scan-shift ufd_engine: 19 chains passed, 1 failed' $(CHECKS)/scan_bad/check.log \
	    || { echo "scan-shift-bad: expected chain $(SCAN_BAD_CHAIN) alone to fail in simulation" >&2; exit 1; }; \
	  echo "scan-shift-bad: broken chain $(SCAN_BAD_CHAIN) found as expected"

# RESET SIMULATION
# RESET_FORM=source gives Icarus the RTL files themselves, which it cannot compile yet.
reset-sim-ufd_engine reset-sim-warta_ufd: reset-sim-%:
	@tb/scan/reset_sim.sh $* $(CHECKS)/reset_$* $(RESET_FORM)

# One pass or failure for each level
reset-sim:
	@passed=0; failed=0; \
	  for level in ufd_engine warta_ufd; do \
	    if tb/scan/reset_sim.sh $$level $(CHECKS)/reset_$$level $(RESET_FORM); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "reset-sim: $$passed passed, $$failed failed"; test $$failed -eq 0

# The top without the reset of the dispatcher's holding flags must show syn_ready at X.
reset-sim-bad:
	@mkdir -p $(CHECKS)/reset_bad
	@python3 tb/scan/remove_reset.py rtl/ufd_dispatch.sv holding $(CHECKS)/reset_bad/ufd_dispatch.sv
	@tb/scan/reset_sim.sh warta_ufd $(CHECKS)/reset_bad/run $(RESET_FORM) \
	  rtl/ufd_dispatch.sv=$(CHECKS)/reset_bad/ufd_dispatch.sv > $(CHECKS)/reset_bad/check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|reset-sim)' $(CHECKS)/reset_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "reset-sim-bad: the check passed a missing reset" >&2; exit 1; fi; \
	  grep -q '^FAIL control syn_ready: X or Z' $(CHECKS)/reset_bad/check.log \
	    && grep -q -E '^reset-sim warta_ufd: [0-9]+ passed, [1-9][0-9]* failed$$' $(CHECKS)/reset_bad/check.log \
	    || { echo "reset-sim-bad: expected syn_ready at X in a completed run" >&2; exit 1; }; \
	  echo "reset-sim-bad: missing reset of holding found as expected"

# EXPANSION RATE
# The testbench with the probe of tb/rate_probe.sv bound into it, built apart from the sign-off bench
RATE_WORK ?= $(CHECKS)/expansion_rate
RATE_BENCH := $(RATE_WORK)/obj/rate_bench
RATE_SOURCES ?= $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") \
  rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_128x64.sv tb/scan/icg_model.v tb/warta_ufd_tb.sv tb/rate_probe.sv

$(RATE_BENCH): $(RATE_SOURCES) design.json
	@mkdir -p $(RATE_WORK)
	@start=$$(date +%s); \
	  verilator --binary --timing -j 4 --threads 1 -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module warta_ufd_tb --Mdir $(RATE_WORK)/obj -o rate_bench $(RATE_SOURCES) > $(RATE_WORK)/verilate.log 2>&1 \
	    || { tail -n 20 $(RATE_WORK)/verilate.log >&2; rm -f $@; echo "expansion-rate: Verilator build failed" >&2; exit 1; }; \
	  echo "expansion-rate: built in $$(( $$(date +%s) - start )) s"

# Long-list cases, each staged alone as long_list.hex in its own folder, because the long_list test reads that name
RATE_CASE_DIR ?= tests/cases
RATE_CASES ?= long_list $(foreach n,1 2 3 4 5 6,long_list_time_pair_$(n)) \
  $(foreach n,1 2 3,long_list_column_pair_$(n))
RATE_STAGE ?= $(RATE_WORK)/cases
RATE_TIMEOUT ?= 120
RATE_STALLS := bank_port=[0-9]+ window_room=[0-9]+ push_staging=[0-9]+ find_queue=[0-9]+ squash=[0-9]+ other=[0-9]+

# The figure is the lowest rate over the cases, and any failed case withholds it.
expansion-rate: $(RATE_BENCH)
	@failed=0; count=0; lowest=; lowest_case=; start=$$(date +%s); \
	  for name in $(RATE_CASES); do \
	    count=$$((count + 1)); folder=$(RATE_STAGE)/$$name; log=$$folder/long_list.log; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    if [ ! -f $(RATE_CASE_DIR)/$$name.hex ]; then \
	      echo "expansion-rate: $$name has no case file $(RATE_CASE_DIR)/$$name.hex" >&2; failed=$$((failed + 1)); continue; fi; \
	    cp $(RATE_CASE_DIR)/$$name.hex $$folder/long_list.hex; \
	    timeout $(RATE_TIMEOUT) $(RATE_BENCH) +test=long_list +cases=$$folder > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 124 ]; then \
	      echo "expansion-rate: $$name timed out after $(RATE_TIMEOUT) s" >&2; failed=$$((failed + 1)); continue; fi; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q '^BENCH FAIL' $$log; then \
	      grep '^BENCH' $$log >&2; \
	      echo "expansion-rate: $$name failed its long_list run (exit status $$status), see $$log" >&2; \
	      failed=$$((failed + 1)); continue; fi; \
	    rate=$$(sed -n -E 's/^FIGURE expansion_rate_long_list ([0-9]+\.[0-9]{3})$$/\1/p' $$log); \
	    stalls=$$(sed -n -E 's/^NOTE stalls ($(RATE_STALLS))$$/\1/p' $$log); \
	    if [ $$(grep -c '^FIGURE' $$log) -ne 1 ] || [ -z "$$rate" ]; then \
	      echo "expansion-rate: $$name printed no single FIGURE expansion_rate_long_list line with a rate" >&2; \
	      failed=$$((failed + 1)); continue; fi; \
	    if [ $$(grep -c '^NOTE stalls' $$log) -ne 1 ] || [ -z "$$stalls" ]; then \
	      echo "expansion-rate: $$name printed no single NOTE stalls line with the six causes" >&2; \
	      failed=$$((failed + 1)); continue; fi; \
	    printf 'expansion-rate: %-24s %s  %s\n' $$name $$rate "$$stalls"; \
	    if [ -z "$$lowest" ] || awk "BEGIN { exit !($$rate < $$lowest) }"; then lowest=$$rate; lowest_case=$$name; fi; \
	  done; \
	  if [ $$failed -ne 0 ]; then \
	    echo "expansion-rate: $$failed of $$count cases failed, no figure" >&2; exit 1; fi; \
	  test $$count -gt 0 || { echo "expansion-rate: no cases" >&2; exit 1; }; \
	  echo "FIGURE expansion_rate_long_list $$lowest"; \
	  echo "expansion-rate: lowest rate $$lowest on $$lowest_case, $$count cases in $$(( $$(date +%s) - start )) s"

# The first workload window lists 15 vertices a round, so its run must fail on the 300-vertex check alone and
# withhold the figure, while the long_list case beside it still passes.
expansion-rate-bad: $(RATE_BENCH)
	@mkdir -p $(RATE_WORK)/bad_cases
	@cp tests/cases/long_list.hex tests/cases/workload.hex $(RATE_WORK)/bad_cases/
	@$(MAKE) --no-print-directory expansion-rate RATE_CASE_DIR=$(RATE_WORK)/bad_cases RATE_CASES="long_list workload" \
	  RATE_STAGE=$(RATE_WORK)/bad_runs > $(RATE_WORK)/bad_check.log 2>&1; status=$$?; \
	  cat $(RATE_WORK)/bad_check.log; \
	  log=$(RATE_WORK)/bad_runs/workload/long_list.log; \
	  if [ $$status -eq 0 ]; then echo "expansion-rate-bad: the check passed a case without a long list" >&2; exit 1; fi; \
	  grep -q 'rate probe: no growth round listed 300 vertices' $$log \
	    && grep -q '^BENCH FAIL 1 errors in long_list$$' $$log \
	    && ! grep -q '^FIGURE' $$log \
	    && grep -q -E '^expansion-rate: long_list +[0-9]+\.[0-9]{3} ' $(RATE_WORK)/bad_check.log \
	    && grep -q '^expansion-rate: 1 of 2 cases failed, no figure$$' $(RATE_WORK)/bad_check.log \
	    && ! grep -q '^FIGURE' $(RATE_WORK)/bad_check.log \
	    || { echo "expansion-rate-bad: expected the 300-vertex check alone to fail" >&2; exit 1; }; \
	  echo "expansion-rate-bad: short lists found as expected"
