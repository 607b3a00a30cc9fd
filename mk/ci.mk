# ==============================================================================
# ci.mk: continuous integration and four-state simulation (included by the Makefile)
# ==============================================================================

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci ci-function ci-flow ci-placed ci-scan-checks ci-floorplan-checks model-check function \
        timing-place check-vt check-vt-fails clock-splits-test

model-check:
	$(PYTHON) -m unittest discover -s tests
	$(PYTHON) tests/gen_cases.py --check

FUNCTION_CORES ?= 4

function:
	signoff run signoff/ucm_slice.toml --only lock,design,bench,mutants,coverage \
	  -j $(FUNCTION_CORES) --out build/signoff-function

# CI runs on twelve threads at most. The function checks take four beside
# the flow on eight, and the checks of the placed database follow once both
# are done: the early sign-off on four beside the scan shift simulation
# (four) and the floorplan checks (one). The flow skips its stage reports,
# which no CI check reads and which took nine minutes. Every stage database
# through placement is the same, bit for bit, on four threads as on eight.
CI_SETTINGS = NUM_CORES=8 SKIP_REPORT_METRICS=1 FUNCTION_CORES=4 EARLY_CORES=4

ci:
	$(MAKE) -j 2 -Oline ci-function ci-flow $(CI_SETTINGS)
	$(MAKE) -j 3 -Oline ci-placed $(CI_SETTINGS)

ci-function:
	$(MAKE) -j 1 model-check four-state four-state-fails unmatched-fails signoff-steps-test closure-met-test \
	  spef-estimates-test clock-splits-test function

# The resumable runner of make signoff on a throwaway repository
signoff-steps-test:
	tests/signoff_steps_test.sh

# The closure sessions' merge of placement estimates into an extracted SPEF
spef-estimates-test:
	tests/spef_estimates_test.sh

# Where the base revision's clock splits take their loads and put their
# buffers
clock-splits-test:
	tests/clock_splits_test.sh

ci-flow:
	$(MAKE) -j 1 synth floorplan place

# The scan shift builds its model on four threads
ci-placed: early ci-scan-checks ci-floorplan-checks

ci-scan-checks:
	$(MAKE) -j 1 scan-shift scan-shift-fails

ci-floorplan-checks:
	$(MAKE) -j 1 check-floorplan check-floorplan-fails

# Slow-corner timing of the placed database in each mode
timing-place:
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode ODB=$(RESULTS)/3_place.odb $(OPENROAD) -exit scripts/placed_timing.tcl \
	    > $(REPORTS)/placed_timing_$$mode.txt || exit 1; \
	  grep -E "^(wns|tns)" $(REPORTS)/placed_timing_$$mode.txt; \
	done

# SLVT share of the placed cells, and the same check refusing a 5% limit
check-vt:
	$(OPENROAD) -python -exit scripts/vt_share.py $(RESULTS)/3_place.odb

check-vt-fails:
	! $(OPENROAD) -python -exit scripts/vt_share.py $(RESULTS)/3_place.odb 5

# ==============================================================================
# Four-state simulation
# ==============================================================================

.PHONY: four-state four-state-netlist four-state-fails

# Icarus from unknown flip-flops, on the RTL and on a netlist, and the same
# check refusing a counter without its reset
four-state:
	$(PYTHON) scripts/four_state.py --out build/four_state

four-state-netlist:
	$(PYTHON) scripts/four_state.py --out build/four_state_netlist --netlist $(RESULTS)/6_final.v

four-state-fails:
	tests/four_state_fails.sh build/four_state_fails
