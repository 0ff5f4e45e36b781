export ROOT := $(CURDIR)
THREADS ?= 4

.PHONY: all lint bench check-bank-map early ci signoff views own-checks power-sources clean

all: bench

# RTL AND BENCH
# The kit cell's own model has timing checks that Verilator cannot lint, so lint sees its ports only.
lint:
	mkdir -p build/lint
	printf 'module ICGx1_ASAP7_75t_R(output GCLK, input ENA, input SE, input CLK);\n  assign GCLK = CLK;\nendmodule\n' > build/lint/icg_ports.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module warta_ufd \
	  $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") rtl/models/*.sv build/lint/icg_ports.sv

bench:
	signoff run signoff/warta_ufd.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_top
	signoff run signoff/ufd_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_engine

# CONTINUOUS INTEGRATION
ci: check-bank-map check-model bench reset-sim expansion-rate crossing-sim ir-sum-bad ci-flow early check-floorplan
	@echo "ci: 10 passed, 0 failed"

early: ci-flow synth-rtl-warta_ufd
	signoff run signoff/ufd_engine.toml --early build/ufd_engine/3_place_gp.odb --out build/signoff/early_engine
	signoff run signoff/warta_ufd.toml --early build/warta_ufd_rtl/1_synth.v --out build/signoff/early_top

# SIGN-OFF
# Every level is rebuilt to GDS, judged by the signoff command, then by the project's own scripts. Every step runs
# even after a failure, and the target fails at the end if any did. The bump sources are written again from the
# top's final DEF first, so that the IR check reads the bumps of the die just built.
# The steps run side by side, SIGNOFF_JOBS at a time, each step's output kept together and its exit status written
# to build/signoff_status/STEP. Three orders stay: the engine's sign-off before the top's (both write
# runs/signoff.csv under --record), the IR sum after both (it reads their reports), and the two flat checks one
# after the other (they share build/flat).
SIGNOFF_LEVELS := ufd_engine warta_ufd
OWN_CHECKS := scan-shift-ufd_engine scan-shift-warta_ufd reset-sim expansion-rate targets-ufd_engine targets-warta_ufd \
  clocks-ufd_engine clocks-warta_ufd clocks-flat flat-timing ir-sum
SIGNOFF_JOBS ?= 4
SIGNOFF_STEPS := $(addprefix signoff-level-,$(SIGNOFF_LEVELS)) $(OWN_CHECKS)
SIGNOFF_STATUS := build/signoff_status

signoff: gds-ufd_engine abstract-ufd_engine gds-warta_ufd power-sources
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-step-,$(SIGNOFF_STEPS)) || true
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null); \
	  [ "$$status" = 0 ] || failed="$$failed $$(echo $$step | sed 's/^signoff-level-/signoff-/')"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

# One step of make signoff: runs it and writes its exit status, which is missing if the step never ran
signoff-level-%:
	signoff run signoff/$*.toml $(SIGNOFF_ARGS)

signoff-step-%:
	@echo "signoff step $* started $$(date -u +%FT%TZ)"; \
	$(MAKE) --no-print-directory $*; status=$$?; echo $$status > $(SIGNOFF_STATUS)/$*; \
	echo "signoff step $* ended $$(date -u +%FT%TZ) with status $$status"

signoff-step-signoff-level-warta_ufd: | signoff-step-signoff-level-ufd_engine
signoff-step-ir-sum: | signoff-step-signoff-level-ufd_engine signoff-step-signoff-level-warta_ufd
signoff-step-flat-timing: | signoff-step-clocks-flat

# The bump array at the top, from the final grid
power-sources: final-warta_ufd
	$(PYTHON) scripts/bump_sources.py build/warta_ufd/6_final.def --out signoff/warta_ufd.power.toml

# HAND-OFF VIEWS
views: gds-ufd_engine abstract-ufd_engine gds-warta_ufd abstract-warta_ufd
	@for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p build/views/$$level && \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/6_final.spef build/views/$$level/ && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc build/views/$$level/ || exit 1; \
	done
	cp build/ufd_engine/abstract/ufd_engine.lef build/ufd_engine/abstract/ufd_engine_*.lib build/views/ufd_engine/
	cp build/warta_ufd/abstract/warta_ufd.lef build/warta_ufd/abstract/warta_ufd_*.lib build/views/warta_ufd/
	@ls -l build/views/*
	@$(MAKE) --no-print-directory views-check

# ASSEMBLED GDS
VIEWS_DEF ?= build/warta_ufd/6_final.def
VIEWS_GDS ?= build/warta_ufd/6_final.gds
VIEWS_BLOCK_GDS ?= build/ufd_engine/6_final.gds
VIEWS_CHECKS ?= build/checks/views
VIEWS_BAD_MOVED ?= u_engine3
VIEWS_BAD_FLIPPED ?= u_engine5

.PHONY: views-check views-check-bad
views-check:
	@$(PYTHON_EXE) scripts/check_assembly.py --def $(VIEWS_DEF) --gds $(VIEWS_GDS) --blocks $(VIEWS_BLOCK_GDS)

# The top DEF with one partition moved by 10 um and another mirrored must fail on those two instances alone.
views-check-bad:
	@mkdir -p $(VIEWS_CHECKS)
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  $$1 == "-" && $$2 == "$(VIEWS_BAD_MOVED)" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 10 * units; break } } \
	  $$1 == "-" && $$2 == "$(VIEWS_BAD_FLIPPED)" { for (i = 1; i < NF; i++) if ($$i == ")") { $$(i + 1) = "FS"; break } } \
	  { print }' $(VIEWS_DEF) > $(VIEWS_CHECKS)/bad.def
	@$(PYTHON_EXE) scripts/check_assembly.py --def $(VIEWS_CHECKS)/bad.def --gds $(VIEWS_GDS) --blocks $(VIEWS_BLOCK_GDS) \
	  > $(VIEWS_CHECKS)/check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_assembly)' $(VIEWS_CHECKS)/check.log; \
	  if [ $$status -eq 0 ]; then echo "views-check-bad: the check passed a moved and a mirrored partition" >&2; exit 1; fi; \
	  grep -q '^FAIL $(VIEWS_BAD_MOVED): ' $(VIEWS_CHECKS)/check.log \
	    && grep -q '^FAIL $(VIEWS_BAD_FLIPPED): ' $(VIEWS_CHECKS)/check.log \
	    && [ "$$(grep -c '^FAIL .* in DEF$$' $(VIEWS_CHECKS)/check.log)" -eq 2 ] \
	    && grep -q '^check_assembly ' $(VIEWS_CHECKS)/check.log \
	    || { echo "views-check-bad: expected $(VIEWS_BAD_MOVED) and $(VIEWS_BAD_FLIPPED) alone to fail placement" >&2; exit 1; }; \
	  echo "views-check-bad: moved $(VIEWS_BAD_MOVED) and mirrored $(VIEWS_BAD_FLIPPED) found as expected"

include model/model.mk
-include flow/flow.mk
-include flow/reports.mk
-include tb/checks.mk
include tb/crossing.mk

clean:
	rm -rf build/*
