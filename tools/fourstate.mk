# ============================================================================
# fourstate.mk : four-state RTL simulation in Poppy
# ============================================================================

FOURSTATE_DIR   ?= $(BUILD)/checks/fourstate
FOURSTATE_SEED  ?= 1
FOURSTATE_CPUS  ?= 4-7
FOURSTATE_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOURSTATE_SRAMS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FOURSTATE_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOURSTATE_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

.PHONY: fourstate
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@{ echo "-DFUNCTIONAL"; \
	   for file in $(FOURSTATE_RTL); do echo "$$file"; done; \
	   for macro in $(FOURSTATE_MACROS); do echo "$(FOURSTATE_SRAMS)/$$macro.v"; done; \
	   echo "$(FOURSTATE_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	   echo "$(FOURSTATE_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; \
	   echo "$(FOURSTATE_CELLS)/sg13g2_udp.v"; \
	   echo "-v $(FOURSTATE_CELLS)/sg13g2_stdcell.v"; \
	   echo "tb/fourstate_tb.sv"; } > $(FOURSTATE_DIR)/files.f
	taskset -c $(FOURSTATE_CPUS) poppy sim -f $(FOURSTATE_DIR)/files.f --top fourstate_tb --seed $(FOURSTATE_SEED) \
	    --build-threads 4 --threads 4 --cache $(FOURSTATE_DIR)/cache \
	    > $(FOURSTATE_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E '^FOURSTATE|ns: ' $(FOURSTATE_DIR)/sim.log | tail -12; \
	    grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/sim.log && [ $$status -eq 0 ] \
	    || { tail -5 $(FOURSTATE_DIR)/sim.log; echo "fourstate: failed, see $(FOURSTATE_DIR)/sim.log"; exit 1; }

# A copy of the stream output without the reset of m_axis_tlast must fail.
FOURSTATE_BAD_DIR ?= $(BUILD)/checks/fourstate_bad

.PHONY: fourstate-bad
fourstate-bad:
	@mkdir -p $(FOURSTATE_BAD_DIR)
	sed '/if (!rst_n) begin/,/end else begin/{/m_axis_tlast <= 1.b0;/d}' rtl/stream_out.sv \
	    > $(FOURSTATE_BAD_DIR)/stream_out.sv
	! cmp -s rtl/stream_out.sv $(FOURSTATE_BAD_DIR)/stream_out.sv
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fourstate \
	    FOURSTATE_DIR=$(FOURSTATE_BAD_DIR) \
	    FOURSTATE_RTL="$(subst rtl/stream_out.sv,$(FOURSTATE_BAD_DIR)/stream_out.sv,$(FOURSTATE_RTL))"
	grep -q '^FOURSTATE FAIL' $(FOURSTATE_BAD_DIR)/sim.log
	grep -q 'm_axis tvalid .* tlast x' $(FOURSTATE_BAD_DIR)/sim.log
