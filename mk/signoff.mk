# Whole sign-off from a clean checkout: both partitions to GDS and their views, the top to GDS,
# the sign-off command at every level, then the project's own checks. Takes hours.

SIGNOFF_CORES ?= 4
SLICE_FINAL = $(BUILD)/flow/qos_slice/results/asap7/qos_slice/base
# The hub is signed off on its swap ECO of the base build: threshold swaps for port skew and
# hold, with no routing
HUB_PLACED = $(BUILD)/flow/qos_hub/results/asap7/qos_hub/base
HUB_FINAL = $(BUILD)/flow/qos_hub/results/asap7/qos_hub/swap
# The top is signed off on its base build: with the slew margin of 40% it needs no ECO
TOP_FINAL = $(BUILD)/flow_top/results/asap7/qos_top/base

.PHONY: signoff signoff-levels signoff-slice signoff-hub signoff-top signoff-checks signoff-top-build

# SIGNOFF_FLAGS go to every level's sign-off run, for example --release for a release. A release
# run may not write the record (--record): that takes a run of its own.
SIGNOFF_FLAGS ?=
# The top's run starts once nothing else is running
SIGNOFF_TOP_CORES ?= 8

# The levels run side by side as far as their inputs allow: the slice's sign-off while the hub is
# built, the hub's while the top is built on both partitions' views. The checks come last.
signoff:
	$(MAKE) --no-print-directory -j 3 signoff-levels
	$(MAKE) --no-print-directory signoff-checks

signoff-levels: signoff-slice signoff-hub signoff-top

signoff-slice: signoff-slice-build
	signoff run signoff/qos_slice.toml --out $(BUILD)/signoff/qos_slice -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-hub: signoff-hub-build
	signoff run signoff/qos_hub.toml --out $(BUILD)/signoff/qos_hub -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: signoff-slice-build signoff-hub-build
signoff-slice-build:
	$(MAKE) --no-print-directory slice-final FLOW_VARIANT=base
	$(MAKE) --no-print-directory slice-views FLOW_VARIANT=base
signoff-hub-build:
	$(MAKE) --no-print-directory hub-place FLOW_VARIANT=base
	$(MAKE) --no-print-directory hub-final FLOW_VARIANT=base FLOW_THREADS=$(HUB_LATE_THREADS)
	# The swap ECO reads the base's extraction by sign-off, whose run needs a configuration of
	# the base database: the hub's own with its paths taken back to base.
	sed 's#/qos_hub/swap/#/qos_hub/base/#' signoff/qos_hub.toml > $(BUILD)/qos_hub_base.toml
	signoff run $(BUILD)/qos_hub_base.toml --only parasitics --out $(BUILD)/signoff/qos_hub_base -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory hub-eco ECO_SOURCE=base ECO_VARIANT=swap ECO_SWAPS_ONLY=1 ECO_HOLD_MARGIN=3 \
	  ECO_SKEW_SWAPS=1 ECO_SPEF_DIR=$(abspath $(BUILD))/signoff/qos_hub_base/parasitics FLOW_THREADS=4
	$(MAKE) --no-print-directory hub-views FLOW_VARIANT=swap FLOW_THREADS=$(HUB_LATE_THREADS)

# The top runs at TOP_THREADS from synthesis on; its recorded runs before the final views used 4,
# its first build on the final views 8, and the build of the release figures 10. It needs both
# partitions' views, not their sign-off runs.
TOP_THREADS ?= 10
signoff-top-build: signoff-slice-build signoff-hub-build
	$(MAKE) --no-print-directory top-route TOP_VARIANT=base FLOW_THREADS=$(TOP_THREADS)
	$(MAKE) --no-print-directory top-final TOP_VARIANT=base FLOW_THREADS=$(TOP_THREADS)
signoff-top: signoff-top-build
	signoff run signoff/qos_top.toml --out $(BUILD)/signoff/qos_top -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

# Targets that the command does not measure
signoff-checks:
	$(MAKE) --no-print-directory reset-xcheck
	$(MAKE) --no-print-directory reset-xcheck RESET_DESIGN=qos_top \
	  RESET_NETLIST="$(BUILD)/signoff/qos_top/layout/final.v $(BUILD)/signoff/qos_slice/layout/final.v $(BUILD)/signoff/qos_hub/layout/final.v"
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=qos_slice SCAN_DATABASE=$(SLICE_FINAL)/6_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=qos_hub SCAN_DATABASE=$(HUB_FINAL)/6_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=qos_top SCAN_DATABASE=$(TOP_FINAL)/6_final.odb
	$(MAKE) --no-print-directory reset-xcheck RESET_DESIGN=qos_slice RESET_NETLIST=$(BUILD)/signoff/qos_slice/layout/final.v
	$(MAKE) --no-print-directory reset-xcheck RESET_DESIGN=qos_hub RESET_NETLIST=$(BUILD)/signoff/qos_hub/layout/final.v
	$(MAKE) --no-print-directory reset-entry RESET_ENTRY_DESIGN=qos_top
	$(MAKE) --no-print-directory reset-entry RESET_ENTRY_DESIGN=qos_slice
	$(MAKE) --no-print-directory reset-entry RESET_ENTRY_DESIGN=qos_hub RESET_ENTRY_VARIANT=swap
	# Utilization is a placement target: the tree, hold repair and routing add to it later.
	CHECK_LEVEL=slice CHECK_DATABASE=$(SLICE_FINAL)/3_place.odb CHECK_SETTINGS=flow/qos_slice/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=hub CHECK_DATABASE=$(HUB_PLACED)/3_place.odb CHECK_SETTINGS=flow/qos_hub/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_DATABASE=$(TOP_FINAL)/6_final.odb CHECK_SETTINGS=flow/qos_top/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory scan-port-proof
	$(MAKE) --no-print-directory scan-port-proof PROOF_DESIGN=qos_slice
	$(MAKE) --no-print-directory scan-port-proof PROOF_DESIGN=qos_hub
	$(MAKE) --no-print-directory flat-timing
