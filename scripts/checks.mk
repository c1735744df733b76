# ============================================================================
# checks.mk  Scan flush and four-state reset simulations
# ============================================================================

CHECK_RESULTS  = $(or $(RESULTS),$(CURDIR)/build/flow/results/asap7/pfa/south)
CHECK_REPORTS  = $(or $(REPORTS),$(CURDIR)/build/flow/reports/asap7/pfa/south)
SCAN_FLUSH_OUT = $(CURDIR)/build/scan_flush
RESET_X_OUT    = $(CURDIR)/build/reset_x

.PHONY: scan-flush scan-flush-placed scan-flush-cases reset-x reset-x-netlist reset-x-cases

# ============================================================================
# Scan flush
# ============================================================================
scan-flush scan-flush-cases: NETLIST ?= $(CHECK_RESULTS)/6_final.v
scan-flush scan-flush-cases scan-flush-placed: CHAINS ?= $(CHECK_REPORTS)/scan_chains.rpt

scan-flush:
	$(CURDIR)/scripts/scan_flush.sh --netlist $(NETLIST) --chains $(CHAINS) --out $(SCAN_FLUSH_OUT)/run

# Before routing, the placed database is written out as the netlist
scan-flush-placed:
	mkdir -p $(SCAN_FLUSH_OUT)/placed
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECK_RESULTS)/3_place.odb $(SCAN_FLUSH_OUT)/placed/pfa.v \
	  > $(SCAN_FLUSH_OUT)/placed/write.tcl
	$(or $(OPENROAD),openroad) -no_init -exit -threads 1 $(SCAN_FLUSH_OUT)/placed/write.tcl > $(SCAN_FLUSH_OUT)/placed/write.log
	$(CURDIR)/scripts/scan_flush.sh --netlist $(SCAN_FLUSH_OUT)/placed/pfa.v --chains $(CHAINS) \
	  --out $(SCAN_FLUSH_OUT)/placed/run

# Each case must be rejected by the flush
scan-flush-cases:
	NETLIST=$(NETLIST) CHAINS=$(CHAINS) $(CURDIR)/scripts/run_sim_cases.sh \
	  $(CURDIR)/scripts/scan_flush.sh $(CURDIR)/tests/scan_flush $(SCAN_FLUSH_OUT)/cases

# ============================================================================
# Four-state reset
# ============================================================================
reset-x-netlist: NETLIST ?= $(CHECK_RESULTS)/6_final.v

reset-x:
	$(CURDIR)/scripts/reset_x.sh --out $(RESET_X_OUT)/rtl

reset-x-netlist:
	$(CURDIR)/scripts/reset_x.sh --netlist $(NETLIST) \
	  --out $(RESET_X_OUT)/$(notdir $(patsubst %/,%,$(dir $(abspath $(NETLIST)))))_$(basename $(notdir $(NETLIST)))

# Each case must be rejected by the reset check
reset-x-cases:
	$(CURDIR)/scripts/run_sim_cases.sh $(CURDIR)/scripts/reset_x.sh $(CURDIR)/tests/reset_x $(RESET_X_OUT)/cases
