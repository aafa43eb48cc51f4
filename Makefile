# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off of ldpc_codec
# ------------------------------------------------------------------------------

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/checks.mk

SIGNOFF_CONFIG := signoff/ldpc_codec.toml
SIGNOFF_OUT    := $(BUILD)/signoff

# ------------------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------------------

.PHONY: generated
generated:
	python3 code/construct.py --check
	python3 model/make_cases.py --check

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# ------------------------------------------------------------------------------
# Early sign-off on the placed design
# ------------------------------------------------------------------------------

.PHONY: early
early: $(LAYOUT_DONE)/place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: check-placed
check-placed: $(LAYOUT_DONE)/place
	cd $(RESULTS) && PLATFORM_DIR=$(PLATFORM_DIR) CHECK_PLACED_DEF=3_place.def \
	  openroad -exit $(PROJECT)/scripts/check_placed.tcl > $(RESULTS)/check_placed.log 2>&1 \
	  || { grep -E "FAIL|check_placed" $(RESULTS)/check_placed.log; exit 1; }
	grep -E "check_placed" $(RESULTS)/check_placed.log

.PHONY: ci
ci: generated bench reset-check place equivalence early check-floorplan check-placed scan-check

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make ci          generated files, bench and mutants, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make bench       sign-off of lock, design, bench and mutants"
	@echo "make place       synthesis and layout through detailed placement"
	@echo "make equivalence placed netlist against the RTL"
	@echo "make early       early sign-off of constraints and taps on the placed DEF"
	@echo "make check-placed  legal placement, macros and supply connections of the placed DEF"
	@echo "make reset-check   four-state simulation: no control output unknown after reset"
	@echo "make scan-check    shift simulation through every scan chain of the placed netlist"
