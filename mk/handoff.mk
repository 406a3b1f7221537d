# Hand-off views of every level, gathered from the flow and the sign-off runs, with the pin
# orders, the BIST map and the scan chain map written from them

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(CHECKS_BUILD)/handoff

# Databases and sign-off runs to hand off. A run kept under another name is given on the command
# line, for example HANDOFF_TOP_SIGNOFF=build/signoff/top_base.
HANDOFF_SLICE_RESULTS ?= $(SLICE_FINAL)
HANDOFF_HUB_RESULTS ?= $(HUB_FINAL)
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/qos_slice
HANDOFF_HUB_SIGNOFF ?= $(BUILD)/signoff/qos_hub
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/qos_top
HANDOFF_VIEWS ?= $(BUILD)/partitions
HANDOFF_RTL ?= rtl/*.v
HANDOFF_LEVELS = qos_top:$(HANDOFF_TOP_RESULTS):$(HANDOFF_TOP_SIGNOFF) \
	qos_slice:$(HANDOFF_SLICE_RESULTS):$(HANDOFF_SLICE_SIGNOFF) \
	qos_hub:$(HANDOFF_HUB_RESULTS):$(HANDOFF_HUB_SIGNOFF)
HANDOFF_MODES = func shift mbist

.PHONY: handoff handoff-cases
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/maps $(HANDOFF_WORK)
	cp $(HANDOFF_VIEWS)/*.lef $(HANDOFF)/lef/
	cp $(HANDOFF_VIEWS)/*.lib $(HANDOFF)/lib/
	cp constraints/*.sdc $(HANDOFF)/sdc/
	# Each sign-off run must be of the database handed off, which holds when its netlist is the one
	# the flow wrote beside that database. The SDC of each mode is the one that sign-off timed, one
	# a corner, because the port budgets count from that corner's mean clock arrival.
	for entry in $(HANDOFF_LEVELS); do \
	  IFS=: read level results signoff <<< "$$entry"; \
	  cmp -s $$signoff/layout/final.v $$results/6_final.v || \
	    { echo "handoff: $$signoff/layout/final.v is not the netlist of $$results/6_final.odb"; exit 1; }; \
	  cp $$results/6_final.gds $(HANDOFF)/gds/$$level.gds || exit 1; \
	  cp $$signoff/layout/final.v $(HANDOFF)/netlist/$$level.v || exit 1; \
	  for corner in $$signoff/parasitics/*.spef; do \
	    cp $$corner $(HANDOFF)/spef/$${level}_$$(basename $$corner) || exit 1; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    for sdc in $$signoff/timing/$$mode/*/effective.sdc; do \
	      corner=$$(basename $$(dirname $$sdc)); \
	      { echo "# $$sdc, the effective constraints of sign-off in $$mode at $$corner, copied by mk/handoff.mk"; \
	        cat $$sdc; } > $(HANDOFF)/sdc/$${level}_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	  done; \
	  { echo "# $$results/scan_chains.txt, written by the flow's scan stitching and copied by mk/handoff.mk"; \
	    cat $$results/scan_chains.txt; } > $(HANDOFF)/maps/$${level}_scan_chains.txt || exit 1; \
	  PIN_DATABASE=$$results/6_final.odb PIN_OUTPUT=$(HANDOFF)/maps/$${level}_pins.csv \
	    openroad -no_init -exit scripts/write_pin_order.tcl > $(HANDOFF_WORK)/pins_$$level.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|PIN ORDER|$$level:)" $(HANDOFF_WORK)/pins_$$level.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	python3 scripts/write_bist_map.py --rtl $(HANDOFF_RTL) --models macros/*.v --interface doc/interface.rst \
	  --netlist $(foreach level,qos_top qos_slice qos_hub,$(level)=$(HANDOFF)/netlist/$(level).v) \
	  --output $(HANDOFF)/maps/bist_map.csv --build $(HANDOFF_WORK)/bist
	python3 scripts/write_scan_map.py --top qos_top --models macros/*.v \
	  --netlist $(foreach level,qos_top qos_slice qos_hub,$(level)=$(HANDOFF)/netlist/$(level).v) \
	  --map qos_top=$(HANDOFF_TOP_RESULTS)/scan_chains.txt qos_slice=$(HANDOFF_SLICE_RESULTS)/scan_chains.txt \
	    qos_hub=$(HANDOFF_HUB_RESULTS)/scan_chains.txt \
	  --output $(HANDOFF)/maps/scan_chains.csv --build $(HANDOFF_WORK)/scan
	@echo "handoff: written to $(HANDOFF)"
	@cd $(HANDOFF) && find gds lef lib netlist spef sdc maps -type f -printf '%12s  %p\n' | sort -k2

# The hand-off scripts must pass their good cases and reject each bad one: a pin inside the die
# and one without a shape, a chain map with two flops swapped, one with the wrong clock and one
# with a line it cannot read, and BIST maps with a wrong macro path and two result bits swapped.
HANDOFF_CASE = $(CHECKS_BUILD)/handoff_case
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
# Each run is NAME:CASE:PATTERNS, with the lines its log must hold as comma-separated regular
# expressions ('.' for a space). A run named good must pass, every other one must fail.
HANDOFF_CASE_PINS = good:pin_order_case:PIN.ORDER.PASS \
	off_edge:pin_order_off_edge:on.no.die.edge,FAIL.result.has.no.pin
HANDOFF_CASE_SCAN = good:scan_map_case_chains:SCAN.MAP.PASS \
	wrong_flop:scan_map_case_wrong_flop:chain.1:.flop.2.is.u_b2.in.the.map.and.u_b1.in.the.netlist \
	wrong_clock:scan_map_case_wrong_clock:chain.0:.on.hclk.in.the.map,.on.clk.in.the.netlist \
	unparsed:scan_map_case_unparsed:scan_map_case_unparsed.txt:5:.unparsed.line
HANDOFF_CASE_BIST = good::BIST.MAP.PASS \
	wrong_path:bist_map_wrong_path:u_slice2/u_bank1.u_ram:.no.fakeregfile_128x64.u_bank1.u_ram \
	wrong_bit:bist_map_wrong_bit:u_slice1/u_bank0.u_macro:.bit.5.reads,u_slice1/u_bank1.u_macro:.bit.4.reads
handoff-cases:
	@rm -rf $(HANDOFF_CASE); mkdir -p $(HANDOFF_CASE); \
	expect() { \
	  name=$$1; patterns=$$2; shift 2; "$$@" > $(HANDOFF_CASE)/$$name.log 2>&1; status=$$?; \
	  echo "== $$name"; grep -E "^(FAIL|[A-Z ]+ (PASS|FAIL)$$)" $(HANDOFF_CASE)/$$name.log; \
	  case $$name in *_good) [ $$status -eq 0 ] ;; *) [ $$status -ne 0 ] ;; esac || \
	    { echo "handoff-cases: $$name exited with $$status"; exit 1; }; \
	  for pattern in $${patterns//,/ }; do \
	    grep -q -E "$$pattern" $(HANDOFF_CASE)/$$name.log || { echo "handoff-cases: $$name printed no '$$pattern'"; exit 1; }; \
	  done; \
	}; \
	for run in $(HANDOFF_CASE_PINS); do \
	  IFS=: read name file pattern <<< "$$run"; \
	  expect pins_$$name "$$pattern" env PIN_DATABASE=tests/cases/$$file.def PIN_TECH_LEF=$(HANDOFF_TECH_LEF) \
	    PIN_OUTPUT=$(HANDOFF_CASE)/pins_$$name.csv openroad -no_init -exit scripts/write_pin_order.tcl; \
	done; \
	for run in $(HANDOFF_CASE_SCAN); do \
	  IFS=: read name file pattern <<< "$$run"; \
	  expect scan_$$name "$$pattern" python3 scripts/write_scan_map.py --top scan_map_case \
	    --netlist scan_map_case=tests/cases/scan_map_case.v scan_map_part=tests/cases/scan_map_part.v \
	    --map scan_map_case=tests/cases/$$file.txt scan_map_part=tests/cases/scan_map_part_chains.txt \
	    --output $(HANDOFF_CASE)/scan_$$name.csv --build $(HANDOFF_CASE)/scan; \
	done; \
	for run in $(HANDOFF_CASE_BIST); do \
	  IFS=: read name file pattern <<< "$$run"; \
	  expect bist_$$name "$$pattern" python3 scripts/write_bist_map.py --rtl rtl/*.v --models macros/*.v \
	    --interface doc/interface.rst $${file:+--map tests/cases/$$file.csv} \
	    --netlist qos_top=tests/cases/bist_case_top.v qos_slice=tests/cases/bist_case_slice.v qos_hub=tests/cases/bist_case_hub.v \
	    --output $(HANDOFF_CASE)/bist_$$name.csv --build $(HANDOFF_CASE)/bist; \
	done; \
	echo "handoff-cases: good cases pass, every bad input rejected"
