# ============================================================================
# views.mk  Hand-off views of a routed pfa revision
# ============================================================================

VIEWS              ?= pfa
# The base revision's signed variant, as make signoff records it
VIEWS_BASE         ?= $(or $(shell cat $(CURDIR)/build/signoff/pfa.variant 2>/dev/null),south_eco)
VIEWS_BASE_SIGNOFF ?= pfa
VIEWS_OUT           = $(CURDIR)/build/views/$(VIEWS)
VIEWS_WORK          = $(VIEWS_OUT)/work
VIEWS_THREADS       = 3
VIEWS_TCL           = $(CURDIR)/scripts/views.tcl
VIEWS_PY            = python3 $(CURDIR)/scripts/views.py
VIEWS_OPENROAD      = $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) $(VIEWS_TCL)
VIEWS_STA           = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_TCL)

# Corner, platform Liberty list and sign-off corner
VIEWS_CORNERS = slow:WC:SS typical:TC:TT fast:BC:FF
VIEWS_MODES   = func shift

# Without VARIANT on the command line, the views are the base revision's.
# A revision's sign-off record is build/signoff/VIEWS, the base's that of
# make signoff (build/signoff/pfa).
views views-check: VARIANT = $(VIEWS_BASE)
VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/$(if $(filter $(VIEWS_BASE),$(VARIANT)),$(VIEWS_BASE_SIGNOFF),$(VIEWS))

VIEWS_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds \
  $(CURDIR)/flow/pfa_func.sdc $(CURDIR)/flow/pfa_shift.sdc \
  $(VIEWS_SIGNOFF)/report.json \
  $(foreach rc,SS TT FF,$(VIEWS_SIGNOFF)/parasitics/$(rc).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach rc,SS TT FF,$(foreach report,setup hold,$(VIEWS_SIGNOFF)/timing/$(mode)/$(rc)/$(report).rpt))) \
  $(foreach rail,VDD VSS,$(VIEWS_SIGNOFF)/ir/$(rail).log $(VIEWS_SIGNOFF)/ir/$(rail).voltage.csv)

VIEWS_DATABASE = $(patsubst $(CURDIR)/%,%,$(RESULTS))/6_final.odb

# ASAP7's clock gates pass the clock only under the condition below, which
# OpenSTA reads as closed once scan_en is held high: every register behind a
# gate is then left unclocked in shift mode. The timing sessions read
# run-time copies of the kit's sequential Liberty without it, so that shift
# mode is timed as sign-off times it.
VIEWS_GATE_WHEN = when : "(ENA) + (!ENA \* SE)";

# A platform list, one line of file names
VIEWS_LIST = $(ORFS) $(foreach name,$(1),print-$(name)) | sed 's/^[^:]*: //' | tr '\n' ' '

.PHONY: views views-check views-cases

# ============================================================================
# Views
# ============================================================================
# Sign-off's parasitics are copied, not extracted again: signoff extracts once
# with the platform's single RC rule file and its own via resistances, and
# times every corner on that SPEF.
views:
	@echo "views $(VIEWS): $(RESULTS), sign-off record $(VIEWS_SIGNOFF)"
	@missing=0; \
	for file in $(VIEWS_INPUTS); do \
	  [ -s $$file ] || { echo "ERROR: views need $$file, which does not exist"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "ERROR: views $(VIEWS) not written: build the revision to 6_final and sign it off into $(VIEWS_SIGNOFF) first"; \
	  exit 2; \
	fi
	$(VIEWS_PY) record --report $(VIEWS_SIGNOFF)/report.json $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_WORK)
	cp $(RESULTS)/6_final.odb $(VIEWS_OUT)/pfa.odb
	cp $(RESULTS)/6_final.gds $(VIEWS_OUT)/pfa.gds

	@echo "abstract, netlists, pin order"
	PFA_VIEW_STEP=layout PFA_ODB=$(RESULTS)/6_final.odb PFA_OUT=$(VIEWS_OUT) \
	  $(VIEWS_OPENROAD) > $(VIEWS_WORK)/layout.log 2>&1 || { tail -3 $(VIEWS_WORK)/layout.log; exit 1; }

	@# One session a corner and mode, one after the other
	@set -e; \
	for entry in $(VIEWS_CORNERS); do \
	  corner=$${entry%%:*}; list=$${entry#*:}; list=$${list%%:*}; rc=$${entry##*:}; \
	  work=$(VIEWS_WORK)/$$corner; mkdir -p $$work; \
	  libs="$$($(call VIEWS_LIST,$${list}_NLDM_LIB_FILES ADDITIONAL_LIBS))"; \
	  [ -n "$$(echo $$libs)" ] || { echo "ERROR: no Liberty files for the $$corner corner"; exit 1; }; \
	  mkdir -p $$work/lib; kit=""; \
	  for lib in $$libs; do \
	    case $$lib in \
	      *_SEQ_*) \
	        copy=$$work/lib/$$(basename $${lib%.gz}); \
	        [ $$(zcat -f $$lib | grep -c '$(VIEWS_GATE_WHEN)') -gt 0 ] \
	          || { echo "ERROR: $$lib has no clock gate condition to remove"; exit 1; }; \
	        zcat -f $$lib | sed '/$(VIEWS_GATE_WHEN)/d' > $$copy; \
	        kit="$$kit $$copy";; \
	      *) kit="$$kit $$lib";; \
	    esac; \
	  done; \
	  libs=$$(echo $$kit); echo "$$libs" > $$work/libs.txt; \
	  cp $(VIEWS_SIGNOFF)/parasitics/$$rc.spef $(VIEWS_OUT)/pfa_$$corner.spef; \
	  for mode in $(VIEWS_MODES); do \
	    echo "constraints, $$mode mode, $$corner corner"; \
	    PFA_VIEW_STEP=constraints PFA_LIBS="$$libs" PFA_ODB=$(RESULTS)/6_final.odb \
	      PFA_SPEF=$(VIEWS_OUT)/pfa_$$corner.spef PFA_SDC=$(CURDIR)/flow/pfa_$$mode.sdc \
	      PFA_MODE=$$mode PFA_WORK=$$work $(VIEWS_OPENROAD) > $$work/$$mode.log 2>&1 \
	      || { tail -3 $$work/$$mode.log; exit 1; }; \
	    $(VIEWS_PY) sdc --raw $$work/$$mode.raw.sdc --arrivals $$work/$$mode.arrivals \
	      --mode $$mode --corner $$corner --sdc flow/pfa_$$mode.sdc --odb $(VIEWS_DATABASE) \
	      --out $(VIEWS_OUT)/pfa_$${mode}_$$corner.sdc; \
	  done; \
	  echo "timing model, $$corner corner"; \
	  $(VIEWS_PY) sdc --model --raw $$work/func.raw.sdc --arrivals $$work/func.arrivals \
	    --mode func --corner $$corner --sdc flow/pfa_func.sdc --odb $(VIEWS_DATABASE) \
	    --out $$work/model.sdc; \
	  PFA_VIEW_STEP=model PFA_LIBS="$$libs" PFA_ODB=$(RESULTS)/6_final.odb \
	    PFA_SPEF=$(VIEWS_OUT)/pfa_$$corner.spef PFA_MODEL_SDC=$$work/model.sdc \
	    PFA_CORNER=$$corner PFA_OUT=$(VIEWS_OUT) $(VIEWS_OPENROAD) > $$work/model.log 2>&1 \
	    || { tail -3 $$work/model.log; exit 1; }; \
	  $(VIEWS_PY) liberty --lib $(VIEWS_OUT)/pfa_$$corner.lib --power VDD --ground VSS; \
	done

	@echo "sign-off reports from $(VIEWS_SIGNOFF)"
	mkdir -p $(VIEWS_OUT)/reports/ir
	cp $(VIEWS_SIGNOFF)/report.json $(VIEWS_OUT)/reports/
	cp $(foreach rail,VDD VSS,$(VIEWS_SIGNOFF)/ir/$(rail).log $(VIEWS_SIGNOFF)/ir/$(rail).voltage.csv) $(VIEWS_OUT)/reports/ir/
	set -e; for mode in $(VIEWS_MODES); do for rc in SS TT FF; do \
	  mkdir -p $(VIEWS_OUT)/reports/timing/$$mode/$$rc; \
	  cp $(VIEWS_SIGNOFF)/timing/$$mode/$$rc/*.rpt $(VIEWS_OUT)/reports/timing/$$mode/$$rc/; \
	done; done

	$(MAKE) --no-print-directory views-check VARIANT=$(VARIANT) VIEWS=$(VIEWS) VIEWS_OUT=$(VIEWS_OUT)
	cd $(VIEWS_OUT) && find . -path ./work -prune -o -type f -print | sort | xargs sha256sum > SHA256SUMS
	@echo "views $(VIEWS) written to $(VIEWS_OUT)"

# ============================================================================
# Read-back
# ============================================================================
# The abstract and timing views in OpenROAD, then each SDC in sta with the
# kit's Liberty (the copies above) and the views' netlist and SPEF alone,
# whose slacks must equal the project SDC's on the database.
views-check:
	@[ -f $(VIEWS_OUT)/pfa.lef ] || { echo "ERROR: no views in $(VIEWS_OUT): run make views first"; exit 2; }
	PFA_VIEW_STEP=readback PFA_OUT=$(VIEWS_OUT) \
	  PFA_LEFS="$$($(call VIEWS_LIST,TECH_LEF SC_LEF ADDITIONAL_LEFS))" \
	  $(VIEWS_OPENROAD) > $(VIEWS_WORK)/readback.log 2>&1 || { tail -3 $(VIEWS_WORK)/readback.log; exit 1; }
	@grep -E "^(lef|liberty) " $(VIEWS_WORK)/readback.log
	@set -e; \
	for entry in $(VIEWS_CORNERS); do \
	  corner=$${entry%%:*}; \
	  libs=$$(cat $(VIEWS_WORK)/$$corner/libs.txt); \
	  for mode in $(VIEWS_MODES); do \
	    echo "pfa_$${mode}_$$corner.sdc"; \
	    PFA_VIEW_STEP=check PFA_LIBS="$$libs" PFA_OUT=$(VIEWS_OUT) PFA_CORNER=$$corner \
	      PFA_MODE=$$mode PFA_WORK=$(VIEWS_WORK)/$$corner $(VIEWS_STA) \
	      > $(VIEWS_WORK)/$$corner/$$mode.check.log 2>&1 \
	      || { grep -E "^(FAIL|ERROR)" $(VIEWS_WORK)/$$corner/$$mode.check.log; exit 1; }; \
	    grep -E "^(ok|FAIL) " $(VIEWS_WORK)/$$corner/$$mode.check.log | sed 's/^/  /'; \
	  done; \
	done

# Each case must stop the views before any of them is written
views-cases:
	$(CURDIR)/scripts/run_views_cases.sh "$(MAKE) --no-print-directory views" \
	  $(CURDIR)/tests/views $(CURDIR)/build/views_cases
