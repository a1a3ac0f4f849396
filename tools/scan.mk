# ============================================================================
# scan.mk : scan chain shift simulation in Poppy
# ============================================================================

SCAN_DIR      ?= $(BUILD)/checks/scan
SCAN_RESULTS  ?= $(BUILD)/flow/results/ihp-sg13g2/lc3e/base
SCAN_NETLIST  ?= $(SCAN_RESULTS)/3_3_place_gp.v
SCAN_CHAINS   ?= $(BUILD)/flow/logs/ihp-sg13g2/lc3e/base/3_1_place_gp_skip_io.log
SCAN_SEED     ?= 1
SCAN_CPUS     ?= 4-7
SCAN_LIBS     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MACROS    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Chain lengths come from the stitch step's log, one line a chain.
SCAN_LENGTHS   = $(shell grep -h '^scan_stitch: chain [0-9]* on ' $(SCAN_CHAINS) 2>/dev/null \
                   | awk '{ printf "+length%s=%s ", $$3, $$6 }')

.PHONY: scan-shift scan-shift-bad
scan-shift:
	@test -s '$(SCAN_NETLIST)' || { echo "scan-shift: no netlist '$(SCAN_NETLIST)'"; exit 1; }
	@test $(words $(SCAN_LENGTHS)) -eq 8 \
	    || { echo "scan-shift: '$(SCAN_CHAINS)' gives $(words $(SCAN_LENGTHS)) chain lengths, not 8"; exit 1; }
	@flops=$$(grep -cE '^\s*sg13g2_sdf' $(SCAN_NETLIST)); \
	 chained=$$(echo '$(SCAN_LENGTHS)' | tr ' ' '\n' | awk -F= 'NF == 2 { sum += $$2 } END { print sum }'); \
	 [ "$$flops" -eq "$$chained" ] \
	 || { echo "scan-shift: $$chained flops on chains, $$flops scan flops in the netlist"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@{ echo "-DFUNCTIONAL"; \
	   echo "$(SCAN_NETLIST)"; \
	   for macro in $(SCAN_MACROS); do echo "$(SCAN_LIBS)/sg13g2_sram/verilog/$$macro.v"; done; \
	   echo "$(SCAN_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	   echo "$(SCAN_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; \
	   echo "$(SCAN_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	   echo "-v $(SCAN_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	   echo "tb/scan_shift_tb.sv"; } > $(SCAN_DIR)/files.f
	@echo "scan-shift: $(SCAN_NETLIST), $(SCAN_LENGTHS)"
	taskset -c $(SCAN_CPUS) poppy sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed $(SCAN_SEED) \
	    -nospecify --threads 4 --build-threads 4 --cache $(SCAN_DIR)/cache $(SCAN_LENGTHS) \
	    > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E '^(SCAN|both|clk_)' $(SCAN_DIR)/sim.log | grep -v ' 0 of ' ; \
	    grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log && [ $$status -eq 0 ] \
	    || { echo "scan-shift: failed, see $(SCAN_DIR)/sim.log"; exit 1; }

# Each planted fault must fail: a cut chain, two flops swapped between
# chains, and the last flop of chain 0 moved to the clock of chain 7.
SCAN_BAD_DIR    ?= $(BUILD)/checks/scan_bad
SCAN_LAST_CORE   = $(shell grep -h '^scan_stitch: chain 0 on ' $(SCAN_CHAINS) | awk '{ print $$NF }')
SCAN_LAST_LINK   = $(shell grep -h '^scan_stitch: chain 7 on ' $(SCAN_CHAINS) | awk '{ print $$NF }')

scan-shift-bad:
	@mkdir -p $(SCAN_BAD_DIR)
	@for fault in cut swap clock; do \
	    python3 checks/plant_scan_fault.py $(SCAN_NETLIST) $(SCAN_BAD_DIR)/$$fault.v --fault $$fault \
	        --victim '$(SCAN_LAST_CORE)' --donor '$(SCAN_LAST_LINK)' || exit 1; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift \
	        SCAN_NETLIST=$(SCAN_BAD_DIR)/$$fault.v SCAN_DIR=$(SCAN_BAD_DIR)/$$fault; then \
	        echo "scan-shift-bad: the $$fault fault passed"; exit 1; fi; \
	    grep -q '^SCAN FAIL' $(SCAN_BAD_DIR)/$$fault/sim.log || exit 1; \
	done; echo "scan-shift-bad: every planted fault failed"
