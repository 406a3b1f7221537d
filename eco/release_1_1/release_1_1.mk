# Not part of the build. Release 1.1 was built by this file as mk/eco.mk at commit 2ccb558 (tag
# v1.1), with the sign-off configurations beside it in signoff/; run it from a checkout of that
# commit. Later RTL holds these changes itself.
# Release 1.1: the STATUS flags cleared by writing 1, as an ECO on the routed partitions of
# release 1.0.1. The patches in eco/release_1_1 apply to copies of the sources in the build folder.

RELEASE_1_1 = $(BUILD)/eco/release_1_1
RELEASE_1_1_PATCHES = $(sort $(wildcard eco/release_1_1/*.patch))

.PHONY: release-1-1-sources
release-1-1-sources: $(RELEASE_1_1)/sources.done

$(RELEASE_1_1)/sources.done: $(RELEASE_1_1_PATCHES) $(wildcard rtl/*.v) tb/qos_tb.sv model/qos_ref_pkg.sv
	rm -rf $(RELEASE_1_1)/rtl $(RELEASE_1_1)/tb $(RELEASE_1_1)/model
	mkdir -p $(RELEASE_1_1)
	cp -r rtl tb model $(RELEASE_1_1)/
	for patch in $(RELEASE_1_1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(RELEASE_1_1) < $$patch || exit 1; \
	done
	touch $@

# Top testbench of release 1.1 on the patched copies (make sim-1-1, TEST=name for one run)
.PHONY: sim-1-1
sim-1-1: $(RELEASE_1_1)/sources.done
	$(MAKE) --no-print-directory sim SIM_DIR=$(BUILD)/sim_1_1 \
	  SIM_SOURCES="$(RELEASE_1_1)/model/qos_ref_pkg.sv $$(echo $(RELEASE_1_1)/rtl/*.v) $(sort $(wildcard macros/*.v)) $(RELEASE_1_1)/tb/qos_tb.sv"

# Synthesis of the patched RTL (the sign-off's equivalence reference), then the ECO on the routed
# database of release 1.0.1, its final report and GDS, and the views for the top.
# make release-1-1-slice, make release-1-1-hub
RELEASE_1_1_SOURCE_qos_slice = base
RELEASE_1_1_SOURCE_qos_hub = swap
RELEASE_1_1_RTL_qos_slice = $(filter-out %/qos_top.v %/qos_hub%.v,$(wildcard $(abspath $(RELEASE_1_1))/rtl/qos_*.v))
RELEASE_1_1_RTL_qos_hub = $(filter-out %/qos_top.v %/qos_slice%.v,$(wildcard $(abspath $(RELEASE_1_1))/rtl/qos_*.v))
RELEASE_1_1_VIEWS = $(BUILD)/partitions_1_1
release_1_1_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/release_1_1

# Synthesis follows the RTL patch and the RTL alone, not the bench.
define release_1_1_synth
$(call release_1_1_results,$(1))/1_2_yosys.v: eco/release_1_1/rtl.patch $(wildcard rtl/*.v) | $(RELEASE_1_1)/sources.done
	rm -rf $(call release_1_1_results,$(1)) $(BUILD)/flow/$(1)/logs/asap7/$(1)/release_1_1 \
	  $(BUILD)/flow/$(1)/reports/asap7/$(1)/release_1_1 $(BUILD)/flow/$(1)/objects/asap7/$(1)/release_1_1
	$$(call flow_make,$(1),release_1_1) synth VERILOG_FILES="$$(RELEASE_1_1_RTL_$(1))"
endef
$(eval $(call release_1_1_synth,qos_slice))
$(eval $(call release_1_1_synth,qos_hub))

release_1_1_eco = source=$(abspath $(BUILD))/flow/$(1)/results/asap7/$(1)/$(RELEASE_1_1_SOURCE_$(1)); \
	target=$(abspath $(call release_1_1_results,$(1))); \
	rm -rf $$target/6_* $$target/5_route.sdc $$target/eco_route && \
	cp $$source/scan_chains.txt $$target/ && \
	cp $$source/6_final.sdc $$target/5_route.sdc && cp $$source/6_final.sdc $$target/6_1_fill.sdc && \
	$(call flow_make,$(1),release_1_1) run RUN_SCRIPT=$(abspath eco/release_1_1/status_clear.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_SDC=$(abspath constraints/$(1).sdc) ECO_ODB=$$source/6_final.odb ECO_SPEF=$$source/6_final.spef \
	  ECO_ROUTE_HELD=$(ECO_ROUTE_HELD) && \
	test -f $$target/6_1_fill.odb && \
	$(call flow_make,$(1),release_1_1) do-6_report do-6_final.sdc do-gds
.PHONY: release-1-1-slice release-1-1-hub
release-1-1-slice: $(call release_1_1_results,qos_slice)/1_2_yosys.v
	$(call release_1_1_eco,qos_slice)
	$(MAKE) --no-print-directory slice-views FLOW_VARIANT=release_1_1 VIEW_DIR=$(RELEASE_1_1_VIEWS)
release-1-1-hub: $(call release_1_1_results,qos_hub)/1_2_yosys.v
	$(call release_1_1_eco,qos_hub)
	$(MAKE) --no-print-directory hub-views FLOW_VARIANT=release_1_1 VIEW_DIR=$(RELEASE_1_1_VIEWS)

# The top of release 1.1: its own database, netlist and chains of release 1.0.1, with the
# partitions' new GDS merged
TOP_1_1_RESULTS = $(TOP_BUILD)/results/asap7/qos_top/release_1_1
.PHONY: release-1-1-top
release-1-1-top: TOP_VARIANT = release_1_1
release-1-1-top: TOP_VIEWS = $(RELEASE_1_1_VIEWS)
release-1-1-top:
	rm -rf $(TOP_1_1_RESULTS) $(TOP_BUILD)/logs/asap7/qos_top/release_1_1
	mkdir -p $(TOP_1_1_RESULTS) $(TOP_BUILD)/logs/asap7/qos_top/release_1_1
	cd $(TOP_BUILD)/results/asap7/qos_top/base && cp 6_final.def 6_final.odb 6_final.v scan_chains.txt $(abspath $(TOP_1_1_RESULTS))/
	$(top_make) do-gds SLICE_GDS=$(abspath $(call release_1_1_results,qos_slice))/6_final.gds \
	  HUB_GDS=$(abspath $(call release_1_1_results,qos_hub))/6_final.gds

# Sign-off of release 1.1 at every level (from make signoff, mk/signoff.mk)
.PHONY: signoff-1-1-slice signoff-1-1-hub signoff-1-1-top signoff-1-1-slice-build signoff-1-1-hub-build
# The recorded runs of release 1.1 made both ECOs at four threads.
RELEASE_1_1_THREADS ?= 4
signoff-1-1-slice-build: signoff-slice-build
	$(MAKE) --no-print-directory release-1-1-slice FLOW_THREADS=$(RELEASE_1_1_THREADS)
signoff-1-1-hub-build: signoff-hub-build
	$(MAKE) --no-print-directory release-1-1-hub FLOW_THREADS=$(RELEASE_1_1_THREADS)
signoff-1-1-slice: signoff-1-1-slice-build
	signoff run signoff/qos_slice_1_1.toml --out $(BUILD)/signoff/qos_slice_1_1 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-1-1-hub: signoff-1-1-hub-build
	signoff run signoff/qos_hub_1_1.toml --out $(BUILD)/signoff/qos_hub_1_1 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
# The top's levels check reads the partitions' own runs, so they come first.
signoff-1-1-top: signoff-top-build signoff-1-1-slice signoff-1-1-hub
	$(MAKE) --no-print-directory release-1-1-top
	signoff run signoff/qos_top_1_1.toml --out $(BUILD)/signoff/qos_top_1_1 -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS)

# The project's own checks on release 1.1: the four-state reset check on its RTL and netlists,
# scan shift through the ECO'd partitions, the scan port proof and flat timing on the sign-off
# netlists and extraction of release 1.1. The floorplan check is release 1.0.1's, whose
# placement the ECO keeps.
CHECKS_1_1 = $(BUILD)/checks_1_1
.PHONY: signoff-checks-1-1
signoff-checks-1-1: $(RELEASE_1_1)/sources.done
	$(MAKE) --no-print-directory reset-xcheck CHECKS_BUILD=$(CHECKS_1_1) RESET_SOURCES="$(RELEASE_1_1)/rtl/*.v"
	$(MAKE) --no-print-directory reset-xcheck CHECKS_BUILD=$(CHECKS_1_1) RESET_DESIGN=qos_top \
	  RESET_NETLIST="$(BUILD)/signoff/qos_top_1_1/layout/final.v $(BUILD)/signoff/qos_slice_1_1/layout/final.v $(BUILD)/signoff/qos_hub_1_1/layout/final.v"
	$(MAKE) --no-print-directory reset-xcheck CHECKS_BUILD=$(CHECKS_1_1) RESET_DESIGN=qos_slice \
	  RESET_NETLIST=$(BUILD)/signoff/qos_slice_1_1/layout/final.v
	$(MAKE) --no-print-directory reset-xcheck CHECKS_BUILD=$(CHECKS_1_1) RESET_DESIGN=qos_hub \
	  RESET_NETLIST=$(BUILD)/signoff/qos_hub_1_1/layout/final.v
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(CHECKS_1_1) SCAN_DESIGN=qos_slice SCAN_VARIANT=release_1_1 \
	  SCAN_DATABASE=$(call release_1_1_results,qos_slice)/6_final.odb
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(CHECKS_1_1) SCAN_DESIGN=qos_hub SCAN_VARIANT=release_1_1 \
	  SCAN_DATABASE=$(call release_1_1_results,qos_hub)/6_final.odb
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(CHECKS_1_1) SCAN_DESIGN=qos_top \
	  SCAN_DATABASE=$(TOP_BUILD)/results/asap7/qos_top/base/6_final.odb \
	  SCAN_LOWER="$(BUILD)/signoff/qos_slice_1_1/layout/final.v $(BUILD)/signoff/qos_hub_1_1/layout/final.v"
	$(MAKE) --no-print-directory scan-port-proof CHECKS_BUILD=$(CHECKS_1_1) \
	  PROOF_NETLISTS="$(BUILD)/signoff/qos_top_1_1/layout/final.v $(BUILD)/signoff/qos_slice_1_1/layout/final.v $(BUILD)/signoff/qos_hub_1_1/layout/final.v"
	$(MAKE) --no-print-directory scan-port-proof CHECKS_BUILD=$(CHECKS_1_1) PROOF_DESIGN=qos_slice \
	  PROOF_NETLISTS=$(BUILD)/signoff/qos_slice_1_1/layout/final.v
	$(MAKE) --no-print-directory scan-port-proof CHECKS_BUILD=$(CHECKS_1_1) PROOF_DESIGN=qos_hub \
	  PROOF_NETLISTS=$(BUILD)/signoff/qos_hub_1_1/layout/final.v
	FLAT_TOP=$(BUILD)/signoff/qos_top_1_1 FLAT_SLICE=$(BUILD)/signoff/qos_slice_1_1 FLAT_HUB=$(BUILD)/signoff/qos_hub_1_1 \
	  $(MAKE) --no-print-directory flat-timing

# Pictures of the ECO'd partitions with the added cells framed in black (runs/release_1_1_*.png)
.PHONY: release-1-1-pictures
release-1-1-pictures:
	mkdir -p $(RELEASE_1_1)/picture
	for level in qos_slice qos_hub; do \
	  results=$(BUILD)/flow/$$level/results/asap7/$$level; \
	  source=$$( [ $$level = qos_slice ] && echo $(RELEASE_1_1_SOURCE_qos_slice) || echo $(RELEASE_1_1_SOURCE_qos_hub) ); \
	  OLD_ODB=$$results/$$source/6_final.odb NEW_ODB=$$results/release_1_1/6_final.odb BOXES=$(RELEASE_1_1)/picture/$$level.txt \
	    openroad -no_init -no_splash -exit eco/release_1_1/new_cells.tcl || exit 1; \
	done
	klayout -zz -r flow/common/layout_picture.py -rd gds=$(call release_1_1_results,qos_slice)/6_final.gds \
	  -rd png=$(RELEASE_1_1)/picture/qos_slice.png -rd width=600 -rd height=800 -rd boxes=$(RELEASE_1_1)/picture/qos_slice.txt
	klayout -zz -r flow/common/layout_picture.py -rd gds=$(call release_1_1_results,qos_hub)/6_final.gds \
	  -rd png=$(RELEASE_1_1)/picture/qos_hub.png -rd width=1200 -rd height=300 -rd boxes=$(RELEASE_1_1)/picture/qos_hub.txt

# The equivalence proofs of the surviving mutants on the patched RTL of release 1.1
.PHONY: mutant-proofs-1-1
mutant-proofs-1-1: $(RELEASE_1_1)/sources.done
	sed -e 's#"rtl/#"$(RELEASE_1_1)/rtl/#g' -e 's#src=rtl/#src=$(RELEASE_1_1)/rtl/#g' formal/mutants/proofs.toml > $(RELEASE_1_1)/proofs.toml
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  if python3 scripts/mutant_proof.py --proof $$proof --table $(RELEASE_1_1)/proofs.toml \
	      --build $(MUTANT_BUILD)_1_1; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "mutant-proofs-1-1: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
