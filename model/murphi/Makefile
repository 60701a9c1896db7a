ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

MODELS := bridge issue

# known-bad variants: source model, constants to set, and the error the checker must report
VARIANTS := bridge_request_reset bridge_held_reset bridge_short_core_reset bridge_stuck_request \
            issue_registered_stall issue_per_leg issue_per_leg_unchecked issue_without_field_checks

bridge_request_reset_SOURCE := bridge
bridge_request_reset_SET := VARIANT=1
bridge_request_reset_EXPECT := request changed before the acknowledge

bridge_held_reset_SOURCE := bridge
bridge_held_reset_SET := VARIANT=2
bridge_held_reset_EXPECT := core half performed a transfer at an address no master used

bridge_short_core_reset_SOURCE := bridge
bridge_short_core_reset_SET := VARIANT=3
bridge_short_core_reset_EXPECT := core half sampled a request that no reset has set

bridge_stuck_request_SOURCE := bridge
bridge_stuck_request_SET := VARIANT=4
bridge_stuck_request_EXPECT := deadlock

issue_registered_stall_SOURCE := issue
issue_registered_stall_SET := VARIANT=1
issue_registered_stall_EXPECT := read overtook a pending write

issue_per_leg_SOURCE := issue
issue_per_leg_SET := VARIANT=2
issue_per_leg_EXPECT := sample written back later than LATENCY cycles after its issue

issue_per_leg_unchecked_SOURCE := issue
issue_per_leg_unchecked_SET := VARIANT=2 CHECK_LATENCY=false
issue_per_leg_unchecked_EXPECT := read overtook a pending write

issue_without_field_checks_SOURCE := issue
issue_without_field_checks_SET := PROGRAM_SET=1
issue_without_field_checks_EXPECT := read overtook a pending write

.PHONY: all bad clean $(MODELS:%=check-%) $(VARIANTS:%=bad-%)
.SECONDARY:
.SECONDEXPANSION:

all: $(MODELS:%=check-%)

bad: $(VARIANTS:%=bad-%)

$(BUILD) $(BUILD)/bad:
	mkdir -p $@

# generate and compile
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/bad/%.m: $$($$*_SOURCE).m | $(BUILD)/bad
	cp $< $@.tmp
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $@.tmp; \
	  grep -q "^  $$name : $$value;" $@.tmp || { echo "$@: constant $$name not found"; exit 1; }; \
	done
	mv $@.tmp $@

# one thread, so that the search is breadth-first and the first error is the shortest
$(BUILD)/bad/%.c: $(BUILD)/bad/%.m
	$(RUMUR) --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run
$(MODELS:%=check-%): check-%: $(BUILD)/%
	@cd $(BUILD) && status=0; \
	timeout $(TIME_LIMIT) ./$* > $*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $*.log; then \
	  echo "$*: no error found,$$(grep -E '^[[:space:]]+[0-9]+ states,' $*.log)"; \
	else \
	  echo "$*: FAILED with exit status $$status, see $(BUILD)/$*.log"; \
	  grep -E 'Assertion failed|error|violated|not hit|deadlock' $*.log | head -5; \
	  exit 1; \
	fi

$(VARIANTS:%=bad-%): bad-%: $(BUILD)/bad/%
	@cd $(BUILD)/bad && status=0; \
	timeout $(TIME_LIMIT) ./$* > $*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF '$($*_EXPECT)' $*.log; then \
	  echo "$*: found \"$($*_EXPECT)\""; \
	else \
	  echo "$*: FAILED, exit status $$status without \"$($*_EXPECT)\", see $(BUILD)/bad/$*.log"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
