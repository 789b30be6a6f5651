# tools of the flow, by step, pinned to as many cores as they take threads
PIN := taskset -c 0-$(shell expr $(THREADS) - 1)
SYNTH := $(PIN) gatesyn
LAYOUT := $(PIN) laypnr -exit
SIMULATE := poppy
EQUIVALENCE := $(PIN) eqcheck
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
STREAM := klayout -zz

# the router's own steps, which the layout scripts call by hook
FLOW_HOOKS := tools/hooks/routed_repair.tcl tools/hooks/clock_tree.tcl tools/hooks/effort.tcl tools/hooks/clock_routing.tcl
export ROUTED_REPAIR := tools/hooks/routed_repair.tcl
export CLOCK_TREE := tools/hooks/clock_tree.tcl
export REPAIR_EFFORT := tools/hooks/effort.tcl
export EXTRACTION := tools/hooks/extraction.tcl
export CLOCK_ROUTING := tools/hooks/clock_routing.tcl
export CASE_PORT_REPAIR := tools/hooks/case_ports.tcl

# synthesis
build/synth/%/synth.v: build/stamps/%.synth
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $* $(@D) -- $(SOURCES_$*) > $(@D)/log.txt 2>&1 || (tail -n 20 $(@D)/log.txt; exit 1)

build/synth/%/counts/cells.csv: build/stamps/%.synth
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $* $(@D) counts -- $(SOURCES_$*) > $(@D)/log.txt 2>&1 || (tail -n 20 $(@D)/log.txt; exit 1)
	python3 flow/lib/count_units.py $(@D)/counted.v > $@

# layout stages
build/layout/%.odb: build/stamps/%.stage
	mkdir -p $(@D)
	$(LAYOUT) flow/$(*D)/$(STAGE_SCRIPT_$(*F)).tcl > $(@D)/$(*F).log 2>&1 || (tail -n 20 $(@D)/$(*F).log; exit 1)

# engine views for the top, one corner a session
build/layout/ide_engine/abstract/ide_engine.lef: build/stamps/ide_engine.abstract
	mkdir -p $(@D)
	STAGE=$(ENGINE_VIEW_STAGE) CORNER=slow $(LAYOUT) flow/ide_engine/abstract.tcl > $(@D)/slow.log 2>&1 || (tail -n 20 $(@D)/slow.log; exit 1)
	STAGE=$(ENGINE_VIEW_STAGE) CORNER=typ $(LAYOUT) flow/ide_engine/abstract.tcl > $(@D)/typ.log 2>&1 || (tail -n 20 $(@D)/typ.log; exit 1)
	STAGE=$(ENGINE_VIEW_STAGE) CORNER=fast $(LAYOUT) flow/ide_engine/abstract.tcl > $(@D)/fast.log 2>&1 || (tail -n 20 $(@D)/fast.log; exit 1)

# layout stream of each level, with its cells' own layouts
build/layout/ide_engine/5_final.gds: build/layout/ide_engine/5_final.odb
	$(STREAM) -rd level=ide_engine -r flow/lib/stream.py > $(@D)/stream.log 2>&1 || (tail -n 20 $(@D)/stream.log; exit 1)

build/layout/ide_tx/5_final.gds: build/layout/ide_tx/5_final.odb build/layout/ide_engine/5_final.gds
	$(STREAM) -rd level=ide_tx -rd blocks=ide_engine -r flow/lib/stream.py > $(@D)/stream.log 2>&1 || (tail -n 20 $(@D)/stream.log; exit 1)

include tools/equivalence.mk
