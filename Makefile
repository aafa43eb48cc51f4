# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off of ldpc_codec
# ------------------------------------------------------------------------------

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/checks.mk
include tools/eco.mk
include tools/views.mk

SIGNOFF_CONFIG := signoff/ldpc_codec.toml
ECO_CONFIG     := signoff/ldpc_codec_eco.toml
SIGNOFF_OUT    := $(BUILD)/signoff

# ------------------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------------------

# the checks of the sources take the cores beside the flow's, a sign-off job each
BENCH_CPUS     ?= 8-14
BENCH_JOBS     ?= 7

.PHONY: generated
generated:
	taskset -c $(BENCH_CPUS) python3 code/construct.py --check
	taskset -c $(BENCH_CPUS) python3 model/make_cases.py --check

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

.PHONY: bench eco-bench
bench:
	taskset -c $(BENCH_CPUS) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function -j $(BENCH_JOBS)

# the same on the ECO's patched RTL and testbench
eco-bench: eco-src
	taskset -c $(BENCH_CPUS) signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/eco_function -j $(BENCH_JOBS)

# ------------------------------------------------------------------------------
# Early sign-off on the placed design
# ------------------------------------------------------------------------------

# One of the flow's cores is left to the single-threaded checks that CI runs
# beside this one. With fewer than four jobs the two timing audits of the run
# wait for each other.
EARLY_JOBS     ?= 7

.PHONY: early
early: $(LAYOUT_DONE)/place
	taskset -c $(FLOW_CPUS) signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def -j $(EARLY_JOBS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: check-placed
check-placed: $(LAYOUT_DONE)/place
	cd $(RESULTS) && PLATFORM_DIR=$(PLATFORM_DIR) CHECK_PLACED_DEF=3_place.def \
	  taskset -c $(FLOW_CPUS) openroad -exit $(PROJECT)/scripts/check_placed.tcl > $(RESULTS)/check_placed.log 2>&1 \
	  || { grep -E "FAIL|check_placed" $(RESULTS)/check_placed.log; exit 1; }
	grep -E "check_placed" $(RESULTS)/check_placed.log

# CI runs three queues at once. Synthesis, placement, the equivalence check and
# the early sign-off follow each other on FLOW_CPUS. The placement and
# floorplan checks take one thread each, and run after the equivalence check on
# the core that the early sign-off leaves free. The checks of the sources start
# at once on BENCH_CPUS, after the cases of the own checks' verdict, first on
# the frozen RTL and then on the ECO's patched copy, and the reset check and
# the scan shift follow them there on SIM_CPUS.
CI_STEPS       := generated verdict-test bench eco-bench reset-check place equivalence early check-placed check-floorplan scan-check

.PHONY: ci ci-steps
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-steps

ci-steps: $(CI_STEPS)

# order within each queue, in CI alone
ifeq ($(MAKECMDGOALS),ci-steps)
bench: | generated verdict-test
eco-bench: | bench
reset-check: | eco-bench
scan-check: | reset-check $(LAYOUT_DONE)/place
early check-placed: | equivalence
check-floorplan: | check-placed
endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The frozen layout is rebuilt to GDS and the ECO (tools/eco.mk) is made on
# it, the project's own checks run, and the sign-off command judges the ECO's
# layout last. The checks of the layout, the scan shift and the reset X check
# read the ECO's layout and patched RTL; the global-route overflow, the slack
# correlation and the stage margins judge the flow's estimates, which only the
# frozen layout has. Every step runs whatever an earlier one gave. The target
# fails if the sign-off command fails, or if an own check fails beyond the
# figure of its row in signoff/pending (scripts/own_verdict.py).
# SIGNOFF_ARGS=--record writes the main figures into runs/signoff.csv, to be
# committed; SIGNOFF_ARGS=--release judges the release bars. The sign-off
# command refuses the two together (run 033): record first, commit the
# record, then make the release run from that commit.
SIGNOFF_JOBS   ?= 8
SIGNOFF_ARGS   ?=
SIGNOFF_ECO_CHECKS := reset-check check-clock check-cells check-reservation
SIGNOFF_FLOW_CHECKS := check-overflow check-slack
SIGNOFF_LOGS   := $(BUILD)/signoff/logs
SIGNOFF_ECO_ARGS = CHECK_RTL_DIR=$(ECO_SRC)/rtl CHECK_RESULTS=$(ECO_RESULTS)

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory finish eco-finish
	$(MAKE) --no-print-directory pictures PICTURE_RESULTS=$(ECO_RESULTS)
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); status=0; steps=; \
	for step in $(SIGNOFF_ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(SIGNOFF_ECO_ARGS) > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	  steps="$$steps $$step=$$?"; \
	done; \
	for step in $(SIGNOFF_FLOW_CHECKS); do \
	  $(MAKE) --no-print-directory $$step CORRELATION_TABLE=$(SIGNOFF_LOGS)/slack_correlation.rst \
	      MARGIN_TABLE=$(SIGNOFF_LOGS)/stage_margins.rst > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	  steps="$$steps $$step=$$?"; \
	done; \
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(ECO_RESULTS)/6_final.odb SCAN_DIR=$(BUILD)/checks/scan/$(ECO_VARIANT) \
	  > $(SIGNOFF_LOGS)/scan-check.log 2>&1; \
	steps="$$steps scan-check=$$?"; \
	python3 $(PROJECT)/scripts/own_verdict.py --pending $(PROJECT)/signoff/pending --logs $(SIGNOFF_LOGS) $$steps \
	  > $(SIGNOFF_LOGS)/own_verdict.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/own_verdict.log; \
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1 \
	  || status=1; \
	tail -60 $(SIGNOFF_LOGS)/signoff.log; \
	git log -1 --format='commit %H' > $(SIGNOFF_LOGS)/commit.txt; cat $(SIGNOFF_LOGS)/commit.txt; \
	exit $$status

# the verdict of the own checks, tried on logs with known outcomes
.PHONY: verdict-test
verdict-test:
	sh tests/verdict/run.sh

# ------------------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------------------

CELL_TABLE      := $(PROJECT)/doc/cells_by_unit.rst
CELL_TABLE_CPUS ?= 14

.PHONY: cell-table
cell-table:
	PLATFORM_DIR=$(PLATFORM_DIR) CELLS_DEF=$(RESULTS)/3_place.def CELLS_TABLE=$(CELL_TABLE) \
	  taskset -c $(CELL_TABLE_CPUS) $(OPENROAD) -threads 2 -python -exit $(PROJECT)/scripts/cells_by_unit.py

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make ci          generated files, bench, coverage and mutants, flow to placement, equivalence, early sign-off,"
	@echo "                 floorplan and placement checks, reset and scan shift simulations, verdict cases"
	@echo "make bench       sign-off of lock, design, bench, coverage and mutants"
	@echo "make eco-bench   the same on the ECO's patched RTL and testbench (eco/)"
	@echo "make eco-finish  the ECO on the frozen routed layout, with its final report and GDS"
	@echo "make signoff     layout and ECO to GDS from scratch, the project's checks and the full sign-off run of the ECO"
	@echo "                 (an own check is OPEN where each failure is within the figure of its row in signoff/pending)"
	@echo "make verdict-test  cases of that verdict on short logs with known outcomes"
	@echo "make place       synthesis and layout through detailed placement"
	@echo "make equivalence placed netlist against the RTL"
	@echo "make early       early sign-off of constraints and taps on the placed DEF"
	@echo "make check-placed  legal placement, macros and supply connections of the placed DEF"
	@echo "make reset-check   four-state simulation: no control output unknown after reset"
	@echo "make scan-check    shift simulation through every scan chain of the placed netlist"
	@echo "make cell-table    placed cells and registers by unit, written to doc/cells_by_unit.rst"
	@echo "make views       GDS, LEF abstract, Liberty at SS/TT/FF, netlist, SPEF and SDC of the routed block"
	@echo "make views-check   read-back of the views: LEF, Liberty, GDS, and the netlist timed against sign-off"
