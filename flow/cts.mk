# ------------------------------------------------------------------------------
# cts.mk : clock tree settings of ldpc_codec
# ------------------------------------------------------------------------------

# One tree for each clock, from the fixed clock cells. The root is a BUFx12f,
# since the port's modelled BUFx2 driver took 34 ps into a BUFx24. A slew aim
# of 55 ps at the slow corner keeps the typical clock pins near 40 ps, under
# sign-off's 60 ps, with fewer levels than the libraries' aim. Routing added
# about 35 ps of skew to the 25 ps that the tree was built to.
CLOCK_ROOT                    = $(filter BUFx12f%,$(TECH_CLOCK_CELLS))
export CTS_ARGS               = -buf_list "$(TECH_CLOCK_CELLS)" -root_buf $(CLOCK_ROOT) \
                                -max_skew 15 -max_slew 55

# Before the tree, each clock gate whose registers span more than 90 um gets a
# copy for each region of about that size (flow/clone_gates.tcl).
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CLONE_SPAN             = 90
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# After the tree, the leaf of each SRAM clock pin moves beside the pin where a
# free place lies within this many um of it (flow/macro_leaves.tcl).
export MACRO_LEAF_REACH       = 10
export MACRO_LEAF_CELLS       = $(filter BUF%,$(TECH_CLOCK_CELLS))

# repair runs in POST_CTS_TCL, once the SDC has been read against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC              = $(PROJECT)/constraints/ldpc_codec.sdc
export HOLD_SLACK_MARGIN      = 10
