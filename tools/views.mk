# ------------------------------------------------------------------------------
# views.mk : hand-off views with laypnr, and their read-back
# ------------------------------------------------------------------------------

# Included after flow.mk and eco.mk, whose PLATFORM_DIR, LAYPNR, OPENROAD,
# technology files and ECO results it uses. The views are those of the ECO's
# layout, the block as delivered. Nothing here runs the flow: the views are
# written from the final files that are there, and a missing one stops the
# target.
VIEWS                 := $(BUILD)/views
VIEWS_WORK            := $(VIEWS)/work
VIEWS_CHECK           := $(VIEWS)/check
VIEWS_CORNERS         := ss tt ff
VIEWS_MODES           := func shift
VIEWS_CPUS            ?= 12-13
VIEWS_THREADS         ?= 2
STA                   ?= sta
PYTHON_KLAYOUT        ?= $(or $(PYTHON_EXE),python3)

# a sign-off run's parasitics and report, where one was made on this layout
VIEWS_SIGNOFF         ?= $(BUILD)/signoff/full
VIEWS_SPEF_DIR        ?= $(VIEWS_SIGNOFF)/parasitics
VIEWS_SLACK_TOLERANCE ?= 5

FINAL                 := $(ECO_RESULTS)/6_final
VIEWS_FILES           := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

upper                  = $(shell echo $(1) | tr a-z A-Z)
VIEWS_RUN              = taskset -c $(VIEWS_CPUS)

# ------------------------------------------------------------------------------
# Final files
# ------------------------------------------------------------------------------

$(FINAL).odb $(FINAL).def $(FINAL).gds:
	@echo "views: $@ is missing; make eco-finish (or make signoff) writes the routed layout first" >&2
	@exit 1

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(VIEWS)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(FINAL).odb $(PROJECT)/flow/views/abstract_lef.tcl | $(TECH_OUT)/tech.mk
	@mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(FINAL).odb VIEWS_OUT=$@ TECH_RESERVE=$(TECH_RESERVE) \
	  $(VIEWS_RUN) $(LAYPNR) -threads $(VIEWS_THREADS) -exit $(PROJECT)/flow/views/abstract_lef.tcl \
	  > $(VIEWS_WORK)/lef.log 2>&1 || { tail -5 $(VIEWS_WORK)/lef.log; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/lef.log

# fillers, decaps and taps are left out of the netlist
$(VIEWS)/$(TOP).v: $(FINAL).odb $(PROJECT)/flow/views/write_netlist.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(FINAL).odb VIEWS_OUT=$@ \
	  $(VIEWS_RUN) $(LAYPNR) -threads $(VIEWS_THREADS) -exit $(PROJECT)/flow/views/write_netlist.tcl \
	  > $(VIEWS_WORK)/netlist.log 2>&1 || { tail -5 $(VIEWS_WORK)/netlist.log; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/netlist.log

# Sign-off's own parasitics of a corner where it left them, else OpenRCX on
# the final DEF. The kit's rules hold one model, so that extraction serves
# every corner. laypnr's own extraction left 10 to 37 ps less setup slack at
# SS than sign-off, by the layer RC set before it, where OpenRCX matched it.
$(VIEWS_WORK)/openrcx.spef: $(FINAL).def $(PROJECT)/flow/views/extract.tcl
	@mkdir -p $(VIEWS_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DEF=$(FINAL).def VIEWS_OUT=$@ \
	  $(VIEWS_RUN) $(OPENROAD) -threads $(VIEWS_THREADS) -exit $(PROJECT)/flow/views/extract.tcl \
	  > $(VIEWS_WORK)/extract.log 2>&1 || { tail -5 $(VIEWS_WORK)/extract.log; exit 1; }

VIEWS_SIGNOFF_SPEF    := $(wildcard $(VIEWS_SPEF_DIR)/*.spef)

$(VIEWS)/$(TOP)_%.spef: $(FINAL).def $(or $(VIEWS_SIGNOFF_SPEF),$(VIEWS_WORK)/openrcx.spef)
	@mkdir -p $(VIEWS_WORK)
	@if [ -f $(VIEWS_SPEF_DIR)/$(call upper,$*).spef ]; then \
	  cp $(VIEWS_SPEF_DIR)/$(call upper,$*).spef $@; \
	  echo "sign-off's extraction $(VIEWS_SPEF_DIR)/$(call upper,$*).spef" > $(VIEWS_WORK)/spef_$*.source; \
	elif [ -f $(VIEWS_WORK)/openrcx.spef ]; then \
	  cp $(VIEWS_WORK)/openrcx.spef $@; \
	  echo "OpenRCX on 6_final.def, the kit's rcx_patterns.rules, one model for all corners" \
	    > $(VIEWS_WORK)/spef_$*.source; \
	else \
	  echo "views: no $(VIEWS_SPEF_DIR)/$(call upper,$*).spef beside sign-off's others" >&2; exit 1; \
	fi
	@echo "$(notdir $@): $$(cat $(VIEWS_WORK)/spef_$*.source)"

$(VIEWS)/$(TOP)_%.lib: $(FINAL).odb $(VIEWS)/$(TOP)_%.spef $(SDC) $(PROJECT)/flow/views/write_timing.tcl
	VIEWS_CORNER=$(call upper,$*) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DB=$(FINAL).odb \
	  VIEWS_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEWS_SPEF_SOURCE="$$(cat $(VIEWS_WORK)/spef_$*.source)" \
	  VIEWS_SDC=$(SDC) VIEWS_WORK=$(VIEWS_WORK) VIEWS_OUT=$@ \
	  $(VIEWS_RUN) $(LAYPNR) -threads $(VIEWS_THREADS) -exit $(PROJECT)/flow/views/write_timing.tcl \
	  > $(VIEWS_WORK)/timing_$*.log 2>&1 || { tail -5 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	@echo "$(notdir $@): $$(grep -h "^worst slack" $(VIEWS_WORK)/timing_$*.log | tr '\n' ' ')"

# each mode's constraints as evaluated at SS, port budgets against its tree
$(VIEWS)/$(TOP)_%.sdc: $(FINAL).odb $(VIEWS)/$(TOP)_ss.spef $(SDC) $(PROJECT)/flow/views/write_sdc.tcl
	VIEWS_MODE=$* VIEWS_CORNER=SS PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DB=$(FINAL).odb \
	  VIEWS_SPEF=$(VIEWS)/$(TOP)_ss.spef VIEWS_SDC=$(SDC) VIEWS_OUT=$@ \
	  $(VIEWS_RUN) $(LAYPNR) -threads $(VIEWS_THREADS) -exit $(PROJECT)/flow/views/write_sdc.tcl \
	  > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -5 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

.PHONY: views
views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# Each check runs whatever an earlier one gave, and the target fails if any
# of them failed.
VIEWS_CHECKS          := lef liberty gds timing_ss timing_ff slack

VIEWS_CHECK_lef = PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) TECH_RESERVE=$(TECH_RESERVE) \
	VIEWS_LEF=$(VIEWS)/$(TOP).lef VIEWS_DEF=$(FINAL).def VIEWS_HIDDEN=$(VIEWS_CHECK)/m7_hidden.txt \
	$(VIEWS_RUN) $(OPENROAD) -threads $(VIEWS_THREADS) -python -exit $(PROJECT)/flow/views/read_lef.py
VIEWS_CHECK_liberty = VIEWS_LEF=$(VIEWS)/$(TOP).lef \
	VIEWS_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)" \
	$(VIEWS_RUN) $(STA) -no_splash -exit $(PROJECT)/flow/views/read_liberty.tcl
VIEWS_CHECK_gds = $(VIEWS_RUN) $(PYTHON_KLAYOUT) $(PROJECT)/flow/views/read_gds.py $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef
VIEWS_CHECK_timing = VIEWS_CORNER=$(call upper,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_NETLIST=$(VIEWS)/$(TOP).v \
	VIEWS_SPEF=$(VIEWS)/$(TOP)_$(1).spef VIEWS_SDC=$(VIEWS)/$(TOP)_func.sdc \
	$(VIEWS_RUN) $(STA) -no_splash -threads $(VIEWS_THREADS) -exit $(PROJECT)/flow/views/time_netlist.tcl
VIEWS_CHECK_timing_ss = $(call VIEWS_CHECK_timing,ss)
VIEWS_CHECK_timing_ff = $(call VIEWS_CHECK_timing,ff)
VIEWS_CHECK_slack = python3 $(PROJECT)/flow/views/compare_slack.py \
	--timing $(VIEWS_CHECK)/timing_ss.log $(VIEWS_CHECK)/timing_ff.log \
	--report $(VIEWS_SIGNOFF)/report.json --recorded $(PROJECT)/runs/signoff.csv \
	--tolerance $(VIEWS_SLACK_TOLERANCE)

# lines of each log that are printed
VIEWS_SHOW_lef       = ^abstract|^  [a-zA-Z]|^(NOTE|FAIL) |passed
VIEWS_SHOW_liberty   = ^liberty|^  [a-z]|^FAIL |passed
VIEWS_SHOW_gds       = ^gds|^  [a-z]|^FAIL |passed
VIEWS_SHOW_timing_ss = ^views_timing|^Found|^FAIL
VIEWS_SHOW_timing_ff = $(VIEWS_SHOW_timing_ss)
VIEWS_SHOW_slack     = .

.PHONY: views-check
views-check:
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK); status=0; \
	for file in $(VIEWS_FILES); do \
	  [ -s $$file ] || { echo "views-check: FAIL, no $$file (make views)"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(foreach check,$(VIEWS_CHECKS),\
	  if $(VIEWS_CHECK_$(check)) > $(VIEWS_CHECK)/$(check).log 2>&1; \
	  then echo "$(check): pass"; else echo "$(check): FAIL (log $(VIEWS_CHECK)/$(check).log)"; status=1; fi; \
	  grep -E "$(VIEWS_SHOW_$(check))" $(VIEWS_CHECK)/$(check).log | sed 's/^/    /' ;) \
	exit $$status
