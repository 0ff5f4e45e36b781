export ROOT := $(CURDIR)
THREADS ?= 4

.PHONY: all lint bench check-bank-map early ci signoff clean

all: bench

# RTL AND BENCH
# The kit cell's own model has timing checks that Verilator cannot lint, so lint sees its ports only.
lint:
	mkdir -p build/lint
	printf 'module ICGx1_ASAP7_75t_R(output GCLK, input ENA, input SE, input CLK);\n  assign GCLK = CLK;\nendmodule\n' > build/lint/icg_ports.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module warta_ufd \
	  $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))") rtl/models/*.sv build/lint/icg_ports.sv

bench:
	signoff run signoff/warta_ufd.toml --only lock,design,bench,mutants --out build/signoff/bench_top
	signoff run signoff/ufd_engine.toml --only lock,design,bench,mutants --out build/signoff/bench_engine

# CONTINUOUS INTEGRATION
ci: check-bank-map check-model bench ci-flow early check-floorplan
	@echo "ci: 6 passed, 0 failed"

early: ci-flow synth-rtl-warta_ufd
	signoff run signoff/ufd_engine.toml --early build/ufd_engine/3_place_gp.odb --out build/signoff/early_engine
	signoff run signoff/warta_ufd.toml --early build/warta_ufd_rtl/1_synth.v --out build/signoff/early_top

include model/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*
