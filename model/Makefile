BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := messages pipeline pipeline_blocked

.PHONY: all clean $(MODELS)
.PRECIOUS: $(BUILD)/%.c

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	cd $(BUILD) && ./$@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# two parked capsules on two entries need a third capsule and a fifth place
$(BUILD)/pipeline_blocked.m: pipeline.m | $(BUILD)
	sed -e 's/^  CAPSULES: 3;/  CAPSULES: 4;/' -e 's/^  PARKED_PLACES: 4;/  PARKED_PLACES: 5;/' \
	    -e 's/^  LIST_PLACES: 3;/  LIST_PLACES: 5;/' -e 's/^  OUTPUT_MODES: 2;/  OUTPUT_MODES: 1;/' $< > $@
	test $$(grep -c -e '^  CAPSULES: 4;' -e '^  PARKED_PLACES: 5;' -e '^  LIST_PLACES: 5;' -e '^  OUTPUT_MODES: 1;' $@) = 4

$(BUILD)/pipeline_blocked.c: $(BUILD)/pipeline_blocked.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
