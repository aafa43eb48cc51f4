# ------------------------------------------------------------------------------
# route.mk : routing settings of ldpc_codec
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/report_global_route.tcl

# After the routed repair, up to LEAF_TRIM_ROUNDS far clock leaves are mended
# (tools/routed_leaves.tcl): a lone register at the end of a leaf wire over
# LONE_LEAF_REACH um gets a copy of its clock gate, fed from the best of the
# LEAF_BRANCH_TRIES nearest nets that carry clock gates, and a leaf more than
# LEAF_CENTRE_LIMIT um from its registers' centre is split in two. A mend stays
# only if the skew rises at neither corner by more than LEAF_TRIM_SLACK ps and
# hold keeps LEAF_TRIM_HOLD ps.
export LEAF_TRIM_ROUNDS       = 4
export LONE_LEAF_REACH        = 60
export LEAF_BRANCH_TRIES      = 12
export LEAF_CENTRE_LIMIT      = 12
export LEAF_TRIM_SLACK        = 0.5
export LEAF_TRIM_HOLD         = 5
