# ============================================================================
# Makefile  Murphi protocol and pipeline models
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

MODELS   = pfa_msg pfa_msg_late pfa_msg_late_two pfa_pipe pfa_pipe_late
FINDINGS = pfa_msg_defer pfa_msg_owner pfa_msg_cover pfa_msg_drain \
           pfa_pipe_wake pfa_pipe_mark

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

# Two sectors with both lines and entries do not finish in the time limit.
# One line and one entry keep every case of the covering rule, and a third
# peer and a second write per sector are added back.
CUT    = -e 's/^\(  PEERS *\): 2;/\1: 3;/' -e 's/^\(  LINES *\): 2;/\1: 1;/' \
         -e 's/^\(  ENTRIES *\): 2;/\1: 1;/' -e 's/^\(  MAX_VERSION *\): 1;/\1: 2;/'

$(BUILD)/pfa_msg.m: pfa_msg.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pfa_msg_late.m: pfa_msg.m
	mkdir -p $(BUILD)
	sed $(LATE) $< > $@

# Late change with two sectors, cut down
$(BUILD)/pfa_msg_late_two.m: pfa_msg.m
	mkdir -p $(BUILD)
	sed $(LATE) $(TWO) $(CUT) $< > $@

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

# Late change with a partial writeback, two sectors, cut down
$(BUILD)/pfa_msg_cover.m: pfa_msg.m
	mkdir -p $(BUILD)
	sed $(LATE) $(TWO) $(CUT) -e 's/^\(  COVER_FIX *\): true; /\1: false;/' $< > $@

# Requester's writeback to a draining RdUnique entry taken as stale
$(BUILD)/pfa_msg_drain.m: pfa_msg.m
	mkdir -p $(BUILD)
	sed $(LATE) -e 's/^\(  DRAIN_WB_FIX *\): true; /\1: false;/' $< > $@

# Woken install meets a writeback that closed its entry
$(BUILD)/pfa_pipe_wake.m: pfa_pipe.m
	mkdir -p $(BUILD)
	sed -e 's/^\(  WAKE_FIX *\): true; /\1: false;/' $< > $@

# Draining entry left out of the way marks
$(BUILD)/pfa_pipe_mark.m: pfa_pipe.m
	mkdir -p $(BUILD)
	sed $(LATE) -e 's/^\(  DRAIN_MARK *\): true; /\1: false;/' $< > $@

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that times out, crashes or stops short exits nonzero and fails.
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states, ' $(BUILD)/$*.log | tee $@

# The variant must stop on an error with its trace. Rumur exits with 1 then,
# and timeout with 124.
$(BUILD)/%.fail: $(BUILD)/%.bin
	rm -f $@
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q 'error trace' $(BUILD)/$*.log
	grep -m1 -E 'Assertion failed|Invariant .* failed|deadlock|liveness' $(BUILD)/$*.log | tee $@

clean:
	rm -rf $(BUILD)
