# MURPHI MODELS

MODEL_BUILD ?= build/model
MODEL_NAMES := merge_protocol lookup_pipeline
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_RESULTS := $(addsuffix .pass,$(MODEL_BINARIES))

RUMUR ?= rumur
RUMUR_FLAGS := --deadlock-detection stuck --threads 2 --pack-state off
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_RESULTS)

$(addsuffix .c,$(MODEL_BINARIES)): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BINARIES): %: %.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out or a missing summary line fails like a counterexample.
$(MODEL_RESULTS): %.pass: %
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $*.log 2>&1; status=$$?; \
	  grep -A3 "^State Space Explored" $*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $*.log; then \
	    echo "FAIL $(notdir $*) (exit $$status), see $*.log"; exit 1; \
	  fi
	touch $@
