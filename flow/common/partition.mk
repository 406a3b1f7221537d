# Settings shared by the slice and hub partitions, included by their config.mk

export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export PLATFORM = asap7

# Constraints and scan
export PARTITION_SDC = $(SDC_FILE)
export FLOW_FREE_SCAN = 1

# Register file models
export GDS_ALLOW_EMPTY = fake.*

# Corners: slow for synthesis, slow and fast for repair
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/set_rc.tcl

# Synthesis for speed at 900 MHz
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DESIGN)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DESIGN)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DESIGN)/pdn.tcl

# Placement and scan
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl

# Clock tree, then repair against the built tree
# Level balancing puts the gated branches at the depth of the free ones, which cuts the hold
# buffers between them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/pre_global_route.tcl
