ifndef flow_env
$(error flow/reports.mk needs flow/flow.mk included first)
endif

STA := sta -no_init -no_splash -exit
CORNERS := SS FF

# ROUTED BUILD
# Paths count from the repository root. A SPEF of "placement" makes a level's clock report estimate wires from
# placement instead.
FINAL_DB_ufd_engine ?= build/ufd_engine/6_final.odb
FINAL_DB_warta_ufd ?= build/warta_ufd/6_final.odb
FINAL_NETLIST_ufd_engine ?= build/ufd_engine/6_final.v
FINAL_NETLIST_warta_ufd ?= build/warta_ufd/6_final.v
FINAL_SPEF_ufd_engine_SS ?= build/ufd_engine/6_final.spef
FINAL_SPEF_ufd_engine_FF ?= build/ufd_engine/6_final.spef
FINAL_SPEF_warta_ufd_SS ?= build/warta_ufd/6_final.spef
FINAL_SPEF_warta_ufd_FF ?= build/warta_ufd/6_final.spef
ENGINE_VIEW_SS ?= build/ufd_engine/abstract/ufd_engine_ss.lib
ENGINE_VIEW_FF ?= build/ufd_engine/abstract/ufd_engine_ff.lib
FLAT_UNANNOTATED_LIMIT ?= 0

# report_lines LOG PATTERN: prints the verdict lines, or the log's end when the script stopped early
report_lines = grep -E '^(PASS|FAIL|$(2))' $(1) || tail -n 20 $(1)

# TARGETS
define targets_rule
.PHONY: targets-$(1)
targets-$(1):
	@cd $(FLOW_ROOT) && mkdir -p build/$(1)/reports && { env $(call flow_env,$(1)) FLOW_DB=$(FINAL_DB_$(1)) \
	  $(OPENROAD) scripts/report_targets.tcl > build/$(1)/reports/targets.rpt 2>&1; status=$$$$?; \
	  $(call report_lines,build/$(1)/reports/targets.rpt,report_targets); \
	  grep -q '^report_targets $(1): [0-9]* passed, 0 failed' build/$(1)/reports/targets.rpt && test $$$$status -eq 0; }
endef
$(foreach level,$(LEVELS),$(eval $(call targets_rule,$(level))))

# Copies of the settings with tightened limits must fail every target on a measured value. The SLVT limit is
# negative because a level can hold no SLVT cell at all.
bad_edits_ufd_engine := -e 's/^set utilization 0.53/set utilization 0.45/' -e 's/^set aspect_ratio 1.2 /set aspect_ratio 1.6 /' \
  -e 's/^set slvt_limit 0.35/set slvt_limit -0.01/'
bad_additions_ufd_engine := set hold_area_limit 0.0\n
bad_failures_ufd_engine := hold_buffers slvt_share utilization outline
bad_edits_warta_ufd := -e 's/^set slvt_limit 0.35/set slvt_limit -0.01/'
bad_additions_warta_ufd := set hold_area_limit 0.0\nset top_aspect_ratio 3.0\nset channel_limit 11.9\n
bad_failures_warta_ufd := hold_buffers slvt_share outline channels

define bad_targets_rule
	@cd $(FLOW_ROOT) && mkdir -p build/$(1)/reports && \
	  sed $(bad_edits_$(1)) flow/$(1)/setup.tcl > build/$(1)/reports/targets_bad_setup.tcl && \
	  printf '$(bad_additions_$(1))' >> build/$(1)/reports/targets_bad_setup.tcl && \
	  test $$(diff flow/$(1)/setup.tcl build/$(1)/reports/targets_bad_setup.tcl | grep -c '^>') -eq 4 \
	  || { echo "targets-bad: $(1) settings not altered" >&2; exit 1; }
	@cd $(FLOW_ROOT) && env $(call flow_env,$(1)) FLOW_SETUP=build/$(1)/reports/targets_bad_setup.tcl FLOW_DB=$(FINAL_DB_$(1)) \
	  $(OPENROAD) scripts/report_targets.tcl > build/$(1)/reports/targets_bad.rpt 2>&1; status=$$?; \
	  grep -E '^FAIL' build/$(1)/reports/targets_bad.rpt; \
	  if [ $$status -eq 0 ]; then echo "targets-bad: $(1) passed tightened limits" >&2; exit 1; fi; \
	  for name in $(bad_failures_$(1)); do \
	    grep -q "^FAIL $$name " build/$(1)/reports/targets_bad.rpt && \
	    ! grep -q "^FAIL $$name .*not measured" build/$(1)/reports/targets_bad.rpt \
	    || { echo "targets-bad: $(1) did not fail $$name on a measured value" >&2; exit 1; }; \
	  done
endef

.PHONY: targets-bad
targets-bad:
	$(call bad_targets_rule,ufd_engine)
	$(call bad_targets_rule,warta_ufd)
	@echo "targets-bad: tightened limits rejected as expected"

# CLOCKS
# One corner a session: with several loaded, derived latencies mix the corners.
define clocks_rule
.PHONY: clocks-$(1)
clocks-$(1):
	@cd $(FLOW_ROOT) && mkdir -p build/$(1)/reports && status=0 && \
	$(foreach corner,$(CORNERS),{ env $(call flow_env,$(1)) REPORT_SCOPE=level REPORT_CORNER=$(corner) REPORT_DB=$(FINAL_DB_$(1)) \
	  REPORT_SPEF=$(FINAL_SPEF_$(1)_$(corner)) REPORT_VIEW=$(ENGINE_VIEW_$(corner)) $(OPENROAD) scripts/clock_report.tcl \
	  > build/$(1)/reports/clocks_$(corner).rpt 2>&1 || status=1; \
	  $(call report_lines,build/$(1)/reports/clocks_$(corner).rpt,clock_report); \
	  grep -q '^clock_report level $(corner): [0-9]* passed, 0 failed' build/$(1)/reports/clocks_$(corner).rpt || status=1; } && ) \
	exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call clocks_rule,$(level))))

# FLAT
flat_env = FLOW_LEVEL=warta_ufd FLOW_BUILD=$(FLOW_ROOT)/build/flat FLAT_OUT=$(FLOW_ROOT)/build/flat \
  FLAT_TOP_NETLIST=$(FINAL_NETLIST_warta_ufd) FLAT_PARTITION_NETLIST=$(FINAL_NETLIST_ufd_engine) \
  FLAT_TOP_SPEF=$(FINAL_SPEF_warta_ufd_$(1)) FLAT_PARTITION_SPEF=$(FINAL_SPEF_ufd_engine_$(1)) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) REPORT_CORNER=$(1)

.PHONY: clocks-flat flat-timing
clocks-flat:
	@cd $(FLOW_ROOT) && mkdir -p build/flat && status=0 && \
	$(foreach corner,$(CORNERS),{ env $(call flat_env,$(corner)) REPORT_SCOPE=flat $(STA) scripts/clock_report.tcl \
	  > build/flat/clocks_$(corner).rpt 2>&1 || status=1; \
	  $(call report_lines,build/flat/clocks_$(corner).rpt,clock_report); \
	  grep -q '^clock_report flat $(corner): [0-9]* passed, 0 failed' build/flat/clocks_$(corner).rpt || status=1; } && ) \
	exit $$status

flat-timing:
	@cd $(FLOW_ROOT) && mkdir -p build/flat && status=0 && \
	$(foreach mode,func shift,$(foreach corner,$(CORNERS),{ env $(call flat_env,$(corner)) REPORT_MODE=$(mode) \
	  $(STA) scripts/flat_timing.tcl > build/flat/timing_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|flat_timing)' build/flat/timing_$(mode)_$(corner).log || tail -n 20 build/flat/timing_$(mode)_$(corner).log; \
	  grep -q '^flat_timing $(mode) $(corner): 2 passed, 0 failed' build/flat/timing_$(mode)_$(corner).log || status=1; } && )) \
	exit $$status

# ABSTRACT TIMING
# The top with each partition as its Liberty view, in the path classes of the flat timing, to correlate with it
ABSTRACT_TIMING_DIR ?= build/abstract_timing
FLAT_TIMING_DIR ?= build/flat
timing_modes := func shift
timing_tables = $(foreach mode,$(timing_modes),$(foreach corner,$(CORNERS),$(1)/timing_$(mode)_$(corner).rpt))
abstract_tables := $(call timing_tables,$(ABSTRACT_TIMING_DIR))

define abstract_timing_rule
$(ABSTRACT_TIMING_DIR)/timing_$(1)_$(2).rpt: scripts/abstract_timing.tcl constraints/warta_ufd.$(1).sdc flow/warta_ufd/setup.tcl \
  $(common_tcl) $(FINAL_NETLIST_warta_ufd) $(FINAL_SPEF_warta_ufd_$(2)) $(ENGINE_VIEW_$(2))
	@cd $(FLOW_ROOT) && mkdir -p $(ABSTRACT_TIMING_DIR) && rm -f $$@ && \
	  env FLOW_LEVEL=warta_ufd FLOW_BUILD=$(ABSTRACT_TIMING_DIR) ABSTRACT_OUT=$(ABSTRACT_TIMING_DIR) \
	  ABSTRACT_TOP_NETLIST=$(FINAL_NETLIST_warta_ufd) ABSTRACT_TOP_SPEF=$(FINAL_SPEF_warta_ufd_$(2)) ABSTRACT_VIEW=$(ENGINE_VIEW_$(2)) \
	  REPORT_MODE=$(1) REPORT_CORNER=$(2) $(STA) scripts/abstract_timing.tcl > $(ABSTRACT_TIMING_DIR)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(ABSTRACT_TIMING_DIR)/timing_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(timing_modes),$(foreach corner,$(CORNERS),$(eval $(call abstract_timing_rule,$(mode),$(corner)))))

# correlation_run FOLDER: correlation.py on the abstract and flat tables copied under FOLDER
correlation_run = $(PYTHON) scripts/correlation.py --abstract $(1)/abstract --flat $(1)/flat --modes $(timing_modes) --corners $(CORNERS)
correlation_copies = rm -rf $(1) && mkdir -p $(1)/abstract $(1)/flat && cp $(abstract_tables) $(1)/abstract && \
  cp $(call timing_tables,$(FLAT_TIMING_DIR)) $(1)/flat
correlation_bad_dir = $(ABSTRACT_TIMING_DIR)/correlation_bad
first_table = timing_$(firstword $(timing_modes))_$(firstword $(CORNERS)).rpt
last_table = timing_$(lastword $(timing_modes))_$(lastword $(CORNERS)).rpt

.PHONY: abstract-timing correlation correlation-bad
abstract-timing: $(abstract_tables)
	@cd $(FLOW_ROOT) && for table in $(abstract_tables); do grep -h '^abstract_timing ' $${table%.rpt}.log || exit 1; done

correlation: $(abstract_tables)
	@cd $(FLOW_ROOT) && $(PYTHON) scripts/correlation.py --abstract $(ABSTRACT_TIMING_DIR) --flat $(FLAT_TIMING_DIR) \
	  --modes $(timing_modes) --corners $(CORNERS)

# Copies of the tables, each damaged in one way, must each be refused with the damaged file named. The unaltered
# copies must read, so that a refusal cannot come from a missing flat run.
correlation-bad: $(abstract_tables)
	@cd $(FLOW_ROOT) && bad=$(correlation_bad_dir) && $(call correlation_copies,$$bad/intact) && \
	  $(call correlation_run,$$bad/intact) > $$bad/intact.txt \
	  || { cat $$bad/intact.txt; echo "correlation-bad: the unaltered tables do not read" >&2; exit 1; }
	@cd $(FLOW_ROOT) && bad=$(correlation_bad_dir) && $(call correlation_copies,$$bad/truncated) && \
	  table=$$bad/truncated/flat/$(first_table) && \
	  head -n $$(( $$(grep -n '^class ' $$table | cut -d: -f1) + 4 )) $$table > $$table.part && mv $$table.part $$table && \
	  { if $(call correlation_run,$$bad/truncated) > $$bad/truncated.txt; then \
	    echo "correlation-bad: a truncated flat table was read" >&2; exit 1; fi; } && \
	  grep "^correlation: FAIL $$table: no row for" $$bad/truncated.txt \
	  || { cat $$bad/truncated.txt; echo "correlation-bad: the truncated table was not named" >&2; exit 1; }
	@cd $(FLOW_ROOT) && bad=$(correlation_bad_dir) && $(call correlation_copies,$$bad/unreadable) && \
	  table=$$bad/unreadable/abstract/$(first_table) && sed -i 's/^\(top to engine  *\)[-0-9.]*/\1n\/a/' $$table && \
	  { if $(call correlation_run,$$bad/unreadable) > $$bad/unreadable.txt; then \
	    echo "correlation-bad: an unreadable class row was read" >&2; exit 1; fi; } && \
	  grep "^correlation: FAIL $$table:[0-9]*: cannot read the class row 'top to engine" $$bad/unreadable.txt \
	  || { cat $$bad/unreadable.txt; echo "correlation-bad: the unreadable row was not named" >&2; exit 1; }
	@cd $(FLOW_ROOT) && bad=$(correlation_bad_dir) && $(call correlation_copies,$$bad/missing) && \
	  table=$$bad/missing/abstract/$(last_table) && rm $$table && \
	  { if $(call correlation_run,$$bad/missing) > $$bad/missing.txt; then \
	    echo "correlation-bad: a missing abstract table passed" >&2; exit 1; fi; } && \
	  grep "^correlation: FAIL .*No such file.*$$table" $$bad/missing.txt \
	  || { cat $$bad/missing.txt; echo "correlation-bad: the missing table was not named" >&2; exit 1; }
	@echo "correlation-bad: truncated, unreadable and missing tables refused as expected"

# IR SUM
# Each level's worst drop per rail, from its last whole sign-off run
IR_REPORTS ?= build/signoff/ufd_engine/report.json build/signoff/warta_ufd/report.json

.PHONY: ir-sum ir-sum-bad
ir-sum:
	@cd $(FLOW_ROOT) && $(PYTHON) scripts/ir_sum.py $(IR_REPORTS)

ir-sum-bad:
	@cd $(FLOW_ROOT) && for pair in "engine_high top_normal" "engine_high top_no_vss"; do \
	  set -- $$pair; \
	  if $(PYTHON) scripts/ir_sum.py tests/cases/ir_sum/$$1.json tests/cases/ir_sum/$$2.json; then \
	    echo "ir-sum-bad: $$1 with $$2 passed" >&2; exit 1; fi; \
	done; \
	echo "ir-sum-bad: both bad pairs rejected as expected"
