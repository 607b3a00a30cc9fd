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

.PHONY: ci-place synth floorplan place cts grt route finish gds check-floorplan check-floorplan-fails \
        unmatched-fails early clean signoff-steps-test spef-estimates-test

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

cts:
	$(ORFS) do-cts
	@$(call UNMATCHED,$(LOGS)/4_*.log)

grt:
	$(ORFS) do-5_1_grt
	@$(call UNMATCHED,$(LOGS)/5_1_grt.log)

# Detailed routing is most of the run's time and runs on 14 of the machine's
# 15 cores; the count is pinned so that a run repeats
ROUTE_CORES ?= 14

route:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(ORFS) do-finish
	@$(call UNMATCHED,$(LOGS)/6_report.log)

gds:
	$(ORFS) do-gds

# ==============================================================================
# Checks
# ==============================================================================

check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --start $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_place.odb \
	  --design $(DESIGN_JSON) --config flow/config.mk --floorplan $(WORK_HOME)/floorplan.mk

check-floorplan-fails:
	tests/check_floorplan_fails.sh $(RESULTS) $(DESIGN_JSON) $(WORK_HOME)/floorplan.mk

# The grep above refusing a log in which the timer could not find a port and
# a pin of the constraints
unmatched-fails:
	mkdir -p build/unmatched_fails
	cd tests/cases/unmatched && FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit run.tcl > $(CURDIR)/build/unmatched_fails/sta.log 2>&1
	! ( $(call UNMATCHED,build/unmatched_fails/sta.log) )

EARLY_CORES ?= 4

early:
	signoff run signoff/ucm_slice.toml --early $(RESULTS)/3_place.odb -j $(EARLY_CORES) --out $(EARLY_OUT)

clean:
	rm -rf $(WORK_HOME) $(EARLY_OUT)

# The sections that the flow's stages (synth to gds) do not read are in
# mk/, so that the steps of make signoff (scripts/signoff_steps.sh) keep the
# stages' results when only those sections change
include mk/ci.mk

include mk/signoff.mk

# ==============================================================================
# Scan shift
# ==============================================================================

.PHONY: scan-shift scan-shift-fails scan-shift-final

# Shift through every chain of the placed netlist, and the same simulation
# refusing a moved SI, a scan enable held low and a closed clock gate
scan-shift:
	printf 'read_db %s\nwrite_verilog %s\n' $(RESULTS)/3_place.odb $(WORK_HOME)/3_place.v | $(OPENROAD) -no_splash -exit
	$(PYTHON) scripts/scan_shift.py $(WORK_HOME)/3_place.v --out $(WORK_HOME)/scan_shift

scan-shift-fails:
	PYTHON=$(PYTHON) tests/scan_shift_fails.sh $(WORK_HOME)/3_place.v $(WORK_HOME)/broken/scan_shift

scan-shift-final:
	$(PYTHON) scripts/scan_shift.py $(RESULTS)/6_final.v --out $(WORK_HOME)/scan_shift_final

# ==============================================================================
# Clock-tree stage
# ==============================================================================

.PHONY: clock-gates clock-targets-cts check-floorplan-cts check-floorplan-cts-fails \
        scan-shift-cts scan-shift-cts-fails

CTS_ODB     := $(RESULTS)/4_cts.odb

# Clock gate fanout and sink spread of the placed database
clock-gates:
	$(OPENROAD) -python -exit scripts/clock_gates.py $(RESULTS)/3_place.odb | tee $(REPORTS)/clock_gates.txt

# Clock targets of the tree with placement parasitics, at SS and TT
clock-targets-cts:
	failed=0; \
	for corner in SS TT; do \
	  ODB=$(CTS_ODB) ESTIMATE=placement CORNER=$$corner OUT=$(REPORTS)/clock_targets_cts_$$corner \
	    $(OPENROAD) -exit scripts/clock_targets.tcl > $(REPORTS)/clock_targets_cts_$$corner.txt || failed=1; \
	  grep -E "^(FIGURE|PASS|FAIL)" $(REPORTS)/clock_targets_cts_$$corner.txt; \
	done; exit $$failed

# The chains as stitched again after the tree
check-floorplan-cts:
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --start $(RESULTS)/2_1_floorplan.odb --placed $(CTS_ODB) \
	  --design $(DESIGN_JSON) --config flow/config.mk --floorplan $(WORK_HOME)/floorplan.mk

check-floorplan-cts-fails:
	tests/check_floorplan_fails.sh $(RESULTS) $(DESIGN_JSON) $(WORK_HOME)/floorplan.mk $(CTS_ODB)

scan-shift-cts:
	printf 'read_db %s\nwrite_verilog %s\n' $(CTS_ODB) $(WORK_HOME)/4_cts.v | $(OPENROAD) -no_splash -exit
	$(PYTHON) scripts/scan_shift.py $(WORK_HOME)/4_cts.v --out $(WORK_HOME)/scan_shift_cts

scan-shift-cts-fails:
	PYTHON=$(PYTHON) tests/scan_shift_fails.sh $(WORK_HOME)/4_cts.v $(WORK_HOME)/broken/scan_shift_cts

include mk/views.mk

include mk/closure.mk
