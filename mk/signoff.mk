# ==============================================================================
# signoff.mk: routed-level targets and sign-off (included by the Makefile)
# ==============================================================================

# ==============================================================================
# Targets of the routed level
# ==============================================================================

.PHONY: check-layout check-layout-fails clock-targets eco-candidates timing-targets-fails \
        route-usage power-sources check-floorplan-final netlist-scan-shift netlist-four-state

# The checks below read the final database of one flow variant: base (the
# flow's own), closure (the base revision) or eco (the ECO revision). The
# closure stage keeps the floorplan, so every variant is held to the base's.
CHECK_VARIANT ?= base
CHECK_RESULTS := $(WORK_HOME)/results/asap7/ucm_slice/$(CHECK_VARIANT)
CHECK_REPORTS := $(WORK_HOME)/reports/asap7/ucm_slice/$(CHECK_VARIANT)

FINAL_ODB     := $(CHECK_RESULTS)/6_final.odb
FINAL_SPEF    := $(CHECK_RESULTS)/6_final.spef
FINAL_NETLIST := $(CHECK_RESULTS)/6_final.v

# M7 bands, hold buffers and SLVT share of the routed database
check-layout:
	$(OPENROAD) -python -exit scripts/check_layout.py $(FINAL_ODB)

check-layout-fails:
	tests/check_layout_fails.sh $(FINAL_ODB) $(WORK_HOME)/broken/layout

# Clock skew and insertion at SS, and the ECO revision's candidates, on the
# final parasitics
clock-targets:
	mkdir -p $(CHECK_REPORTS)
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) OUT=$(CHECK_REPORTS)/clock_targets \
	  $(OPENROAD) -exit scripts/clock_targets.tcl | tee $(CHECK_REPORTS)/clock_targets.txt

eco-candidates:
	mkdir -p $(CHECK_REPORTS)
	ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) OUT=$(CHECK_REPORTS)/eco_candidates \
	  $(OPENROAD) -exit scripts/eco_candidates.tcl | tee $(CHECK_REPORTS)/eco_candidates.txt

timing-targets-fails:
	tests/timing_targets_fails.sh $(FINAL_ODB) $(WORK_HOME)/broken/timing $(FINAL_SPEF)

# Outline, macros, pins, bands and chains of the routed database
check-floorplan-final:
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --start $(RESULTS)/2_1_floorplan.odb --placed $(FINAL_ODB) \
	  --design $(DESIGN_JSON) --config flow/config.mk --floorplan $(WORK_HOME)/floorplan.mk

# Shift through every chain, and Icarus from unknown flip-flops, on the
# variant's final netlist
netlist-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) --out $(WORK_HOME)/scan_shift_$(CHECK_VARIANT)

netlist-four-state:
	$(PYTHON) scripts/four_state.py --out build/four_state_$(CHECK_VARIANT) --netlist $(FINAL_NETLIST)

# Global-route usage over the macro rows and the band
route-usage:
	$(OPENROAD) -python -exit scripts/route_usage.py $(RESULTS)/5_1_grt.odb $(RESULTS)/route.guide \
	  $(wildcard $(REPORTS)/congestion.rpt) | tee $(REPORTS)/route_usage.txt

# IR feed points on the M7 straps of the routed database
power-sources:
	$(OPENROAD) -python -exit scripts/power_sources.py $(FINAL_ODB) signoff/ucm_slice.sources.toml

# ==============================================================================
# Sign-off
# ==============================================================================

SIGNOFF_OUT   ?= build/signoff
SIGNOFF_CORES ?= 4

.PHONY: signoff flow-to-gds signoff-checks signoff-base-checks signoff-eco-checks signoff-flow-checks \
        signoff-revision signoff-command signoff-eco-last

# Both revisions from a clean checkout: the flow to GDS, the base revision's
# closure rounds and the ECO's rounds on it, the sign-off of each and the
# project's own checks. The steps run through scripts/signoff_steps.sh,
# which stamps each finished step with the commit, so that make signoff run
# again in the same checkout goes on from the step that a stop cut short
# while the files that the steps read are unchanged, and logs each step's
# time to $(WORK_HOME)/steps/times.txt.
# The flow's checks run beside the closure rounds, and the base revision's
# sign-off and checks beside the ECO's rounds (about 15 GB beside the first
# round's 25 GB of detailed routing); the ECO revision's sign-off runs last,
# alone, on ECO_SIGNOFF_CORES threads, with its own checks beside it. The
# IR feed points come first, since both sign-offs read them. The sign-off's
# record and the feed points are committed files that the steps write.
FLOW_STEPS        = synth floorplan place cts grt route finish gds
CLOSURE_STEPS     = closure-round-tree closure-round-ports closure-round-wires closure-round-final \
                    closure-round-finish
ECO_STEPS         = eco-round-repair eco-round-split eco-round-setup eco-round-slew eco-round-final \
                    eco-round-finish
SIGNOFF_STEPS     = $(FLOW_STEPS) power-sources bg:signoff-flow-checks $(CLOSURE_STEPS) \
                    bg:signoff-base-checks $(ECO_STEPS) signoff-eco-last
ECO_SIGNOFF_CORES ?= 11

# Files that no step reads, and files that the flow's stages (synth to gds)
# do not read, for the steps' stamps
SIGNOFF_DOCS      = README.md doc runs .ci .gitignore
SIGNOFF_LATE      = mk scripts signoff tests tb model flow/closure.tcl flow/closure_common.tcl \
                    flow/closure_finish.tcl flow/closure_route.tcl flow/spef_estimates.tcl flow/clock_splits.tcl \
                    flow/ucm_slice_eco.sdc

signoff:
	scripts/signoff_steps.sh --own runs/signoff.csv --own signoff/ucm_slice.sources.toml \
	  $(foreach path,$(SIGNOFF_DOCS),--docs $(path)) $(foreach path,$(SIGNOFF_LATE),--late $(path)) \
	  $(foreach step,$(FLOW_STEPS),--early $(step)) $(WORK_HOME)/steps $(SIGNOFF_STEPS)

flow-to-gds:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) finish
	$(MAKE) gds

# Own checks of each revision's final database
OWN_CHECKS  = check-floorplan-final netlist-scan-shift check-layout clock-targets eco-candidates \
              netlist-four-state

# Checks of the base flow's global route, and the failing cases, once a run
FLOW_CHECKS = route-usage check-layout-fails timing-targets-fails four-state four-state-fails

# Every check runs, and the target fails if any failed. The grid is the base
# flow's in every variant, so its feed points come from the flow's database.
# Here the two revisions' sign-offs run side by side, each on SIGNOFF_CORES
# threads and about 15 GB, on databases that exist; make signoff runs the
# base's beside the ECO's rounds instead.
signoff-checks:
	$(MAKE) power-sources
	$(MAKE) -k -j 3 signoff-base-checks signoff-eco-checks signoff-flow-checks

signoff-flow-checks:
	failed=""; \
	for check in $(FLOW_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# One revision on its existing database, which neither target builds
signoff-base-checks:
	$(MAKE) signoff-revision REVISION_CONFIG=signoff/ucm_slice.toml CHECK_VARIANT=closure

signoff-eco-checks:
	$(MAKE) signoff-revision REVISION_CONFIG=signoff/ucm_slice_eco.toml CHECK_VARIANT=eco

signoff-eco-last:
	$(MAKE) signoff-eco-checks SIGNOFF_CORES=$(ECO_SIGNOFF_CORES) OWN_CHECKS_BESIDE=1

# With OWN_CHECKS_BESIDE=1 the own checks run one after another beside the
# command instead of after it (run clean1's took 12 minutes after the ECO's
# sign-off)
OWN_CHECKS_BESIDE ?= 0

signoff-revision:
	@test -f $(FINAL_ODB) || { echo "$(REVISION_CONFIG): no database $(FINAL_ODB)"; exit 1; }
	failed=""; command=""; checks="signoff-command $(OWN_CHECKS)"; \
	if [ "$(OWN_CHECKS_BESIDE)" = 1 ]; then \
	  $(MAKE) signoff-command REVISION_CONFIG=$(REVISION_CONFIG) CHECK_VARIANT=$(CHECK_VARIANT) & command=$$!; \
	  checks="$(OWN_CHECKS)"; \
	fi; \
	for check in $$checks; do \
	  $(MAKE) $$check REVISION_CONFIG=$(REVISION_CONFIG) CHECK_VARIANT=$(CHECK_VARIANT) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$command" ]; then wait $$command || failed="$$failed signoff-command"; fi; \
	if [ -n "$$failed" ]; then echo "$(REVISION_CONFIG): failed:$$failed"; exit 1; fi

# The command stands alone in its recipe, since make -n runs every line that
# calls make
signoff-command:
	signoff run $(REVISION_CONFIG) -j $(SIGNOFF_CORES) --record \
	  --out $(SIGNOFF_OUT)/$(basename $(notdir $(REVISION_CONFIG)))
