# ------------------------------------------------------------------------------
# config.mk : flow settings of ldpc_codec on ASAP7
# ------------------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT  := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME            = ldpc_codec
export DESIGN_NICKNAME        = ldpc_codec
export PLATFORM               = asap7

# ------------------------------------------------------------------------------
# Design and technology
# ------------------------------------------------------------------------------

export VERILOG_FILES          = $(SYNTH_NETLIST_FILES)
export SDC_FILE               = $(PROJECT)/constraints/ldpc_codec.sdc
export SDC_MODE               = layout

export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export LAYER_PARASITICS_FILE  = $(TECH_LAYER_RC)

# repair sees the slow and the fast corner, the SRAMs' typical view in both
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

SRAMS                         = fakeram7_64x256 fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS        = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS        = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline of the frozen RTL at 52% starting utilization, derived in the
# specification. It is fixed here, so that a later netlist cannot move the die.
export DIE_AREA               = 0 0 279.936 279.840
export CORE_AREA              = 2.16 2.16 277.776 277.680

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/post_floorplan.tcl

# the reset synchronizers' stages stay plain flops, outside every chain
export SCAN_KEEP_PLAIN        = u_*_reset.stage*
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/report_place.tcl
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
