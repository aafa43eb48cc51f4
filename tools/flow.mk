# ------------------------------------------------------------------------------
# flow.mk : synthesis with gatesyn, layout with laypnr in the ORFS flow
# ------------------------------------------------------------------------------

PROJECT       ?= $(abspath .)
BUILD         ?= $(PROJECT)/build
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
TOP           ?= ldpc_codec
LANES         ?= 128

# flow runs take eight pinned threads, one run at a time
FLOW_THREADS  ?= 8
FLOW_CPUS     ?= 0-7

GATESYN       ?= gatesyn
LAYPNR        ?= $(shell command -v laypnr)
OPENROAD      ?= openroad

comma         := ,
empty         :=
space         := $(empty) $(empty)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its files changes, so that a
# touched but unchanged input redoes nothing.
STAMPS        := $(BUILD)/stamps
stamp          = $(STAMPS)/$(1).sha

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(sort $(STAMP_FILES_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------------------

TECH_OUT      := $(BUILD)/tech/asap7
TECH_FIT      := $(wildcard $(PROJECT)/tech/asap7_rc_fit.tcl)
STAMP_FILES_tech = $(PROJECT)/tech/setup.tcl $(TECH_FIT)

$(TECH_OUT)/tech.mk: $(call stamp,tech)
	tclsh $(PROJECT)/tech/setup.tcl $(PLATFORM_DIR) $(TECH_OUT) $(TECH_FIT)

.PHONY: tech
tech: $(TECH_OUT)/tech.mk

-include $(TECH_OUT)/tech.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth/lanes$(LANES)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
RTL_PACKAGES  := $(wildcard $(PROJECT)/rtl/*_pkg.sv)
RTL_SOURCES   := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard $(PROJECT)/rtl/*.sv))
SRAMS         := fakeram7_64x256 fakeram7_256x256 fakeram_256x128
SDC           := $(PROJECT)/constraints/ldpc_codec.sdc
STAMP_FILES_synth$(LANES) = $(RTL_SOURCES) $(PROJECT)/tools/synth.tcl $(SDC) $(TECH_OUT)/tech.mk $(TECH_LAYER_RC)

# the sources are copied first, so that an edit during a run cannot split the
# netlist from the reference that the equivalence check reads
SYNTH_RTL      = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_SOURCES)))

$(SYNTH_NETLIST): $(call stamp,synth$(LANES)) | $(TECH_OUT)/tech.mk
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_SOURCES) $(SYNTH_DIR)/rtl/
	SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(SYNTH_RTL)" \
	SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_LIBS="$(TECH_SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)" \
	SYNTH_DONT_USE="$(TECH_SYNTH_DONT_USE)" \
	SYNTH_SDC=$(SDC) \
	SYNTH_LAYER_RC=$(TECH_LAYER_RC) \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SDC_MODE=layout \
	taskset -c $(FLOW_CPUS) $(GATESYN) $(PROJECT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# the default lane count is the base variant, the other one a variant of its own
LAYOUT_DIR    := $(BUILD)/flow
FLOW_VARIANT  := $(if $(filter 128,$(LANES)),base,lanes$(LANES))
RESULTS       := $(LAYOUT_DIR)/results/asap7/$(TOP)/$(FLOW_VARIANT)
REPORTS       := $(LAYOUT_DIR)/reports/asap7/$(TOP)/$(FLOW_VARIANT)
LAYOUT_DONE   := $(LAYOUT_DIR)/done/$(FLOW_VARIANT)

# The stages run one at a time, also when the caller runs make with -j.
ORFS = cd $(LAYOUT_DIR) && taskset -c $(FLOW_CPUS) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(LAYOUT_DIR) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(RESULTS)/1_2_yosys.v \
	DONT_USE_CELLS="$(TECH_DONT_USE)" \
	TECH_LAYER_RC=$(TECH_LAYER_RC) \
	CTS_ESTIMATES_TCL=$(PROJECT)/tools/cts_estimates.tcl \
	POST_DETAIL_ROUTE_TCL=$(PROJECT)/tools/routed_repair.tcl \
	TECH_MARGINS=$(TECH_MARGINS) \
	TECH_RESERVE=$(TECH_RESERVE) \
	TECH_SCAN_TWINS=$(TECH_SCAN_TWINS) \
	TECH_CLOCK_CELLS="$(TECH_CLOCK_CELLS)" \
	TECH_SLVT_CAP=$(TECH_SLVT_CAP) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# the netlist enters the flow as its synthesis result
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc

STAMP_FILES_floorplan = $(PROJECT)/flow/config.mk $(PROJECT)/flow/plan.tcl $(PROJECT)/flow/die_area.tcl \
	$(PROJECT)/flow/post_floorplan.tcl $(PROJECT)/flow/scan_swap.tcl $(PROJECT)/flow/pins.tcl \
	$(PROJECT)/flow/macros.tcl $(PROJECT)/flow/pdn.tcl $(TECH_OUT)/tech.mk \
	$(TECH_LAYER_RC) $(TECH_MARGINS) $(TECH_RESERVE)
STAMP_FILES_place = $(PROJECT)/flow/scan_stitch.tcl $(PROJECT)/flow/place_repair.tcl $(PROJECT)/flow/report_place.tcl
STAMP_FILES_cts   = $(PROJECT)/flow/cts.mk $(PROJECT)/flow/pre_cts.tcl $(PROJECT)/flow/clone_gates.tcl \
	$(PROJECT)/flow/post_cts.tcl $(PROJECT)/flow/macro_leaves.tcl \
	$(PROJECT)/tools/cts_estimates.tcl
STAMP_FILES_grt   = $(PROJECT)/flow/route.mk $(PROJECT)/flow/pre_global_route.tcl $(PROJECT)/flow/report_global_route.tcl
STAMP_FILES_route = $(PROJECT)/flow/finish.mk $(PROJECT)/tools/routed_repair.tcl $(PROJECT)/tools/routed_leaves.tcl
STAMP_FILES_finish = $(PROJECT)/flow/finish.mk

# each stage starts afresh when its own inputs or an earlier stage changed
$(LAYOUT_DONE)/floorplan: $(RESULTS)/1_2_yosys.v $(call stamp,floorplan)
	mkdir -p $(LAYOUT_DONE)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) floorplan
	$(call write_def,2_floorplan)
	touch $@

$(LAYOUT_DONE)/place: $(LAYOUT_DONE)/floorplan $(call stamp,place)
	rm -f $(RESULTS)/3_*
	$(ORFS) place
	$(call write_def,3_place)
	touch $@

$(LAYOUT_DONE)/cts: $(LAYOUT_DONE)/place $(call stamp,cts)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts
	$(call write_def,4_cts)
	touch $@

$(LAYOUT_DONE)/grt: $(LAYOUT_DONE)/cts $(call stamp,grt)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) grt
	$(call write_def,5_1_grt)
	touch $@

$(LAYOUT_DONE)/route: $(LAYOUT_DONE)/grt $(call stamp,route)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) route
	touch $@

# the final DEF is written before extraction, and the GDS is merged from it
$(LAYOUT_DONE)/finish: $(LAYOUT_DONE)/route $(call stamp,finish)
	rm -f $(RESULTS)/6_*
	$(ORFS) finish
	touch $@

# a DEF beside each stage's database, for OpenROAD and sign-off
write_def = cd $(RESULTS) && STAGE_DB=$(1).odb STAGE_DEF=$(1).def \
	$(LAYPNR) -exit $(PROJECT)/flow/write_def.tcl > $(RESULTS)/$(1)_def.log 2>&1

.PHONY: floorplan place cts grt route finish
floorplan: $(LAYOUT_DONE)/floorplan
place: $(LAYOUT_DONE)/place
cts: $(LAYOUT_DONE)/cts
grt: $(LAYOUT_DONE)/grt
route: $(LAYOUT_DONE)/route
finish: $(LAYOUT_DONE)/finish

# ------------------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------------------

.PHONY: picture pictures check-floorplan
picture: $(LAYOUT_DONE)/place
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DEF=3_place.def IMAGE=$(RESULTS)/3_place.png \
	  $(OPENROAD) -gui -exit $(PROJECT)/flow/picture.tcl > $(RESULTS)/picture.log 2>&1

# the routed layout, its small copy for the README, and the congestion map
LAYOUT_IMAGE  := $(PROJECT)/doc/images/ldpc_codec_layout.png
CONGESTION_IMAGE := $(PROJECT)/doc/images/ldpc_codec_congestion.png
REGIONS_IMAGE := $(PROJECT)/doc/images/ldpc_codec_regions.png

# PICTURE_RESULTS names the folder of the routed layout, such as an ECO's; the
# congestion map is always the flow's own global route.
PICTURE_RESULTS ?= $(RESULTS)

pictures: $(LAYOUT_DONE)/finish
	mkdir -p $(dir $(LAYOUT_IMAGE))
	cd $(PICTURE_RESULTS) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DEF=6_final.def IMAGE=$(LAYOUT_IMAGE) \
	  IMAGE_WIDTH=420 $(OPENROAD) -gui -exit $(PROJECT)/flow/picture.tcl > $(PICTURE_RESULTS)/picture_small.log 2>&1
	cd $(PICTURE_RESULTS) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DEF=6_final.def IMAGE=$(REGIONS_IMAGE) \
	  IMAGE_WIDTH=420 $(OPENROAD) -gui -exit $(PROJECT)/flow/regions_picture.tcl > $(PICTURE_RESULTS)/picture_regions.log 2>&1
	cd $(PICTURE_RESULTS) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DEF=6_final.def IMAGE=$(PICTURE_RESULTS)/6_final.png \
	  $(OPENROAD) -gui -exit $(PROJECT)/flow/picture.tcl > $(PICTURE_RESULTS)/picture_final.log 2>&1
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(PROJECT)/flow TECH_MARGINS=$(TECH_MARGINS) \
	  STAGE_DEF=5_1_grt.def IMAGE=$(RESULTS)/5_1_grt_congestion.png CONGESTION_REPORT=$(REPORTS)/congestion_post_repair_timing.rpt \
	  $(OPENROAD) -threads 4 -gui -exit $(PROJECT)/flow/congestion_picture.tcl > $(RESULTS)/picture_congestion.log 2>&1
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(PROJECT)/flow TECH_MARGINS=$(TECH_MARGINS) \
	  STAGE_DEF=5_1_grt.def IMAGE=$(CONGESTION_IMAGE) IMAGE_WIDTH=420 CONGESTION_REPORT=$(REPORTS)/congestion_post_repair_timing.rpt \
	  $(OPENROAD) -threads 4 -gui -exit $(PROJECT)/flow/congestion_picture.tcl > $(RESULTS)/picture_congestion_small.log 2>&1
	@ls -l $(LAYOUT_IMAGE) $(REGIONS_IMAGE) $(CONGESTION_IMAGE) $(PICTURE_RESULTS)/6_final.png $(RESULTS)/5_1_grt_congestion.png

check-floorplan: $(LAYOUT_DONE)/place
	cd $(RESULTS) && PLATFORM_DIR=$(PLATFORM_DIR) CHECK_PLACED_DEF=3_place.def CHECK_FLOORPLAN_DEF=2_floorplan.def \
	  FLOW_DIR=$(PROJECT)/flow TECH_RESERVE=$(TECH_RESERVE) \
	  taskset -c $(FLOW_CPUS) $(OPENROAD) -exit $(PROJECT)/scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its own folder
EQ_DIR        := $(shell readlink -f $(BUILD))/eqcheck/lanes$(LANES)
EQ_LIBS       := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(firstword $(sort $(filter-out %250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))))\
	$(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

.PHONY: equivalence
equivalence: $(LAYOUT_DONE)/place
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(RESULTS) && STAGE_DB=3_place.odb STAGE_NETLIST=$(EQ_DIR)/in/netlist.v \
	  $(LAYPNR) -exit $(PROJECT)/flow/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) -G LANES=$(LANES) \
	  --remove-port scan_out -o $(EQ_DIR)/in/reference.v $(SYNTH_RTL) > $(EQ_DIR)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|' $(PROJECT)/tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && taskset -c $(FLOW_CPUS) eqcheck --config job.yaml

# ------------------------------------------------------------------------------
# Layout checks of the project
# ------------------------------------------------------------------------------

# The checks judge the final layout unless CHECK_STAGE names another DEF. They
# read OpenRCX extraction with the kit's rules, as sign-off does, since laypnr's
# own SPEF of the final layout left 2 to 13 ps less slack (run 022).
# CHECK_RESULTS names the folder of another final layout, such as an ECO's.
CHECK_STAGE   ?= 6_final
CHECK_RESULTS ?= $(RESULTS)
CHECK_EXTRACTION := $(CHECK_RESULTS)/6_final_openrcx.spef
CHECK_SPEF     = $(if $(filter 6_final,$(CHECK_STAGE)),$(CHECK_EXTRACTION))
CHECK_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(PROJECT)/flow TECH_RESERVE=$(TECH_RESERVE) \
	TECH_LAYER_RC=$(TECH_LAYER_RC) TECH_SLVT_CAP=$(TECH_SLVT_CAP) CHECK_DEF=$(CHECK_RESULTS)/$(CHECK_STAGE).def
CHECK_RUN      = taskset -c $(CHECK_CPUS) $(OPENROAD) -threads 4
CHECK_CPUS    ?= 8-11

$(CHECK_EXTRACTION): $(CHECK_RESULTS)/6_final.def $(PROJECT)/flow/views/extract.tcl
	cd $(CHECK_RESULTS) && PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DEF=6_final.def VIEWS_OUT=$@ \
	  $(CHECK_RUN) -exit $(PROJECT)/flow/views/extract.tcl > $(CHECK_RESULTS)/openrcx.log 2>&1 \
	  || { tail -5 $(CHECK_RESULTS)/openrcx.log; exit 1; }

.PHONY: check-cells check-clock check-reservation
check-cells:
	$(CHECK_ENV) CHECK_FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def $(CHECK_RUN) -exit $(PROJECT)/scripts/check_cells.tcl

# skew and insertion delay of clk at each corner, every corner judged
check-clock: $(CHECK_SPEF)
	@mkdir -p $(BUILD)/checks
	@status=0; for corner in slow typical fast; do \
	  $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_SDC=$(SDC) CHECK_SPEF=$(CHECK_SPEF) \
	    $(CHECK_RUN) -exit $(PROJECT)/scripts/check_clock.tcl > $(BUILD)/checks/clock_$$corner.log 2>&1 || status=1; \
	  grep -E "^clk|^FAIL" $(BUILD)/checks/clock_$$corner.log; \
	done; exit $$status

check-reservation:
	$(CHECK_ENV) $(CHECK_RUN) -python -exit $(PROJECT)/scripts/check_reservation.py

# Overflow of the global route: the last count of overflowing tracks that the
# router printed in the global-route stage (GRT-9038). A missing log or count
# fails, and so does any overflow.
GRT_LOG       ?= $(LAYOUT_DIR)/logs/asap7/$(TOP)/$(FLOW_VARIANT)/5_1_grt.log

.PHONY: check-overflow
check-overflow:
	@test -f $(GRT_LOG) || { echo "FAIL no global-route log $(GRT_LOG)"; exit 1; }
	@tracks=$$(grep "GRT-9038" $(GRT_LOG) | tail -n 1 | sed -n 's/.*Overflow: \([0-9][0-9]*\) tracks.*/\1/p'); \
	  if [ -z "$$tracks" ]; then echo "FAIL no overflow count in $(GRT_LOG)"; exit 1; fi; \
	  echo "global-route overflow: $$tracks tracks ($(GRT_LOG))"; \
	  if [ "$$tracks" -gt 0 ]; then echo "FAIL global-route overflow of $$tracks tracks"; exit 1; fi

# per-layer RC fitted to the extraction of the routed block, written into tech/
.PHONY: rc-fit check-slack
rc-fit:
	$(CHECK_ENV) FIT_OUTPUT=$(PROJECT)/tech/asap7_rc_fit.tcl $(CHECK_RUN) -python -exit $(PROJECT)/scripts/fit_layer_rc.py

# estimated against extracted slack, and the stage margins, as tables in runs/
CORRELATION_TABLE ?= $(PROJECT)/runs/slack_correlation.rst
MARGIN_TABLE      ?= $(PROJECT)/runs/stage_margins.rst

check-slack: $(CHECK_EXTRACTION)
	$(CHECK_ENV) CHECK_SDC=$(SDC) CHECK_SPEF=$(CHECK_EXTRACTION) TECH_MARGINS=$(TECH_MARGINS) \
	  GRT_SLACKS=$(REPORTS)/5_grt_end_slack.txt CORRELATION_TABLE=$(CORRELATION_TABLE) MARGIN_TABLE=$(MARGIN_TABLE) \
	  $(CHECK_RUN) -exit $(PROJECT)/scripts/slack_tables.tcl
