# Top level on ORFS with hardened partitions, the floorplan check, early sign-off and flat timing

TOP_BUILD := $(BUILD)/flow_top
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_BUILD)/results/asap7/qos_top/$(TOP_VARIANT)

# Partition views: the partition flow's abstracts once they exist, else interim ones
# written here from a placed or clock-tree partition database
PARTITION_BUILD = $(BUILD)/partitions
INTERIM_VIEWS ?= $(TOP_BUILD)/views
INTERIM_VARIANT ?= d8
INTERIM_SOURCE ?= 3_place.odb
PARTITION_FILES = $(foreach design,qos_slice qos_hub,$(foreach view,.lef _slow.lib _fast.lib,$(PARTITION_BUILD)/$(design)$(view)))
TOP_VIEWS ?= $(if $(filter-out $(wildcard $(PARTITION_FILES)),$(PARTITION_FILES)),$(INTERIM_VIEWS),$(PARTITION_BUILD))

.PHONY: top-views
top-views:
	mkdir -p $(INTERIM_VIEWS)
	for design in qos_slice qos_hub; do for corner in slow typ fast; do \
	  VIEW_DESIGN=$$design VIEW_CORNER=$$corner VIEW_OUTPUT=$(INTERIM_VIEWS) \
	  VIEW_ODB=$(BUILD)/flow/$$design/results/asap7/$$design/$(INTERIM_VARIANT)/$(INTERIM_SOURCE) \
	  openroad -no_init -exit -threads 1 flow/qos_top/partition_view.tcl > $(INTERIM_VIEWS)/$${design}_$$corner.log 2>&1 || exit 1; \
	done; done

# One step at a time, as for the partitions (mk/flow.mk)
top_make = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/qos_top/config.mk \
	WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(FLOW_THREADS) \
	PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
top-synth top-floorplan top-place top-cts top-route:
	$(top_make) $(@:top-%=%)
top-final:
	$(top_make) do-finish do-gds

# Rerun from a changed stage in a variant of its own: TOP_RERUN_FROM=cts or grt. The
# variant starts from the seed variant's placement (make top-seed).
TOP_SEED_VARIANT ?= base
TOP_RERUN_FROM ?= cts
TOP_RERUN_cts = do-cts do-route
TOP_RERUN_grt = do-route
.PHONY: top-seed top-rerun
top-seed:
	mkdir -p $(TOP_RESULTS)
	cp $(foreach file,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc scan_chains.txt clock_period.txt mem.json,\
	  $(TOP_BUILD)/results/asap7/qos_top/$(TOP_SEED_VARIANT)/$(file)) $(TOP_RESULTS)/
top-rerun:
	$(top_make) $(TOP_RERUN_$(TOP_RERUN_FROM))

# Timing ECO on a routed variant, written as the fill stage of TOP_VARIANT, then the final
# report and the GDS of that variant
TOP_ECO_SOURCE ?= base
# The top's own clock gates and grid need no ECO step (its whole runs met clock slew and IR);
# the margins and the other steps are the partitions' (mk/flow.mk).
TOP_ECO_SIZE_CLOCK_GATES ?= 0
TOP_ECO_CLOCK_CELLS_TO_STRAPS ?= 0
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/qos_top/$(TOP_ECO_SOURCE)
.PHONY: top-eco
top-eco:
	mkdir -p $(TOP_RESULTS)
	cp $(foreach file,1_2_yosys.v 1_2_yosys.sdc scan_chains.txt,$(TOP_ECO_RESULTS)/$(file)) $(TOP_RESULTS)/
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_RESULTS)/5_route.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(top_make) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_eco ECO_SDC=$(abspath constraints/qos_top.sdc) \
	  ECO_ODB=$(abspath $(TOP_ECO_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(TOP_ECO_RESULTS)/6_final.spef) \
	  ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SWAPS_ONLY=$(ECO_SWAPS_ONLY) ECO_PORT_BUFFERS=$(ECO_PORT_BUFFERS) \
	  ECO_SIZE_CLOCK_GATES=$(TOP_ECO_SIZE_CLOCK_GATES) ECO_CLOCK_CELLS_TO_STRAPS=$(TOP_ECO_CLOCK_CELLS_TO_STRAPS) ECO_ROUTE_HELD=$(ECO_ROUTE_HELD) \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR)
	test -f $(TOP_RESULTS)/6_1_fill.odb
	$(top_make) do-6_report do-6_final.sdc do-gds

# Figures after placement, in the flow's view or a mode of the committed SDC
.PHONY: top-report top-check top-early top-image
top-report:
	$(top_make) run RUN_SCRIPT=flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

top-check:
	CHECK_LEVEL=top CHECK_DATABASE=$(TOP_RESULTS)/3_place.odb CHECK_SETTINGS=flow/qos_top/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/check_floorplan.log

top-early:
	signoff run signoff/qos_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(BUILD)/signoff/top_early_placed

# Picture of the routed top with the partitions' SRAMs. The GUI's save_image writes
# nothing under xvfb here, so the picture is drawn by klayout from boxes.
PICTURE_STAGE ?= 6_final.odb
PICTURE_PARTITION_STAGE ?= 4_cts.odb
top-image:
	PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE) PICTURE_OUT=$(TOP_BUILD)/picture_top.txt \
	  openroad -no_init -exit flow/qos_top/picture_shapes.tcl > $(TOP_BUILD)/image.log 2>&1
	for design in qos_slice qos_hub; do \
	  PICTURE_ODB=$(BUILD)/flow/$$design/results/asap7/$$design/$(FLOW_VARIANT)/$(PICTURE_PARTITION_STAGE) \
	  PICTURE_OUT=$(TOP_BUILD)/picture_$$design.txt openroad -no_init -exit flow/qos_top/picture_shapes.tcl >> $(TOP_BUILD)/image.log 2>&1 || exit 1; \
	done
	$(PYTHON_EXE) flow/qos_top/image.py $(TOP_BUILD)/picture_top.txt $(TOP_BUILD)/picture_qos_slice.txt \
	  $(TOP_BUILD)/picture_qos_hub.txt $(TOP_BUILD)/qos_top_routed.png

# Whole sign-off of the top's final database
.PHONY: top-signoff
top-signoff:
	signoff run signoff/qos_top.toml --out $(BUILD)/signoff/qos_top -j 4

# Quick floorplan from estimated or existing views, without synthesis
SLICE_ESTIMATE ?= 95.58 136.62
HUB_ESTIMATE ?= 286.74 57.78
TOP_PARTITION_LEFS ?= $(TOP_BUILD)/estimate/partitions.lef
TOP_NETLIST ?= $(TOP_BUILD)/estimate/qos_top.v

$(TOP_BUILD)/estimate/partitions.lef $(TOP_BUILD)/estimate/qos_top.v: flow/qos_top/abstract_estimate.tcl rtl/qos_top.v rtl/qos_slice.v rtl/qos_hub.v
	SLICE_SIZE="$(SLICE_ESTIMATE)" HUB_SIZE="$(HUB_ESTIMATE)" tclsh flow/qos_top/abstract_estimate.tcl $(TOP_BUILD)/estimate

$(TOP_BUILD)/floorplan.odb: $(TOP_PARTITION_LEFS) $(TOP_NETLIST) $(wildcard flow/qos_top/*.tcl) flow/qos_top/config.mk
	PARTITION_LEFS="$(TOP_PARTITION_LEFS)" TOP_NETLIST=$(TOP_NETLIST) FLOORPLAN_ODB=$@ \
	  openroad -no_init -exit -threads 4 flow/qos_top/run_floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

.PHONY: floorplan-top check-floorplan-top check-floorplan-case flat-timing
floorplan-top: $(TOP_BUILD)/floorplan.odb

# Placed database of a level: CHECK_LEVEL=top|slice|hub CHECK_DATABASE=... CHECK_SETTINGS=...
CHECK_LEVEL ?= top
CHECK_DATABASE ?= $(TOP_BUILD)/floorplan.odb
CHECK_SETTINGS ?= flow/qos_top/config.mk
check-floorplan-top: $(TOP_BUILD)/floorplan.odb
	CHECK_LEVEL=$(CHECK_LEVEL) CHECK_DATABASE=$(CHECK_DATABASE) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The check must reject a top that routes on M8.
check-floorplan-case: $(TOP_BUILD)/floorplan.odb
	@CHECK_LEVEL=top CHECK_DATABASE=$(TOP_BUILD)/floorplan.odb CHECK_SETTINGS=tests/cases/qos_top_layers_m8.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(TOP_BUILD)/check_case.log 2>&1; \
	  status=$$?; grep -E "^FAIL|^CHECK" $(TOP_BUILD)/check_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL layers: MAX_ROUTING_LAYER is M8" $(TOP_BUILD)/check_case.log; then \
	    echo "check-floorplan-case: rejected as expected"; \
	  else echo "check-floorplan-case: the bad settings were not rejected"; exit 1; fi

flat-timing:
	sta -no_init -exit scripts/flat_timing.tcl
