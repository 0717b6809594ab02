RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model
VECTOR_PATCH ?= ../eco/model_1.4.patch

runs := messages pipeline relay pipeline-vector
faults := messages-stale-copy messages-held-invalidate messages-stale-write-back \
          pipeline-no-forward pipeline-unclaimed-victim pipeline-stale-write \
          pipeline-lost-wake relay-no-due-priority relay-late-credit relay-no-stop \
          relay-due-behind-vector pipeline-vector-replay-waits pipeline-vector-joiner-blocks \
          pipeline-vector-lost-add pipeline-vector-listed-blocks
findings := messages-joiner-recall

messages.source := messages.m
messages.set :=

pipeline.source := pipeline.m
pipeline.set :=

relay.source := relay.m
relay.set :=

messages-stale-copy.source := messages.m
messages-stale-copy.set := FAULT=1
messages-stale-copy.expect := the directory covers every copy

messages-held-invalidate.source := messages.m
messages-held-invalidate.set := FAULT=2
messages-held-invalidate.expect := liveness property "every request completes" violated

messages-stale-write-back.source := messages.m
messages-stale-write-back.set := FAULT=3
messages-stale-write-back.expect := every copy holds the latest value

pipeline-no-forward.source := pipeline.m
pipeline-no-forward.set := FAULT=1
pipeline-no-forward.expect := a lookup missed an older update of its set

pipeline-unclaimed-victim.source := pipeline.m
pipeline-unclaimed-victim.set := FAULT=2
pipeline-unclaimed-victim.expect := no way is claimed twice

pipeline-stale-write.source := pipeline.m
pipeline-stale-write.set := FAULT=3
pipeline-stale-write.expect := the SRAM and the write buffer hold every update

pipeline-lost-wake.source := pipeline.m
pipeline-lost-wake.set := FAULT=4
pipeline-lost-wake.expect := every waiting request has a cause

relay-no-due-priority.source := relay.m
relay-no-due-priority.set := FAULT=1
relay-no-due-priority.expect := a due add-sharer leaves in its arrival cycle

relay-late-credit.source := relay.m
relay-late-credit.set := FAULT=2
relay-late-credit.expect := a dispatched request finds a relay credit at its decision

relay-no-stop.source := relay.m
relay-no-stop.set := FAULT=3
relay-no-stop.expect := a dispatched request finds a relay credit at its decision

relay-due-behind-vector.source := relay.m
relay-due-behind-vector.set := FAULT=4
relay-due-behind-vector.expect := every due vector-mode hit is answered within 13 cycles

# release 1.4's pipeline model, with vector mode, joiners and the pool's add-sharers, on one line
pipeline-vector.source := $(BUILD)/release-1.4/model/pipeline.m
pipeline-vector.set := AGENT_COUNT=5 LINE_COUNT=1 WAYS=1 INFLIGHT=4 READ_SHARED_ONLY=1 RECALLS=0

pipeline-vector-replay-waits.source := $(pipeline-vector.source)
pipeline-vector-replay-waits.set := $(pipeline-vector.set) FAULT=5
pipeline-vector-replay-waits.expect := every waiting request waits only for older entries

pipeline-vector-joiner-blocks.source := $(pipeline-vector.source)
pipeline-vector-joiner-blocks.set := $(pipeline-vector.set) FAULT=6
pipeline-vector-joiner-blocks.expect := a vector-mode hit waits only for a request that is not an add-sharer

pipeline-vector-lost-add.source := $(pipeline-vector.source)
pipeline-vector-lost-add.set := $(pipeline-vector.set) FAULT=7
pipeline-vector-lost-add.expect := every answered sharer is listed once the entries retire

pipeline-vector-listed-blocks.source := $(pipeline-vector.source)
pipeline-vector-listed-blocks.set := $(pipeline-vector.set) FAULT=8
pipeline-vector-listed-blocks.expect := a vector-mode hit waits only for a request that is not an add-sharer

# one pointer lets a third agent join a pending allocation
messages-joiner-recall.source := messages.m
messages-joiner-recall.set := POINTERS=1
messages-joiner-recall.expect := second response in flight to one agent for one line

.PHONY: all check faults findings clean
.SECONDEXPANSION:
.SECONDARY:

all: check faults findings

check: $(runs:%=$(BUILD)/%.pass)
faults: $(faults:%=$(BUILD)/%.caught)
findings: $(findings:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

# the patch goes into a copy, never into model/
$(BUILD)/release-1.4/model/pipeline.m: pipeline.m $(VECTOR_PATCH) | $(BUILD)
	rm -rf $(BUILD)/release-1.4
	mkdir -p $(BUILD)/release-1.4/model
	cp pipeline.m $(BUILD)/release-1.4/model/
	patch -s -p1 -d $(BUILD)/release-1.4 --no-backup-if-mismatch < $(VECTOR_PATCH)

# each NAME=VALUE replaces one constant, and the copy must show every change
$(BUILD)/%.m: $$($$*.source) Makefile | $(BUILD)
	cp $< $@.tmp
	for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.run
	rm -f $@
	status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log && [ $$status -eq 0 ] || \
	  { grep -A3 "error trace for" $(BUILD)/$*.log; grep "not hit" $(BUILD)/$*.log; echo "$*: failed, see $(BUILD)/$*.log"; exit 1; }
	grep "states, .* rules fired" $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/$*: /'
	touch $@

$(BUILD)/%.caught: $(BUILD)/%.run
	rm -f $@
	status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	[ $$status -ne 0 ] && grep -qF '$($*.expect)' $(BUILD)/$*.log || \
	  { echo "$*: expected to fail with '$($*.expect)'"; exit 1; }
	echo "$*: fails as expected: $($*.expect)"
	touch $@

clean:
	rm -rf $(BUILD)
