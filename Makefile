# ============================================================================
# Makefile  Physical flow of pfa through OpenROAD-flow-scripts
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
ARRANGEMENT   ?= south
SYNTH_VARIANT ?= synth
VARIANT       ?= $(ARRANGEMENT)
DESIGN_JSON   ?= $(CURDIR)/design.json
FLOW_BUILD    ?= $(CURDIR)/build/flow
OPENROAD      ?= openroad

PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
RESULTS       = $(FLOW_BUILD)/results/asap7/pfa/$(VARIANT)
REPORTS       = $(FLOW_BUILD)/reports/asap7/pfa/$(VARIANT)
SYNTH_RESULTS = $(FLOW_BUILD)/results/asap7/pfa/$(SYNTH_VARIANT)
SYNTH_FILES   = clock_period.txt mem.json 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc

# Every ORFS call gets the same settings. DONT_USE_CELLS goes on the command
# line because the platform's config overwrites the design's value.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  DESIGN_JSON=$(DESIGN_JSON) \
  WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(PLATFORM_DONT_USE) DFFHQx4*' \
  $(if $(CELL_AREA_UM2),CELL_AREA_UM2=$(CELL_AREA_UM2)) \
  $(if $(ABC_AREA),ABC_AREA=$(ABC_AREA))

ORFS_LAYOUT = $(ORFS) FLOW_VARIANT=$(VARIANT) PFA_ARRANGEMENT=$(ARRANGEMENT)

.PHONY: synth floorplan place cts grt route final check check-cases placed-report early clean-flow signoff own-cases

# ============================================================================
# Stages
# ============================================================================
# Synthesis runs once. Each macro arrangement is a flow variant that starts
# from the same netlist.
synth:
	$(ORFS) FLOW_VARIANT=$(SYNTH_VARIANT) synth
	grep -B1 -A1 "Chip area" $(FLOW_BUILD)/reports/asap7/pfa/$(SYNTH_VARIANT)/synth_stat.txt

# The arrangement starts from the synthesis results, copied in the order of
# their make dependencies so that ORFS takes them as up to date.
floorplan: synth
	mkdir -p $(RESULTS)
	if [ ! -f $(RESULTS)/1_synth.odb ] || [ $(SYNTH_RESULTS)/1_synth.odb -nt $(RESULTS)/1_synth.odb ]; then \
	  for file in $(SYNTH_FILES); do cp $(SYNTH_RESULTS)/$$file $(RESULTS)/$$file; done; \
	fi
	$(ORFS_LAYOUT) floorplan

place: floorplan
	$(ORFS_LAYOUT) place
	$(MAKE) --no-print-directory check

cts: place
	$(ORFS_LAYOUT) cts

grt: cts
	$(ORFS_LAYOUT) grt

route: grt
	$(ORFS_LAYOUT) route

final: route
	$(ORFS_LAYOUT) finish

# One ORFS step on what the variant has built, without its make
# prerequisites: make do-cts VARIANT=south_g restarts at the tree.
do-%:
	$(ORFS_LAYOUT) do-$*

# ============================================================================
# Checks and reports
# ============================================================================
CHECK     = $(OPENROAD) -no_init -exit -threads 1 $(CURDIR)/scripts/check_floorplan.tcl
CHECK_ENV = PFA_CONFIG=$(CURDIR)/flow/config.mk PFA_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  PFA_ODB=$(RESULTS)/3_place.odb PFA_ARRANGEMENT=$(ARRANGEMENT)

check:
	$(CHECK_ENV) PFA_REPORT=$(REPORTS)/floorplan_check.txt $(CHECK)

# Each case must be rejected by the check
check-cases:
	$(CHECK_ENV) CHECK="$(CHECK)" $(CURDIR)/scripts/run_cases.sh $(CURDIR)/tests/cases

placed-report:
	PFA_ODB=$(RESULTS)/3_place.odb PFA_SDC=$(CURDIR)/flow/pfa_func.sdc PFA_OUT=$(REPORTS) \
	  PFA_CONFIG=$(CURDIR)/flow/config.mk \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(CURDIR)/scripts/report_placed.tcl

early:
	signoff run signoff/pfa.toml --early $(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(FLOW_BUILD)

include scripts/final.mk
include scripts/checks.mk
include scripts/views.mk
include eco/layout.mk

# Each own check's bad inputs
own-cases: check-cases final-cases scan-flush-cases reset-x-cases views-cases hold-pins-cases frozen-cases

# ============================================================================
# Full rebuild and sign-off
# ============================================================================
# Outside CI: every stage from synthesis to GDS and the sign-off command on
# the routed database. Each net with an endpoint that it finds within
# HOLD_ECO_MARGIN_NS of hold gets a chain of two buffers in front of all its
# loads on the routed database, three where an endpoint is below
# HOLD_ECO_DEEP_NS (scripts/hold_pins.py, flow/eco_hold.tcl with
# ECO_HOLD_PINS and ECO_HOLD_DEEP_PINS), and the ECO's variant is signed
# off again: run 017's routed database missed hold by 8.4 ps at one port
# path, run 026's by up to 17.9 ps at 664. The stage runs with or without hold pins: its
# detailed route starts from the routed wires and repairs what the flow's
# left (run 019 ended iteration 24 with one M3 spacing marker), and a net
# over the slew limit gets a buffer for its farther loads (ECO_SLEW_SPLIT).
# Then setup misses on the extraction are mended by threshold swaps alone,
# to VT_ECO_SETUP_MARGIN ps (make eco-vt), which move no cell and no wire:
# run 019 routed with -39.1 ps of setup, and 134 swaps gave +2.8 ps. Where
# flow/rip_nets names the swapped variant, the nets it lists are routed
# again from that variant's wires (make eco-rip): run 028's ECO route left
# one M2 short that two more routes kept, and run 029 routed one of its two
# nets afresh to no violation. Where flow/wire_edits names the variant
# reached, its wire edits follow (make eco-wire); they stop with an error on
# wires that differ from those they were written for. A variant whose wires
# either step changed is signed off once more, and the cells on the hold
# paths of endpoints within HOLD_ECO_MARGIN_NS go one threshold flavour
# slower (make eco-vt-hold): run 029's route of one net left hold at -0.1 ps
# behind req_hdr[26]. Then the project's own checks run: the floorplan
# check on the placed database, the others on the signed database. Each step
# runs even where an earlier one misses, and the target fails unless the
# verdict is SIGNOFF PASS and every own check passes. The repairing timing
# ECO runs only with TIMING_ECO=1: run 015 missed setup by 789.5 ps with it
# (runs/015).
SIGNOFF_JOBS      ?= 8
HOLD_ECO_MARGIN_NS ?= 0.002
HOLD_ECO_DEEP_NS   ?= -0.009
HOLD_ECO_SETTINGS  = ECO_HOLD_BUFFERS=2 ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_ROUTE_END_ITERATION=24 \
  ECO_HOLD_ONLY=1 ECO_HOLD_WHOLE_NET=1 ECO_NEW_CELL_PAD=1 ECO_SLEW_SPLIT=1 ECO_SLEW_CELL=BUFx6f_ASAP7_75t_SL
VT_ECO_SETUP_MARGIN ?= 5
ECO_SETTINGS  = ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 ECO_GATE_SLEW=60 ECO_GRT_ITERATIONS=5 ECO_ROUTE_END_ITERATION=20
OWN_CHECKS    = clock-tree final-check scan-flush reset-x reset-x-netlist
# The late change's revision is then built from the signed base by its ECO
# (eco/layout.mk), goes through the same routed-database ECO and threshold
# swaps as the base, and is signed off with its own configuration. Its own checks
# run on the ECO's database and netlist; reset-x reads the base RTL, so the
# late RTL's four-state reset is simulated only as the ECO's netlist.
# LATE_REVISION=0 stops after the base revision.
LATE_REVISION ?= 1
LATE_OWN_CHECKS = clock-tree final-check scan-flush reset-x-netlist late-frozen

signoff: final
	status=0; signed=$(VARIANT); \
	if [ -n "$(TIMING_ECO)" ]; then \
	  env $(ECO_SETTINGS) $(MAKE) --no-print-directory eco || status=1; signed=$(ECO_VARIANT); \
	else \
	  signoff run signoff/pfa.toml -D variant=$(VARIANT) --out build/signoff/pfa_routed -j $(SIGNOFF_JOBS) \
	    | tee build/signoff-pfa-routed.log; \
	  pins=$$($(HOLD_PINS) build/signoff/pfa_routed --margin-ns $(HOLD_ECO_MARGIN_NS)) || status=1; \
	  deep=$$($(HOLD_PINS) build/signoff/pfa_routed --margin-ns $(HOLD_ECO_DEEP_NS)) || status=1; \
	  env $(HOLD_ECO_SETTINGS) ECO_HOLD_PINS="$$pins" ECO_HOLD_DEEP_PINS="$$deep" $(MAKE) --no-print-directory eco \
	    || status=1; \
	  $(MAKE) --no-print-directory eco-vt VARIANT=$(ECO_VARIANT) ECO_SETUP_MARGIN=$(VT_ECO_SETUP_MARGIN) ECO_VT_LAUNCH=1 || status=1; \
	  signed=$(ECO_VARIANT)_vt; \
	  if [ -f flow/rip_nets/$$signed.txt ]; then \
	    env $(HOLD_ECO_SETTINGS) $(MAKE) --no-print-directory eco-rip VARIANT=$$signed || status=1; signed=$${signed}_n; \
	  fi; \
	  if [ -f flow/wire_edits/$$signed.txt ]; then \
	    $(MAKE) --no-print-directory eco-wire VARIANT=$$signed || status=1; signed=$${signed}_w; \
	  fi; \
	  if [ $$signed != $(ECO_VARIANT)_vt ]; then \
	    signoff run signoff/pfa.toml -D variant=$$signed --out build/signoff/pfa_rerouted -j $(SIGNOFF_JOBS) \
	      | tee build/signoff-pfa-rerouted.log; \
	    pins=$$($(HOLD_PINS) build/signoff/pfa_rerouted --margin-ns $(HOLD_ECO_MARGIN_NS)) || status=1; \
	    if [ -n "$$pins" ]; then \
	      ECO_VT_HOLD_PINS="$$pins" $(MAKE) --no-print-directory eco-vt-hold VARIANT=$$signed || status=1; \
	      signed=$${signed}_h; \
	    fi; \
	  fi; \
	fi; \
	signoff run signoff/pfa.toml -D variant=$$signed --out build/signoff/pfa -j $(SIGNOFF_JOBS) \
	  | tee build/signoff-pfa.log; \
	tail -1 build/signoff-pfa.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target VARIANT=$$signed CHAINS=$(REPORTS)/scan_chains.rpt || status=1; \
	done; \
	echo $$signed > build/signoff/pfa.variant; \
	[ "$(LATE_REVISION)" = 1 ] || exit $$status; \
	late=$${signed}_late; \
	$(MAKE) --no-print-directory late-eco BASE_VARIANT=$$signed BASE_PLACE=$(VARIANT) LATE_CORES=$(NUM_CORES) \
	  || status=1; \
	signoff run signoff/pfa_eco.toml -D base=$$signed -D variant=$$late --out build/signoff/pfa_eco_routed \
	  -j $(SIGNOFF_JOBS) | tee build/signoff-pfa_eco-routed.log; \
	pins=$$($(HOLD_PINS) build/signoff/pfa_eco_routed --margin-ns $(HOLD_ECO_MARGIN_NS)) || status=1; \
	deep=$$($(HOLD_PINS) build/signoff/pfa_eco_routed --margin-ns $(HOLD_ECO_DEEP_NS)) || status=1; \
	env $(HOLD_ECO_SETTINGS) ECO_HOLD_PINS="$$pins" ECO_HOLD_DEEP_PINS="$$deep" $(MAKE) --no-print-directory eco VARIANT=$$late \
	  DESIGN_JSON=$(LATE_JSON) || status=1; \
	$(MAKE) --no-print-directory eco-vt VARIANT=$${late}_eco ECO_SETUP_MARGIN=$(VT_ECO_SETUP_MARGIN) ECO_VT_LAUNCH=1 \
	  DESIGN_JSON=$(LATE_JSON) || status=1; \
	late=$${late}_eco_vt; \
	signoff run signoff/pfa_eco.toml -D base=$$signed -D variant=$$late --out build/signoff/pfa_eco -j $(SIGNOFF_JOBS) \
	  | tee build/signoff-pfa_eco.log; \
	tail -1 build/signoff-pfa_eco.log | grep -q '^SIGNOFF PASS' || status=1; \
	for target in $(LATE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target VARIANT=$$late \
	    CHAINS=$(FLOW_BUILD)/reports/asap7/pfa/$${signed}_late/scan_chains.rpt || status=1; \
	done; \
	echo $$late > build/signoff/pfa_eco.variant; \
	exit $$status

# ============================================================================
# Landing checks
# ============================================================================
include ci.mk
