# ------------------------------------------------------------------------------
# checks.mk : reset X and scan shift simulations with Poppy
# ------------------------------------------------------------------------------

PROJECT       ?= $(abspath .)
BUILD         ?= $(PROJECT)/build
FLOW_HOME     ?= /opt/orfs/flow
LAYPNR        ?= laypnr

SIMULATOR     ?= poppy sim
SIM_CPUS      ?= 11-14
SIM_THREADS   ?= 4
SIM_SEED      ?= 1

CHECK_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS   := $(sort $(wildcard $(CHECK_KIT)/asap7sc7p5t_*_RVT_*.v))
CHECK_MACROS  := $(sort $(wildcard $(PROJECT)/models/*.sv))
# CHECK_RTL_DIR names another copy of the RTL, such as an ECO's patched one
CHECK_RTL_DIR ?= $(PROJECT)/rtl
CHECK_PKG      = $(wildcard $(CHECK_RTL_DIR)/*_pkg.sv)
CHECK_RTL      = $(CHECK_PKG) $(filter-out $(CHECK_PKG),$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)))

# ------------------------------------------------------------------------------
# Reset X check
# ------------------------------------------------------------------------------

# RESET_FAULT names a patch that is applied to a copy of the RTL first
RESET_DIR     := $(BUILD)/checks/reset
RESET_FAULT   ?=
RESET_SOURCES  = $(if $(RESET_FAULT),$(patsubst $(PROJECT)/%,$(RESET_DIR)/copy/%,$(CHECK_RTL)),$(CHECK_RTL))

.PHONY: reset-check
reset-check:
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	$(if $(RESET_FAULT),@mkdir -p $(RESET_DIR)/copy && cp -r $(PROJECT)/rtl $(RESET_DIR)/copy/ && \
	  patch -s -p1 -d $(RESET_DIR)/copy < $(abspath $(RESET_FAULT)) && \
	  echo "reset check on a copy of the RTL with $(RESET_FAULT)")
	@printf '%s\n' $(RESET_SOURCES) $(CHECK_MACROS) $(CHECK_CELLS) $(PROJECT)/tests/reset/reset_x_tb.sv \
	  > $(RESET_DIR)/files.f
	@cd $(RESET_DIR) && taskset -c $(SIM_CPUS) $(SIMULATOR) -f files.f --top reset_x_tb --seed $(SIM_SEED) \
	  > run.log 2>&1; status=$$?; \
	  grep -E "released|RESET X CHECK| is [xz]+ at " run.log | head -24; \
	  [ $$status -eq 0 ] && grep -q "^RESET X CHECK PASS" run.log \
	    || { grep -q "^RESET X CHECK" run.log || { tail -20 run.log; echo "RESET X CHECK FAIL: no result"; }; exit 1; }

# ------------------------------------------------------------------------------
# Scan shift check
# ------------------------------------------------------------------------------

# SCAN_STAGE picks the database, SCAN_FAULT a script that breaks the netlist.
# The kit has models of its RVT cells only, so the simulated copy of the
# netlist names every cell by its RVT twin.
SCAN_STAGE    ?= 3_place
SCAN_DB        = $(RESULTS)/$(SCAN_STAGE).odb
SCAN_DIR       = $(BUILD)/checks/scan/$(FLOW_VARIANT)_$(SCAN_STAGE)
SCAN_FAULT    ?=

.PHONY: scan-check
scan-check:
	@test -f $(SCAN_DB) || { echo "SCAN SHIFT FAIL: no database $(SCAN_DB)"; exit 1; }
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@cd $(SCAN_DIR) && SCAN_DB=$(SCAN_DB) SCAN_NETLIST=netlist.v \
	  taskset -c $(SIM_CPUS) $(LAYPNR) -exit $(PROJECT)/tests/scan/write_netlist.tcl > netlist.log 2>&1 \
	  || { tail -5 netlist.log; echo "SCAN SHIFT FAIL: no netlist"; exit 1; }
	$(if $(SCAN_FAULT),@cd $(SCAN_DIR) && mv netlist.v clean.v && python3 $(abspath $(SCAN_FAULT)) clean.v netlist.v)
	@cd $(SCAN_DIR) && echo "chains of $(SCAN_DB)" && \
	  taskset -c $(SIM_CPUS) python3 $(PROJECT)/tests/scan/scan_chains.py trace netlist.v --models $(CHECK_CELLS) \
	    --record chains.json --stimulus stimulus.txt > trace.log; \
	  cat trace.log; [ -s stimulus.txt ] || { echo "SCAN SHIFT FAIL: no stimulus"; exit 1; }
	@cd $(SCAN_DIR) && sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' netlist.v > simulated.v && \
	  printf '%s\n' $(SCAN_DIR)/simulated.v $(CHECK_MACROS) $(CHECK_CELLS) $(PROJECT)/tests/scan/scan_shift_tb.sv \
	    > files.f && \
	  taskset -c $(SIM_CPUS) $(SIMULATOR) -nospecify --threads $(SIM_THREADS) -f files.f --top scan_shift_tb \
	    --seed $(SIM_SEED) +stimulus=stimulus.txt +samples=samples.txt +cycles=$$(wc -l < stimulus.txt) \
	    > run.log 2>&1 || { tail -20 run.log; echo "SCAN SHIFT FAIL: simulation"; exit 1; }
	@cd $(SCAN_DIR) && python3 $(PROJECT)/tests/scan/scan_chains.py compare chains.json samples.txt > compare.log; \
	  status=$$?; cat compare.log; exit $$status
