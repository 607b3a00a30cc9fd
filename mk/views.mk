# ==============================================================================
# views.mk: hand-off views (included by the Makefile)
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
