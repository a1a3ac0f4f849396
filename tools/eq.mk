# ============================================================================
# eq.mk : eqcheck of a netlist against the RTL
# ============================================================================

EQ_DIR   ?= $(BUILD)/eq
NETLIST  ?= $(PLACED_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages

# The placed database is written out as a netlist for the check.
$(PLACED_NETLIST): $(PLACED_ODB)
	NETLIST_ODB=$< NETLIST_OUT=$@ laypnr -exit tools/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# Scan is stitched after synthesis and is compared in functional mode only:
# scan_en is held at 0, and the scan outputs leave both designs.
EQ_REMOVED_PORTS := scan_out

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'in/$(notdir $(lib))'))

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the resolved folder with its inputs in in/ below.
.PHONY: eq-run
eq-run: $(SYNTH_NETLIST) $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top lc3e -G LANES=$(LANES) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eq_ports.py $(NETLIST) $(EQ_DIR)/in/net.v lc3e $(EQ_REMOVED_PORTS)
	cp $(SYNTH_LIBS) $(EQ_DIR)/in/
	n=0; for hints in $(EQ_HINTS); do cp -r $$hints $(EQ_DIR)/in/hints$$n; n=$$((n + 1)); done
	@# An x, undriven net or full case in the RTL may take any value in the netlist.
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found; then \
	    echo "eq: the RTL leaves values open, golden_x is dont_care:"; \
	    grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found | head -20; \
	    golden_x=dont_care; else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'lc3e'"; \
	  echo "verilog_design2_top: 'lc3e'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_link']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [$$(n=0; for hints in $(EQ_HINTS); do printf "%s'in/hints$$n'" "$$( [ $$n -gt 0 ] && echo ', ')"; n=$$((n + 1)); done)]"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|differ' run.log | tail -5; \
	    if [ $$status -ne 0 ]; then tail -20 run.log; echo "eq: eqcheck exit $$status"; exit 1; fi

# Each timing ECO round's netlist against the frozen RTL
ECO_ROUND_NETLISTS = $(patsubst $(PNR_ROOT)/eco/%.tcl,$(ECO_RESULTS)/%.v,$(ECO_ROUNDS))

.PHONY: eco-eq
eco-eq:
	@test -n "$(ECO_ROUND_NETLISTS)" || { echo "eco-eq: no ECO round"; exit 1; }
	for netlist in $(ECO_ROUND_NETLISTS); do \
	  $(MAKE) --no-print-directory eq-run NETLIST=$$netlist EQ_DIR=$(BUILD)/eq-$$(basename $$netlist .v) || exit 1; \
	done

# The metal-only change's netlist against the patched RTL, in two jobs:
#   1. the patched RTL against its own synthesis, with that synthesis's
#      hints (eq-run);
#   2. that synthesis against the meco layout's netlist, gate to gate
#      (eq-gates). The layout's netlist is the base
#      synthesis's with spare flip-flops joined in metal: clones of four
#      registers, whose value the step needs, and the two new registers.
#      tools/meco_hints.py pairs each with the synthesis's register (the
#      new ones by eco/discard_flag.registers), and eqcheck checks the pairs.
# A clone equals its register from the first clock edge on, so the layout
# runs one tick of clk_core and then one of clk_link unseen before it must
# act as some power-up of the synthesis (mode replace, settle_ticks 1 on
# each clock).
MECO_NETLIST   ?= $(BUILD)/flow/results/ihp-sg13g2/lc3e/meco/6_final.v
MECO_SYNTH_DIR := $(BUILD)/synth_meco
MECO_REGISTERS := eco/discard_flag.registers

.PHONY: meco-eq
meco-eq: meco-rtl
	@test -s $(MECO_NETLIST) || { echo "meco-eq: no netlist $(MECO_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory eq-run NETLIST=$(MECO_SYNTH_DIR)/lc3e.synth.v EQ_DIR=$(BUILD)/eq-meco-synth \
	  SYNTH_DIR=$(MECO_SYNTH_DIR) RTL_FILES='$(MECO_RTL_FILES)' EQ_HINTS=$(MECO_SYNTH_DIR)/stages
	$(MAKE) --no-print-directory eq-gates GOLDEN_NETLIST=$(MECO_SYNTH_DIR)/lc3e.synth.v \
	  NETLIST=$(MECO_NETLIST) EQ_DIR=$(BUILD)/eq-meco BOXES=$(BUILD)/eq-meco-synth/in/ref.v.boxes

# A netlist against another, gate to gate, with the hints of
# tools/meco_hints.py

.PHONY: eq-gates
eq-gates:
	@test -s $(GOLDEN_NETLIST) || { echo "eq-gates: no netlist $(GOLDEN_NETLIST)"; exit 1; }
	@test -s $(BOXES) || { echo "eq-gates: no box file $(BOXES)"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	python3 tools/eq_ports.py $(GOLDEN_NETLIST) $(EQ_DIR)/in/syn.v lc3e $(EQ_REMOVED_PORTS)
	python3 tools/eq_ports.py $(NETLIST) $(EQ_DIR)/in/net.v lc3e $(EQ_REMOVED_PORTS)
	cp $(BOXES) $(EQ_DIR)/in/boxes.v
	cp $(SYNTH_LIBS) $(EQ_DIR)/in/
	python3 tools/meco_hints.py $(EQ_DIR)/in/syn.v $(EQ_DIR)/in/net.v lc3e $(MECO_REGISTERS) \
	    $(EQ_DIR)/in/hints > $(EQ_DIR)/hints.log || { cat $(EQ_DIR)/hints.log; exit 1; }
	tail -1 $(EQ_DIR)/hints.log
	{ echo "input_paths:"; \
	  echo "  - ['in/syn.v', 'in/boxes.v']"; \
	  echo "  - ['in/net.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: 'lc3e'"; \
	  echo "verilog_design2_top: 'lc3e'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "settle_ticks: 1"; \
	  echo "settle_on: each_clock"; \
	  echo "clock: ['clk_core', 'clk_link']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|differ' run.log | tail -5; \
	    if [ $$status -ne 0 ]; then tail -20 run.log; echo "eq: eqcheck exit $$status"; exit 1; fi
