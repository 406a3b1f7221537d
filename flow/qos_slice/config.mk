# qos_slice on the ORFS flow, ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DESIGN = $(PROJECT_ROOT)/flow/qos_slice
export DESIGN_NAME = qos_slice

include $(PROJECT_ROOT)/flow/common/partition.mk

# Sources and constraints
export VERILOG_FILES ?= $(filter-out %/qos_top.v %/qos_hub%.v,$(wildcard $(PROJECT_ROOT)/rtl/qos_*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/qos_slice.sdc
# Cluster inputs repaired against 630 ps instead of sign-off's 530. Flat timing of the top's
# trunk build missed setup by 30.7 ps on them where the slice's own run had at least +49.9 ps,
# since it derates the top's clock latency as well (runs: Flat timing on the top with the
# clock trunk).
export FLOW_CLUSTER_INPUT_MAX = 630

# Parking banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan: core of 85.752 x 123.39 um (1588 sites by 457 rows). The placed cells and banks
# at DOMAINS 8 take 5,506 um2, which is 52% of it.
export DIE_AREA = 0 0 87.912 125.55
export CORE_AREA = 1.08 1.08 86.832 124.47

# Placement and scan
export SCAN_CHAINS = 20
export SCAN_PORT_EDGE = north

# Clock tree
export HOLD_SLACK_MARGIN = 15

# Slew repaired to 80% of the limit. Global route read no slew miss, and the routed build of
# commit ca2a8d7 had 47 pins up to 349.7 ps against 320 on one 127-load select net, 9% over
# (runs: Slice slew and the top's long nets).
export SLEW_MARGIN = 20

# Routing
export MAX_ROUTING_LAYER = M5
