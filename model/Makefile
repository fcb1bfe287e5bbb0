BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := messages pipeline pipeline_blocked

.PHONY: all clean $(MODELS) messages_unordered
.PRECIOUS: $(BUILD)/%.c

all: $(MODELS) messages_unordered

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

# a fabric that lets a fill read pass an eviction of its queue must be caught
# installing a stale context, so this target passes only on that violation
$(BUILD)/messages_unordered.m: messages.m | $(BUILD)
	sed -e 's/^  FABRIC_ORDERED: true;/  FABRIC_ORDERED: false;/' $< > $@
	test $$(grep -c -e '^  FABRIC_ORDERED: false;' $@) = 1

# one thread keeps the search breadth first, so the trace is the same in every run
$(BUILD)/messages_unordered.c: $(BUILD)/messages_unordered.m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $@ $<

messages_unordered: $(BUILD)/messages_unordered
	cd $(BUILD) && if ./$@ > $@.log 2>&1; then echo "$@: no violation found" >&2; exit 1; fi
	grep -q 'invariant "installed context equals the last written one" failed' $(BUILD)/$@.log
	grep -e 'failed$$' -e 'rules fired in' $(BUILD)/$@.log

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
