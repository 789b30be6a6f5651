# own checks of what sign-off does not measure
# They read sign-off's final netlists, parasitics and current files, so each
# fails until `signoff run` has written them for both levels.
CHECK_RUNS ?= build/signoff
CHECK_OUT := build/checks
CHECK_CASES := $(CHECK_OUT)/cases
CHECK_TIMEOUT := timeout 1200
CHECK_OPENROAD := openroad -no_init -exit
CHECK_THREADS := 2
CHECK_MODES := func_on func_off scan_shift
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: own-checks check-flat check-insertion check-current check-topmetal check-scan check-reset-x check-domain-off check-cases check-upf check-latency check-bypass

own-checks: check-flat check-insertion check-current check-topmetal check-scan check-reset-x check-domain-off check-upf check-latency check-bypass

# flat timing of both levels, every mode, setup at slow and hold at both corners
check-flat:
	@mkdir -p $(CHECK_OUT)/flat_timing
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in slow fast; do \
	    log=$(CHECK_OUT)/flat_timing/$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner SIGNOFF_RUNS=$(CHECK_RUNS) REPORTS=$(CHECK_OUT)/flat_timing THREADS=$(CHECK_THREADS) \
	      $(CHECK_TIMEOUT) $(LAYOUT) flow/check/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep "^flat \|^FLAT" $$log || echo "FLAT FAIL: $$mode $$corner stopped, see $$log"; \
	  done; \
	done; \
	exit $$status

# tx_clk insertion delay in both domains at the slow corner, and clock-path
# slew in every mode and corner once the SDC limits it
check-insertion:
	@mkdir -p $(CHECK_OUT)/insertion
	@status=0; \
	sessions="func_on:slow"; \
	if grep -q "^ *set_max_transition.*-clock_path" flow/ide_tx/constraints/*.sdc flow/ide_engine/constraints/*.sdc; then \
	  sessions="func_on:slow func_on:fast func_off:slow func_off:fast scan_shift:slow scan_shift:fast"; \
	fi; \
	for session in $$sessions; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  log=$(CHECK_OUT)/insertion/$${mode}_$${corner}.log; \
	  MODE=$$mode CORNER=$$corner SIGNOFF_RUNS=$(CHECK_RUNS) THREADS=$(CHECK_THREADS) \
	    $(CHECK_TIMEOUT) $(LAYOUT) flow/check/insertion_delay.tcl > $$log 2>&1 || status=1; \
	  grep "^insertion\|^clock slew\|^INSERTION" $$log || echo "INSERTION FAIL: $$mode $$corner stopped, see $$log"; \
	done; \
	exit $$status

# supply current density at every segment and via of both levels
check-current:
	@mkdir -p $(CHECK_OUT)/current
	@status=0; \
	for level in ide_engine ide_tx; do \
	  nets="VDD_SW VSS"; \
	  if [ $$level = ide_tx ]; then nets="VDD VDD_SW VSS"; fi; \
	  database=$(CHECK_RUNS)/$$level/layout/final.odb; \
	  if [ ! -r $$database ]; then echo "CURRENT FAIL: missing $$database"; status=1; continue; fi; \
	  LAYOUT_DB=$$database SHAPES=$(CHECK_OUT)/current/$$level.tsv \
	    $(CHECK_TIMEOUT) $(CHECK_OPENROAD) flow/check/supply_shapes.tcl > $(CHECK_OUT)/current/$$level.shapes.log 2>&1 || \
	    { echo "CURRENT FAIL: no supply shapes of $$level, see $(CHECK_OUT)/current/$$level.shapes.log"; status=1; continue; }; \
	  pairs=""; \
	  for net in $$nets; do pairs="$$pairs $$net $(CHECK_RUNS)/$$level/ir/$$net.current.csv"; done; \
	  echo "$$level:"; \
	  $(CHECK_TIMEOUT) python3 flow/check/current_density.py $(TECH_LEF) $(CHECK_OUT)/current/$$level.tsv $$pairs || status=1; \
	done; \
	exit $$status

# no TopMetal2, and wide TopMetal1 lines kept apart
check-topmetal:
	$(CHECK_TIMEOUT) python3 flow/check/topmetal.py build/layout/ide_tx/5_final.gds

# scan shift through every chain of the final netlists
check-scan:
	sh tools/scan_shift_check.sh $(CHECK_OUT)/scan $(CHECK_RUNS)

# four-state reset check on the RTL and on the synthesized netlists
check-reset-x: build/synth/ide_tx/synth.v build/synth/ide_engine/synth.v
	@status=0; \
	sh tools/reset_x_check.sh rtl $(CHECK_OUT)/reset_x || status=1; \
	sh tools/reset_x_check.sh netlist $(CHECK_OUT)/reset_x || status=1; \
	exit $$status

# the engine's supply off, then power-good and a key reload, on the final netlists
check-domain-off:
	sh tools/domain_off_check.sh final $(CHECK_OUT)/domain_off $(CHECK_RUNS)

# MAC latency of every window in the latency run at seeds 1 to 100, and in
# the keys, workload, one_stream and headers3 runs at the ten reg_clk phases
check-latency:
	sh tools/latency_sweep.sh $(CHECK_OUT)/latency $(CHECK_THREADS)

# the top's power, VDD's static drop and supply current density with the
# activity of full-rate bypass writes, from a sign-off run of the top that
# takes its power workload from the bypass_rate run; a report beside the
# limits, which stay at the workload's power
check-bypass:
	@mkdir -p $(CHECK_OUT)
	signoff run signoff/ide_tx_bypass.toml -j $(CHECK_THREADS) --only power,ir --out $(CHECK_RUNS)/ide_tx_bypass \
	  > $(CHECK_OUT)/bypass_signoff.log 2>&1 || { tail -n 20 $(CHECK_OUT)/bypass_signoff.log; echo "BYPASS FAIL: the sign-off run stopped"; exit 1; }
	sh flow/check/bypass_report.sh $(CHECK_RUNS)/ide_tx_bypass $(CHECK_OUT)/bypass

# Each check runs once on its bad input from tests/cases and must fail there
# with the symptom named in the grep, so that a check that cannot run is not
# taken for one that caught the fault.
check-cases:
	@rm -rf $(CHECK_CASES)
	@mkdir -p $(CHECK_CASES)
	@status=0; \
	expect() { \
	  if [ $$1 -ne 0 ] && grep -q "$$2" $$3; then echo "case $$4: failed as it must"; \
	  else echo "case $$4: the check did not fail on its bad input, see $$3"; status=1; fi; \
	}; \
	MODE=func_on CORNER=slow SIGNOFF_RUNS=$(CHECK_RUNS) REPORTS=$(CHECK_CASES)/flat EXTRA_SDC=tests/cases/flat_timing_uncertain.sdc \
	  $(CHECK_TIMEOUT) $(LAYOUT) flow/check/flat_timing.tcl > $(CHECK_CASES)/flat.log 2>&1; \
	expect $$? "worst setup slack -" $(CHECK_CASES)/flat.log flat_timing_uncertain; \
	MODE=func_on CORNER=slow SIGNOFF_RUNS=$(CHECK_RUNS) EXTRA_TCL=tests/cases/insertion_heavy_clock.tcl \
	  $(CHECK_TIMEOUT) $(LAYOUT) flow/check/insertion_delay.tcl > $(CHECK_CASES)/insertion.log 2>&1; \
	expect $$? "^INSERTION FAIL" $(CHECK_CASES)/insertion.log insertion_heavy_clock; \
	python3 flow/check/current_density.py $(TECH_LEF) tests/cases/current_hot_strap.tsv VDD tests/cases/current_hot_strap.csv \
	  > $(CHECK_CASES)/current.log 2>&1; \
	expect $$? "1 over the limit" $(CHECK_CASES)/current.log current_hot_strap; \
	python3 tests/cases/topmetal_crowded.py $(CHECK_CASES)/crowded.gds && \
	  python3 flow/check/topmetal.py $(CHECK_CASES)/crowded.gds > $(CHECK_CASES)/topmetal.log 2>&1; \
	expect $$? "over 50 um 1" $(CHECK_CASES)/topmetal.log topmetal_crowded; \
	for level in ide_tx ide_engine; do \
	  mkdir -p $(CHECK_CASES)/scan/$$level/layout $(CHECK_CASES)/domain_off/$$level/layout; \
	  cp $(CHECK_RUNS)/$$level/layout/final.v $(CHECK_CASES)/scan/$$level/layout/ 2>/dev/null; \
	  cp $(CHECK_RUNS)/$$level/layout/final.v $(CHECK_CASES)/domain_off/$$level/layout/ 2>/dev/null; \
	done; \
	sed -i -f tests/cases/scan_enable_cut.sed $(CHECK_CASES)/scan/ide_tx/layout/final.v 2>/dev/null; \
	sh tools/scan_shift_check.sh $(CHECK_CASES)/scan/out $(CHECK_CASES)/scan > $(CHECK_CASES)/scan.log 2>&1; \
	expect $$? "bits wrong" $(CHECK_CASES)/scan.log scan_enable_cut; \
	sed -i -f tests/cases/domain_off_open_clamps.sed $(CHECK_CASES)/domain_off/ide_tx/layout/final.v 2>/dev/null; \
	sh tools/domain_off_check.sh final $(CHECK_CASES)/domain_off/out $(CHECK_CASES)/domain_off > $(CHECK_CASES)/domain_off.log 2>&1; \
	expect $$? "unknown samples" $(CHECK_CASES)/domain_off.log domain_off_open_clamps; \
	mkdir -p $(CHECK_CASES)/reset_x && cp -r rtl $(CHECK_CASES)/reset_x/ && \
	  sed -i -f tests/cases/reset_x_valid_unreset.sed $(CHECK_CASES)/reset_x/rtl/top/egress_queue.sv; \
	sh tools/reset_x_check.sh rtl $(CHECK_CASES)/reset_x/out $(CHECK_CASES)/reset_x > $(CHECK_CASES)/reset_x.log 2>&1; \
	expect $$? "ll_valid unknown" $(CHECK_CASES)/reset_x/out/rtl.log reset_x_valid_unreset; \
	mkdir -p $(CHECK_CASES)/latency && cp -r rtl $(CHECK_CASES)/latency/ && \
	  sed -i -f tests/cases/latency_late_last_block.sed $(CHECK_CASES)/latency/rtl/engine/ks_window.sv; \
	sh tools/latency_sweep.sh $(CHECK_CASES)/latency/out $(CHECK_THREADS) $(CHECK_CASES)/latency > $(CHECK_CASES)/latency.log 2>&1; \
	expect $$? "over 12 cycles" $(CHECK_CASES)/latency.log latency_late_last_block; \
	exit $$status

# power intent of the top, read onto its routed layout, with the names that
# only the RTL holds checked on the elaborated RTL; each broken copy made by
# a case in tests/cases must fail with the fault named after it
UPF_TOP := flow/ide_tx/ide_tx.upf
UPF_CASES := upf_engine_misnamed:no.instance.u_engine upf_signal_misnamed:w:clamp_enabled
CHECK_YOSYS := yosys -q
KIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,256x64 512x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)

# read_upf FILE OUT: the UPF on the layout, then its RTL names
read_upf = UPF=$(1) LAYOUT_DEF=build/layout/ide_tx/5_final.def ENGINE_LEF=build/layout/ide_engine/abstract/ide_engine.lef \
    RTL_NAMES=$(2).ys $(CHECK_TIMEOUT) $(CHECK_OPENROAD) flow/check/upf.tcl > $(2).log 2>&1 && \
  ! grep -q "WARNING UPF\|ERROR UPF" $(2).log && \
  $(CHECK_YOSYS) -l $(2).rtl.log -p "read_liberty -lib $(KIT_LIBERTY); read_slang --top ide_tx --blackboxed-module ide_engine $(RTL_LIB) $(RTL_ENGINE) $(RTL_TOP); script $(2).ys" > /dev/null 2>&1

check-upf: build/layout/ide_tx/5_final.odb build/layout/ide_engine/abstract/ide_engine.lef
	@rm -rf $(CHECK_OUT)/upf
	@mkdir -p $(CHECK_OUT)/upf
	@if $(call read_upf,$(UPF_TOP),$(CHECK_OUT)/upf/ide_tx); then \
	  grep "^domain\|^isolation\|^power state\|^UPF" $(CHECK_OUT)/upf/ide_tx.log; \
	else \
	  grep "UPF\|ERROR" $(CHECK_OUT)/upf/ide_tx.log $(CHECK_OUT)/upf/ide_tx.rtl.log 2>/dev/null; \
	  echo "UPF FAIL: $(UPF_TOP) does not read, see $(CHECK_OUT)/upf"; exit 1; \
	fi
	@status=0; \
	for case in $(UPF_CASES); do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  sed -f tests/cases/$$name.sed $(UPF_TOP) > $(CHECK_OUT)/upf/$$name.upf; \
	  if cmp -s $(UPF_TOP) $(CHECK_OUT)/upf/$$name.upf; then echo "case $$name: changed nothing"; status=1; continue; fi; \
	  if $(call read_upf,$(CHECK_OUT)/upf/$$name.upf,$(CHECK_OUT)/upf/$$name); then \
	    echo "case $$name: the broken copy reads, see $(CHECK_OUT)/upf/$$name.log"; status=1; \
	  elif grep -q "$$fault" $(CHECK_OUT)/upf/$$name.log $(CHECK_OUT)/upf/$$name.rtl.log 2>/dev/null; then \
	    echo "case $$name: failed as it must"; \
	  else \
	    echo "case $$name: failed without naming $$fault, see $(CHECK_OUT)/upf/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# antennas of the top's GDS by a stricter copy of the kit's deck
# The kit's deck takes any diffusion on a net as a diode from Metal1 up,
# even where only a higher metal joins it, so it passes the gates behind
# the engine's pins. The copy made here counts a diode on each layer only
# once that layer joins it. It runs for over half an hour, outside CI, and
# first on the case from tests/cases, which it must fail.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TIMEOUT := timeout 7200
ANTENNA_OUT := $(CHECK_OUT)/antenna

# antenna_run GDS TOPCELL NAME; the deck takes paths from the GDS's folder
antenna_run = klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(ANTENNA_OUT)/$(3).lyrdb) -rd threads=$(CHECK_THREADS) > $(ANTENNA_OUT)/$(3).log 2>&1 && \
  python3 flow/check/antenna_report.py $(ANTENNA_OUT)/$(3).lyrdb > $(ANTENNA_OUT)/$(3).txt 2>&1

.PHONY: check-antenna
check-antenna: build/layout/ide_tx/5_final.gds
	@rm -rf $(ANTENNA_OUT)
	@mkdir -p $(ANTENNA_OUT)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@grep -q "put('has_diode', 0)" $(ANTENNA_OUT)/strict.drc && \
	  grep -q '{ "d" => diode, var => ' $(ANTENNA_OUT)/strict.drc && \
	  grep -q "area(d) > 0.16 ? 0 : area(#{var})" $(ANTENNA_OUT)/strict.drc && \
	  grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_OUT)/strict.drc || \
	  { echo "ANTENNA FAIL: the kit's deck has changed, so its strict copy was not made"; exit 1; }
	@python3 tests/cases/antenna_late_diode.py $(ANTENNA_OUT)/late_diode.gds
	@if $(call antenna_run,$(ANTENNA_OUT)/late_diode.gds,late_diode,late_diode); then \
	  echo "case antenna_late_diode: the strict deck passed it, see $(ANTENNA_OUT)/late_diode.txt"; exit 1; \
	elif grep -q "late_diode x1" $(ANTENNA_OUT)/late_diode.txt; then \
	  echo "case antenna_late_diode: failed as it must"; \
	else \
	  echo "case antenna_late_diode: failed without finding its gate, see $(ANTENNA_OUT)/late_diode.log"; exit 1; \
	fi
	@$(ANTENNA_TIMEOUT) $(call antenna_run,build/layout/ide_tx/5_final.gds,ide_tx,ide_tx); \
	  status=$$?; cat $(ANTENNA_OUT)/ide_tx.txt 2>/dev/null || tail -n 5 $(ANTENNA_OUT)/ide_tx.log; \
	  [ $$status -eq 0 ] || { echo "ANTENNA FAIL: see $(ANTENNA_OUT)"; exit 1; }
