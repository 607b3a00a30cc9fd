# ==============================================================================
# Makefile: implementation flow of the matcher slice
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON      ?= $(or $(PYTHON_EXE),python3)
OPENROAD    ?= openroad
FLOW_HOME   ?= /opt/orfs/flow

DESIGN_JSON ?= design.json
WORK        ?= build/flow
EARLY_OUT   ?= build/signoff-early

WORK_HOME   := $(abspath $(WORK))
RESULTS     := $(WORK_HOME)/results/asap7/ucm_slice/base
LOGS        := $(WORK_HOME)/logs/asap7/ucm_slice/base
REPORTS     := $(WORK_HOME)/reports/asap7/ucm_slice/base

RTL_FILES   := $(shell $(PYTHON) -c 'import json, os; \
                 print(" ".join(os.path.abspath(f) for f in json.load(open("$(DESIGN_JSON)"))["files"]))')
RESET_PORTS := $(shell $(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
                 print(" ".join(r["port"] for r in [design["reset"]] + design.get("more_resets", [])))')

# The platform sets DONT_USE_CELLS itself and overrides a design setting, so
# the list goes on the command line. It frees the ICG cells that the clock
# gate wrappers instantiate, and bars DFFHQx4, which has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(WORK_HOME) \
                 VERILOG_FILES="$(RTL_FILES)" \
                 RESET_PORTS="$(RESET_PORTS)" \
                 DONT_USE_CELLS="$(DONT_USE)"

# A constraint that names nothing only gets a warning from the timer: a port,
# pin, instance, net, clock or library cell not found
UNMATCHED    = grep -HE "WARNING STA-0(366|363|349|361|351|354|138)\]" $(1) && \
                 { echo "constraint names an object that does not exist"; exit 1; } || true

.PHONY: ci-place synth floorplan place check-floorplan check-floorplan-fails early clean

# The CI stage: the flow through placement and the checks on its result
ci-place:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early

# ==============================================================================
# Stages
# ==============================================================================

synth:
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(call UNMATCHED,$(LOGS)/1_synth.log)
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v \
	  --design $(DESIGN_JSON) --output $(WORK_HOME)/floorplan.mk

# The flow freezes the SDC into 1_synth.sdc, so the floorplan reads it afresh
floorplan:
	cp flow/ucm_slice.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@$(call UNMATCHED,$(LOGS)/1_synth.log $(LOGS)/2_*.log)

place:
	$(ORFS) do-place
	@$(call UNMATCHED,$(LOGS)/3_*.log)

# ==============================================================================
# Checks
# ==============================================================================

check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --start $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_place.odb \
	  --design $(DESIGN_JSON) --config flow/config.mk --floorplan $(WORK_HOME)/floorplan.mk

check-floorplan-fails:
	tests/check_floorplan_fails.sh $(RESULTS) $(DESIGN_JSON) $(WORK_HOME)/floorplan.mk

early:
	signoff run signoff/ucm_slice.toml --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)

clean:
	rm -rf $(WORK_HOME) $(EARLY_OUT)

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci model-check function timing-place check-vt check-vt-fails

model-check:
	$(PYTHON) -m unittest discover -s tests
	$(PYTHON) tests/gen_cases.py --check

function:
	signoff run signoff/ucm_slice.toml --only lock,design,bench,mutants -j 4 --out build/signoff-function

ci: model-check function
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) early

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
