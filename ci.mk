# ============================================================================
# ci.mk  Landing checks: function sign-off, flow to placement, early sign-off
# ============================================================================

CI_CORES   ?= 14
CI_SIGNOFF  = signoff run signoff/pfa.toml

.PHONY: ci ci-function ci-flow ci-early model

ci: ci-function ci-flow ci-early

# Bench, coverage and mutants on the RTL
ci-function:
	$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(CI_CORES)

# Synthesis, floorplan and global placement of the main arrangement, the
# floorplan and scan check, and the check's bad inputs
ci-flow:
	$(MAKE) --no-print-directory place ARRANGEMENT=south
	$(MAKE) --no-print-directory check-cases ARRANGEMENT=south

# Constraints and taps on the placed database
ci-early:
	$(CI_SIGNOFF) --early $(FLOW_BUILD)/results/asap7/pfa/south/3_place.odb --out build/signoff/ci-early -j $(CI_CORES)

# Murphi models, outside CI
model:
	$(MAKE) --no-print-directory -C model model findings
