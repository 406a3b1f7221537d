# Continuous integration: each step is a target; ci runs them all and counts

CI_STEPS = ci-function ci-partitions-design ci-slice-place ci-early-slice ci-early-hub ci-early-top \
	ci-reset-entry ci-reset-entry-slice ci-floorplan-slice ci-floorplan-case ci-checks-cases

# The lanes run side by side, each its steps in order, and take at most 14 of the 15 cores:
# function and release 4 each (the sign-off command's -j), slice 4 (FLOW_THREADS and the place
# check's openroad) and checks 2. The slice's early run and floorplan check read the database
# that ci-slice-place writes, so they follow it in its lane.
CI_LANES = function release slice checks
CI_LANE_function = ci-function
CI_LANE_release = ci-partitions-design ci-early-hub ci-early-top ci-reset-entry ci-floorplan-case
CI_LANE_slice = ci-slice-place ci-early-slice ci-reset-entry-slice ci-floorplan-slice
CI_LANE_checks = ci-checks-cases

# Every step in exactly one lane
CI_LANE_STEPS = $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
ifneq ($(words $(CI_STEPS)) $(sort $(CI_STEPS)),$(words $(CI_LANE_STEPS)) $(sort $(CI_LANE_STEPS)))
$(error the steps of CI_LANES differ from CI_STEPS)
endif

# Each step writes its own log, printed in step order once every lane has ended
CI_STEP_LOGS = $(BUILD)/ci_logs

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_STEP_LOGS); mkdir -p $(CI_STEP_LOGS); begin=$$(date +%s); \
	run_lane() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_STEP_LOGS)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    now=$$(date +%s); \
	    echo "$$result $$((now - start))" > $(CI_STEP_LOGS)/$$step.result; \
	    echo "ci: $$step $$result in $$((now - start)) s, at $$((now - begin)) s"; \
	  done; \
	}; \
	$(foreach lane,$(CI_LANES),run_lane $(CI_LANE_$(lane)) &) wait; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  cat $(CI_STEP_LOGS)/$$step.log; \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result="not run"; seconds=-; \
	  [ -f $(CI_STEP_LOGS)/$$step.result ] && read result seconds < $(CI_STEP_LOGS)/$$step.result; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf 'ci: %-22s %-8s %5s s\n' $$step "$$result" $$seconds; \
	done; \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Functional sign-off of the top: lock, design description, testbench, coverage and mutants
ci-function:
	signoff run signoff/qos_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_function

ci-partitions-design:
	signoff run signoff/qos_slice.toml --only lock,design -j 1 --out $(BUILD)/signoff/ci_slice_design
	signoff run signoff/qos_hub.toml --only lock,design -j 1 --out $(BUILD)/signoff/ci_hub_design

# Early sign-off of each level: the slice on its placed database, the hub and the top on their synthesized netlists
CI_SLICE_ODB = $(BUILD)/flow/qos_slice/results/asap7/qos_slice/ci/3_3_place_gp.odb
CI_HUB_NETLIST = $(BUILD)/flow/qos_hub/results/asap7/qos_hub/ci/1_2_yosys.v
CI_TOP_NETLIST = $(BUILD)/ci/qos_top_synth.v
CI_TOP_RTL = rtl/qos_top.v rtl/qos_ahb_slave.v rtl/qos_cfg_agent.v rtl/qos_mbist_ctrl.v rtl/qos_station.v \
	rtl/qos_reset_tree.v rtl/qos_sync.v
CI_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CI_COMB_LIBS = SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122

ci-early-slice:
	signoff run signoff/qos_slice.toml --early $(CI_SLICE_ODB) -j 4 --out $(BUILD)/signoff/ci_slice_early

ci-early-hub:
	rm -rf $(BUILD)/flow/qos_hub/*/asap7/qos_hub/ci
	$(call flow_make,qos_hub,ci) synth
	signoff run signoff/qos_hub.toml --early $(CI_HUB_NETLIST) -j 4 --out $(BUILD)/signoff/ci_hub_early

# The top's own logic with the partitions as black boxes, which is all that an early run judges at this level
$(BUILD)/ci/lib/%.lib: $(CI_LIBS)/asap7sc7p5t_%.lib.gz
	mkdir -p $(BUILD)/ci/lib
	zcat $< > $@

$(CI_TOP_NETLIST): $(CI_TOP_RTL) $(patsubst %,$(BUILD)/ci/lib/%.lib,$(CI_COMB_LIBS))
	yosys -q -l $(BUILD)/ci/top_synth.log -p "read_verilog $(CI_TOP_RTL); read_verilog -lib rtl/qos_slice.v rtl/qos_hub.v; \
	  hierarchy -check -top qos_top; synth -flatten -top qos_top; \
	  dfflibmap -liberty $(CI_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  abc -D 1111 $(patsubst %,-liberty $(BUILD)/ci/lib/%.lib,$(CI_COMB_LIBS)) -liberty $(CI_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  opt_clean; hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L; opt_clean; \
	  write_verilog -noattr -noexpr $@"

ci-early-top: $(CI_TOP_NETLIST)
	signoff run signoff/qos_top.toml --early $(CI_TOP_NETLIST) -j 4 --out $(BUILD)/signoff/ci_top_early

# Reset entry on the netlists that the early runs read: the top's own logic and the hub's and
# the slice's synthesis
ci-reset-entry: $(CI_TOP_NETLIST)
	$(MAKE) --no-print-directory reset-entry-synth
	$(MAKE) --no-print-directory reset-entry RESET_ENTRY_DESIGN=qos_hub RESET_ENTRY_NETLIST=$(CI_HUB_NETLIST)

ci-reset-entry-slice:
	$(MAKE) --no-print-directory reset-entry RESET_ENTRY_DESIGN=qos_slice \
	  RESET_ENTRY_NETLIST=$(BUILD)/flow/qos_slice/results/asap7/qos_slice/ci/1_2_yosys.v

# Floorplan and scan targets on the placed slice, and the check's own bad input
ci-floorplan-slice:
	CHECK_LEVEL=slice CHECK_DATABASE=$(CI_SLICE_ODB) CHECK_SETTINGS=flow/qos_slice/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

ci-floorplan-case: check-floorplan-case

# The project's own checks, each seen to fail on its bad input. They write to folders of their
# own, so they run two at a time, the longest first, each target's output kept together.
CI_CHECKS = mutant-proofs mutant-proofs-case reset-xcheck reset-xcheck-case reset-entry-case scan-shift-case \
	scan-port-proof-case handoff-cases eco-markers-case
ci-checks-cases:
	$(MAKE) --no-print-directory -j 2 --keep-going --output-sync=target $(CI_CHECKS)
