# ============================================================================
# Makefile : lc3e synthesis, layout, checks and sign-off
# ============================================================================

SHELL := /bin/bash

BUILD       ?= build
LANES       ?= 4
CORE_PERIOD ?= 8.680
PDK_ROOT    ?= /opt/pdk
export PDK_ROOT CORE_PERIOD

RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))

CONSTRAINTS := flow/constraints/lc3e.sdc

# The outline of release 3.0 stays, with its pins, macros and power grid,
# whatever the netlist's area gives (flow/core_size.py).
PNR_CORE_AREA ?= 20.16 18.90 2808.00 1886.22
PNR_DIE_AREA  ?= 0.00 0.00 2828.16 1905.12
export PNR_CORE_AREA PNR_DIE_AREA
SIGNOFF     := signoff/lc3e.toml

# The layout flow's results after global placement, with scan stitched, and
# the layout include's check of the floorplan and scan targets.
PLACED_DIR          ?= $(BUILD)/flow/results/ihp-sg13g2/lc3e/base
PLACED_ODB          ?= $(PLACED_DIR)/3_3_place_gp.odb
PLACED_DEF          ?= $(PLACED_DIR)/3_3_place_gp.def
PLACED_NETLIST      ?= $(PLACED_DIR)/3_3_place_gp.v
LAYOUT_LOGS         ?= $(wildcard $(BUILD)/flow/logs/ihp-sg13g2/lc3e/base/[23]_*.log)
LAYOUT_CHECK_TARGET ?= check-targets

.PHONY: all synth eq place place-check test signoff clean FORCE
all: synth

include tools/synth.mk
include tools/eq.mk
include tools/place_check.mk
include tools/pnr.mk
include tools/fourstate.mk
include tools/scan.mk
include tools/views.mk
include tools/gating.mk
include tools/pace.mk

# ============================================================================
# Flow
# ============================================================================

synth: $(SYNTH_NETLIST)

eq: eq-run

# The layout include's place target starts from the synthesized netlist.
pnr-inputs: $(SYNTH_NETLIST)

# ============================================================================
# Checks
# ============================================================================

# Each step runs even when an earlier one failed, where it can, and the last
# line counts them.
TEST_STEPS := tables bench drops fourstate place place-check eq early layout-check macro-registers \
              scan-shift gate-table gating

.PHONY: test-tables test-bench test-place test-place-check test-eq test-early test-layout-check \
        test-macro-registers test-fourstate test-scan-shift test-targets test-gate-table gate-table \
        test-gating test-drops

# no control output is unknown after reset, and an RTL copy without one reset fails
test-fourstate:
	$(MAKE) fourstate
	$(MAKE) fourstate-bad

# every chain shifts back its pattern, and planted faults fail
test-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(PLACED_NETLIST)
	$(MAKE) scan-shift-bad SCAN_NETLIST=$(PLACED_NETLIST)

# layout targets that sign-off does not measure, on the routed block
test-targets:
	python3 checks/targets.py --work $(BUILD)/flow

# every table stays in its memory region, and a planted oversized table fails
test-tables:
	cd model && python3 check_tables.py
	cd model && ! python3 check_tables.py --plant > /dev/null
test-bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants

# dropped frames and link-reset flushes, each test also failing on the RTL
# before their mend
test-drops:
	BUILD=$(abspath $(BUILD))/drops bash tests/drops/run.sh

test-place:
	$(MAKE) place

test-place-check:
	$(MAKE) place-check

test-eq:
	$(MAKE) eq NETLIST=$(PLACED_NETLIST)

test-early:
	@test -f '$(PLACED_DEF)' || { echo "early: no placed DEF '$(PLACED_DEF)'"; exit 1; }
	signoff run $(SIGNOFF) --early $(PLACED_DEF)

test-layout-check:
	$(MAKE) $(LAYOUT_CHECK_TARGET)

# every clock gate reaches flip-flops, and a gate cut off from its
# flip-flops fails; the table goes into the specification
gate-table: $(SYNTH_NETLIST)
	python3 checks/gate_table.py $(SYNTH_NETLIST) --rst doc/spec/gates.rst

test-gate-table: $(SYNTH_NETLIST)
	python3 checks/gate_table.py $(SYNTH_NETLIST) > /dev/null
	mkdir -p $(BUILD)/checks
	sed 's/\.GCLK(\([^)]*\))/.GCLK(\1_cut)/' $(SYNTH_NETLIST) > $(BUILD)/checks/gates_cut.v
	! python3 checks/gate_table.py $(BUILD)/checks/gates_cut.v > /dev/null 2>&1

# gate outputs in test mode, the gates' open shares and the SRAM enables
test-gating:
	$(MAKE) --no-print-directory gating-quick

# registers in front of the macros have no asynchronous reset
test-macro-registers: $(SYNTH_NETLIST)
	python3 checks/macro_registers.py $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/checks
	python3 checks/plant_async_macro_register.py $(SYNTH_NETLIST) $(BUILD)/checks/async_macro_register.v
	! python3 checks/macro_registers.py $(BUILD)/checks/async_macro_register.v > /dev/null

test:
	@passed=0; failed=0; failures=""; \
	for step in $(TEST_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory test-$$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Timing ECO
# ============================================================================

# The rounds in eco/ run in order on the routed base and give the eco
# variant of the flow (tools/pnr.mk).
ECO_DIR      ?= $(BUILD)/flow/results/ihp-sg13g2/lc3e/eco
ECO_BASE_DEF ?= $(PLACED_DIR)/6_final.def
ECO_PLANTS   ?= $(BUILD)/checks

.PHONY: eco eco-budget frozen-layout
eco: gds
	$(MAKE) eco-rounds

# clk_core and clk_link skew of a database made from the base by ECO, by the
# project's measure
VARIANT ?= eco

.PHONY: variant-clocks
variant-clocks:
	$(MAKE) clock-report PNR_VARIANT=$(VARIANT)
	python3 checks/targets.py --clocks-only \
	  --final-def $(BUILD)/flow/results/ihp-sg13g2/lc3e/$(VARIANT)/6_final.def \
	  --clock-table $(BUILD)/flow/reports/ihp-sg13g2/lc3e/$(VARIANT)/6_clock_skew.txt

# at most 4 % of the base's standard cells changed, and a planted 5 % fails
eco-budget:
	python3 checks/eco_budget.py --lef $(PNR_LEFS) --base $(ECO_BASE_DEF) --round $(ECO_DIR)/6_final.def
	mkdir -p $(ECO_PLANTS)
	python3 checks/plant_layout_change.py $(ECO_BASE_DEF) $(ECO_PLANTS)/eco_moved_cells.def \
	  --move-cells 0.05 --lef $(PNR_LEFS)
	python3 checks/eco_budget.py --lef $(PNR_LEFS) --base $(ECO_BASE_DEF) \
	  --round $(ECO_PLANTS)/eco_moved_cells.def > /dev/null; test $$? -eq 1

# The 120 MHz GDS holds the base's records apart from their dates, so that
# checks run on the base's GDS hold for both; a copy with one byte changed
# fails.
.PHONY: eco-gds-same
eco-gds-same:
	python3 checks/gds_records.py $(PLACED_DIR)/6_final.gds $(ECO_DIR)/6_final.gds
	mkdir -p $(ECO_PLANTS)
	python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[len(data) // 2] ^= 1; \
	  open(sys.argv[2], 'wb').write(data)" $(ECO_DIR)/6_final.gds $(ECO_PLANTS)/eco_changed_byte.gds
	! python3 checks/gds_records.py $(PLACED_DIR)/6_final.gds $(ECO_PLANTS)/eco_changed_byte.gds
	rm -f $(ECO_PLANTS)/eco_changed_byte.gds

# macros, grid, pins and die as in the base, and a planted moved macro fails
frozen-layout:
	python3 checks/frozen_layout.py --lef $(PNR_LEFS) --base $(ECO_BASE_DEF) --eco $(ECO_DIR)/6_final.def
	mkdir -p $(ECO_PLANTS)
	python3 checks/plant_layout_change.py $(ECO_BASE_DEF) $(ECO_PLANTS)/eco_moved_macro.def \
	  --move-macro u_fbuf_ram0.u_macro
	python3 checks/frozen_layout.py --lef $(PNR_LEFS) --base $(ECO_BASE_DEF) \
	  --eco $(ECO_PLANTS)/eco_moved_macro.def > /dev/null; test $$? -eq 1

# The kit's deck with its extra rules, once on a database, outside sign-off
# (the variant by DRC_VARIANT: base or eco). Two parts run side by side:
# the deck's rule tables with density (the kit's runner, extra rules off)
# and the extra-rule deck without its latch-up rules, tiled in windows of
# the die, while the latch-up rules run alone in drc-latchup. DRC_PARTS
# selects the parts. Each part's exit status is in its folder, and the
# markers are counted by rule; a part that fails, finds a marker or is
# missing fails the target.
DRC_VARIANT ?= base
DRC_PARTS   ?= tables extra
DRC_DIR     ?= $(BUILD)/drc_extra/$(DRC_VARIANT)
DRC_GDS     ?= $(BUILD)/flow/results/ihp-sg13g2/lc3e/$(DRC_VARIANT)/6_final.gds
DRC_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_DECK    ?= $(DRC_KIT)/run_drc.py
PYTHON_EXE  ?= /opt/eda/bin/python

.PHONY: drc-extra
drc-extra:
	rm -rf $(DRC_DIR)
	mkdir -p $(DRC_DIR)
	cp $(DRC_GDS) $(DRC_DIR)/lc3e.gds
	md5sum $(DRC_DIR)/lc3e.gds > $(DRC_DIR)/gds.md5
	sh flow/drc_extra.sh $(DRC_DIR) $(DRC_KIT) $(PYTHON_EXE) $(DRC_PARTS)

# The deck's latch-up rules alone, which the whole deck reaches only last
LU_DIR      ?= $(BUILD)/drc_latchup/$(DRC_VARIANT)
LU_THREADS  ?= 4

.PHONY: drc-latchup
drc-latchup:
	rm -rf $(LU_DIR)
	mkdir -p $(LU_DIR)
	cp $(DRC_GDS) $(LU_DIR)/lc3e.gds
	md5sum $(LU_DIR)/lc3e.gds > $(LU_DIR)/gds.md5
	sh flow/drc_latchup.sh $(LU_DIR) $(DRC_KIT) $(LU_THREADS)

# ============================================================================
# Sign-off
# ============================================================================

# The two databases from a clean checkout to GDS, the sign-off command on
# each and the project's own checks; every step runs, and the last line
# counts them. The figures of the two runs go to runs/signoff.csv.
FINAL_NETLIST ?= $(PLACED_DIR)/6_final.v
SIGNOFF_JOBS  ?= 8
SIGNOFF_STEPS := tables signoff-run eco-signoff-run eco-eq fourstate final-scan-shift macro-registers \
                 final-targets eco-clocks eco-budget frozen-layout gating

.PHONY: signoff-signoff-run signoff-eco-signoff-run signoff-eco-eq signoff-tables signoff-fourstate signoff-gating \
        signoff-eco-clocks signoff-final-scan-shift signoff-macro-registers signoff-final-targets \
        signoff-eco-budget signoff-frozen-layout
signoff-tables: test-tables
signoff-fourstate: test-fourstate
signoff-macro-registers: test-macro-registers
signoff-eco-budget: eco-budget
signoff-frozen-layout: frozen-layout
signoff-eco-eq: eco-eq
signoff-gating: gating-checks

signoff-eco-clocks:
	$(MAKE) variant-clocks VARIANT=eco
	$(MAKE) gate-timing PNR_VARIANT=eco CORE_PERIOD=8.333

signoff-signoff-run: $(SYNTH_NETLIST)
	$(MAKE) gds clock-report corner-timing placed-timing gate-timing picture unit-picture
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) --record

signoff-eco-signoff-run:
	$(MAKE) eco
	signoff run $(SIGNOFF) -D variant=eco -j $(SIGNOFF_JOBS) --record

signoff-final-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)

signoff-final-targets:
	python3 checks/targets.py --work $(BUILD)/flow

signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory signoff-$$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/synth $(BUILD)/eq $(BUILD)/place_check $(BUILD)/flow $(BUILD)/signoff $(BUILD)/views
