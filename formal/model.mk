# model checking of the window and counter protocol, run outside CI
FORMAL_MODELS := window_messages window_pipeline
FORMAL_BUILD := build/formal
FORMAL_VERIFIERS := $(addprefix $(FORMAL_BUILD)/,$(FORMAL_MODELS))
RUMUR_FLAGS := --threads 1 --colour off --deadlock-detection stuck

.PHONY: model model-tools $(addprefix model-,$(FORMAL_MODELS))

model: $(addprefix model-,$(FORMAL_MODELS))

model-tools:
	command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

$(addsuffix .c,$(FORMAL_VERIFIERS)): $(FORMAL_BUILD)/%.c: formal/%.m | model-tools
	mkdir -p $(FORMAL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(FORMAL_VERIFIERS): $(FORMAL_BUILD)/%: $(FORMAL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, a deadlock or a failed liveness property
$(addprefix model-,$(FORMAL_MODELS)): model-%: $(FORMAL_BUILD)/%
	$< > $(FORMAL_BUILD)/$*.log 2>&1 || { tail -n 60 $(FORMAL_BUILD)/$*.log; exit 1; }
	grep -A 6 '^Status:' $(FORMAL_BUILD)/$*.log
