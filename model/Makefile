# ============================================================================
# Makefile  Murphi protocol and pipeline models
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 330
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

MODELS   = pfa_msg pfa_msg_late pfa_pipe pfa_pipe_late
FINDINGS = pfa_msg_defer pfa_msg_owner pfa_msg_cover pfa_pipe_wake

.PHONY: model findings clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

findings: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FINDINGS)))

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------
LATE   = -e 's/^\(  LATE_CHANGE *\): false;/\1: true; /'
TWO    = -e 's/^\(  SECTORS *\): 1;/\1: 2;/' -e 's/^\(  MASKS *\): 1;/\1: 3;/' \
         -e 's/^\(  ASK_CODES *\): 1;/\1: 2;/'

$(BUILD)/pfa_msg.m: pfa_msg.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pfa_msg_late.m: pfa_msg.m
	mkdir -p $(BUILD)
	sed $(LATE) $< > $@

$(BUILD)/pfa_pipe.m: pfa_pipe.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pfa_pipe_late.m: pfa_pipe.m
	mkdir -p $(BUILD)
	sed $(LATE) $< > $@

# Deferred snoop taken off the snoop queue
$(BUILD)/pfa_msg_defer.m: pfa_msg.m
	mkdir -p $(BUILD)
	sed -e 's/^\(  DEFER_FIX *\): true; /\1: false;/' $< > $@

# Owner sends a request without giving up its copy
$(BUILD)/pfa_msg_owner.m: pfa_msg.m
	mkdir -p $(BUILD)
	sed -e 's/^\(  OWNER_MAY_ASK *\): false;/\1: true; /' $< > $@

# Late change with a partial writeback, two sectors
$(BUILD)/pfa_msg_cover.m: pfa_msg.m
	mkdir -p $(BUILD)
	sed $(LATE) $(TWO) $< > $@

# Woken install meets a writeback that closed its entry
$(BUILD)/pfa_pipe_wake.m: pfa_pipe.m
	mkdir -p $(BUILD)
	sed -e 's/^\(  WAKE_FIX *\): true; /\1: false;/' $< > $@

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that times out or crashes has no status line and fails.
$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || true
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states, ' $(BUILD)/$*.log | tee $@

# The variant must fail with an error trace.
$(BUILD)/%.fail: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || true
	grep -q 'error trace' $(BUILD)/$*.log
	grep -m1 -E 'Assertion failed|Invariant .* failed|deadlock|liveness' $(BUILD)/$*.log | tee $@

clean:
	rm -rf $(BUILD)
