LEVELS := ide_engine ide_tx
STAGES := 1_floorplan 2_place 3_cts 4_route 4_eco 5_final
THREADS ?= 6
ENGINE_VIEW_STAGE ?= 5_final
export THREADS

.SECONDEXPANSION:
.SECONDARY:

include tools/tools.mk
-include formal/model.mk
-include flow/check/checks.mk
.DEFAULT_GOAL := all

.PHONY: all synth layout place ci signoff early check views pictures model clean handoff unit FORCE
all: layout

# sources
RTL_LIB := $(sort $(wildcard rtl/lib/*.sv))
RTL_ENGINE := $(sort $(wildcard rtl/engine/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
SOURCES_ide_engine := $(RTL_LIB) $(RTL_ENGINE)
SOURCES_ide_tx := $(RTL_LIB) rtl/engine/ide_engine.sv $(RTL_TOP)
CONSTRAINTS_ide_engine := $(sort $(wildcard flow/ide_engine/constraints/*.sdc))
CONSTRAINTS_ide_tx := $(sort $(wildcard flow/ide_tx/constraints/*.sdc))
FLOW_LIB := flow/lib/setup.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/rc.tcl flow/lib/tracks.tcl flow/lib/regions.tcl flow/lib/port_tree.tcl

# Each stage hangs on a stamp that holds the checksums of its inputs. The
# stamp is rewritten only when a checksum changes, so a stage is redone only
# when the content of its inputs changes, whatever their times.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/stamps/%.synth: FORCE tools/synth.tcl $$(SOURCES_$$*) $$(CONSTRAINTS_$$*)
	$(stamp)


STAGE_SCRIPT_1_floorplan := floorplan
STAGE_SCRIPT_2_place := place
STAGE_SCRIPT_3_cts := cts
STAGE_SCRIPT_4_route := route
STAGE_SCRIPT_4_eco := eco
STAGE_SCRIPT_5_final := final
STAGE_INPUT_1_floorplan = build/synth/$(1)/synth.v flow/$(1)/grid.tcl $(if $(filter ide_tx,$(1)),build/layout/ide_engine/abstract/ide_engine.lef)
STAGE_INPUT_2_place = build/layout/$(1)/1_floorplan.odb $(FLOW_HOOKS)
STAGE_INPUT_3_cts = build/layout/$(1)/2_place.odb $(FLOW_HOOKS)
STAGE_INPUT_4_route = build/layout/$(1)/3_cts.odb $(FLOW_HOOKS) $(if $(filter ide_engine,$(1)),flow/lib/max_rc.py)
STAGE_INPUT_4_eco = build/layout/$(1)/4_route.odb $(FLOW_HOOKS) flow/lib/max_rc.py
# the engine closes on its routed layout in an ECO stage of its own, and its
# final stage repairs hold once more as sign-off reads it
STAGE_INPUT_5_final = build/layout/$(1)/$(if $(filter ide_engine,$(1)),4_eco.odb $(FLOW_HOOKS) $(CASE_PORT_REPAIR) flow/lib/max_rc.py flow/lib/lef_vias.tcl,4_route.odb)

# every stage of the top times the engine by its views
BLOCK_VIEWS_ide_tx := $(foreach corner,slow typ fast,build/layout/ide_engine/abstract/ide_engine_$(corner).lib)

build/stamps/%.stage: FORCE flow/$$(*D)/$$(STAGE_SCRIPT_$$(*F)).tcl $$(call STAGE_INPUT_$$(*F),$$(*D)) $$(CONSTRAINTS_$$(*D)) $(FLOW_LIB) $$(BLOCK_VIEWS_$$(*D))
	$(stamp)

build/stamps/ide_engine.abstract: FORCE flow/ide_engine/abstract.tcl build/layout/ide_engine/$(ENGINE_VIEW_STAGE).odb $(CONSTRAINTS_ide_engine) $(FLOW_LIB)
	$(stamp)

# the engine's timing views come with its LEF
build/layout/ide_engine/abstract/%.lib: build/layout/ide_engine/abstract/ide_engine.lef ;

# targets by level and stage
synth: $(foreach level,$(LEVELS),build/synth/$(level)/synth.v)
counts: $(foreach level,$(LEVELS),build/synth/$(level)/counts/cells.csv)
place: $(foreach level,$(LEVELS),build/layout/$(level)/2_place.odb)
layout: $(foreach level,$(LEVELS),build/layout/$(level)/5_final.gds)
views: build/layout/ide_engine/abstract/ide_engine.lef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(level)-$(stage): build/layout/$(level)/$(stage).odb)))
$(foreach level,$(LEVELS),$(eval $(level): build/layout/$(level)/5_final.odb))

# pictures of each level's latest layout
pictures:
	for level in $(LEVELS); do \
	  stage=$$(ls build/layout/$$level/*.def | sort | tail -n 1 | xargs basename | sed 's/\.def$$//'); \
	  LEVEL=$$level STAGE=$$stage $(PICTURE) flow/lib/picture.tcl; \
	done

# the README's picture of the routed top, made from its GDS
runs/layout.png: build/layout/ide_tx/5_final.gds
	$(STREAM) -rd gds=$< -rd png=$@ -r flow/lib/layout_picture.py

# checks
# The floorplan check holds each placed level to the floorplan and scan
# targets; it is also run once on a damaged copy, which it must reject.
check: place
	for level in $(LEVELS); do \
	  LEVEL=$$level $(PICTURE) flow/check/floorplan.tcl || exit 1; \
	done
	LEVEL=ide_engine DAMAGE=tests/cases/floorplan_flipped_bank.tcl $(PICTURE) flow/check/floorplan.tcl > build/check_damaged.log 2>&1; \
	  status=$$?; grep -q "FLOORPLAN FAIL" build/check_damaged.log && [ $$status -ne 0 ] || \
	  { echo "the floorplan check passed a damaged floorplan"; exit 1; }
	python3 flow/check/flow_results.py --layout tests/cases/flow_results_bad > build/check_flow_bad.log 2>&1; \
	  status=$$?; grep -q "fail flow_ide_engine_drc" build/check_flow_bad.log && [ $$status -ne 0 ] || \
	  { echo "the flow results check passed a layout with a router violation"; exit 1; }

# unit benches
# Each bench is built with Verilator in build/unit/NAME and run from the
# project's root, and passes only when it exits 0 with BENCH PASS and no
# BENCH FAIL. UNIT_ARGS_NAME gives a bench plusargs of its own. The runs take
# a second or less, so the C++ is compiled without optimization, which cuts
# the engine bench's build from about 12 minutes to 2.
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv))))
UNIT_THREADS ?= 4
UNIT_TIMEOUT := timeout 600
VERILATOR ?= verilator
PDK_ROOT ?= /opt/pdk
UNIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_,core_behavioral_bm_bist.v 64x64_c2_bm_bist.v 256x64_c2_bm_bist.v 512x64_c2_bm_bist.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
UNIT_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ide_tx.json'))['files']))")

define unit_bench
	@folder=build/unit/$(1); rm -rf $$folder; mkdir -p $$folder; \
	start=$$(date +%s.%N); \
	if $(UNIT_TIMEOUT) $(VERILATOR) --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module $(1) -Mdir $$folder/obj \
	     $(UNIT_MODELS) $(UNIT_RTL) tb/unit/$(1).sv > $$folder/build.log 2>&1; then \
	  built=$$(date +%s.%N); \
	  $(UNIT_TIMEOUT) $$folder/obj/V$(1) $(UNIT_ARGS_$(1)) > $$folder/run.log 2>&1; \
	  code=$$?; \
	  ended=$$(date +%s.%N); \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$folder/run.log && ! grep -q "BENCH FAIL" $$folder/run.log; then \
	    result=PASS; \
	  else \
	    result="FAIL (exit $$code, $$folder/run.log)"; \
	  fi; \
	  timing=$$(echo "$$start $$built $$ended" | awk '{ printf "build %.1f s, run %.1f s", $$2 - $$1, $$3 - $$2 }'); \
	else \
	  result="FAIL (no build, $$folder/build.log)"; \
	  timing=""; \
	fi; \
	echo "unit $(1): $$result $$timing" | tee -a build/unit/results.txt

endef

unit:
	@rm -rf build/unit
	@mkdir -p build/unit
	$(foreach bench,$(UNIT_BENCHES),$(call unit_bench,$(bench)))
	@[ $$(grep -c ": PASS " build/unit/results.txt) -eq $(words $(UNIT_BENCHES)) ] && [ $(words $(UNIT_BENCHES)) -gt 0 ] || \
	  { echo "unit benches: $$(grep -c -v ': PASS ' build/unit/results.txt) of $(words $(UNIT_BENCHES)) failed"; exit 1; }
	@echo "unit benches: all $(words $(UNIT_BENCHES)) passed"

early: place
	signoff run signoff/ide_engine.toml --early build/layout/ide_engine/2_place.def
	signoff run signoff/ide_tx.toml --early build/layout/ide_tx/2_place.def

# CI takes the engine through its clock tree only, with the top placed on the
# engine's views of that stage, because the engine's routing and ECO stages
# take over an hour; make signoff runs them, the routed checks and the
# equivalence proof
CI_VIEW_STAGE := 3_cts

ci: unit
	signoff run signoff/ide_engine.toml -j $(THREADS) --only lock,design,bench,coverage,mutants
	signoff run signoff/ide_tx.toml -j $(THREADS) --only lock,design,bench,coverage,mutants
	$(MAKE) check-latency
	$(MAKE) ide_engine-3_cts ENGINE_VIEW_STAGE=$(CI_VIEW_STAGE)
	$(MAKE) place ENGINE_VIEW_STAGE=$(CI_VIEW_STAGE)
	$(MAKE) early ENGINE_VIEW_STAGE=$(CI_VIEW_STAGE)
	$(MAKE) check ENGINE_VIEW_STAGE=$(CI_VIEW_STAGE)

signoff:
	rm -rf build/synth build/layout build/stamps
	$(MAKE) layout
	python3 flow/check/flow_results.py
	$(MAKE) equivalence
	signoff run signoff/ide_engine.toml
	signoff run signoff/ide_tx.toml
	$(MAKE) -k own-checks

# hand-off views
# Each level's views come from its final layout and from its sign-off run
# (HANDOFF_RUNS/LEVEL, as `signoff run` writes it), which gives the
# parasitics, the netlists and the IR drop of each supply. Every input must
# exist, and each sign-off run must be newer than the layout it read.
HANDOFF_RUNS ?= build/signoff
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := slow typ fast
SPEF_slow := slow_1p08V_125C
SPEF_typ := typ_1p20V_25C
SPEF_fast := fast_1p32V_m40C
MODES_ide_tx := func_on func_off scan_shift
MODES_ide_engine := func_on scan_shift
SUPPLIES_ide_tx := VDD VDD_SW VSS
SUPPLIES_ide_engine := VDD_SW VSS
HANDOFF_INPUTS := flow/ide_tx/ide_tx.upf \
  $(foreach level,$(LEVELS),$(HANDOFF_RUNS)/$(level)/report.json $(addprefix $(HANDOFF_RUNS)/$(level)/layout/,final.def final.v final.pg.v) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUNS)/$(level)/parasitics/$(SPEF_$(corner)).spef) \
    $(foreach net,$(SUPPLIES_$(level)),$(HANDOFF_RUNS)/$(level)/ir/$(net).voltage.csv $(HANDOFF_RUNS)/$(level)/ir/$(net).log))

# views LEVEL VIEW LOG, with more settings before it, and views_to FOLDER
# LEVEL VIEW LOG into a folder of its own
views = LEVEL=$(1) VIEW=$(2) OUT=$(HANDOFF)/$(if $(filter ide_engine,$(1)),ide_engine) $(LAYOUT) flow/handoff/views.tcl \
  > $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(3).log; exit 1; }
views_to = LEVEL=$(2) VIEW=$(3) OUT=$(1) $(LAYOUT) flow/handoff/views.tcl > $(1)/$(4).log 2>&1 || { tail -n 20 $(1)/$(4).log; exit 1; }

# timing view of the top at one corner
define corner_view
	CORNER=$(1) SDC=$(HANDOFF_WORK)/func_on.sdc SPEF=$(HANDOFF_RUNS)/ide_tx/parasitics/$(SPEF_$(1)).spef $(call views,ide_tx,lib,ide_tx_$(1))

endef

# boundary paths of the top at one corner, on the layout, then on its view
define boundary_check
	CORNER=$(1) PART=layout WORK=$(HANDOFF_WORK)/boundary SDC=$(HANDOFF_WORK)/func_on.sdc SPEF=$(HANDOFF_RUNS)/ide_tx/parasitics/$(SPEF_$(1)).spef \
	  $(LAYOUT) flow/handoff/boundary_check.tcl > $(HANDOFF_WORK)/boundary_layout_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/boundary_layout_$(1).log; exit 1; }
	CORNER=$(1) PART=model WORK=$(HANDOFF_WORK)/boundary SDC=$(HANDOFF_WORK)/func_on.sdc MODEL=$(HANDOFF)/ide_tx_$(1).lib \
	  $(LAYOUT) flow/handoff/boundary_check.tcl > $(HANDOFF_WORK)/boundary_model_$(1).log 2>&1; \
	  status=$$?; grep "^boundary\|^BOUNDARY" $(HANDOFF_WORK)/boundary_model_$(1).log | tee $(HANDOFF)/boundary/ide_tx_$(1).txt; exit $$status

endef

handoff: layout
	@status=0; \
	for file in $(HANDOFF_INPUTS); do \
	  [ -r $$file ] || { echo "HANDOFF FAIL: missing $$file"; status=1; }; \
	done; \
	for level in $(LEVELS); do \
	  [ ! -r $(HANDOFF_RUNS)/$$level/layout/final.def ] || [ $(HANDOFF_RUNS)/$$level/layout/final.def -nt build/layout/$$level/5_final.def ] || \
	    { echo "HANDOFF FAIL: the sign-off run in $(HANDOFF_RUNS)/$$level is older than build/layout/$$level/5_final.def"; status=1; }; \
	done; \
	exit $$status
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/ide_engine $(HANDOFF)/ir $(HANDOFF_WORK)
	@# the top's timing views leave out the port drivers, or the clock port's
	@# driver would count into every arc
	sed '/^ *set_driving_cell/d' flow/ide_tx/constraints/interfaces.sdc > $(HANDOFF_WORK)/interfaces.sdc
	sed 's|flow/ide_tx/constraints/interfaces.sdc|$(HANDOFF_WORK)/interfaces.sdc|' flow/ide_tx/constraints/func_on.sdc > $(HANDOFF_WORK)/func_on.sdc
	@grep -q "^source $(HANDOFF_WORK)/interfaces.sdc" $(HANDOFF_WORK)/func_on.sdc && ! grep -q set_driving_cell $(HANDOFF_WORK)/*.sdc || \
	  { echo "HANDOFF FAIL: no SDC without drivers could be made from flow/ide_tx/constraints"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call corner_view,$(corner)))
	@# boundary paths on the routed top against its timing views, and once
	@# against a view with one arc scaled, which the check must reject
	mkdir -p $(HANDOFF)/boundary
	$(foreach corner,slow fast,$(call boundary_check,$(corner)))
	python3 tests/cases/handoff_scaled_arc.py $(HANDOFF)/ide_tx_slow.lib $(HANDOFF_WORK)/scaled_arc.lib
	CORNER=slow PART=model WORK=$(HANDOFF_WORK)/boundary SDC=$(HANDOFF_WORK)/func_on.sdc MODEL=$(HANDOFF_WORK)/scaled_arc.lib \
	  $(LAYOUT) flow/handoff/boundary_check.tcl > $(HANDOFF_WORK)/boundary_scaled_arc.log 2>&1; \
	  status=$$?; grep -q "^BOUNDARY FAIL" $(HANDOFF_WORK)/boundary_scaled_arc.log && [ $$status -ne 0 ] || \
	  { echo "HANDOFF FAIL: the boundary check passed a view with a scaled arc"; exit 1; }
	@grep "tl_valid setup" $(HANDOFF_WORK)/boundary_scaled_arc.log
	$(call views,ide_tx,lef,ide_tx_lef)
	for mode in $(MODES_ide_tx); do MODE=$$mode $(call views,ide_tx,sdc,ide_tx_$$mode); done
	for mode in $(MODES_ide_engine); do MODE=$$mode $(call views,ide_engine,sdc,ide_engine_$$mode); done
	cp build/layout/ide_tx/5_final.gds $(HANDOFF)/ide_tx.gds
	cp build/layout/ide_engine/5_final.gds $(HANDOFF)/ide_engine/ide_engine.gds
	cp build/layout/ide_engine/abstract/ide_engine.lef $(foreach corner,$(HANDOFF_CORNERS),build/layout/ide_engine/abstract/ide_engine_$(corner).lib) $(HANDOFF)/ide_engine/
	cp flow/ide_tx/ide_tx.upf $(HANDOFF)/ide_tx.upf
	for level in $(LEVELS); do \
	  folder=$(HANDOFF)/$$([ $$level = ide_engine ] && echo ide_engine); \
	  cp $(HANDOFF_RUNS)/$$level/layout/final.v $$folder/$$level.v; \
	  cp $(HANDOFF_RUNS)/$$level/layout/final.pg.v $$folder/$$level.pg.v; \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_RUNS)/$$level/parasitics/$(SPEF_$(corner)).spef $$folder/$${level}_$(corner).spef;) \
	done
	@# IR maps of each supply at each level, at 1.25 times the workload's power
	$(foreach level,$(LEVELS),$(foreach net,$(SUPPLIES_$(level)),\
	  python3 flow/handoff/ir_map.py $(HANDOFF_RUNS)/$(level) $(net) $(HANDOFF)/ir/$(level)_$(net).png >> $(HANDOFF)/ir/drops.txt &&)) true
	@# the engine's drop on its own grid adds to the top's on the same net
	for net in VDD_SW VSS; do \
	  awk -v net=$$net '$$2 == net ":" { mv += $$5; pct += substr($$7, 2) + 0 } \
	    END { printf "both levels %s: worst drops add to %.3f mV (%.3f%%) at 1.25 times\n", net, mv, pct }' $(HANDOFF)/ir/drops.txt >> $(HANDOFF)/ir/drops.txt; \
	done
	@cat $(HANDOFF)/ir/drops.txt
	python3 flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_RUNS) build/layout
	@find $(HANDOFF) -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# The layout tables of the integration notes come from the final top, both
# levels linked flat with their sign-off parasitics, and the sign-off runs.
INTEGRATION_WORK := build/integration_tables
.PHONY: integration-tables

integration-tables:
	rm -rf $(INTEGRATION_WORK)
	mkdir -p $(INTEGRATION_WORK)
	for mode in $(MODES_ide_tx); do MODE=$$mode $(call views_to,$(INTEGRATION_WORK),ide_tx,sdc,sdc_$$mode); done
	for session in func_on:slow func_on:fast scan_shift:slow; do \
	  MODE=$${session%:*} CORNER=$${session#*:} SIGNOFF_RUNS=$(HANDOFF_RUNS) OUT=$(INTEGRATION_WORK) \
	    $(LAYOUT) flow/handoff/clock_latency.tcl > $(INTEGRATION_WORK)/clocks_$${session%:*}_$${session#*:}.log 2>&1 || \
	    { grep "FAIL\|Error" $(INTEGRATION_WORK)/clocks_$${session%:*}_$${session#*:}.log; exit 1; }; \
	done
	python3 flow/handoff/integration_tables.py $(HANDOFF_RUNS) $(INTEGRATION_WORK) doc/integration_tables.rst

# The protocol models bring their own rule for model in formal/model.mk.
ifeq ($(wildcard formal/model.mk),)
model:
	@echo "formal/model.mk, which runs the protocol models, is missing"; exit 1
endif

clean:
	rm -rf build/synth build/layout build/stamps build/signoff

FORCE:
