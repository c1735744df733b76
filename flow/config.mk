# ============================================================================
# config.mk  ORFS settings for the pfa block on ASAP7
# ============================================================================

PFA_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PFA_FLOW := $(PFA_ROOT)/flow
DESIGN_JSON ?= $(PFA_ROOT)/design.json

export DESIGN_NAME     = pfa
export DESIGN_NICKNAME = pfa
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
PFA_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES      = $(addprefix $(PFA_ROOT)/,$(PFA_SOURCES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PFA_FLOW)/pfa_func.sdc
export PFA_SDC_FILE       = $(PFA_FLOW)/pfa_func.sdc
# The flow's clk_core inputs can be taken this much earlier at hold than
# sign-off takes them (ps; flow/pfa_func.sdc), against the drift between the
# register that the flow times the ports from and sign-off's (24.3 ps on run
# 026's routed database). At 30, run 027's global route read setup -244.7 ps
# where run 025's met it; the ports' hold is repaired on the routed database
# instead, from sign-off's own figures (run 028).
export PFA_FLOW_PORT_HOLD_PS = 0

# ----------------------------------------------------------------------------
# Kit macros
# ----------------------------------------------------------------------------
PFA_MACROS                = fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS    = $(foreach m,$(PFA_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS    = $(foreach m,$(PFA_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY    = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Synthesis maps at the slow corner. Placement, repair and reports load both
# corners, each with the macros' only (typical) view.
export CORNER             = WC
export ASAP7_USE_VT      ?= LVT RVT SLVT
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Flops must map to DFFHQN so that they can be swapped for SDFH scan flops.
# DONT_USE_CELLS therefore adds DFFHQx4 to the platform's list. The platform
# overwrites the design's value, so the top Makefile sets it on the command line.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE     =
export SYNTH_HIERARCHICAL = 0
export ABC_AREA          ?= 0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is square, with its side s from
#   s^2 = macro area + halo area + cell area / PFA_UTILIZATION
# Macro area:   8 x 16.72 x 84.0 + 4 x 8.36 x 33.6          = 12,359.6 um2
# Halo area:    strips where a macro faces logic, taken from the bank row
#               (top edge s x HALO_Y, eight pin edges 84 x HALO_X) and the
#               data-buffer SRAMs (halo all round)
# Cell area:    CELL_AREA_UM2, the placed standard-cell area of the frozen RTL,
#               taps included: 9,364 um2 in the placement of run 004.
# The side is rounded up to 2.16 um (8 rows, 45 M4 pitches), so that a macro
# flush with a core edge keeps its M4 pins on track. The die adds a 2.16 um
# margin for the pins on every side.
export CELL_AREA_UM2     ?= 9364
export PFA_UTILIZATION    = 0.52
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PFA_CORE_MARGIN    = 2.16
export PFA_CORE_SIDE     := $(shell awk -v cell=$(CELL_AREA_UM2) -v util=$(PFA_UTILIZATION) -v hx=$(MACRO_ROWS_HALO_X) -v hy=$(MACRO_ROWS_HALO_Y) 'BEGIN { \
    macro = 8 * 16.72 * 84.0 + 4 * 8.36 * 33.6; \
    buffer = 4 * ((8.36 + 2 * hx) * (33.6 + 2 * hy) - 8.36 * 33.6); \
    side = sqrt(macro + buffer + 8 * 84.0 * hx + cell / util); \
    for (i = 0; i < 4; i++) side = sqrt(macro + buffer + 8 * 84.0 * hx + side * hy + cell / util); \
    printf "%.2f", 2.16 * int(side / 2.16 + 0.9999) }')
PFA_DIE_SIDE             := $(shell awk 'BEGIN { printf "%.2f", $(PFA_CORE_SIDE) + 2 * $(PFA_CORE_MARGIN) }')
PFA_CORE_END             := $(shell awk 'BEGIN { printf "%.2f", $(PFA_CORE_SIDE) + $(PFA_CORE_MARGIN) }')
export DIE_AREA           = 0 0 $(PFA_DIE_SIDE) $(PFA_DIE_SIDE)
export CORE_AREA          = $(PFA_CORE_MARGIN) $(PFA_CORE_MARGIN) $(PFA_CORE_END) $(PFA_CORE_END)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# south: eight banks in one row on the south edge. east: two rows of four on
# the east edge. The bank channel holds the two bank slices of a pair. In the
# south row it takes what the core width leaves, 11.38 um at a 179.28 um core.
export PFA_ARRANGEMENT   ?= south
export PFA_BANK_CHANNEL   = 11.0
export PFA_BUFFER_CHANNEL = 6.0
# Height of the soft placement blockage over each bank channel's mouth
# (flow/macros.tcl); 0 leaves the mouths open. Run 009 placed with 8 um
# (variant south_c: global route only) and routed without (south_b); runs
# 010 to 012 had none, and 106 of run 012's 111 routing violations lay at
# one mouth.
export PFA_MOUTH_BLOCK_UM ?= 8
# Data-buffer pairs: mouths centres each pair between two bank channel
# mouths; west puts them at 15% of the logic band (runs 010 to 012, where
# u_dbuf.g_sram[2] stood over the mouth of bank pair 1).
export PFA_BUFFER_X      ?= mouths
export POST_FLOORPLAN_TCL = $(PFA_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PFA_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PFA_FLOW)/pins.tcl
export PDN_TCL            = $(PFA_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(PFA_FLOW)/pdn_check.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY      = 0.60
export POST_GLOBAL_PLACE_TCL = $(PFA_FLOW)/scan_stitch.tcl
export PFA_SCAN_CHAINS    = 8
export PRE_DETAIL_PLACE_TCL = $(PFA_FLOW)/spares.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree starts at the buffer beside the clk_core pin on the north-east
# corner. SLVT buffers of one size: LVT ones measured 415 ps of insertion
# (runs/005). A leaf buffer takes at most PFA_LEAF_GATES clock gates within
# PFA_LEAF_SPAN_UM, the bounds derived in the specification's clocking
# section. Run 013 took eight within 40 um, and its latest register sat
# behind the leaf whose gates spread over 31 um.
export PFA_LEAF_GATES    ?= 8
export PFA_LEAF_SPAN_UM  ?= 20
PFA_CTS_OPTIONS          ?=
export PRE_CTS_TCL        = $(PFA_FLOW)/pre_cts.tcl
# No dummy loads: flow/flatten_gates.tcl takes the levels under the gates
# away, and in south_g a dummy inverter beside 16 registers kept 53 gates
# from driving their registers directly (17 sinks against the bound of 16).
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
                            -dont_use_dummy_load \
                            -macro_clustering_size $(PFA_LEAF_GATES) -macro_clustering_max_diameter $(PFA_LEAF_SPAN_UM) \
                            $(PFA_CTS_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(PFA_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN  = 10
# Bound on the setup repair after the tree (flow/post_cts.tcl); empty: none
export PFA_CTS_REPAIR_ITERATIONS ?= 500
# Clock gates whose registers span more than this (half perimeter), or
# number more than PFA_GATE_MAX_SINKS, are cloned before the tree is built
# (flow/clone_gates.tcl). After the tree, gates with at most
# PFA_GATE_DIRECT_SINKS registers drive them without tree buffers
# (flow/flatten_gates.tcl); 0 keeps the tree builder's levels. Run 009's
# routed variant had neither bound on the count (PFA_GATE_MAX_SINKS= and
# PFA_GATE_DIRECT_SINKS=0); with both at 24 its clock study met 350 ps and
# 80 ps at global route.
# Run 013, with 45 um and 24 registers, measured 64.4 ps of clock slew at the
# typical corner behind gates that drove 20 to 24 registers; the bounds below
# come from the specification's clocking section.
export PFA_GATE_SPAN_UM  ?= 35
export PFA_GATE_MAX_SINKS ?= 16
export PFA_GATE_DIRECT_SINKS ?= 16
# After that, register groups whose earliest register leads the latest by
# more than PFA_CLOCK_WINDOW_PS get a buffer ahead of their gate or leaf
# buffer, for at most PFA_CLOCK_BALANCE_ROUNDS rounds (flow/balance_clock.tcl);
# 0 leaves the tree as built. In south_k it added 9 buffers; in south_j,
# where 53 gates still had tree levels, 581 buffers cut the skew at global
# route from 103.7 to 54.0 ps and cost 33 ps of setup.
export PFA_CLOCK_WINDOW_PS ?= 45
export PFA_CLOCK_BALANCE_CELL ?= BUFx4_ASAP7_75t_SL
export PFA_CLOCK_BALANCE_ROUNDS ?= 4
# Routed wires came out slower than the global route estimated them: the
# worst extracted path of run 008 (-175.6 ps) had +39.7 ps with the global
# route's parasitics, most of the loss in two nets whose load rose from 13
# to 21 fF and from 15 to 20 fF, and 499 pins broke the 320 ps slew limit
# against 2 at global route (runs/009). Repair after the tree and after global routing
# therefore aims 50 ps above zero slack and 25% below the slew limit.
export SETUP_SLACK_MARGIN = 50
# The repairs after the tree and after global routing scale the platform's
# signal wire capacitance by this factor (flow/rc_scale.tcl): the median
# ratio of extracted to global-route capacitance on run 010's nets of 5 fF
# and more (runs/013). 1 keeps the platform's values (runs up to 012).
export PFA_RC_CAP_SCALE  ?= 1.16
export SLEW_MARGIN        = 25
export CAP_MARGIN         = 15
# After global routing, the last-gasp phase of setup repair ran 1,600
# iterations at -5.0 ps without a gain (runs/006): it is left out.
export SKIP_LAST_GASP     = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export PRE_GLOBAL_ROUTE_TCL = $(PFA_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PFA_FLOW)/post_grt.tcl
# Rounds of slew repair on the final global route (flow/post_grt.tcl)
export PFA_GRT_SLEW_ROUNDS ?= 3
# Detailed routing is deterministic here: with 8 and with 14 threads the first
# iteration left the same 52,706 violations. In run 025 (the mended base)
# iteration 10 left 200 violations, all within 20 by 80 um at the core's
# centre; each later iteration then ran for 8 to 18 minutes on about one
# thread and left 157, 126, 89, 55, 41 and 41. The flow therefore stops
# after iteration 11 (the router runs iterations 0 to END_ITERATION, as run
# 026's log shows), and the hold ECO's detailed route, which always
# runs after it from the routed wires (flow/eco_hold.tcl, up to its own
# iteration 24), repairs what is left: in run 019 it cleared the marker that
# the flow's own iterations 0 to 24 had left.
# Antennas are not repaired after detailed routing, since each round here
# reruns detailed routing on the whole block.
export DETAILED_ROUTE_END_ITERATION = 11
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(PFA_FLOW)/layer_rc.tcl
# The per-stage metric reports are not read; the final report still runs.
export SKIP_REPORT_METRICS = 1
