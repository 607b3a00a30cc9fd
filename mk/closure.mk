# ==============================================================================
# closure.mk: closure on the routed database (included by the Makefile)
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
# Wire estimates of the nets that a round changes are scaled by 1.25 in
# every round: over the 1,540 data nets of 2 fF or more that a trial of the
# first round routed again (run clean4's flow database, commit 5b2f420),
# routed wire capacitance was 1.20 times the unscaled placement estimate at
# the median, 1.31 at the 75th and 1.45 at the 90th percentile, and the
# round routed at -51.0 ps of setup against its estimate of +0.4 ps
CLOSURE_WIRE_SCALE  ?= 1.25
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
# first's routed result with every clock net extracted, splits again a
# clock net that routed over the split slew, moves a port register that the
# routed tree left late, and keeps 5 ps of setup margin (closure_ports).
# Its splits are the last chance for the ECO revision, which keeps the tree
# and whose sign-off reads 90 ps on every pin: run clean8's first round
# routed one split buffer's input at 94.1 ps at SS, on a walk gate's net
# that its estimate had put under 85 ps. The third and fourth change no
# clock net and keep 10 ps of setup margin (closure_wires, then closure). Every round times the nets
# it changes with wire estimates scaled by 1.25 (CLOSURE_WIRE_SCALE above;
# the first two rounds had used 1.0 before run clean6). Each round lost setup and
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
                      CLOSURE_CLOCK_SPLITS=1 CLOSURE_SETUP_MARGIN=5
CLOSURE_ROUND_WIRES = CLOSURE_VARIANT=closure_wires \
                      CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/closure_ports/6_1_fill.odb \
                      CLOSURE_CLOCK_SPLITS=0 CLOSURE_PORT_MOVES=0 CLOSURE_SETUP_MARGIN=10
CLOSURE_ROUND_FINAL = CLOSURE_BASE=$(WORK_HOME)/results/asap7/ucm_slice/closure_wires/6_1_fill.odb \
                      CLOSURE_CLOCK_SPLITS=0 CLOSURE_PORT_MOVES=0 CLOSURE_SETUP_MARGIN=10 \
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
