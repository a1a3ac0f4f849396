# ============================================================================
# pnr.mk : layout targets run with laypnr in the ORFS flow
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PNR_EXE      ?= /usr/local/bin/laypnr
PNR_VIEWER   ?= openroad
PNR_CORES    ?= 4
PNR_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_WORK     ?= $(PNR_ROOT)/build/flow
PNR_NETLIST  ?= $(PNR_ROOT)/build/synth/lc3e.synth.v
PNR_SDC      ?= $(PNR_ROOT)/flow/constraints/lc3e.sdc
PNR_CONFIG    = $(PNR_ROOT)/flow/config.mk
PNR_RESULTS   = $(PNR_WORK)/results/ihp-sg13g2/lc3e/base
PNR_OBJECTS   = $(PNR_WORK)/objects/ihp-sg13g2/lc3e/base
PNR_REPORTS   = $(PNR_WORK)/reports/ihp-sg13g2/lc3e/base
PNR_PICTURE  ?= $(PNR_ROOT)/doc/layout.png
SRAM_LEF_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# A variant with a core derived again sets both areas, in microns.
PNR_CORE_AREA ?=
PNR_DIE_AREA  ?=
PNR_AREAS      = $(if $(PNR_CORE_AREA),CORE_AREA="$(PNR_CORE_AREA)" DIE_AREA="$(PNR_DIE_AREA)")
PNR_AREA_ARGS  = $(if $(PNR_CORE_AREA),--core-area "$(PNR_CORE_AREA)" --die-area "$(PNR_DIE_AREA)")

# The netlist comes from synthesis, so the flow's own synthesis outputs are
# marked old (-o) and filled by copy. Steps rerun on content, by stage.py.
PNR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) \
           SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
           OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) $(PNR_AREAS) \
           -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
PNR_STEPS = python3 $(PNR_ROOT)/flow/stage.py --results $(PNR_RESULTS) \
            --vars $(PNR_OBJECTS)/vars.sh --variables $(FLOW_HOME)/scripts/variables.yaml \
            --run '$(PNR_ORFS) do-{step}'

PNR_FLOORPLAN_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
                      2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc
PNR_PLACE_STEPS     = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
PNR_GROUTE_STEPS    = 3_4_place_resized 3_5_place_dp 3_place 3_place.sdc 4_1_cts 4_cts 5_1_grt

PNR_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(wildcard $(foreach m,1P_512x64 1P_512x32 1P_512x16 1P_256x48 1P_256x32 2P_256x32,\
             $(SRAM_LEF_DIR)/RM_IHPSG13_$(m)_c2_bm_bist.lef))

.PHONY: floorplan place groute ir picture check-targets pnr-inputs

# ============================================================================
# Stages
# ============================================================================

pnr-inputs:
	@test -s $(PNR_NETLIST) || { echo "pnr: no netlist $(PNR_NETLIST)"; exit 1; }
	@test -s $(PNR_SDC) || { echo "pnr: no constraints $(PNR_SDC)"; exit 1; }
	@mkdir -p $(PNR_RESULTS) $(PNR_OBJECTS)
	@cmp -s $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v || cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	@cmp -s $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc || cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	@$(PNR_ORFS) vars > /dev/null

floorplan: pnr-inputs
	$(PNR_STEPS) $(PNR_FLOORPLAN_STEPS)

# Global placement, then the checks on its database and its DEF.
place: floorplan
	$(PNR_STEPS) $(PNR_PLACE_STEPS)
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/place_checks.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_checks CHECK_ODB=3_3_place_gp.odb CHECK_SDC=2_floorplan.sdc PROJECT_SDC=$(PNR_SDC)
	STAGE_ODB=$(PNR_RESULTS)/3_3_place_gp.odb STAGE_DEF=$(PNR_RESULTS)/3_3_place_gp.def \
	  STAGE_VERILOG=$(PNR_RESULTS)/3_3_place_gp.v \
	  $(PNR_EXE) -threads $(PNR_CORES) -exit $(PNR_ROOT)/flow/export_def.tcl \
	  > $(PNR_OBJECTS)/3_3_place_gp.def.log
	$(MAKE) -f $(PNR_ROOT)/tools/pnr.mk check-targets

# Global route, and its overflow drawn over the floorplan.
groute: place
	$(PNR_STEPS) $(PNR_GROUTE_STEPS)
	STAGE_ODB=$(PNR_RESULTS)/5_1_grt.odb STAGE_DEF=$(PNR_RESULTS)/5_1_grt.def \
	  $(PNR_EXE) -threads $(PNR_CORES) -exit $(PNR_ROOT)/flow/export_def.tcl \
	  > $(PNR_OBJECTS)/5_1_grt.def.log
	python3 $(PNR_ROOT)/flow/congestion_map.py --def $(PNR_RESULTS)/5_1_grt.def \
	  --congestion $(PNR_REPORTS)/congestion.rpt --lef $(PNR_LEFS) \
	  --png $(PNR_REPORTS)/5_1_grt_congestion.png

# Static drop after the clock tree, at the slow corner.
ir: groute
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=5_1_ir_drop \
	  CHECK_ODB=5_1_grt.odb CHECK_SDC=5_1_grt.sdc

# ============================================================================
# Checks and pictures
# ============================================================================

check-targets:
	python3 $(PNR_ROOT)/flow/check_targets.py --def $(PNR_RESULTS)/3_3_place_gp.def \
	  --config $(PNR_CONFIG) $(PNR_AREA_ARGS) --lef $(PNR_LEFS)

# The picture is drawn at twice its size and halved, so that standard cells
# show and the file stays small.
picture:
	rm -f $(PNR_OBJECTS)/3_3_place_gp.png
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_LEFS)" PICTURE_DEF=$(PNR_RESULTS)/3_3_place_gp.def \
	  PICTURE_PNG=$(PNR_OBJECTS)/3_3_place_gp.png PICTURE_WIDTH=1200 \
	  $(PNR_VIEWER) -threads $(PNR_CORES) -no_init -exit $(PNR_ROOT)/flow/picture.tcl > $(PNR_OBJECTS)/picture.log
	@test -s $(PNR_OBJECTS)/3_3_place_gp.png || { echo "pnr: no picture written"; exit 1; }
	python3 $(PNR_ROOT)/flow/shrink_png.py $(PNR_OBJECTS)/3_3_place_gp.png $(PNR_PICTURE)
