# Four-state reset check, reset entry, scan shift simulation and the scan port proof

CHECKS_BUILD ?= $(BUILD)/checks

# Reset check on the RTL by default; RESET_NETLIST takes a level's netlist (and the netlists below it)
RESET_DESIGN ?= qos_top
RESET_NETLIST ?=
RESET_MODELS ?= macros/*.v
RESET_SOURCES = $(if $(RESET_NETLIST),$(RESET_NETLIST),rtl/*.v)
RESET_RUN = $(CHECKS_BUILD)/reset_$(RESET_DESIGN)$(if $(RESET_NETLIST),_netlist,_rtl)

.PHONY: reset-xcheck reset-xcheck-case scan-shift scan-shift-case scan-port-proof scan-port-proof-case

reset-xcheck:
	python3 scripts/reset_xcheck.py --top $(RESET_DESIGN) --sources $(RESET_SOURCES) \
	  --models $(RESET_MODELS) --build $(RESET_RUN)

# The check must reject a flag that no reset reaches.
reset-xcheck-case:
	@mkdir -p $(CHECKS_BUILD); python3 scripts/reset_xcheck.py --top reset_missing_reset --sources tests/cases/reset_missing_reset.v \
	  --build $(CHECKS_BUILD)/reset_case > $(CHECKS_BUILD)/reset_case.log 2>&1; \
	  status=$$?; cat $(CHECKS_BUILD)/reset_case.log; \
	  if [ $$status -ne 0 ] && grep -q "^busy .* FAIL" $(CHECKS_BUILD)/reset_case.log; then \
	    echo "reset-xcheck-case: rejected as expected"; \
	  else echo "reset-xcheck-case: the missing reset was not found"; exit 1; fi

# Reset entry: each reset pin of a level reaches exactly one flop, at its D through buffers or
# inverters alone, and otherwise only output ports. The level's final netlist by default.
RESET_ENTRY_DESIGN ?= qos_top
RESET_ENTRY_VARIANT ?= base
RESET_ENTRY_FLOW = $(if $(filter qos_top,$(RESET_ENTRY_DESIGN)),$(BUILD)/flow_top,$(BUILD)/flow/$(RESET_ENTRY_DESIGN))
RESET_ENTRY_NETLIST ?= $(RESET_ENTRY_FLOW)/results/asap7/$(RESET_ENTRY_DESIGN)/$(RESET_ENTRY_VARIANT)/6_final.v
RESET_ENTRY_MODELS ?= macros/*.v $(if $(filter qos_top,$(RESET_ENTRY_DESIGN)),rtl/qos_slice.v rtl/qos_hub.v)
RESET_ENTRY_PORTS ?= rst_n=clk $(if $(filter qos_top,$(RESET_ENTRY_DESIGN)),hresetn=hclk)
RESET_ENTRY_COMMAND = python3 scripts/reset_entry.py --models $(RESET_ENTRY_MODELS) --resets $(RESET_ENTRY_PORTS)

.PHONY: reset-entry reset-entry-synth reset-entry-case

reset-entry:
	$(RESET_ENTRY_COMMAND) --top $(RESET_ENTRY_DESIGN) --netlist $(RESET_ENTRY_NETLIST) \
	  --build $(CHECKS_BUILD)/reset_entry_$(RESET_ENTRY_DESIGN)

# The top's own logic as CI synthesizes it, with the partitions as black boxes
reset-entry-synth:
	$(MAKE) --no-print-directory $(CI_TOP_NETLIST)
	$(RESET_ENTRY_COMMAND) --top qos_top --netlist $(CI_TOP_NETLIST) --build $(CHECKS_BUILD)/reset_entry_synth

# The check must pass the case and reject its twin, whose rst_n reaches a flop through an AND gate.
RESET_ENTRY_CASE = $(CHECKS_BUILD)/reset_entry_case
reset-entry-case:
	@mkdir -p $(RESET_ENTRY_CASE); for top in reset_entry_case reset_entry_gated; do \
	  python3 scripts/reset_entry.py --top $$top --netlist tests/cases/reset_entry_case.v --resets rst_n=clk \
	    --build $(RESET_ENTRY_CASE)/$$top > $(RESET_ENTRY_CASE)/$$top.log 2>&1; \
	  status=$$?; echo "== $$top"; cat $(RESET_ENTRY_CASE)/$$top.log; \
	  if [ $$top = reset_entry_case ] && { [ $$status -ne 0 ] || ! grep -q "^RESET ENTRY PASS" $(RESET_ENTRY_CASE)/$$top.log; }; then \
	    echo "reset-entry-case: the plain entry was rejected"; exit 1; fi; \
	  if [ $$top = reset_entry_gated ] && { [ $$status -eq 0 ] || ! grep -q "^FAIL rst_n: data_q D: .*D through logic" $(RESET_ENTRY_CASE)/$$top.log \
	    || ! grep -q "^RESET ENTRY FAIL" $(RESET_ENTRY_CASE)/$$top.log; }; then \
	    echo "reset-entry-case: the AND gate before data_q was not found"; exit 1; fi; \
	done; echo "reset-entry-case: plain entry passes, the gated reset rejected"

# Scan shift of a stitched level: the final netlist by default, or a placed database
SCAN_DESIGN ?= qos_slice
SCAN_VARIANT ?= base
SCAN_RESULTS = $(BUILD)/flow/$(SCAN_DESIGN)/results/asap7/$(SCAN_DESIGN)/$(SCAN_VARIANT)
SCAN_DATABASE ?=
SCAN_NETLIST ?= $(if $(SCAN_DATABASE),$(CHECKS_BUILD)/scan_$(SCAN_DESIGN)/stitched.v,$(SCAN_RESULTS)/6_final.v)
SCAN_LOWER ?=
SCAN_MODELS ?= macros/*.v
SCAN_MAP ?= $(wildcard $(SCAN_RESULTS)/scan_chains.txt)

# The top shifts through the partitions' sign-off netlists, with each partition's map under its instances
ifeq ($(SCAN_DESIGN),qos_top)
SCAN_RESULTS = $(BUILD)/flow_top/results/asap7/qos_top/$(SCAN_VARIANT)
SCAN_SLICE_MAP ?= $(BUILD)/flow/qos_slice/results/asap7/qos_slice/$(SCAN_VARIANT)/scan_chains.txt
SCAN_HUB_MAP ?= $(BUILD)/flow/qos_hub/results/asap7/qos_hub/$(SCAN_VARIANT)/scan_chains.txt
SCAN_LOWER = $(BUILD)/signoff/qos_slice/layout/final.v $(BUILD)/signoff/qos_hub/layout/final.v
SCAN_MAP = $(SCAN_RESULTS)/scan_chains.txt $(foreach slice,0 1 2 3,$(SCAN_SLICE_MAP)@u_slice$(slice)) $(SCAN_HUB_MAP)@u_hub
endif

scan-shift:
	mkdir -p $(CHECKS_BUILD)/scan_$(SCAN_DESIGN)
	$(if $(SCAN_DATABASE),SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$(SCAN_NETLIST) \
	  openroad -no_init -exit scripts/scan_shift.tcl > $(CHECKS_BUILD)/scan_$(SCAN_DESIGN)/write_netlist.log 2>&1)
	python3 scripts/scan_shift.py --top $(SCAN_DESIGN) --netlist $(SCAN_NETLIST) $(SCAN_LOWER) \
	  --models $(SCAN_MODELS) $(if $(SCAN_MAP),--map $(SCAN_MAP)) --build $(CHECKS_BUILD)/scan_$(SCAN_DESIGN)

# Report of the scan links that join two clock leaf nets, on a database after the tree
.PHONY: scan-links
scan-links:
	SCAN_DATABASE=$(SCAN_DATABASE) openroad -no_init -exit -threads 1 scripts/report_scan_links.tcl

# A small two-clock design, stitched once correctly and three times with a fault: an open
# link in the hclk chain, a flop whose scan enable is tied low and an hclk flop on the clk chain.
SCAN_CASE = $(CHECKS_BUILD)/scan_case
SCAN_CASE_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(SCAN_CASE)/synth.v: tests/cases/scan_case.v
	mkdir -p $(SCAN_CASE)
	yosys -q -l $(SCAN_CASE)/synth.log -p "read_verilog $<; synth -top scan_case -flatten; \
	  dfflibmap -liberty $(SCAN_CASE_LIBS)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib -dont_use DFFHQx4*; \
	  abc -liberty $(SCAN_CASE_LIBS)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
	  -liberty $(SCAN_CASE_LIBS)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz; opt_clean; write_verilog -noattr $@"

scan-shift-case: $(SCAN_CASE)/synth.v
	@for fault in none open enable mixed; do \
	  python3 tests/cases/scan_stitch.py $< $(SCAN_CASE)/stitched_$$fault.v --fault $$fault \
	    --map $(SCAN_CASE)/chains_$$fault.txt || exit 1; \
	  python3 scripts/scan_shift.py --top scan_case --netlist $(SCAN_CASE)/stitched_$$fault.v \
	    --map $(SCAN_CASE)/chains_$$fault.txt --build $(SCAN_CASE)/run_$$fault > $(SCAN_CASE)/run_$$fault.log 2>&1; \
	  status=$$?; echo "== $$fault"; cat $(SCAN_CASE)/run_$$fault.log; \
	  if [ $$fault = none ] && [ $$status -ne 0 ]; then echo "scan-shift-case: the good chains failed"; exit 1; fi; \
	  if [ $$fault != none ] && { [ $$status -eq 0 ] || ! grep -q "^SCAN SHIFT FAIL" $(SCAN_CASE)/run_$$fault.log; }; then \
	    echo "scan-shift-case: the $$fault fault was not found"; exit 1; fi; \
	done; echo "scan-shift-case: good chains pass, every fault rejected"

# Scan ports in func and mbist: with scan_en and test_mode tied low, no register or output of a
# level depends on a scan input. The constraints' false paths from scan_in rest on this proof.
# The top is proven flat, through the partitions' sign-off netlists.
PROOF_DESIGN ?= qos_top
PROOF_NETLISTS ?= $(BUILD)/signoff/$(PROOF_DESIGN)/layout/final.v \
  $(if $(filter qos_top,$(PROOF_DESIGN)),$(BUILD)/signoff/qos_slice/layout/final.v $(BUILD)/signoff/qos_hub/layout/final.v)
PROOF_TIES ?= scan_en=0 test_mode=0
PROOF_RUN = $(CHECKS_BUILD)/scan_port_$(PROOF_DESIGN)

scan-port-proof:
	mkdir -p $(PROOF_RUN)
	PROOF_TOP=$(PROOF_DESIGN) PROOF_NETLISTS="$(PROOF_NETLISTS)" PROOF_TIES="$(PROOF_TIES)" PROOF_BUILD=$(PROOF_RUN) \
	  yosys -q -l $(PROOF_RUN)/yosys.log -c scripts/scan_port_proof.tcl

# The proof must hold on a small stitched case, and reject it with scan_en free or high and
# once a scan input also reaches functional data.
PROOF_CASE = $(CHECKS_BUILD)/scan_port_case
scan-port-proof-case:
	@mkdir -p $(PROOF_CASE); for run in tied:scan_port_case:0 free:scan_port_case: high:scan_port_case:1 leak:scan_port_leak:0; do \
	  name=$${run%%:*}; rest=$${run#*:}; top=$${rest%%:*}; scan_en=$${rest#*:}; \
	  PROOF_TOP=$$top PROOF_NETLISTS=tests/cases/scan_port_case.v PROOF_TIES="test_mode=0$${scan_en:+ scan_en=$$scan_en}" \
	    PROOF_BUILD=$(PROOF_CASE)/$$name yosys -q -c scripts/scan_port_proof.tcl > $(PROOF_CASE)/$$name.log 2>&1; \
	  status=$$?; echo "== $$name"; cat $(PROOF_CASE)/$$name.log; \
	  if [ $$name = tied ] && { [ $$status -ne 0 ] || ! grep -q "^SCAN PORT PROOF PASS" $(PROOF_CASE)/$$name.log; }; then \
	    echo "scan-port-proof-case: the tied case was not proven"; exit 1; fi; \
	  if [ $$name != tied ] && { [ $$status -eq 0 ] || ! grep -q "^SCAN PORT PROOF FAIL" $(PROOF_CASE)/$$name.log; }; then \
	    echo "scan-port-proof-case: the $$name case was not rejected"; exit 1; fi; \
	done; echo "scan-port-proof-case: tied case proven; scan_en free, scan_en high and the leak rejected"
