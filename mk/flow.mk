# Partition implementation on ORFS: make slice-place, hub-cts, ci-slice-place, ...

FLOW_VARIANT ?= base
# Results depend on the thread count. The recorded runs used 4, except the hub from the clock
# tree on, which used 8 up to the build of 2026-12-22 and 10 (HUB_LATE_THREADS) from then on.
FLOW_THREADS ?= 4
HUB_LATE_THREADS ?= 10
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. The flow's makefile runs
# one step at a time (-j 1): in a parallel make it finds no rule for the SDC that a step writes
# beside its database (2_1_floorplan.sdc), as the first make signoff with -j 3 showed.
flow_make = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/flow/$(1) FLOW_VARIANT=$(2) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stages per partition
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract slice-report
.PHONY: hub-synth hub-floorplan hub-place hub-cts hub-grt hub-route hub-final hub-abstract hub-report
slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route:
	$(call flow_make,qos_slice,$(FLOW_VARIANT)) $(@:slice-%=%)
hub-synth hub-floorplan hub-place hub-cts hub-grt hub-route:
	$(call flow_make,qos_hub,$(FLOW_VARIANT)) $(@:hub-%=%)
slice-final:
	$(call flow_make,qos_slice,$(FLOW_VARIANT)) finish
hub-final:
	$(call flow_make,qos_hub,$(FLOW_VARIANT)) finish
slice-abstract:
	$(call flow_make,qos_slice,$(FLOW_VARIANT)) generate_abstract
hub-abstract:
	$(call flow_make,qos_hub,$(FLOW_VARIANT)) generate_abstract

# Rerun from a changed stage to the final database and GDS: RERUN_FROM=place (global placement,
# where the scan chains are stitched), cts, grt or finish. ORFS does not see changes to the stage
# scripts, so the later stages are forced.
RERUN_FROM ?= place
RERUN_STAGES_finish = do-finish do-gds
RERUN_STAGES_grt = do-route $(RERUN_STAGES_finish)
RERUN_STAGES_cts = do-cts $(RERUN_STAGES_grt)
RERUN_STAGES_place = do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc $(RERUN_STAGES_cts)
.PHONY: slice-rerun hub-rerun
slice-rerun hub-rerun:
	$(call flow_make,qos_$(@:%-rerun=%),$(FLOW_VARIANT)) $(RERUN_STAGES_$(RERUN_FROM))

# Views for the top: LEF and one Liberty file a corner, from the final database by default.
# VIEW_SOURCE=3_place.odb or 4_cts.odb gives early views while the partition is still open.
VIEW_SOURCE ?= 6_final.odb
# The views are written to a folder of their own and copied into VIEW_DIR only where their content
# changed, since the top's flow reads their dates: written again unchanged, they would rebuild the
# top from synthesis, as a resumed make signoff did.
VIEW_DIR ?= $(BUILD)/partitions
VIEW_WRITTEN = $(BUILD)/views_written/$(1)
flow_views = rm -rf $(VIEW_WRITTEN) && for corner in slow fast typ; do \
	  $(call flow_make,$(1),$(FLOW_VARIANT)) run RUN_SCRIPT=flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(VIEW_SOURCE) VIEW_DIR=$(abspath $(VIEW_WRITTEN)) || exit 1; \
	done && mkdir -p $(VIEW_DIR) && for file in $(VIEW_WRITTEN)/*; do \
	  if cmp -s $$file $(VIEW_DIR)/$$(basename $$file); then echo "views: $$(basename $$file) unchanged"; \
	  else cp $$file $(VIEW_DIR)/ && echo "views: $$(basename $$file) written"; fi; \
	done
.PHONY: slice-views hub-views
slice-views:
	$(call flow_views,qos_slice)
hub-views:
	$(call flow_views,qos_hub)

# Timing ECO on a routed partition (flow/common/eco.tcl): ECO_SOURCE's final database repaired
# and written as the fill stage of ECO_VARIANT, then that variant's final report and GDS.
# make hub-eco ECO_SOURCE=prev ECO_VARIANT=eco_prev, then make hub-views FLOW_VARIANT=eco_prev.
# The ECO mends only what misses its own margins: hold 5 ps, setup 0 and slew 10%.
ECO_SOURCE ?= base
ECO_VARIANT ?= eco
ECO_REPAIR_DESIGN ?= 1
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 0
ECO_SLEW_MARGIN ?= 10
ECO_SWAPS_ONLY ?= 0
# 1 routes the changed nets alone, with every other wire held; 0 routes the whole block
# (flow/common/eco_route.tcl)
ECO_ROUTE_HELD ?= 1
# Folder of SS.spef and FF.spef from a sign-off run, read in place of the flow's extraction
ECO_SPEF_DIR ?=
# Port skew: clock cells swapped to a faster flavor until every register is within
# ECO_SKEW_LIMIT (ps) of the mean, 10 ps inside the specification's 5% of the period
ECO_SKEW_SWAPS ?= 0
ECO_SKEW_LIMIT ?= 45
# Steps ahead of the repairs (flow/common/eco.tcl); each leaves alone what needs no change.
ECO_SIZE_CLOCK_GATES ?= 1
ECO_PORT_BUFFERS ?= 1
ECO_CLOCK_CELLS_TO_STRAPS ?= 1
partition_eco = source=$(abspath $(BUILD))/flow/$(1)/results/asap7/$(1)/$(ECO_SOURCE); \
	target=$(abspath $(BUILD))/flow/$(1)/results/asap7/$(1)/$(ECO_VARIANT); \
	mkdir -p $$target && \
	cp $$source/1_2_yosys.v $$source/1_2_yosys.sdc $$source/scan_chains.txt $$target/ && \
	cp $$source/6_final.sdc $$target/5_route.sdc && cp $$source/6_final.sdc $$target/6_1_fill.sdc && \
	$(call flow_make,$(1),$(ECO_VARIANT)) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_SDC=$(abspath constraints/$(1).sdc) ECO_ODB=$$source/6_final.odb ECO_SPEF=$$source/6_final.spef \
	  ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SWAPS_ONLY=$(ECO_SWAPS_ONLY) \
	  ECO_SIZE_CLOCK_GATES=$(ECO_SIZE_CLOCK_GATES) ECO_PORT_BUFFERS=$(ECO_PORT_BUFFERS) \
	  ECO_CLOCK_CELLS_TO_STRAPS=$(ECO_CLOCK_CELLS_TO_STRAPS) ECO_ROUTE_HELD=$(ECO_ROUTE_HELD) \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_SKEW_SWAPS=$(ECO_SKEW_SWAPS) ECO_SKEW_LIMIT=$(ECO_SKEW_LIMIT) && \
	test -f $$target/6_1_fill.odb && \
	$(call flow_make,$(1),$(ECO_VARIANT)) do-6_report do-6_final.sdc do-gds
.PHONY: slice-eco hub-eco
slice-eco:
	$(call partition_eco,qos_slice)
hub-eco:
	$(call partition_eco,qos_hub)
# The route and the end of an ECO again, on the block that an ECO of ECO_VARIANT left before
# routing (flow/common/eco_finish.tcl)
partition_eco_resume = $(call flow_make,$(1),$(ECO_VARIANT)) run RUN_SCRIPT=$(abspath flow/common/eco_finish.tcl) \
	  RUN_LOG_NAME_STEM=6_eco_resume ECO_RESUME=1 ECO_ROUTE_HELD=$(ECO_ROUTE_HELD) && \
	$(call flow_make,$(1),$(ECO_VARIANT)) do-6_report do-6_final.sdc do-gds
.PHONY: slice-eco-resume hub-eco-resume
slice-eco-resume:
	$(call partition_eco_resume,qos_slice)
hub-eco-resume:
	$(call partition_eco_resume,qos_hub)

# The ECO route's marker count on a good and a bad report (tests/cases/eco_markers_case.tcl)
.PHONY: eco-markers-case
eco-markers-case:
	@mkdir -p $(BUILD)/checks
	MARKER_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  openroad -no_init -no_splash -exit tests/cases/eco_markers_case.tcl > $(BUILD)/checks/eco_markers_case.log 2>&1; \
	  status=$$?; grep -E "^(eco markers|ECO MARKERS)" $(BUILD)/checks/eco_markers_case.log; \
	  [ $$status -eq 0 ] && grep -q "ECO MARKERS CASE PASS" $(BUILD)/checks/eco_markers_case.log

# Whole sign-off of a partition's final database
.PHONY: slice-signoff hub-signoff
slice-signoff:
	signoff run signoff/qos_slice.toml --out $(BUILD)/signoff/qos_slice -j 4
hub-signoff:
	signoff run signoff/qos_hub.toml --out $(BUILD)/signoff/qos_hub -j 4

# Cells, utilization, threshold mix and slack after detailed placement
slice-report: slice-place
	$(call flow_make,qos_slice,$(FLOW_VARIANT)) run RUN_SCRIPT=flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc
hub-report: hub-place
	$(call flow_make,qos_hub,$(FLOW_VARIANT)) run RUN_SCRIPT=flow/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

# CI gate: the slice through global placement, then the committed SDC in every mode
CI_LOGS = $(BUILD)/flow/qos_slice/logs/asap7/qos_slice/ci
.PHONY: ci-slice-place
ci-slice-place:
	rm -rf $(BUILD)/flow/qos_slice/*/asap7/qos_slice/ci
	$(call flow_make,qos_slice,ci) 3_3_place_gp
	for mode in func shift mbist; do \
	  SIGNOFF_MODE=$$mode $(call flow_make,qos_slice,ci) run RUN_SCRIPT=flow/common/check_place.tcl \
	    RUN_LOG_NAME_STEM=check_place_$$mode CHECK_ODB=3_3_place_gp.odb || exit 1; \
	  if sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $(CI_LOGS)/check_place_$$mode.log | grep -E 'WARNING|ERROR'; then \
	    echo "ci-slice-place: constraint warnings in mode $$mode"; exit 1; fi; \
	  grep -q '^CHECK PASS' $(CI_LOGS)/check_place_$$mode.log || exit 1; \
	done

# The gate must reject a constraint that matches nothing, a bank outside the core and a
# cell off its supply. Runs on the database that ci-slice-place left.
.PHONY: ci-slice-place-cases
ci-slice-place-cases:
	SIGNOFF_MODE=func $(call flow_make,qos_slice,ci) run RUN_SCRIPT=flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=case_unmatched CHECK_ODB=3_3_place_gp.odb PARTITION_SDC=tests/cases/qos_slice_unmatched.sdc
	sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $(CI_LOGS)/case_unmatched.log | grep -q 'STA-0366'
	$(call flow_make,qos_slice,ci) run RUN_SCRIPT=tests/cases/flow_broken_place.tcl RUN_LOG_NAME_STEM=case_broken
	SIGNOFF_MODE=func $(call flow_make,qos_slice,ci) run RUN_SCRIPT=flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=case_broken_check CHECK_ODB=3_3_place_gp_broken.odb
	grep -q '^CHECK FAIL' $(CI_LOGS)/case_broken_check.log
	grep -q 'reaches outside the core' $(CI_LOGS)/case_broken_check.log
	grep -q 'is not on a POWER net' $(CI_LOGS)/case_broken_check.log
	@echo "ci-slice-place-cases: every bad input was rejected"

# Pictures of the routed partitions, from their final GDS
PICTURE_GDS = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)/6_final.gds
.PHONY: slice-picture hub-picture
slice-picture:
	klayout -zz -r flow/common/layout_picture.py -rd gds=$(call PICTURE_GDS,qos_slice) \
	  -rd png=$(BUILD)/flow/qos_slice_routed.png -rd width=600 -rd height=800
hub-picture:
	klayout -zz -r flow/common/layout_picture.py -rd gds=$(call PICTURE_GDS,qos_hub) \
	  -rd png=$(BUILD)/flow/qos_hub_routed.png -rd width=1200 -rd height=300
