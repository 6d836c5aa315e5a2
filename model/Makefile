# Murphi models of the context protocol, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(abspath $(MODEL_DIR)/../build/model)

RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16 -pthread
THREADS ?= 4
TIME_LIMIT ?= 300

# Each run is a model and the constant settings that select its configuration.
# The message model is checked in four parts because the whole of it runs past
# the time limit.
RUNS := messages-restarts messages-commands messages-fetch messages-transmit pipeline

RESTARTS := REMOVE_AND_INSERT=0 HOST_TRANSMIT=0
COMMANDS := CORE_RESET=0 HOST_TRANSMIT=0
FETCH := CORE_RESET=0 HOST_TRANSMIT=0 COLD_RESTART=0 FILL_BUFFERS=2 FIDS=3 RCV_MAX=1
TRANSMIT := CORE_RESET=0 REMOVE_AND_INSERT=0 COLD_RESTART=0

messages-restarts.source := context_messages
messages-restarts.settings := $(RESTARTS)
messages-commands.source := context_messages
messages-commands.settings := $(COMMANDS)
messages-fetch.source := context_messages
messages-fetch.settings := $(FETCH)
messages-transmit.source := context_messages
messages-transmit.settings := $(TRANSMIT)
pipeline.source := context_pipeline
pipeline.settings :=

# Planted bugs, each of which a run must catch
BUGS := fill-ignores-fid dup-ack-no-wait writeback-overwrites-snd free-entry-at-replay pipeline-interval-3

fill-ignores-fid.source := context_messages
fill-ignores-fid.settings := BUG_FILL_IGNORES_FID=1 $(FETCH)
dup-ack-no-wait.source := context_messages
dup-ack-no-wait.settings := BUG_DUP_ACK_NO_WAIT=1 $(RESTARTS)
writeback-overwrites-snd.source := context_messages
writeback-overwrites-snd.settings := BUG_WRITEBACK_OVERWRITES_SND=1 $(TRANSMIT)
free-entry-at-replay.source := context_messages
free-entry-at-replay.settings := BUG_FREE_ENTRY_AT_REPLAY=1 $(RESTARTS)
pipeline-interval-3.source := context_pipeline
pipeline-interval-3.settings := INTERVAL=3

# Each rule the models led to, taken out one at a time, must give back its counterexample
WITHOUT := without-pin without-cold-drop without-priority without-tag-at-issue without-mask-at-read \
	without-held-restore

without-pin.source := context_messages
without-pin.settings := PIN_REPLAYING_LINE=0 $(TRANSMIT)
without-cold-drop.source := context_messages
without-cold-drop.settings := COLD_DROPS_QUEUED=0 $(RESTARTS)
without-priority.source := context_messages
without-priority.settings := STRICT_PRIORITY=0 $(RESTARTS)
without-tag-at-issue.source := context_pipeline
without-tag-at-issue.settings := TAG_AT_ISSUE=0
without-mask-at-read.source := context_pipeline
without-mask-at-read.settings := MASK_AT_READ=0
without-held-restore.source := context_messages
without-held-restore.settings := HELD_RESTORE_STAYS=0 $(RESTARTS)

setting = -e 's/^  $(word 1,$(subst =, ,$(1))): [0-9]*;/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/'

.PHONY: model model-bugs model-counterexamples clean
.SECONDARY:

model: $(RUNS:%=$(BUILD)/%.pass)

model-bugs: $(BUGS:%=$(BUILD)/%.caught)

model-counterexamples: $(WITHOUT:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

# A setting that matches no constant leaves the source unchanged, so it is an error
$(BUILD)/%.m: $(MODEL_DIR)/context_messages.m $(MODEL_DIR)/context_pipeline.m $(MODEL_DIR)/Makefile | $(BUILD)
	sed -e "" $(foreach s,$($*.settings),$(call setting,$(s))) $(MODEL_DIR)/$($*.source).m > $@
	for s in $($*.settings); do grep -q "^  $${s%%=*}: $${s##*=};" $@ || { echo "no constant for $$s"; rm -f $@; exit 1; }; done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# Pass only on a complete run that reports no error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then touch $@; \
	else echo "$*: failed (exit $$status), see $(BUILD)/$*.log"; exit 1; fi

# Pass only when the verifier finishes with an error trace
$(BUILD)/%.caught: $(BUILD)/%.verifier
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -A2 'error trace for the error' $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $(BUILD)/$*.log; then touch $@; \
	else echo "$*: not caught (exit $$status), see $(BUILD)/$*.log"; exit 1; fi

clean:
	rm -rf $(BUILD)
