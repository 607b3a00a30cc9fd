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

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci ci-function ci-flow ci-placed ci-scan-checks ci-floorplan-checks model-check function \
        timing-place check-vt check-vt-fails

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
	  spef-estimates-test function

# The resumable runner of make signoff on a throwaway repository
signoff-steps-test:
	tests/signoff_steps_test.sh

# The closure sessions' merge of placement estimates into an extracted SPEF
spef-estimates-test:
	tests/spef_estimates_test.sh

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
# again in the same checkout at the same commit goes on from the step that
# a stop cut short, and logs each step's time to $(WORK_HOME)/steps/times.txt.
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

signoff:
	scripts/signoff_steps.sh --own runs/signoff.csv --own signoff/ucm_slice.sources.toml \
	  $(WORK_HOME)/steps $(SIGNOFF_STEPS)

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

# ==============================================================================
# Hand-off views
# ==============================================================================

# One set of views for each revision, from its final database: the base
# revision from the closure stage (variant closure), the ECO revision from
# its own variant and SDC. make views-revisions builds both; make views
# REVISION=base or REVISION=eco builds one.
REVISION      ?= base
VIEWS_VARIANT  = $(if $(filter eco,$(REVISION)),eco,closure)
VIEWS_ODB     ?= $(WORK_HOME)/results/asap7/ucm_slice/$(VIEWS_VARIANT)/6_final.odb
VIEWS_GDS     ?= $(WORK_HOME)/results/asap7/ucm_slice/$(VIEWS_VARIANT)/6_final.gds
VIEWS_SDC     ?= $(if $(filter eco,$(REVISION)),flow/ucm_slice_eco.sdc,flow/ucm_slice.sdc)
VIEWS_OUT     ?= build/views/$(REVISION)

# Timing sessions run side by side, each on one thread
VIEWS_JOBS    ?= 4

VIEWS_HOME    := $(abspath $(VIEWS_OUT))
VIEWS_LIBS    := $(abspath build/views/libs)
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
VIEWS_FLAVOURS := LVT RVT SLVT

VIEWS_ENV      = VIEWS_OUT=$(VIEWS_HOME) VIEWS_ODB=$(VIEWS_HOME)/database/ucm_slice.odb \
                 VIEWS_SPEF=$(VIEWS_HOME)/spef/ucm_slice.spef VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
                 VIEWS_LIBS=$(VIEWS_LIBS) PLATFORM_DIR=$(PLATFORM_DIR)
VIEWS_OPENROAD = $(OPENROAD) -no_splash -no_init -threads 1 -exit

VIEWS_TIMING   = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-liberty/$(mode)/$(corner))) \
                 $(foreach mode,$(VIEWS_MODES),views-sdc/$(mode)/SS)

.PHONY: views views-revisions views-libs views-layout views-timing check-views check-views-fails

# Both revisions' views, each checked; the routed databases stay in each
# revision's database folder
views-revisions:
	failed=""; \
	for revision in base eco; do \
	  { $(MAKE) views REVISION=$$revision && $(MAKE) check-views REVISION=$$revision; } || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-revisions: failed:$$failed"; exit 1; fi

views:
	rm -rf $(VIEWS_HOME)
	mkdir -p $(VIEWS_HOME)/{database,gds,lef,lib,verilog,spef,sdc,reports,logs}
	$(MAKE) views-libs
	cp $(VIEWS_ODB) $(VIEWS_HOME)/database/ucm_slice.odb
	cp $(VIEWS_SDC) $(VIEWS_HOME)/database/ucm_slice.sdc
	cp $(VIEWS_GDS) $(VIEWS_HOME)/gds/ucm_slice.gds
	$(MAKE) views-layout
	$(MAKE) -j $(VIEWS_JOBS) views-timing
	@echo "views of revision $(REVISION) in $(VIEWS_HOME)"

# The clock gates' arcs in the platform's sequential libraries carry a 'when'
# condition, and OpenSTA passes no edge through a gate whose ENA or SE is held
# at 1, which leaves every gated register untimed in shift mode. The views are
# written from run-time copies without the condition, as the sign-off does.
views-libs:
	mkdir -p $(VIEWS_LIBS)
	for corner in $(VIEWS_CORNERS); do for flavour in $(VIEWS_FLAVOURS); do \
	  name=asap7sc7p5t_SEQ_$${flavour}_$${corner}_nldm_220123.lib; \
	  sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $(PLATFORM_DIR)/lib/NLDM/$$name > $(VIEWS_LIBS)/$$name; \
	  removed=$$(diff $(PLATFORM_DIR)/lib/NLDM/$$name $(VIEWS_LIBS)/$$name | grep -c '^<'); \
	  [ "$$removed" -eq 40 ] || { echo "$$name: $$removed clock gate conditions removed, 40 expected"; exit 1; }; \
	done; done

# The platform's rules hold one RC corner, so every corner's SPEF is a link
# to the one extraction
views-layout:
	cd $(VIEWS_HOME) && $(VIEWS_ENV) $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_layout.tcl > logs/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS_HOME)/logs/layout.log; exit 1; }
	@! grep -E "^\[ERROR" $(VIEWS_HOME)/logs/layout.log
	for corner in $(VIEWS_CORNERS); do \
	  ln -sf ucm_slice.spef $(VIEWS_HOME)/spef/ucm_slice_$$(echo $$corner | tr A-Z a-z).spef; \
	done

views-timing: $(VIEWS_TIMING)

# One session for each view, named JOB/MODE/CORNER
VIEWS_SESSION  = cd $(VIEWS_HOME) && $(VIEWS_ENV) VIEWS_JOB=$(patsubst views-%,%,$(word 1,$(subst /, ,$@))) \
                   SIGNOFF_MODE=$(word 2,$(subst /, ,$@)) VIEWS_CORNER=$(word 3,$(subst /, ,$@)) \
                   $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_timing.tcl > logs/$(subst /,_,$@).log 2>&1 \
                   || { tail -n 20 $(VIEWS_HOME)/logs/$(subst /,_,$@).log; exit 1; }

views-liberty/%:
	$(VIEWS_SESSION)

views-sdc/%:
	$(VIEWS_SESSION)

# Views read back by OpenROAD, and the Liberty arcs against flat timing and
# the port budgets; then the same checks refusing broken views
check-views:
	failed=""; \
	$(PYTHON) scripts/check_views.py $(VIEWS_HOME) | tee $(VIEWS_HOME)/reports/check_views.txt || failed="$$failed arcs"; \
	for step in wrapper netlist; do \
	  VIEWS_OUT=$(VIEWS_HOME) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_STEP=$$step \
	    $(VIEWS_OPENROAD) scripts/check_views_load.tcl > $(VIEWS_HOME)/logs/check_$$step.log 2>&1 \
	    || { tail -n 5 $(VIEWS_HOME)/logs/check_$$step.log; failed="$$failed $$step"; }; \
	  grep -h "^PASS" $(VIEWS_HOME)/logs/check_$$step.log || failed="$$failed $$step"; \
	done; \
	! grep -HE "WARNING STA-0(366|363|349|361|351|354|138)\]" $(VIEWS_HOME)/logs/check_netlist.log || failed="$$failed sdc"; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi

check-views-fails:
	PYTHON=$(PYTHON) tests/check_views_fails.sh $(VIEWS_HOME) build/views/broken

# ==============================================================================
# Closure on the routed database
# ==============================================================================

.PHONY: closure closure-eco closure-stage closure-attempt closure-route closure-result closure-finish closure-fails \
        eco-candidates-closure $(CLOSURE_STEPS) $(ECO_STEPS) closure-stage-more closure-met-test \
        closure-stage-unless-met

# Each revision is a flow variant of its own beside the base, which it reads
# and never writes. The ECO revision adds its own SDC and a cap on changed
# cells, in percent of the base's standard cells.
CLOSURE_VARIANT     ?= closure
CLOSURE_BASE        ?= $(RESULTS)/6_final.odb
CLOSURE_SDC         ?= $(CURDIR)/flow/ucm_slice.sdc
CLOSURE_SLEW_MARGIN ?= 25
CLOSURE_HOLD_MARGIN ?= 5
CLOSURE_CHANGE_CAP  ?= 0
# Thread counts as the closing runs used them (closure7 on 14, eco5 on 8)
CLOSURE_CORES       ?= 14
CLOSURE_ROUTE       ?= 1
CLOSURE_SETUP_MARGIN ?= 0
# Setup slack that hold repair keeps on the paths it buffers; the base
# revision's rounds keep their setup margin
CLOSURE_HOLD_SETUP_MARGIN ?= $(CLOSURE_SETUP_MARGIN)
# Nets that meet 90 ps on paths with less setup slack than this (ps) are
# kept out of slew repair; 0 keeps none out
CLOSURE_SLEW_GUARD ?= 0
# Nets still over 90 ps after slew repair get a buffer halfway to their slow
# loads
CLOSURE_SLEW_SPLITS ?= 0
# Endpoints under the hold margin by their extracted wires, with 100 ps of
# setup slack, get a buffer of their own just ahead of the pin before hold
# repair
CLOSURE_HOLD_SPLITS ?= 0
CLOSURE_WIRE_SCALE  ?= 1
# The base revision may edit its clock tree (clock nets over the split slew,
# late port registers); the ECO revision keeps the base's tree
CLOSURE_CLOCK_SPLITS ?= 1
CLOSURE_PORT_MOVES   ?= 1
# Untouched routed nets are held as fixed special wires while the touched
# nets are routed; 0 routes with every net as it is
CLOSURE_HOLD_WIRES  ?= 1
# A flip-flop clocked well before its launching flip-flop and short of the
# setup margin gets its clock through one more buffer (flow/closure.tcl,
# capture delays); base revision only
CLOSURE_CAPTURE_DELAYS ?= 0

CLOSURE_RESULTS     := $(WORK_HOME)/results/asap7/ucm_slice/$(CLOSURE_VARIANT)
CLOSURE_LOGS        := $(WORK_HOME)/logs/asap7/ucm_slice/$(CLOSURE_VARIANT)
CLOSURE_REPORTS     := $(WORK_HOME)/reports/asap7/ucm_slice/$(CLOSURE_VARIANT)

# The base revision closes in four rounds. The first splits the slow clock
# nets, moves late port registers and repairs, with the new clock nets
# estimated from placement (variant closure_tree). The second repairs the
# first's routed result with every clock net extracted, moves a port
# register that the routed tree left late, and keeps 5 ps of setup margin
# (closure_ports). The third and fourth change no clock net, time the nets
# they change with wire estimates scaled by 1.25, between the 75th and 90th
# percentiles of routed to estimated wire capacitance, and keep 10 ps of
# setup margin (closure_wires, then closure). Each round lost setup and
# hold from its estimate to its routed result: run closure2 23.7 ps of
# setup and 14.5 ps of hold at FF on the split clock nets, run closure3
# 21.8 ps of setup on long repaired nets and 11.2 ps of hold on the moved
# port register's clock net, and run closure4 (5 ps of margin) 7.5 ps of
# setup. The end unit's paths from end_context to end_pointer lost 7 to
# 35 ps in each round that buffered them again (runs closure6 and closure7),
# since they ran through every context group and back, and at SS the launch
# was timed late and the capture early over separate branches of the tree
# (48 ps apart, 10.7 ps of it given back). The fourth round therefore also
# delays the capture clock of flip-flops short of setup whose own paths have
# room (capture delays) before it repairs. The groups' held-request flags
# (run flags1) have since removed those paths.
CLOSURE_ROUND_PORTS = CLOSURE_VARIANT=closure_ports \
                      CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/closure_tree/6_1_fill.odb \
                      CLOSURE_CLOCK_SPLITS=0 CLOSURE_SETUP_MARGIN=5
CLOSURE_ROUND_WIRES = CLOSURE_VARIANT=closure_wires \
                      CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/closure_ports/6_1_fill.odb \
                      CLOSURE_CLOCK_SPLITS=0 CLOSURE_PORT_MOVES=0 CLOSURE_SETUP_MARGIN=10 CLOSURE_WIRE_SCALE=1.25
CLOSURE_ROUND_FINAL = CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/closure_wires/6_1_fill.odb \
                      CLOSURE_CLOCK_SPLITS=0 CLOSURE_PORT_MOVES=0 CLOSURE_SETUP_MARGIN=10 CLOSURE_WIRE_SCALE=1.25 \
                      CLOSURE_CAPTURE_DELAYS=1

closure:
	$(MAKE) closure-round-tree
	$(MAKE) closure-round-ports
	$(MAKE) closure-round-wires
	$(MAKE) closure-round-final
	$(MAKE) closure-round-finish

closure-round-tree:
	$(MAKE) closure-stage CLOSURE_VARIANT=closure_tree

closure-round-ports:
	$(MAKE) closure-stage $(CLOSURE_ROUND_PORTS)

closure-round-wires:
	$(MAKE) closure-stage $(CLOSURE_ROUND_WIRES)

closure-round-final:
	$(MAKE) closure-stage-more $(CLOSURE_ROUND_FINAL)

closure-round-finish:
	$(MAKE) closure-finish

# The ECO revision starts from the closed base revision and keeps 2 ps of
# hold slack over its 10 ps uncertainty. repair_design reads the design-wide
# 120 ps and not the 90 ps on data paths, so its margin counts from 120 ps:
# 28% aims at 86.4 ps, below the 3.4 ps by which the base's last round
# routed over its 90 ps aim (run closure7). A 33% margin (80 ps) inserted
# 1,611 buffers on 859 nets, mostly nets that met 90 ps (run eco3). Nets
# that meet 90 ps on paths under 25 ps of setup slack are kept out of slew
# repair, since such buffers cost the end unit's paths 29 ps at the
# estimate (run eco4). Setup repair has no margin, so that it leaves alone
# the paths that meet setup: with the base's 10 ps (run eco3) it buffered
# again the end unit's paths that the base closed at +8.3 ps with capture
# delays, which the ECO may not use, and they routed at -35.0 ps. Hold
# repair keeps 10 ps of setup slack on the paths it buffers. Wire estimates
# are the base's last round's.
ECO_SETTINGS = CLOSURE_VARIANT=eco CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/closure/6_final.odb \
               CLOSURE_SDC=$(CURDIR)/flow/ucm_slice_eco.sdc \
               CLOSURE_SLEW_MARGIN=28 CLOSURE_SLEW_GUARD=25 CLOSURE_HOLD_MARGIN=2 CLOSURE_CHANGE_CAP=4 \
               CLOSURE_CLOCK_SPLITS=0 CLOSURE_PORT_MOVES=0 CLOSURE_SETUP_MARGIN=0 \
               CLOSURE_HOLD_SETUP_MARGIN=10 CLOSURE_WIRE_SCALE=1.25 CLOSURE_CORES=8 \
               CLOSURE_MET_ARGS=--data-slew

# Nets routed again over the changed cells come out slower than they were:
# in run eco5, seven such nets that the repair had not changed went from 72
# to 87 ps to 90 to 98 ps at their loads, with their drivers' slew the same.
# Later rounds repair what the round before left, each on its routed
# result and with fewer changes, so fewer nets are routed again:
# - eco_split splits a net that slew repair leaves over 90 ps (run eco5's
#   97.5 ps net, whose routed wire is far worse than its estimate); it
#   missed setup by 11.2 ps on the split net's path, 28 ps slower than
#   estimated;
# - eco_setup repairs setup with 5 ps of margin; it left two pins of a net
#   routed again around its changes at 90.04 ps;
# - eco_slew repairs slew alone, with no setup or hold margin, since the
#   round before met both at its routed result; two pins of another net
#   routed again came out at 92.0 ps;
# - eco does the same on that result.
# The last three also give a hold endpoint under their hold margin by its
# routed wires a buffer of its own ahead of the pin (CLOSURE_HOLD_SPLITS):
# in run clean1, hold repair met bank 5's wd_in[12] by its estimate in each
# of the first four rounds and each routed it at -4.2 to -4.4 ps at FF; the
# eco_slew round with the split on eco_setup's result (trial hold1) routed
# at +0.2 ps. In run clean1 eco_setup's result missed only that endpoint,
# so with the split there the last two rounds may find nothing to repair,
# and a round whose base round met every limit is taken from it
# (closure-stage-unless-met).
ECO_ROUND_REPAIR = $(ECO_SETTINGS) CLOSURE_VARIANT=eco_repair
ECO_ROUND_SPLIT  = $(ECO_SETTINGS) CLOSURE_VARIANT=eco_split CLOSURE_SLEW_SPLITS=1 \
                   CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/eco_repair/6_1_fill.odb
ECO_ROUND_SETUP  = $(ECO_SETTINGS) CLOSURE_VARIANT=eco_setup CLOSURE_SLEW_SPLITS=1 CLOSURE_HOLD_SPLITS=1 \
                   CLOSURE_SETUP_MARGIN=5 \
                   CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/eco_split/6_1_fill.odb
ECO_ROUND_SLEW   = $(ECO_SETTINGS) CLOSURE_VARIANT=eco_slew CLOSURE_SLEW_SPLITS=1 CLOSURE_HOLD_MARGIN=0 CLOSURE_HOLD_SPLITS=1 \
                   CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/eco_setup/6_1_fill.odb
ECO_ROUND_FINAL  = $(ECO_SETTINGS) CLOSURE_SLEW_SPLITS=1 CLOSURE_HOLD_MARGIN=0 CLOSURE_HOLD_SPLITS=1 \
                   CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/eco_slew/6_1_fill.odb

closure-eco:
	$(MAKE) eco-round-repair
	$(MAKE) eco-round-split
	$(MAKE) eco-round-setup
	$(MAKE) eco-round-slew
	$(MAKE) eco-round-final
	$(MAKE) eco-round-finish

eco-round-repair:
	$(MAKE) closure-stage $(ECO_ROUND_REPAIR)

eco-round-split:
	$(MAKE) closure-stage-unless-met $(ECO_ROUND_SPLIT)

eco-round-setup:
	$(MAKE) closure-stage-unless-met $(ECO_ROUND_SETUP)

eco-round-slew:
	$(MAKE) closure-stage-unless-met $(ECO_ROUND_SLEW)

eco-round-final:
	$(MAKE) closure-stage-unless-met $(ECO_ROUND_FINAL) CLOSURE_ROUND_STAGE=closure-stage-more

eco-round-finish:
	$(MAKE) closure-finish $(ECO_ROUND_FINAL)

# The last round of each revision runs again on its own routed result while
# that result misses setup, hold or slew by its own figures
# (scripts/closure_met.py; for the ECO also a data net over 90 ps), at most
# CLOSURE_MORE_ROUNDS more times, since each round's changes route some nets
# again slower than before (run eco5 needed two slew rounds more than
# planned). Each earlier pass keeps its database, logs and reports as
# VARIANT_passN. A pass whose repair changed no cell ends the passes, since
# the next would repeat it (run clean1's two further ECO passes changed
# nothing and took 36 minutes). A round whose figures cannot be read stops
# the target; misses left after the last pass are the sign-off's to judge.
CLOSURE_MORE_ROUNDS ?= 2
CLOSURE_MET_ARGS    ?=
# The passes' make is written out rather than called through $(MAKE), so
# that make -n prints the loop instead of moving folders; tests replace it
CLOSURE_STAGE_MAKE  ?= make --no-print-directory

closure-stage-more:
	$(CLOSURE_STAGE_MAKE) closure-stage
	for pass in $$(seq 1 $(CLOSURE_MORE_ROUNDS)) last; do \
	  $(PYTHON) scripts/closure_met.py $(CLOSURE_MET_ARGS) --repair-log $(CLOSURE_LOGS)/6_0_closure.log \
	    $(CLOSURE_LOGS)/6_0_closure_result.log; met=$$?; \
	  if [ $$met = 0 ] || [ $$met = 3 ]; then exit 0; fi; \
	  if [ $$met != 1 ]; then exit 1; fi; \
	  if [ $$pass = last ]; then \
	    echo "closure: $(CLOSURE_VARIANT) still misses after $(CLOSURE_MORE_ROUNDS) more rounds"; exit 0; \
	  fi; \
	  for kind in results logs reports; do \
	    from=$(WORK_HOME)/$$kind/asap7/ucm_slice/$(CLOSURE_VARIANT); \
	    rm -rf $${from}_pass$$pass; \
	    if [ -d $$from ]; then mv $$from $${from}_pass$$pass || exit 1; fi; \
	  done; \
	  $(CLOSURE_STAGE_MAKE) closure-stage \
	    CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/$(CLOSURE_VARIANT)_pass$$pass/6_1_fill.odb || exit 1; \
	done

# An ECO round whose base round already met every limit by its routed
# result takes that result as its own and does not run: with nothing to
# repair it would only route the same nets again. The base round is the
# variant that holds CLOSURE_BASE. A base round whose figures cannot be
# read stops the target.
CLOSURE_ROUND_STAGE ?= closure-stage

closure-stage-unless-met:
	base_variant=$$(basename $$(dirname $(CLOSURE_BASE))); \
	$(PYTHON) scripts/closure_met.py $(CLOSURE_MET_ARGS) \
	  $(WORK_HOME)/logs/asap7/ucm_slice/$$base_variant/6_0_closure_result.log; met=$$?; \
	if [ $$met = 1 ]; then $(CLOSURE_STAGE_MAKE) $(CLOSURE_ROUND_STAGE); exit $$?; fi; \
	if [ $$met != 0 ]; then exit 1; fi; \
	for kind in results logs reports; do \
	  to=$(WORK_HOME)/$$kind/asap7/ucm_slice/$(CLOSURE_VARIANT); \
	  rm -rf $$to && mkdir -p $$to || exit 1; \
	  from=$(WORK_HOME)/$$kind/asap7/ucm_slice/$$base_variant; \
	  if [ -d $$from ]; then cp -a $$from/. $$to/ || exit 1; fi; \
	done; \
	echo "closure: $(CLOSURE_VARIANT) takes $$base_variant's result, which met its limits" \
	  | tee $(CLOSURE_LOGS)/6_0_closure_taken.log

# Three sessions: repair and placement, detailed routing of the touched nets
# (a session of its own, flow/closure_common.tcl says why) and the routed
# result. With CLOSURE_ROUTE=0 the first stops after its figures.
CLOSURE_RUN = $(ORFS) FLOW_VARIANT=$(CLOSURE_VARIANT) NUM_CORES=$(CLOSURE_CORES) \
	        CLOSURE_BASE=$(CLOSURE_BASE) CLOSURE_SDC=$(CLOSURE_SDC) \
	        CLOSURE_SLEW_MARGIN=$(CLOSURE_SLEW_MARGIN) CLOSURE_HOLD_MARGIN=$(CLOSURE_HOLD_MARGIN) \
	        CLOSURE_CHANGE_CAP=$(CLOSURE_CHANGE_CAP) CLOSURE_ROUTE=$(CLOSURE_ROUTE) \
	        CLOSURE_CLOCK_SPLITS=$(CLOSURE_CLOCK_SPLITS) CLOSURE_PORT_MOVES=$(CLOSURE_PORT_MOVES) \
	        CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) CLOSURE_WIRE_SCALE=$(CLOSURE_WIRE_SCALE) CLOSURE_HOLD_WIRES=$(CLOSURE_HOLD_WIRES) \
	        CLOSURE_CAPTURE_DELAYS=$(CLOSURE_CAPTURE_DELAYS) CLOSURE_HOLD_SETUP_MARGIN=$(CLOSURE_HOLD_SETUP_MARGIN) \
	        CLOSURE_SLEW_GUARD=$(CLOSURE_SLEW_GUARD) CLOSURE_SLEW_SPLITS=$(CLOSURE_SLEW_SPLITS) \
	        CLOSURE_HOLD_SPLITS=$(CLOSURE_HOLD_SPLITS)

# A round whose routing leaves violations runs once more, with the nets of
# those violations routed again instead of held (tests/closure_retry_test.sh
# puts a stand-in for the attempt in CLOSURE_ATTEMPT_MAKE)
CLOSURE_ATTEMPT_MAKE ?= $(MAKE)

closure-stage:
	rm -f $(CLOSURE_RESULTS)/closure_release.txt $(CLOSURE_LOGS)/6_0_closure_result.log
	if $(CLOSURE_ATTEMPT_MAKE) closure-attempt; then exit 0; fi; \
	grep -q "^closure: detailed routing left" $(CLOSURE_LOGS)/6_0_closure_result.log || exit 1; \
	grep -o "net:[^ ]*" $(CLOSURE_REPORTS)/closure_route_drc.rpt | sed "s/^net://" | sort -u \
	  > $(CLOSURE_RESULTS)/closure_release.txt; \
	[ -s $(CLOSURE_RESULTS)/closure_release.txt ] || { rm -f $(CLOSURE_RESULTS)/closure_release.txt; exit 1; }; \
	echo "closure: routing left violations on $$(wc -l < $(CLOSURE_RESULTS)/closure_release.txt) nets, the round runs again"; \
	$(CLOSURE_ATTEMPT_MAKE) closure-attempt; status=$$?; \
	rm -f $(CLOSURE_RESULTS)/closure_release.txt; exit $$status

closure-attempt:
	mkdir -p $(CLOSURE_LOGS)
	/usr/bin/time -o $(CLOSURE_LOGS)/6_0_closure.time -f "closure: repair session %e s, peak memory %M kB" \
	  $(CLOSURE_RUN) RUN_SCRIPT=$(CURDIR)/flow/closure.tcl RUN_LOG_NAME_STEM=6_0_closure run
	cat $(CLOSURE_LOGS)/6_0_closure.time
	if [ "$(CLOSURE_ROUTE)" = 0 ]; then \
	  grep -q "^closure: stage time" $(CLOSURE_LOGS)/6_0_closure.log; \
	else \
	  $(MAKE) closure-route closure-result; \
	fi

closure-route:
	/usr/bin/time -o $(CLOSURE_LOGS)/6_0_closure_route.time -f "closure: routing session %e s, peak memory %M kB" \
	  $(CLOSURE_RUN) RUN_SCRIPT=$(CURDIR)/flow/closure_route.tcl RUN_LOG_NAME_STEM=6_0_closure_route run
	cat $(CLOSURE_LOGS)/6_0_closure_route.time

closure-result:
	/usr/bin/time -o $(CLOSURE_LOGS)/6_0_closure_result.time -f "closure: result session %e s, peak memory %M kB" \
	  $(CLOSURE_RUN) RUN_SCRIPT=$(CURDIR)/flow/closure_finish.tcl RUN_LOG_NAME_STEM=6_0_closure_result run
	cat $(CLOSURE_LOGS)/6_0_closure_result.time
	grep -q "^closure: result session" $(CLOSURE_LOGS)/6_0_closure_result.log

# The flow's final report and GDS, on the variant's 6_1_fill.odb
closure-finish:
	$(ORFS) FLOW_VARIANT=$(CLOSURE_VARIANT) do-6_report do-gds
	@$(call UNMATCHED,$(CLOSURE_LOGS)/6_report.log)

# The rounds' met test on rounds' figures, and the further passes with a
# stand-in round, in CI
closure-met-test:
	PYTHON=$(PYTHON) tests/closure_met_test.sh
	PYTHON=$(PYTHON) tests/closure_more_test.sh
	tests/closure_retry_test.sh

# The stage refusing a missing base database and a cap that repair breaks
closure-fails:
	tests/closure_fails.sh $(WORK_HOME)/broken/closure

# ECO candidates of review R9 on the variant's final database
eco-candidates-closure:
	ODB=$(CLOSURE_RESULTS)/6_final.odb SPEF=$(CLOSURE_RESULTS)/6_final.spef OUT=$(CLOSURE_REPORTS)/eco_candidates \
	  $(OPENROAD) -exit scripts/eco_candidates.tcl | tee $(CLOSURE_REPORTS)/eco_candidates.txt
