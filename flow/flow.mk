FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
THREADS ?= 4
PYTHON ?= python3
STAGE := flow/lib/stage.sh
OPENROAD := openroad -no_init -no_splash -exit
LEVELS := ufd_engine warta_ufd
BLOCKS_warta_ufd := ufd_engine
# A level's own step after the ECO stage's data swaps, in the same stage: the top's clock balance on the routed database.
ECO_AFTER_warta_ufd := flow/warta_ufd/balance.tcl

ufd_engine_RTL ?= $(shell cd $(FLOW_ROOT) && $(PYTHON) flow/lib/design_files.py ufd_engine)
warta_ufd_RTL ?= $(shell cd $(FLOW_ROOT) && $(PYTHON) flow/lib/design_files.py warta_ufd)

export FLOW_ROOT
export FLOW_THREADS = $(THREADS)

flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_ROOT)/build/$(1) FLOW_BLOCKS=$(BLOCKS_$(1))
kit_libraries := $(wildcard $(foreach group,INVBUF_%_220122 SIMPLE_%_211120 AO_%_211120 OA_%_211120 SEQ_%_220123,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,*VT_SS_nldm,$(group)).lib*))
common_tcl := flow/lib/flow.tcl flow/lib/kit.tcl
block_views = $(foreach block,$(BLOCKS_$(1)),build/$(block)/stamps/abstract.hash)

kit_lefs := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram7_256x32.lef)
kit_gds := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LR]_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds)

# STAGES
# stage_rule LEVEL NAME PREVIOUS OUTPUT INPUTS COMMAND
define stage_rule
$(2)-$(1): $(if $(3),$(3)-$(1))
	@cd $(FLOW_ROOT) && mkdir -p build/$(1)/reports && $(STAGE) $(2)-$(1) build/$(1)/stamps/$(2).hash build/$(1)/$(4) build/$(1)/logs/$(2).log \
	  -- $(if $(3),build/$(1)/stamps/$(3).hash) flow/$(1)/setup.tcl $(common_tcl) $(5) -- env $(call flow_env,$(1)) $(6)
endef

define level_rules
.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) place_gp-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
synth-$(1): rtl-files-$(1)
$(call stage_rule,$(1),synth,,1_synth.odb,$$($(1)_RTL) $(call block_views,$(1)) $(kit_libraries) flow/lib/synth.tcl flow/stages/netlist.tcl,\
  FLOW_RTL="$$($(1)_RTL)" sh -c 'yosys -c flow/lib/synth.tcl && $(OPENROAD) flow/stages/netlist.tcl')
$(call stage_rule,$(1),scan,synth,1_scan.odb,flow/stages/scan.tcl scripts/scan_insert.tcl,$(OPENROAD) flow/stages/scan.tcl)
$(call stage_rule,$(1),floorplan,scan,2_floorplan.odb,$(call block_views,$(1)) flow/lib/floorplan.tcl flow/stages/floorplan.tcl flow/$(1)/floorplan.tcl constraints/$(1).func.sdc,\
  $(OPENROAD) flow/stages/floorplan.tcl)
$(call stage_rule,$(1),pdn,floorplan,2_pdn.odb,flow/stages/pdn.tcl flow/$(1)/pdn.tcl,$(OPENROAD) flow/stages/pdn.tcl)
$(call stage_rule,$(1),place_gp,pdn,3_place_gp.odb,flow/stages/place_gp.tcl scripts/scan_insert.tcl constraints/$(1).func.sdc,\
  $(OPENROAD) flow/stages/place_gp.tcl)
$(call stage_rule,$(1),place,place_gp,3_place.odb,flow/stages/place.tcl flow/$(1)/eco.tcl constraints/$(1).func.sdc,\
  $(OPENROAD) flow/stages/place.tcl)
$(call stage_rule,$(1),cts,place,4_cts.odb,flow/stages/cts_tree.tcl flow/stages/cts.tcl flow/lib/clock.tcl flow/$(1)/clock.tcl \
  $(wildcard flow/$(1)/clock_partitions.tcl) flow/$(1)/route.tcl constraints/$(1).func.sdc,\
  sh -c '$(OPENROAD) flow/stages/cts_tree.tcl && $(OPENROAD) flow/stages/cts.tcl')
$(call stage_rule,$(1),groute,cts,5_groute.odb,flow/stages/groute.tcl flow/lib/clock.tcl flow/$(1)/route.tcl constraints/$(1).func.sdc,$(OPENROAD) flow/stages/groute.tcl)
$(call stage_rule,$(1),route,groute,5_route.odb,flow/stages/route.tcl flow/$(1)/route.tcl,$(OPENROAD) flow/stages/route.tcl)
$(call stage_rule,$(1),eco,route,5_eco.odb,flow/stages/eco.tcl flow/stages/extract.tcl flow/lib/clock.tcl flow/$(1)/route.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(ECO_AFTER_$(1)),\
  $(if $(ECO_AFTER_$(1)),sh -c '$(OPENROAD) flow/stages/eco.tcl && $(OPENROAD) $(ECO_AFTER_$(1))',$(OPENROAD) flow/stages/eco.tcl))
$(call stage_rule,$(1),final,eco,6_final.odb,flow/stages/final.tcl flow/lib/clock.tcl flow/$(1)/route.tcl constraints/$(1).func.sdc,$(OPENROAD) flow/stages/final.tcl)
$(call stage_rule,$(1),gds,final,6_final.gds,scripts/def2gds.py $(foreach block,$(BLOCKS_$(1)),build/$(block)/6_final.gds),\
  $(PYTHON_EXE) scripts/def2gds.py --def build/$(1)/6_final.def --top $(1) --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --lef $(kit_lefs) $(foreach block,$(BLOCKS_$(1)),build/$(block)/abstract/$(block).lef) \
  --gds $(kit_gds) $(foreach block,$(BLOCKS_$(1)),build/$(block)/6_final.gds) --allow-empty 'fake.*' --out build/$(1)/6_final.gds)

rtl-files-$(1):
	@test -n "$$($(1)_RTL)" || { echo "synth-$(1): no RTL file list" >&2; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top reads the placed engine as a hardened block.
synth-warta_ufd: abstract-ufd_engine

# TIMING AFTER PLACEMENT
.PHONY: $(foreach level,$(LEVELS),timing-$(level))
$(foreach level,$(LEVELS),timing-$(level)): timing-%: place-%
	@cd $(FLOW_ROOT) && for mode in func shift; do env $(call flow_env,$*) FLOW_MODE=$$mode $(OPENROAD) flow/stages/timing.tcl \
	  > build/$*/logs/timing_$$mode.log 2>&1 || { tail -n 20 build/$*/logs/timing_$$mode.log; exit 1; }; \
	  echo "$* $$mode: $$(grep -h -E '^(worst slack|tns)' build/$*/reports/3_place_timing_$$mode.rpt | tr '\n' ' ')"; done

# HARDENED VIEWS
.PHONY: abstract-ufd_engine
abstract-ufd_engine: final-ufd_engine
	@cd $(FLOW_ROOT) && $(STAGE) abstract-ufd_engine build/ufd_engine/stamps/abstract.hash build/ufd_engine/abstract/ufd_engine.lef build/ufd_engine/logs/abstract.log \
	  -- build/ufd_engine/stamps/final.hash flow/stages/abstract.tcl flow/lib/clock.tcl constraints/ufd_engine.func.sdc $(common_tcl) -- \
	  env $(call flow_env,ufd_engine) sh -c 'for corner in SS FF TT; do FLOW_CORNER=$$corner $(OPENROAD) flow/stages/abstract.tcl || exit 1; done'

# The top's own abstract for chip integration, with the partitions' views read as hardened blocks.
.PHONY: abstract-warta_ufd
abstract-warta_ufd: final-warta_ufd
	@cd $(FLOW_ROOT) && $(STAGE) abstract-warta_ufd build/warta_ufd/stamps/abstract.hash build/warta_ufd/abstract/warta_ufd.lef build/warta_ufd/logs/abstract.log \
	  -- build/warta_ufd/stamps/final.hash flow/stages/abstract.tcl flow/lib/clock.tcl constraints/warta_ufd.func.sdc $(common_tcl) -- \
	  env $(call flow_env,warta_ufd) sh -c 'for corner in SS FF TT; do FLOW_CORNER=$$corner $(OPENROAD) flow/stages/abstract.tcl || exit 1; done'

# FLOORPLAN CHECKS
CHECK_DB_ufd_engine ?= 3_place.odb
CHECK_DB_warta_ufd ?= 3_place.odb
.PHONY: check-floorplan check-floorplan-bad check-floorplan-ufd_engine check-floorplan-warta_ufd
check-floorplan: check-floorplan-ufd_engine

define check_rule
check-floorplan-$(1): $(2)-$(1)
	@cd $(FLOW_ROOT) && { env $(call flow_env,$(1)) FLOW_DB=build/$(1)/$(CHECK_DB_$(1)) $(OPENROAD) scripts/check_floorplan.tcl \
	  > build/$(1)/reports/check_floorplan.log 2>&1; status=$$$$?; grep -E '^(PASS|FAIL|check_floorplan)' build/$(1)/reports/check_floorplan.log; \
	  grep -q '^check_floorplan: 0 failed' build/$(1)/reports/check_floorplan.log && test $$$$status -eq 0; }
endef
$(eval $(call check_rule,ufd_engine,place))
$(eval $(call check_rule,warta_ufd,place))

# The top's netlist for the early sign-off run, with the engines as black boxes and no abstract needed.
.PHONY: synth-rtl-warta_ufd
synth-rtl-warta_ufd:
	@cd $(FLOW_ROOT) && mkdir -p build/warta_ufd_rtl/reports && $(STAGE) synth-rtl-warta_ufd build/warta_ufd_rtl/synth.hash build/warta_ufd_rtl/1_synth.v \
	  build/warta_ufd_rtl/synth.log -- flow/warta_ufd/setup.tcl $(common_tcl) $(warta_ufd_RTL) $(kit_libraries) flow/lib/synth.tcl -- \
	  env FLOW_LEVEL=warta_ufd FLOW_BUILD=$(FLOW_ROOT)/build/warta_ufd_rtl FLOW_RTL="$(warta_ufd_RTL)" yosys -c flow/lib/synth.tcl

# A copy of the settings with a narrower pin channel and a lower utilization must fail.
check-floorplan-bad: place_gp-ufd_engine
	@cd $(FLOW_ROOT) && mkdir -p build/flow/bad && \
	  sed -e 's/^set pin_channel 12.0/set pin_channel 11.0/' -e 's/^set utilization 0.53/set utilization 0.45/' \
	  flow/ufd_engine/setup.tcl > build/flow/bad/setup.tcl && \
	  test $$(diff flow/ufd_engine/setup.tcl build/flow/bad/setup.tcl | grep -c '^>') -eq 2 || { echo "check-floorplan-bad: settings not altered" >&2; exit 1; }
	@cd $(FLOW_ROOT) && env $(call flow_env,ufd_engine) FLOW_SETUP=build/flow/bad/setup.tcl FLOW_DB=build/ufd_engine/3_place_gp.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/flow/bad/check.log 2>&1; status=$$?; \
	  grep -E '^FAIL' build/flow/bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed broken settings" >&2; exit 1; fi; \
	  grep -q '^FAIL utilization' build/flow/bad/check.log && grep -q '^FAIL bank pairs' build/flow/bad/check.log && grep -q '^FAIL list macros' build/flow/bad/check.log \
	  || { echo "check-floorplan-bad: expected failures missing" >&2; exit 1; }; \
	  echo "check-floorplan-bad: broken settings rejected as expected"

# CONTINUOUS INTEGRATION
# The engine through global placement: the stages stop on unmatched SDC names, illegal macros, an open supply
# and unconstrained endpoints.
.PHONY: ci-flow constraints-ufd_engine
ci-flow:
	@$(MAKE) --no-print-directory -C $(FLOW_ROOT) -f flow/flow.mk THREADS=8 constraints-ufd_engine check-floorplan-bad

constraints-ufd_engine: place_gp-ufd_engine
	@cd $(FLOW_ROOT) && $(STAGE) constraints-ufd_engine build/ufd_engine/stamps/constraints.hash build/ufd_engine/reports/constraints_shift.rpt \
	  build/ufd_engine/logs/constraints.log -- build/ufd_engine/stamps/place_gp.hash flow/stages/constraints.tcl \
	  constraints/ufd_engine.func.sdc constraints/ufd_engine.shift.sdc $(common_tcl) -- \
	  env $(call flow_env,ufd_engine) sh -c 'for mode in func shift; do FLOW_MODE=$$mode $(OPENROAD) flow/stages/constraints.tcl || exit 1; done'

# PICTURES
.PHONY: images
images: place-ufd_engine place-warta_ufd
	@cd $(FLOW_ROOT) && mkdir -p doc/images && \
	  $(PYTHON_EXE) scripts/layout_image.py build/ufd_engine/3_place.def doc/images/ufd_engine_placed.png $(kit_lefs) && \
	  $(PYTHON_EXE) scripts/layout_image.py build/warta_ufd/3_place.def doc/images/warta_ufd_placed.png $(kit_lefs) \
	    build/ufd_engine/abstract/ufd_engine.lef

# The routed levels from their GDS, SRAMs drawn at their LEF size and the partitions outlined
.PHONY: images-routed
images-routed: gds-ufd_engine gds-warta_ufd
	@cd $(FLOW_ROOT) && mkdir -p doc/images && \
	  $(PYTHON_EXE) scripts/gds_image.py build/warta_ufd/6_final.gds doc/images/warta_ufd_routed.png --block ufd_engine \
	    --lef $(filter %fakeregfile_128x64.lef %fakeram7_256x32.lef,$(kit_lefs)) && \
	  $(PYTHON_EXE) scripts/gds_image.py build/ufd_engine/6_final.gds doc/images/ufd_engine_routed.png --width 600 \
	    --lef $(filter %fakeregfile_128x64.lef %fakeram7_256x32.lef,$(kit_lefs))
