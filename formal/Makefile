SOURCE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(SOURCE)/../build/formal)
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR := rumur --threads $(THREADS) --pack-state off
CC := gcc -O2 -mcx16

.PHONY: model mutants install clean
.DELETE_ON_ERROR:

model: $(BUILD)/messages.pass $(BUILD)/bypass.pass $(BUILD)/distant.pass $(BUILD)/drain.pass

mutants: $(addprefix $(BUILD)/,$(addsuffix .fail,no_mask no_hold_after_victim no_tag_forward no_fill_adjust no_hold))

install:
	apt-get update
	apt-get install -y rumur

clean:
	rm -rf $(BUILD)

# model variants
# the full pipeline is checked for safety only, one insertion mode per run, because the liveness pass does not
# finish at 48 million states
# the drain property is checked on the same pipeline with two addresses
$(BUILD)/messages.m: $(SOURCE)/messages.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: $(SOURCE)/pipeline.m
	mkdir -p $(BUILD)
	sed '/^liveness "drain"/,$$d' $< > $@

$(BUILD)/bypass.m: $(BUILD)/pipeline.m
	sed 's/^    insert_distant := distant;/    insert_distant := false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/distant.m: $(BUILD)/pipeline.m
	sed 's/^    insert_distant := distant;/    insert_distant := true;/' $< > $@
	! cmp -s $< $@

$(BUILD)/drain.m: $(SOURCE)/pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  ADDRESS_COUNT: 3;/  ADDRESS_COUNT: 2;/' $< > $@
	grep -q '^  ADDRESS_COUNT: 2;' $@

# mutants, each must be caught
$(BUILD)/no_mask.m: $(SOURCE)/messages.m
	mkdir -p $(BUILD)
	sed 's/& !(old_grant\[q\].active & old_grant\[q\].requester = candidate)/\& true/' $< > $@
	! cmp -s $< $@

$(BUILD)/no_hold_after_victim.m: $(SOURCE)/messages.m
	mkdir -p $(BUILD)
	sed 's/if response_length(current\[r\].status) = 3 then/if false then/' $< > $@
	! cmp -s $< $@

$(BUILD)/no_tag_forward.m: $(BUILD)/pipeline.m
	sed '/^      compare_stage.row := row;$$/d' $< > $@
	! cmp -s $< $@

$(BUILD)/no_fill_adjust.m: $(BUILD)/pipeline.m
	sed 's/^        value := trained(value, update\[i\].increment);$$/        value := value;/' $< > $@
	! cmp -s $< $@

$(BUILD)/no_hold.m: $(BUILD)/pipeline.m
	sed -e 's/^  TRAININGS_IN_FLIGHT: 2;/  TRAININGS_IN_FLIGHT: 0;/' -e 's/^  UPDATE_DEPTH: 3;/  UPDATE_DEPTH: 1;/' $< > $@
	! cmp -s $< $@

# verifier build and run
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	/usr/bin/time -f 'run time %e s' timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; tail -n 6 $(BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL (exit $$status, see $(BUILD)/$*.log)"; exit 1; fi
	grep -q 'No error found' $(BUILD)/$*.log
	echo "$*: PASS" | tee $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -m 1 -A 2 'error trace for' $(BUILD)/$*.log; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log; then \
	  echo "$*: mutant not caught"; exit 1; fi
	echo "$*: caught" | tee $@
