# ------------------------------------------------------------------------------
# eco.mk : functional ECO on the frozen routed layout
# ------------------------------------------------------------------------------

# Included after flow.mk. The frozen layout is built by the flow as it stands;
# the ECO patches a copy of the RTL and testbench, synthesizes that copy, and
# carries the changed registers' logic into the routed database.
ECO            ?= first_beat
ECO_PATCH      := $(PROJECT)/eco/$(ECO).patch
ECO_REGISTERS  := $(PROJECT)/eco/$(ECO).registers
ECO_DIR        := $(BUILD)/eco/$(ECO)
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_VARIANT    := eco_$(ECO)
ECO_RESULTS    := $(LAYOUT_DIR)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_DONE       := $(LAYOUT_DIR)/done/$(ECO_VARIANT)

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy holds the RTL, the testbench and a design description whose paths
# point into the copy, so that sign-off reads the patched files.
STAMP_FILES_eco_src = $(ECO_PATCH) $(RTL_SOURCES) $(wildcard $(PROJECT)/tb/*.sv) $(PROJECT)/design.json \
	$(PROJECT)/scripts/eco_design.py

$(ECO_SRC)/design.json: $(call stamp,eco_src)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(PROJECT)/rtl $(PROJECT)/tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 $(PROJECT)/scripts/eco_design.py $(PROJECT) $(ECO_SRC) > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

ECO_RTL = $(RTL_PACKAGES:$(PROJECT)/%=$(ECO_SRC)/%) \
	$(patsubst $(PROJECT)/%,$(ECO_SRC)/%,$(filter-out $(RTL_PACKAGES),$(RTL_SOURCES)))

$(ECO_NETLIST): $(ECO_SRC)/design.json $(call stamp,synth$(LANES)) | $(TECH_OUT)/tech.mk
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(ECO_RTL)" \
	SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_LIBS="$(TECH_SYNTH_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)" \
	SYNTH_DONT_USE="$(TECH_SYNTH_DONT_USE)" \
	SYNTH_SDC=$(SDC) \
	SYNTH_LAYER_RC=$(TECH_LAYER_RC) \
	SYNTH_OUT=$(ECO_SYNTH_DIR) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SDC_MODE=layout \
	taskset -c $(FLOW_CPUS) $(GATESYN) $(PROJECT)/tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------------------
# Cone of the changed registers
# ------------------------------------------------------------------------------

ECO_CONE       := $(ECO_DIR)/cone.tcl

$(ECO_CONE): $(ECO_NETLIST) $(SYNTH_NETLIST) $(LAYOUT_DONE)/finish $(ECO_REGISTERS) $(PROJECT)/scripts/eco_cone.py
	python3 $(PROJECT)/scripts/eco_cone.py $(ECO_NETLIST) $(SYNTH_NETLIST) $(RESULTS)/6_final.def $(ECO_REGISTERS) \
	  $(TECH_SYNTH_LIBS) > $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------

# The ECO runs in a flow variant of its own, from a copy of the frozen final
# database, and the flow's final report and GDS merge then run there as they
# do for the frozen layout.
ECO_REPAIR_TCL ?= $(PROJECT)/tools/eco_repair.tcl
ORFS_ECO       = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
STAMP_FILES_eco_route = $(PROJECT)/eco/apply_cone.tcl $(ECO_REPAIR_TCL) \
	$(PROJECT)/flow/pre_global_route.tcl $(ECO_CONE)

# the cone is made before its stamp is taken
$(call stamp,eco_route): $(ECO_CONE)

$(ECO_DONE)/route: $(LAYOUT_DONE)/finish $(call stamp,eco_route)
	rm -rf $(ECO_RESULTS) $(ECO_DONE) && mkdir -p $(ECO_RESULTS) $(ECO_DONE)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_frozen.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_frozen.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/eco/apply_cone.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO=$(ECO) ECO_CONE=$(ECO_CONE) ECO_START_DB=6_frozen.odb ECO_START_SDC=6_frozen.sdc \
	  ECO_GRT_TCL=$(PROJECT)/flow/pre_global_route.tcl ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) \
	  ECO_OUT_DB=6_1_fill.odb ECO_OUT_SDC=6_1_fill.sdc > $(ECO_RESULTS)/eco.log 2>&1 \
	  || { tail -30 $(ECO_RESULTS)/eco.log; exit 1; }
	grep -E "FLW-097[0-9]|ERROR" $(ECO_RESULTS)/eco.log || true
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

$(ECO_DONE)/finish: $(ECO_DONE)/route
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: eco-route eco-finish
eco-route: $(ECO_DONE)/route
eco-finish: $(ECO_DONE)/finish
