ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

MODELS := bridge issue

# further runs of a model with some of its constants set
RUNS := bridge_events

bridge_events_SOURCE := bridge
bridge_events_SET := TRANSFERS=false EVENTS=true

CHECKS := $(MODELS) $(RUNS)

# known-bad variants: source model, constants to set, and the error the checker must report
VARIANTS := bridge_unbounded_ratio bridge_slow_clk bridge_two_settle_cycles bridge_two_settle_cycles_data \
            bridge_held_reset bridge_short_core_reset bridge_early_request bridge_stuck_acknowledge \
            bridge_short_request bridge_event_bus_reset bridge_two_event_stages \
            bridge_adjacent_events bridge_events_slow_hclk \
            issue_registered_stall issue_per_leg issue_per_leg_unchecked issue_without_field_checks \
            issue_without_lane_rule

bridge_unbounded_ratio_SOURCE := bridge
bridge_unbounded_ratio_SET := RATIO_BOUND=false
bridge_unbounded_ratio_EXPECT := held registers changed within a clk period of their copy

bridge_slow_clk_SOURCE := bridge
bridge_slow_clk_SET := CLK_EDGES_MIN=0 HCLK_EDGES_MAX=2
bridge_slow_clk_EXPECT := acknowledge rose with no request raised

bridge_two_settle_cycles_SOURCE := bridge
bridge_two_settle_cycles_SET := SETTLE_CYCLES=2
bridge_two_settle_cycles_EXPECT := acknowledge rose with no request raised

bridge_two_settle_cycles_data_SOURCE := bridge
bridge_two_settle_cycles_data_SET := SETTLE_CYCLES=2 CHECK_MESSAGES=false CHECK_TAGS=false
bridge_two_settle_cycles_data_EXPECT := read did not return the last completed write

bridge_held_reset_SOURCE := bridge
bridge_held_reset_SET := VARIANT=1
bridge_held_reset_EXPECT := core half performed a transfer that no master issued

bridge_short_core_reset_SOURCE := bridge
bridge_short_core_reset_SET := RESET_CLK_EDGES=1 RESET_HCLK_EDGES=0
bridge_short_core_reset_EXPECT := request rose with nothing new in the held registers

bridge_early_request_SOURCE := bridge
bridge_early_request_SET := VARIANT=2
bridge_early_request_EXPECT := transfer completed with the response of another transfer

bridge_stuck_acknowledge_SOURCE := bridge
bridge_stuck_acknowledge_SET := VARIANT=3
bridge_stuck_acknowledge_EXPECT := liveness property

bridge_short_request_SOURCE := bridge
bridge_short_request_SET := VARIANT=4
bridge_short_request_EXPECT := request fell before the acknowledge

bridge_event_bus_reset_SOURCE := bridge
bridge_event_bus_reset_SET := TRANSFERS=false EVENTS=true VARIANT=5
bridge_event_bus_reset_EXPECT := hclk half took an event that the clk half did not raise

bridge_two_event_stages_SOURCE := bridge
bridge_two_event_stages_SET := TRANSFERS=false EVENTS=true EVENT_STAGES=2
bridge_two_event_stages_EXPECT := hclk half took an event that the clk half did not raise

bridge_adjacent_events_SOURCE := bridge
bridge_adjacent_events_SET := TRANSFERS=false EVENTS=true ADJACENT_EVENTS=true
bridge_adjacent_events_EXPECT := clk half raised an event that the hclk half did not take

bridge_events_slow_hclk_SOURCE := bridge
bridge_events_slow_hclk_SET := TRANSFERS=false EVENTS=true LATE_CLK_EDGES_MAX=2
bridge_events_slow_hclk_EXPECT := clk half raised an event that the hclk half did not take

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

issue_without_lane_rule_SOURCE := issue
issue_without_lane_rule_SET := LANE_RULE=false
issue_without_lane_rule_EXPECT := lanes read one bank in one cycle

.PHONY: all bad clean $(CHECKS:%=check-%) $(VARIANTS:%=bad-%)
.SECONDARY:
.SECONDEXPANSION:

all: $(CHECKS:%=check-%)

bad: $(VARIANTS:%=bad-%)

$(BUILD) $(BUILD)/runs $(BUILD)/bad:
	mkdir -p $@

define set_constants
cp $< $@.tmp
for setting in $($*_SET); do \
  name=$${setting%%=*}; value=$${setting#*=}; \
  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $@.tmp; \
  grep -q "^  $$name : $$value;" $@.tmp || { echo "$@: constant $$name not found"; exit 1; }; \
done
mv $@.tmp $@
endef

# generate and compile
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/runs/%.m: $$($$*_SOURCE).m | $(BUILD)/runs
	$(set_constants)

$(BUILD)/%.c: $(BUILD)/runs/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/bad/%.m: $$($$*_SOURCE).m | $(BUILD)/bad
	$(set_constants)

# one thread, so that the search is breadth-first and the first error is the shortest
$(BUILD)/bad/%.c: $(BUILD)/bad/%.m
	$(RUMUR) --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run
$(CHECKS:%=check-%): check-%: $(BUILD)/%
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
