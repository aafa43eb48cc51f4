# ------------------------------------------------------------------------------
# route.mk : routing settings of ldpc_codec
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/report_global_route.tcl
