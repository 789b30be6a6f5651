# equivalence of each level's final netlist with its RTL
EQUIVALENCE_WALL ?= 900
KIT_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_LIBRARIES)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIBERTY_ide_engine := $(CELL_LIBERTY) $(KIT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
LIBERTY_ide_tx := $(CELL_LIBERTY) $(KIT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
REFERENCE_OPTIONS_ide_tx := --blackbox ide_engine
comma := ,
liberty_list = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(LIBERTY_$(1))))]

# job file of level $(1) from template $(2)
job = sed -e "s|@LIBERTY@|$(call liberty_list,$(1))|" -e "s|@STAGES@|$$(realpath build/synth/$(1)/stages)|" \
  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIVALENCE_WALL)|" $(2) > $(@D)/job.yaml

# eqcheck refuses paths through symbolic links, so each job runs in its
# resolved folder, and only the exit status $(1) passes
prove = folder=$$(realpath $(@D)); start=$$(date +%s); \
  (cd $$folder && $(EQUIVALENCE) --config job.yaml > run.log 2>&1); status=$$?; \
  echo "$$(($$(date +%s) - start)) s" > $(@D)/time.txt; \
  grep -h "Verdict" $(@D)/eqcheck.log || tail -n 5 $(@D)/run.log; \
  [ $$status -eq $(1) ] || { echo "$(@D): exit $$status where $(1) passes"; exit 1; }

# The scan outputs leave the reference and every netlist copy, since the RTL
# ties them low and the chains are stitched only in the layout.
strip_scan = python3 tools/eqcheck/no_scan_out.py $(1) $(2)

.PHONY: equivalence
equivalence: $(foreach level,$(LEVELS),build/eqcheck/$(level)/layout/passed) build/eqcheck/damaged/refused

# RTL against the synthesized netlist, guided by the stages of synthesis
build/eqcheck/%/rtl/passed: build/synth/%/synth.v tools/eqcheck/%.rtl.yaml tools/eqcheck/no_scan_out.py $$(SOURCES_$$*)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $* $(addprefix --lib ,$(LIBERTY_$*)) $(REFERENCE_OPTIONS_$*) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $(@D)/in/ref.v $(SOURCES_$*) > $(@D)/reference.log 2>&1 || (tail -n 20 $(@D)/reference.log; exit 1)
	@test -f build/synth/$*/stages/hints.lec || (echo "build/synth/$*/stages holds no stages of synthesis"; exit 1)
	$(call strip_scan,build/synth/$*/synth.v,$(@D)/in/net.v)
	$(call job,$*,tools/eqcheck/$*.rtl.yaml)
	$(call prove,0)
	touch $@

# synthesized netlist against the final one, register by register
build/eqcheck/%/layout/passed: build/eqcheck/%/rtl/passed build/layout/%/5_final.odb tools/eqcheck/%.layout.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp build/eqcheck/$*/rtl/in/net.v $(@D)/in/synth.v
	cp build/eqcheck/$*/rtl/in/ref.v.boxes $(@D)/in/
	$(call strip_scan,build/layout/$*/5_final.v,$(@D)/in/net.v)
	$(call job,$*,tools/eqcheck/$*.layout.yaml)
	$(call prove,0)
	touch $@

# The top's final netlist with one gate swapped must end in a difference
# (exit 1), not in a pass or in no answer.
build/eqcheck/damaged/refused: build/eqcheck/ide_tx/layout/passed tests/cases/equivalence_swapped_gate.sed
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp build/eqcheck/ide_tx/layout/in/synth.v build/eqcheck/ide_tx/layout/in/ref.v.boxes $(@D)/in/
	cp build/eqcheck/ide_tx/layout/job.yaml $(@D)/
	sed -f tests/cases/equivalence_swapped_gate.sed build/eqcheck/ide_tx/layout/in/net.v > $(@D)/in/net.v
	@! cmp -s build/eqcheck/ide_tx/layout/in/net.v $(@D)/in/net.v || (echo "the swapped gate case changed nothing"; exit 1)
	$(call prove,1)
	touch $@
