# qos_top on the ORFS flow, ASAP7, with the four slices and the hub as hardened blocks

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(TOP_ROOT)/flow/common
export FLOW_DESIGN = $(TOP_ROOT)/flow/qos_top

export PLATFORM = asap7
export DESIGN_NAME = qos_top
export DESIGN_NICKNAME = qos_top

# Sources and constraints
# Only the top's own modules are read. The partitions come in as Liberty cells.
TOP_MODULES = qos_top qos_reset_tree qos_station qos_ahb_slave qos_cfg_agent qos_mbist_ctrl qos_sync qos_clock_gate
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(TOP_ROOT)/rtl/$(module).v)
export SDC_FILE = $(TOP_ROOT)/constraints/qos_top.sdc
export TOP_SDC = $(SDC_FILE)
export FLOW_FREE_SCAN = 1

# Partition views, from the partition flow or the interim ones of this flow
PARTITION_VIEWS ?= $(TOP_ROOT)/build/partitions
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/qos_slice.lef $(PARTITION_VIEWS)/qos_hub.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/qos_slice_slow.lib $(PARTITION_VIEWS)/qos_hub_slow.lib

# Corners: slow for synthesis, slow and fast for repair
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/qos_slice_slow.lib $(PARTITION_VIEWS)/qos_hub_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/qos_slice_fast.lib $(PARTITION_VIEWS)/qos_hub_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/set_rc.tcl

# Synthesis
# The top's paths are short, so it stays on LVT and RVT and leaves the SLVT share to the
# partitions. With SLVT offered, 35% of the first netlist was SLVT.
# Each station keeps its own module, so the five copies next to the partitions keep their
# own flops. Flattened, yosys merges the snoop stations that share the hub's data.
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The flow needs a first outline. floorplan.tcl replaces it with one derived from the views.
export DIE_AREA = 0 0 400 210
export CORE_AREA = 1.08 1.08 398.92 208.92
export FOOTPRINT_TCL = $(FLOW_DESIGN)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DESIGN)/partitions.tcl
export TOP_MARGIN = 1.08
export PORT_STRIP = 2.16
export SLICE_CHANNEL = 5.4
export STATION_STRIP = 10.8
export WEST_LOGIC_MINIMUM = 40.0
export HUB_KEEPOUT_GAP = 6.0
export KEEPOUT_SIZE = 30.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DESIGN)/pdn.tcl

# Placement and scan
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DESIGN)/post_global_place.tcl

# Clock tree: the trunk placed by hand, the builder under its taps, then repair against the
# built tree
export PRE_CTS_TCL = $(FLOW_DESIGN)/clock_trunk.tcl
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
# Repeaters 48 um apart. At 95 um each routed segment added 19 to 25 ps of wire delay at FF,
# which the placement estimate had not shown, so the stations at the east end were clocked
# late after routing and hold missed on the hub's outputs into them (-7.3 ps in the flow's final
# report of the build with a 30 ps hold margin).
export CLOCK_TRUNK_SPACING = 48
export CLOCK_GAP_OFFSET = 2.5
export CTS_ARGS = -sink_clustering_enable -clk_nets "hclk clktap_west_net clktap_station_slice0_net clktap_station_slice1_net clktap_station_slice2_net clktap_station_slice3_net"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DESIGN)/post_cts.tcl
# Hold margin 20 ps and slew margin 20%: in the sign-off run of the trunk's first build the
# routed top read hold 23 ps worse than global route had on the hub's outputs into the east
# stations (-8.8 ps at FF on 8 endpoints, which have a full period of setup slack), and 9 data
# pins were over the slew limit (worst 422 ps). A margin of 30 ps left -7.3 ps in the flow's own
# final report, and with the shorter trunk segments it asked for more hold buffers than repair
# allows (RSZ-0060), so the repair after the tree may add buffers up to 40% of the cells.
# The slew margin went from 20% to 40% after the build on the final views of 2026-12-24: global
# route read no slew miss, and the routed top had 21 driver pins over 320 ps, worst 400.7 ps at
# an INVx1 on 85 um of M6 into u_slice3's configuration pins. Beside its neighbours in the bus the
# extraction gave that net 25 fF, where the platform's M6 value gives 15 fF for its length
# (runs: Slice slew and the top's long nets).
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 40

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DESIGN)/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets stay on M4 and above, and long data nets go up by resistance. Left to itself the
# router put the partition clocks and the west scan wires on M2 and M3.
export MIN_CLK_ROUTING_LAYER = M4
export ENABLE_RESISTANCE_AWARE = 1

# Final report and GDS
# The platform gives M8 and M9 no resistance, which stops the final report's grid analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DESIGN)/pre_final_report.tcl
# The partitions' own GDS goes into the merge once their flow has written it. Until then
# the top's GDS holds them as abstracts only.
SLICE_GDS = $(TOP_ROOT)/build/flow/qos_slice/results/asap7/qos_slice/base/6_final.gds
# The hub is merged from its sign-off variant, swap (threshold swaps of the base build).
HUB_GDS = $(TOP_ROOT)/build/flow/qos_hub/results/asap7/qos_hub/swap/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS) $(HUB_GDS))
export GDS_ALLOW_EMPTY = fake.*$(if $(wildcard $(SLICE_GDS)),,|qos_slice)$(if $(wildcard $(HUB_GDS)),,|qos_hub)
