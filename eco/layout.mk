# ============================================================================
# layout.mk  Functional ECO of the late change on the routed base
# ============================================================================

BASE_VARIANT             ?= south_k
LATE_VARIANT             ?= $(BASE_VARIANT)_late
LATE_SYNTH_VARIANT       ?= late_synth
LATE_PATCHES             ?= $(CURDIR)/eco
LATE_BUILD               ?= $(CURDIR)/build/late
LATE_CORES               ?= 4
LATE_MAX_CHANGED         ?= 300
# How the changed logic finds the base nets that it replaces (eco/late_diff.py):
# 'structure' follows both netlists while their cells match, 'simulation'
# tries base nets in place by simulation (eco/late_match.py)
LATE_SUBSTITUTION        ?= structure
# Global placement of the new logic with the base cells fixed, its target
# density and timing drive (eco/late_eco.tcl); repair of the new logic;
# bounds on global and detailed routing, empty for the flow's own
LATE_GPL                 ?= 1
LATE_PLACE_DENSITY       ?= 0.60
LATE_GPL_TIMING          ?= 1
# Free sites kept on each side of a new cell in placement and legalization,
# and the placer's bound for keeping its own repair's buffers (empty: the
# placer's default, which keeps them)
LATE_PAD_SITES           ?= 1
LATE_GPL_KEEP_RESIZE     ?=
# Tiles (um) whose base cells fill this share of their rows or more are
# blocked for new cells (empty: none)
LATE_BLOCK_DENSITY       ?=
LATE_BLOCK_TILE          ?= 5.4
LATE_REPAIR              ?= 1
LATE_GRT_ITERATIONS      ?=
LATE_ROUTE_END_ITERATION ?=
# 1: detailed routing goes on from the wires of a session that stopped with
# violations left (6_0_late_routed.odb)
LATE_ROUTE_CONTINUE      ?=

LATE_SRC                 = $(LATE_BUILD)/src
LATE_JSON                = $(LATE_SRC)/design.json
BASE_RESULTS             = $(FLOW_BUILD)/results/asap7/pfa/$(BASE_VARIANT)
# A base that a hold ECO made keeps the synthesis and the scan chains of the
# variant that it started from (BASE_PLACE)
BASE_PLACE               ?= $(BASE_VARIANT)
BASE_SYNTH               = $(SYNTH_RESULTS)/1_2_yosys.v
BASE_CHAINS              = $(FLOW_BUILD)/reports/asap7/pfa/$(BASE_PLACE)/scan_chains.rpt
LATE_SYNTH_RESULTS       = $(FLOW_BUILD)/results/asap7/pfa/$(LATE_SYNTH_VARIANT)
LATE_RESULTS             = $(FLOW_BUILD)/results/asap7/pfa/$(LATE_VARIANT)
LATE_REPORTS             = $(FLOW_BUILD)/reports/asap7/pfa/$(LATE_VARIANT)
LATE_WORK                = $(LATE_BUILD)/$(LATE_VARIANT)
# Detailed routing sessions of the whole block wait for each other here
DRT_LOCK                 ?= $(FLOW_BUILD)/drt.lock

# Synthesis and the ECO run with the patched design description and their
# own thread bound
late-synth late-diff late-eco late-place late-grt late-repair late-route: DESIGN_JSON = $(LATE_JSON)
late-synth late-diff late-eco late-place late-grt late-repair late-route: NUM_CORES = $(LATE_CORES)

ORFS_LATE = $(ORFS) FLOW_VARIANT=$(LATE_VARIANT) PFA_ARRANGEMENT=$(ARRANGEMENT)

.PHONY: late-rtl late-synth late-diff late-eco

# ============================================================================
# Patched sources and their synthesis
# ============================================================================
late-rtl:
	python3 $(CURDIR)/eco/late_rtl.py --root $(CURDIR) --patches $(LATE_PATCHES) --out $(LATE_SRC)

late-synth: late-rtl
	$(ORFS) FLOW_VARIANT=$(LATE_SYNTH_VARIANT) synth
	grep -B1 -A1 "Chip area" $(FLOW_BUILD)/reports/asap7/pfa/$(LATE_SYNTH_VARIANT)/synth_stat.txt

# ============================================================================
# Changed logic
# ============================================================================
# The base's own synthesized netlist is compared with the patched one. Nets
# of the routed base that equal a patched net are reused by name. The
# comparison reruns only when one of its inputs is newer than its result.
LATE_DIFF_INPUTS = $(BASE_SYNTH) $(BASE_RESULTS)/6_final.odb \
  $(LATE_SYNTH_RESULTS)/1_2_yosys.v $(CURDIR)/eco/late_diff.py $(CURDIR)/eco/late_match.py \
  $(CURDIR)/eco/late_nets.tcl $(LATE_WORK)/substitution.txt

late-diff: late-synth
	$(MAKE) --no-print-directory $(LATE_WORK)/patch.tcl

# The substitution setting, rewritten only when it changes, so that the
# patch is made again for another setting
$(LATE_WORK)/substitution.txt: FORCE
	mkdir -p $(LATE_WORK)
	echo $(LATE_SUBSTITUTION) | cmp -s - $@ || echo $(LATE_SUBSTITUTION) > $@

.PHONY: FORCE
FORCE:

$(LATE_WORK)/patch.tcl: $(LATE_DIFF_INPUTS)
	mkdir -p $(LATE_WORK)
	rm -f $@
	LATE_ODB=$(BASE_RESULTS)/6_final.odb LATE_NETS=$(LATE_WORK)/base_nets.txt \
	  $(OPENROAD) -no_init -exit -threads 1 $(CURDIR)/eco/late_nets.tcl > $(LATE_WORK)/base_nets.log
	python3 $(CURDIR)/eco/late_diff.py --base $(BASE_SYNTH) \
	  --late $(LATE_SYNTH_RESULTS)/1_2_yosys.v --nets $(LATE_WORK)/base_nets.txt \
	  --libs "$$($(ORFS) FLOW_VARIANT=$(LATE_SYNTH_VARIANT) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	  --substitution $(LATE_SUBSTITUTION) --out $(LATE_WORK)

# ============================================================================
# ECO on the routed base
# ============================================================================
# The base variant's folders are only read. Four stages, each with its own
# database, so that a stage starts again from the one before it:
#   late-place   the edits, global placement of the new cells, design repair
#                and legalization (eco/late_eco.tcl): 6_0_late_place.odb
#   late-grt     setup repair by sizing and the global route of the whole
#                block (eco/late_grt.tcl): 6_0_late_grt.odb
#   late-repair  design and setup repair on the global route, in rounds
#                (eco/late_repair.tcl): 6_0_late_rep.odb
#   late-route   detailed routing and fill (eco/late_route.tcl), the final
#                report and GDS
# LATE_FROM_GRT=1, LATE_FROM_REPAIR=1 and LATE_FROM_ROUTE=1 start from the
# database of the stage before. Detailed routing of the whole block needs up
# to 35 GB, so its session runs under the routing lock.
LATE_REPAIR_PASSES ?= 100
# Setup margin of the repair on the global route (ps), and its rounds
LATE_SETUP_MARGIN  ?= 30
LATE_GRT_REPAIR_ROUNDS ?= 4
# Order of the setup repair's moves: buffering before sizing up, since a
# base cell that grows counts twice against the limit (resized and moved)
LATE_REPAIR_SEQUENCE ?= unbuffer,vt_swap,buffer,clone,split,sizeup,swap
# Base cells swapped to a faster flavour with this much slack (ps) over the
# margin go back to their start flavour after each round
LATE_GIVE_BACK_GUARD ?= 20
LATE_STAGE_ENV = LATE_SCRIPTS=$(CURDIR)/eco LATE_CELLS=$(LATE_RESULTS)/6_0_base_cells.txt \
  LATE_MAX_CHANGED=$(LATE_MAX_CHANGED) LATE_REPAIR_PASSES=$(LATE_REPAIR_PASSES) LATE_PAD_SITES=$(LATE_PAD_SITES)

.PHONY: late-place late-grt late-repair late-route

late-eco: late-route
	grep -h "^late-eco:" $(LATE_REPORTS)/late_eco_counts.txt

late-place: late-diff
	mkdir -p $(LATE_RESULTS) $(LATE_REPORTS)
	rm -f $(LATE_RESULTS)/6_0_late_* $(LATE_RESULTS)/6_1_fill.* $(LATE_RESULTS)/6_final.*
	cp $(BASE_RESULTS)/6_final.odb $(LATE_RESULTS)/6_0_base.odb
	cp $(BASE_RESULTS)/6_final.sdc $(LATE_RESULTS)/6_0_base.sdc
	cp $(BASE_CHAINS) $(LATE_RESULTS)/6_0_base_chains.rpt
	LATE_ODB=$(LATE_RESULTS)/6_0_base.odb LATE_CELLS=$(LATE_RESULTS)/6_0_base_cells.txt \
	  $(OPENROAD) -no_init -exit -threads 1 $(CURDIR)/eco/late_cells.tcl > $(LATE_WORK)/base_cells.log
	env LATE_PATCH=$(LATE_WORK)/patch.tcl LATE_MAX_CHANGED=$(LATE_MAX_CHANGED) \
	  LATE_REPAIR=$(LATE_REPAIR) LATE_GPL=$(LATE_GPL) LATE_PLACE_DENSITY=$(LATE_PLACE_DENSITY) \
	  LATE_GPL_TIMING=$(LATE_GPL_TIMING) LATE_PAD_SITES=$(LATE_PAD_SITES) LATE_GPL_KEEP_RESIZE=$(LATE_GPL_KEEP_RESIZE) \
	  LATE_BLOCK_DENSITY=$(LATE_BLOCK_DENSITY) LATE_BLOCK_TILE=$(LATE_BLOCK_TILE) \
	  $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/eco/late_eco.tcl RUN_LOG_NAME_STEM=6_0_late run
	test -f $(LATE_RESULTS)/6_0_late_place.odb

late-grt: $(if $(LATE_FROM_GRT),,late-place)
	test -f $(LATE_RESULTS)/6_0_late_place.odb
	rm -f $(LATE_RESULTS)/6_0_late_grt* $(LATE_RESULTS)/6_0_late_rep* $(LATE_RESULTS)/6_1_fill.* $(LATE_RESULTS)/6_final.*
	sed -i '/: global route:/d; /: repaired:/d' $(LATE_REPORTS)/late_eco_counts.txt
	env $(LATE_STAGE_ENV) LATE_GRT_ITERATIONS=$(LATE_GRT_ITERATIONS) \
	  $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/eco/late_grt.tcl RUN_LOG_NAME_STEM=6_0_late_grt run
	test -f $(LATE_RESULTS)/6_0_late_grt.odb

late-repair: $(if $(LATE_FROM_REPAIR),,late-grt)
	test -f $(LATE_RESULTS)/6_0_late_grt.odb
	rm -f $(LATE_RESULTS)/6_0_late_rep* $(LATE_RESULTS)/6_1_fill.* $(LATE_RESULTS)/6_final.*
	sed -i '/: repaired:/d' $(LATE_REPORTS)/late_eco_counts.txt
	env $(LATE_STAGE_ENV) LATE_SETUP_MARGIN=$(LATE_SETUP_MARGIN) LATE_GRT_REPAIR_ROUNDS=$(LATE_GRT_REPAIR_ROUNDS) \
	  LATE_GIVE_BACK_GUARD=$(LATE_GIVE_BACK_GUARD) LATE_REPAIR_SEQUENCE=$(LATE_REPAIR_SEQUENCE) \
	  $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/eco/late_repair.tcl RUN_LOG_NAME_STEM=6_0_late_repair run
	test -f $(LATE_RESULTS)/6_0_late_rep.odb

late-route: $(if $(LATE_FROM_ROUTE),,late-repair)
	test -f $(LATE_RESULTS)/6_0_late_rep.odb
	rm -f $(LATE_RESULTS)/6_1_fill.* $(LATE_RESULTS)/6_final.*
	flock $(DRT_LOCK) env LATE_ROUTE_END_ITERATION=$(LATE_ROUTE_END_ITERATION) LATE_ROUTE_CONTINUE=$(LATE_ROUTE_CONTINUE) \
	  $(ORFS_LATE) RUN_SCRIPT=$(CURDIR)/eco/late_route.tcl RUN_LOG_NAME_STEM=6_0_late_route run
	test -f $(LATE_RESULTS)/6_1_fill.odb
	$(ORFS_LATE) do-6_report
	$(ORFS_LATE) do-gds
	test -f $(LATE_RESULTS)/6_final.gds

# ============================================================================
# Frozen macros and lower supply grid
# ============================================================================
# The ECO's database against its signed base: macros and the supply shapes
# from M1 to M7. The base is the variant before '_late' in VARIANT, so the
# sign-off's loop over the late checks finds it without being told.
FROZEN_BASE    ?= $(FLOW_BUILD)/results/asap7/pfa/$(firstword $(subst _late, ,$(VARIANT)))/6_final.odb
FROZEN_TIMEOUT ?= 1800
FROZEN_CHECK    = $(OPENROAD) -no_init -exit -threads 1 $(CURDIR)/scripts/check_frozen.tcl

.PHONY: late-frozen frozen-cases

late-frozen:
	PFA_BASE_ODB=$(FROZEN_BASE) PFA_ODB=$(ODB) PFA_FLOW=$(CURDIR)/flow PFA_REPORT=$(FINAL_OUT)/frozen_check.txt \
	  timeout $(FROZEN_TIMEOUT) $(FROZEN_CHECK)

# Each case must be rejected by the check
frozen-cases:
	BASE_ODB=$(FROZEN_BASE) PFA_FLOW=$(CURDIR)/flow FROZEN_CHECK="$(FROZEN_CHECK)" \
	  $(CURDIR)/scripts/run_frozen_cases.sh $(CURDIR)/tests/frozen
