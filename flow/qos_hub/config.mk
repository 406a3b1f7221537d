# qos_hub on the ORFS flow, ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DESIGN = $(PROJECT_ROOT)/flow/qos_hub
export DESIGN_NAME = qos_hub

include $(PROJECT_ROOT)/flow/common/partition.mk

# Sources and constraints
export VERILOG_FILES ?= $(filter-out %/qos_top.v %/qos_slice%.v,$(wildcard $(PROJECT_ROOT)/rtl/qos_*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/qos_hub.sdc

# Staging SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Floorplan: core of 284.58 x 52.65 um (195 rows). The placed cells and SRAMs at DOMAINS 8
# take 7,771 um2, which is 51.9% of it. The width stays, since the keep-out limits it at the top.
export DIE_AREA = 0 0 286.74 54.81
export CORE_AREA = 1.08 1.08 285.66 53.73

# Placement and scan
export SCAN_CHAINS = 48
export SCAN_PORT_EDGE = west
# Chains again by clock leaf after the tree, which halves the hold buffers on scan links
export SCAN_RESTITCH = 1

# Clock tree
# The builder's H-trees under the VOQ entries' clock gates left leaves up to 110 um wide, and
# 29 clock pins over the 60 ps slew limit at TT (70.7 ps) in the hub's whole sign-off run.
# Cluster size and diameter did not change those leaves, so they are split after the tree
# (flow/common/split_leaves.tcl). On the placed hub of that build this took the estimated
# worst clock slew at TT from 66.5 to 24.4 ps, with 379 clones.
export CTS_LEAF_SPAN = 40
# Hold margin 10 ps: with the chains by clock leaf, no link inside a leaf is below 10 ps, and
# the margin at 15 ps put buffers on 1,200 of them and on 640 more functional endpoints
# (runs/hub_scan_reorder.rst). Flat timing reads hold inside a block a few ps worse.
export HOLD_SLACK_MARGIN = 10
# Setup margin 30 ps and slew margin 20%: the routed hub read setup 30 ps worse than global
# route on the port paths into its clock gates (-29.8 ps at SS), and 63 pins over the 320 ps
# slew limit (worst 445.7 ps) in its whole sign-off run on the database stitched by clock leaf.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20

# Routing
export MAX_ROUTING_LAYER = M6
# The hub's detailed route took 2 h 43 min on 23,808 markers in its first pass, most of them
# end-of-line keep-outs, rechecks and shorts on M2 and spacing on M3 and M4, while global route
# had loaded M2 to 58%, M3 to 41%, M4 to 50% and left M5 at 9% (build of 2026-12-22). M2 and
# M3 count at 0.65 and 0.45 here, which moves their demand up to M4, M5 and M6.
export GRT_LAYER_ADJUSTMENTS = M2 0.65 M3 0.45 M4 0.15 M5 0.1 M6 0.1
