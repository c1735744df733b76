# ============================================================================
# final.mk  Clock tree and final database checks of pfa
# ============================================================================

ODB           ?= $(RESULTS)/6_final.odb
FINAL_CORNERS ?= slow fast
FINAL_OUT     ?= $(CURDIR)/build/checks/$(VARIANT)

FINAL_ENV   = PFA_CONFIG=$(CURDIR)/flow/config.mk PFA_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  PFA_ARRANGEMENT=$(ARRANGEMENT) $(if $(SPEF),PFA_SPEF=$(SPEF))
FINAL_CHECK = $(OPENROAD) -no_init -exit -threads 1 $(CURDIR)/scripts/check_final.tcl
CLOCK_CHECK = $(OPENROAD) -no_init -exit -threads 1 $(CURDIR)/scripts/check_clock_tree.tcl

.PHONY: clock-tree clock-tree-grt final-check final-cases

# Each corner is timed in its own session with only its own libraries read,
# so that no cell takes its timing from the other corner. Every corner runs,
# and the worst exit status is kept.
clock-tree:
	@status=0; \
	for corner in $(FINAL_CORNERS); do \
	  $(FINAL_ENV) PFA_ODB=$(ODB) PFA_CORNER=$$corner PFA_REPORT=$(FINAL_OUT)/clock_tree_$$corner.txt $(CLOCK_CHECK); \
	  result=$$?; [ $$result -gt $$status ] && status=$$result; \
	done; \
	exit $$status

# The tree judged on a global route, before detailed routing
clock-tree-grt:
	@status=0; \
	for corner in $(FINAL_CORNERS); do \
	  $(FINAL_ENV) PFA_ODB=$(RESULTS)/5_1_grt.odb PFA_ESTIMATE=global_route PFA_CORNER=$$corner \
	    PFA_REPORT=$(FINAL_OUT)/clock_tree_grt_$$corner.txt $(CLOCK_CHECK); \
	  result=$$?; [ $$result -gt $$status ] && status=$$result; \
	done; \
	exit $$status

final-check:
	$(FINAL_ENV) PFA_ODB=$(ODB) PFA_REPORT=$(FINAL_OUT)/final_check.txt $(FINAL_CHECK)

# Each case must be rejected by its check
final-cases:
	$(FINAL_ENV) PFA_ODB=$(ODB) FINAL_CHECK="$(FINAL_CHECK)" CLOCK_CHECK="$(CLOCK_CHECK)" \
	  $(CURDIR)/scripts/run_final_cases.sh $(CURDIR)/tests/final

# ============================================================================
# Timing ECO on the routed database
# ============================================================================
# The ECO variant starts from a copy of the routed database, its SDC and its
# extraction. flow/eco_hold.tcl repairs what the extraction shows and writes
# 6_1_fill.odb, from which the flow's final report and GDS steps run.
ECO_VARIANT ?= $(VARIANT)_eco
ECO_RESULTS  = $(FLOW_BUILD)/results/asap7/pfa/$(ECO_VARIANT)
ORFS_ECO     = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) PFA_ARRANGEMENT=$(ARRANGEMENT)

# make eco-vt runs flow/eco_vt.tcl instead, threshold swaps only, into the
# variant VARIANT_vt.
ECO_SCRIPT ?= eco_hold

# Endpoints short of hold in a sign-off run, for ECO_HOLD_PINS. Each bad
# input must be rejected.
HOLD_PINS = python3 $(CURDIR)/scripts/hold_pins.py

.PHONY: eco eco-vt eco-vt-hold eco-wire hold-pins-cases
hold-pins-cases:
	@status=0; \
	for case in $(CURDIR)/tests/hold_pins/*/; do \
	  if $(HOLD_PINS) $$case > /dev/null 2>&1; then echo "FAIL $$case accepted"; status=1; \
	  else echo "ok   $$case rejected"; fi; \
	done; \
	exit $$status

eco-vt:
	$(MAKE) --no-print-directory eco ECO_SCRIPT=eco_vt ECO_VARIANT=$(VARIANT)_vt

# make eco-vt-hold slows the cells on the hold paths of ECO_VT_HOLD_PINS by
# one flavour (flow/eco_vt.tcl, no setup round) into the variant VARIANT_h.
# The pins come in the environment only: their names hold '$'.
eco-vt-hold:
	test -n "$$ECO_VT_HOLD_PINS"
	ECO_VT_HOLD_ONLY=1 $(MAKE) --no-print-directory eco ECO_SCRIPT=eco_vt ECO_VARIANT=$(VARIANT)_h

# make eco-wire applies the wire edits of flow/wire_edits/VARIANT.txt
# (flow/eco_wire.tcl) into the variant VARIANT_w.
WIRE_EDITS ?= $(CURDIR)/flow/wire_edits/$(VARIANT).txt
eco-wire:
	test -f $(WIRE_EDITS)
	ECO_WIRE_EDITS=$(WIRE_EDITS) $(MAKE) --no-print-directory eco ECO_SCRIPT=eco_wire ECO_VARIANT=$(VARIANT)_w

# make eco-rip routes the nets listed in flow/rip_nets/VARIANT.txt again,
# from VARIANT's wires with only theirs taken away (flow/eco_hold.tcl with
# ECO_RIP_NETS), into the variant VARIANT_n. The hold ECO's other settings
# come from the caller, as for make eco.
RIP_NETS ?= $(CURDIR)/flow/rip_nets/$(VARIANT).txt
.PHONY: eco-rip
eco-rip:
	test -f $(RIP_NETS)
	nets="$$(sed 's/#.*//' $(RIP_NETS) | xargs)"; test -n "$$nets" && \
	  ECO_RIP_NETS="$$nets" $(MAKE) --no-print-directory eco ECO_VARIANT=$(VARIANT)_n

# Each bad edit file of tests/wire_edits must be rejected with the error its
# first line names. It needs VARIANT's routed database, so it runs outside
# CI; the cases are written against south_eco_vt.
.PHONY: eco-wire-cases
eco-wire-cases:
	@status=0; \
	for case in $(CURDIR)/tests/wire_edits/*.txt; do \
	  name=$$(basename $$case .txt); code=$$(sed -n '1s/^# expect //p' $$case); \
	  log=$(FLOW_BUILD)/wire_case_$$name.log; \
	  ECO_WIRE_EDITS=$$case $(MAKE) --no-print-directory eco ECO_SCRIPT=eco_wire ECO_VARIANT=wire_case_$$name \
	    > $$log 2>&1 && { echo "FAIL $$case accepted"; status=1; continue; }; \
	  if [ -n "$$code" ] && grep -q "ERROR $$code" $$log; then echo "ok   $$case rejected ($$code)"; \
	  else echo "FAIL $$case: no $$code in $$log"; status=1; fi; \
	done; \
	exit $$status

# A session whose router stops on a pin without access lists that pin's net
# in 6_0_eco_rip.txt (flow/eco_route.tcl); a new session then routes again
# from the ECO's global route, at most five times, while each failed session
# has listed one more net.
ECO_RIP = $(ECO_RESULTS)/6_0_eco_rip.txt

eco:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds $(ECO_RIP)
	for file in 6_final.odb 6_final.sdc 6_final.spef; do cp $(RESULTS)/$$file $(ECO_RESULTS)/$$file; done
	$(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/$(ECO_SCRIPT).tcl RUN_LOG_NAME_STEM=6_0_eco run || \
	for attempt in 1 2 3 4 5; do \
	  test -s $(ECO_RIP) || exit 1; listed=$$(wc -l < $(ECO_RIP)); \
	  $(ORFS_ECO) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt run && break; \
	  [ $$(wc -l < $(ECO_RIP)) -gt $$listed ] && [ $$attempt -lt 5 ] || exit 1; \
	done
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds
	test -f $(ECO_RESULTS)/6_final.gds
