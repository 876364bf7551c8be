# Conduit-DPS build

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     ?= $(CURDIR)/build/flow
RTL_DIR   ?= $(CURDIR)/rtl
OPENROAD  ?= openroad
STA       ?= sta
PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# ORFS runs in its own folder, so every path we hand it is absolute
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  RTL_DIR=$(abspath $(RTL_DIR)) \
  WORK_HOME=$(BUILD) \
  RESULTS_DIR=$(BUILD)/results \
  LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports \
  OBJECTS_DIR=$(BUILD)/objects \
  NUM_CORES=$(THREADS)

RESULTS = $(BUILD)/results
DESIGN  = conduit_dps

# The commit of the checkout, taken once when make starts, before a run writes its own record into
# the work tree, and handed to every sub-make
ifndef RUN_COMMIT
RUN_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
endif
export RUN_COMMIT

.PHONY: synth floorplan place global-place ci-place check-floorplan place-report clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory place-report
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(RESULTS)/3_place.odb

# CI stops after global placement, with scan stitched
global-place:
	$(ORFS) 3_3_place_gp

ci-place: global-place
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(RESULTS)/3_3_place_gp.odb PLACEMENT=global
	signoff run signoff/conduit_dps.toml --early $(RESULTS)/3_3_place_gp.odb

DATABASE  ?= $(RESULTS)/3_place.odb
PLACEMENT ?= detailed

check-floorplan:
	DATABASE=$(DATABASE) FLOW_CONFIG=$(CURDIR)/flow/config.mk PLACEMENT=$(PLACEMENT) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/check_floorplan.tcl

# Placed timing, SRAM paths and pictures, in build/flow/reports/place
place-report:
	DATABASE=$(RESULTS)/3_place.odb REPORT_DIR=$(BUILD)/reports/place \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/place_report.tcl
	$(PYTHON) flow/scripts/place_images.py $(BUILD)/reports/place

# Clock tree, routing and the final layout. Each stage writes its own database, and ORFS reruns
# only the stages whose inputs changed.
.PHONY: cts route final fill gds flow layout-image

# Hold in the test modes, one session for each corner and mode, on the database of the tree
TEST_HOLD = $(BUILD)/objects/test_mode_hold.done
TEST_HOLD_STEPS = fast:capture fast:shift slow:capture slow:shift
# Routed and extracted, the group clocks reached the synchronizers 0.4 ns later than the estimate
# and the link outputs ended up to 0.36 ns short of it, while the SPI output chains came within
# 0.05 ns of sign-off
TEST_HOLD_MARGIN = 0.5
TEST_HOLD_OUTPUT_MARGIN = 0.15
# Register pins keep 0.1 ns on the estimate in the test modes: the worst scan path of the release
# run before this margin came out at 0.017 ns at sign-off's fast corner
TEST_HOLD_INTERNAL_MARGIN = 0.1

cts:
	$(ORFS) cts
	$(MAKE) --no-print-directory $(TEST_HOLD)

$(TEST_HOLD): $(RESULTS)/4_1_cts.odb flow/scripts/test_mode_hold.tcl flow/sdc/shift.sdc flow/sdc/capture.sdc
	for step in $(TEST_HOLD_STEPS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/test_mode_hold.tcl CORNERS=$${step%%:*} TEST_MODE=$${step##*:} \
	    TEST_HOLD_MARGIN=$(TEST_HOLD_MARGIN) TEST_HOLD_OUTPUT_MARGIN=$(TEST_HOLD_OUTPUT_MARGIN) \
	    TEST_HOLD_INTERNAL_MARGIN=$(TEST_HOLD_INTERNAL_MARGIN) RUN_LOG_NAME_STEM=4_2_test_hold_$${step%%:*}_$${step##*:} > /dev/null || exit 1; \
	done
	touch $@

route: cts
	$(ORFS) route
	$(MAKE) --no-print-directory $(ECO_HOLD)

# The ECO stage on the routed database, with extracted parasitics, in two rounds of incremental
# routing. First the clock trim: the SRAM read-clock leads and the output clock tree's leaf buffers,
# measured at the slow corner in functional mode.
# Then hold in the test modes at the fast corner, one session for each mode, on the trimmed
# database: ports and register pins short of their margins get cells in front of them. The scans
# run again on the result for the record.
ECO_HOLD = $(BUILD)/objects/eco_hold.done
# Outputs: 0.18 ns keeps the tester's output hold of release 1.0 (0.1786 ns at irq); outputs short
# by up to ECO_SMALL_LIMIT get ECO_SMALL_CELL at the head of their chain, as many as their
# functional setup at the slow corner allows above ECO_SETUP_FLOOR (release 1.0's pin-bound setup,
# +0.947 ns), and the rest whole delay cells at the pad
ECO_HOLD_MARGIN = 0.18
ECO_SMALL_LIMIT = 0.05
ECO_SMALL_CELL = sg13g2_buf_1
ECO_SETUP_FLOOR = 0.95
# SRAM read-clock lead on the routed database at the slow corner: the floor keeps the SRAM read
# setup of release 1.0 (lead 0.187 ns at +0.982 ns), the ceiling its core skew (0.401 at 0.500)
ECO_SRAM_LEAD_MIN = 0.19
ECO_SRAM_LEAD_MAX = 0.40
# No SRAM read clock ends more than the skew limit less this margin before the latest core register
ECO_SKEW_MARGIN = 0.05
# The output clock tree's leaf buffers, each of which drives one register beside it
ECO_OUT_LEAF_CELL = sg13g2_buf_2
ECO_CLOCK = $(BUILD)/objects/eco_clock_$(1).list
ECO_SETUP = $(BUILD)/objects/eco_setup_$(1).tsv
# Register pins in the test modes, on the same extraction, which matched sign-off's slack
ECO_INTERNAL_MARGIN = 0.05
ECO_MODES = shift capture
ECO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
eco_pins = $(BUILD)/objects/eco_hold_$(1)_$(2).pins
ECO_CLOCK_ENV = CORNERS=slow ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_CAP_SCALE=1.12 \
  ECO_SRAM_LEAD_MIN=$(ECO_SRAM_LEAD_MIN) ECO_SRAM_LEAD_MAX=$(ECO_SRAM_LEAD_MAX) ECO_OUT_LEAF_CELL=$(ECO_OUT_LEAF_CELL) \
  ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN)
ECO_HOLD_ENV = CORNERS=fast ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_CAP_SCALE=0.88 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SMALL_LIMIT=$(ECO_SMALL_LIMIT) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_INTERNAL_MARGIN=$(ECO_INTERNAL_MARGIN)
ECO_SETUP_ENV = CORNERS=slow TEST_MODE=func ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_CAP_SCALE=1.12

$(ECO_HOLD): $(RESULTS)/5_3_fillcell.odb flow/scripts/eco_hold_scan.tcl flow/scripts/eco_hold_apply.tcl \
  flow/scripts/eco_clock_scan.tcl flow/scripts/clock_skew.tcl flow/sdc/shift.sdc flow/sdc/capture.sdc flow/sdc/func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_scan.tcl $(ECO_CLOCK_ENV) \
	  ECO_INPUT=5_3_fillcell.odb ECO_CLOCK=$(call ECO_CLOCK,before) RUN_LOG_NAME_STEM=5_4_eco_clock_scan > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_apply.tcl CORNERS=fast ECO_RCX_RULES=$(ECO_RCX_RULES) \
	  ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_clock.odb ECO_SMALL_CELL=$(ECO_SMALL_CELL) \
	  ECO_PINS=$(call ECO_CLOCK,before) RUN_LOG_NAME_STEM=5_4_eco_clock_apply > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_scan.tcl $(ECO_SETUP_ENV) ECO_INPUT=5_4_eco_clock.odb \
	  ECO_PINS=$(call eco_pins,before,func) ECO_SETUP=$(call ECO_SETUP,before) \
	  RUN_LOG_NAME_STEM=5_5_eco_scan_func > /dev/null
	for mode in $(ECO_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_scan.tcl $(ECO_HOLD_ENV) TEST_MODE=$$mode \
	    ECO_INPUT=5_4_eco_clock.odb ECO_PINS=$(call eco_pins,before,$$mode) ECO_SETUP=$(call ECO_SETUP,before) \
	    RUN_LOG_NAME_STEM=5_5_eco_scan_$$mode > /dev/null || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_apply.tcl CORNERS=fast ECO_RCX_RULES=$(ECO_RCX_RULES) \
	  ECO_INPUT=5_4_eco_clock.odb ECO_OUTPUT=5_route.odb ECO_SMALL_CELL=$(ECO_SMALL_CELL) \
	  ECO_PINS="$(foreach mode,$(ECO_MODES),$(call eco_pins,before,$(mode)))" \
	  RUN_LOG_NAME_STEM=5_5_eco_apply > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_scan.tcl $(ECO_SETUP_ENV) ECO_INPUT=5_route.odb \
	  ECO_PINS=$(call eco_pins,after,func) ECO_SETUP=$(call ECO_SETUP,after) \
	  RUN_LOG_NAME_STEM=5_6_eco_check_func > /dev/null
	for mode in $(ECO_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_scan.tcl $(ECO_HOLD_ENV) TEST_MODE=$$mode \
	    ECO_INPUT=5_route.odb ECO_PINS=$(call eco_pins,after,$$mode) ECO_SETUP=$(call ECO_SETUP,after) \
	    RUN_LOG_NAME_STEM=5_6_eco_check_$$mode > /dev/null || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_scan.tcl $(ECO_CLOCK_ENV) \
	  ECO_INPUT=5_route.odb ECO_CLOCK=$(call ECO_CLOCK,after) RUN_LOG_NAME_STEM=5_6_eco_clock_check > /dev/null
	grep -h "FLW-099[1-6]\|FLW-098[4-8]\|FLW-103[0-9]\|FLW-104[3-6]" $(BUILD)/logs/5_4_eco_clock_*.log \
	  $(BUILD)/logs/5_5_eco_*.log $(BUILD)/logs/5_6_eco_check_*.log $(BUILD)/logs/5_6_eco_clock_check.log
	touch $@

# The kit's seal ring goes in with the GDS merge. Activ and GatPoly fill in tiles go outside every
# cell, the kit's metal fill follows, and our own finer metal fill tops up the 800 um windows that
# the kit's fill leaves thin. The kit's density deck then runs on the filled GDS. Its markers are
# printed and left to sign-off's drc check, so that the rebuild goes on to sign-off, while a deck
# that leaves no report stops the flow.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
DIE_AREA   := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)
SEAL_RING   = $(BUILD)/objects/sealring.gds
FILL_STEPS  = $(BUILD)/objects/fill
DENSITY_DIR = $(BUILD)/reports/density

$(SEAL_RING): flow/config.mk
	mkdir -p $(@D)
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(word 3,$(DIE_AREA)) \
	  -rd height=$(word 4,$(DIE_AREA)) -rd output=$@ > $(@D)/sealring.log 2>&1

final: $(SEAL_RING) route
	$(ORFS) finish SEAL_GDS=$(SEAL_RING)
	DATABASE=$(RESULTS)/6_final.odb OUTPUT=$(RESULTS)/6_final.odb \
	  $(OPENROAD) -exit -no_init flow/scripts/unique_names.tcl > $(BUILD)/logs/6_names.log 2>&1
	$(MAKE) --no-print-directory fill

fill:
	mkdir -p $(FILL_STEPS)
	klayout -b -r flow/scripts/device_fill.py -rd input=$(RESULTS)/6_1_merged.gds -rd output=$(FILL_STEPS)/device.gds \
	  > $(FILL_STEPS)/device.log 2>&1 || { tail -5 $(FILL_STEPS)/device.log; exit 1; }
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(FILL_STEPS)/kit.gds -rd no_activ \
	  $(FILL_STEPS)/device.gds > $(FILL_STEPS)/kit.log 2>&1 || { tail -5 $(FILL_STEPS)/kit.log; exit 1; }
	klayout -b -r flow/scripts/metal_fill.drc -rd input=$(FILL_STEPS)/kit.gds -rd output=$(RESULTS)/6_final.gds \
	  -rd threads=$(THREADS) > $(FILL_STEPS)/metal.log 2>&1 || { tail -5 $(FILL_STEPS)/metal.log; exit 1; }
	rm -rf $(DENSITY_DIR)
	$(PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(RESULTS)/6_final.gds --topcell=$(DESIGN) --density_only \
	  --density_thr=$(THREADS) --run_dir=$(DENSITY_DIR) > $(FILL_STEPS)/density.log 2>&1 || true
	$(PYTHON) flow/scripts/density_markers.py $(DENSITY_DIR) > $(FILL_STEPS)/density.txt; \
	  status=$$?; cat $(FILL_STEPS)/density.txt; test $$status -le 1

gds: final

# Picture of the routed chip for the README
layout-image:
	mkdir -p runs/img
	$(PYTHON) flow/scripts/layout_image.py $(RESULTS)/6_final.gds runs/img/layout.png

# Synthesis to the final GDS, with the placement checks on the way
flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory final

clean-flow:
	rm -rf $(BUILD)

# Project checks beside sign-off
-include checks.mk

# CI: function checks of sign-off, then the flow through global placement with its own checks
SIGNOFF_CONFIG = signoff/conduit_dps.toml

.PHONY: test function-check

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci-function -j $(THREADS)

test: function-check deck-cases ci-place

# Hand-off views of the final layout: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode,
# pin list and scan chains. Every view is written from the final database, read back, and listed
# with its checksum in the manifest.
HANDOFF_DIR   = $(BUILD)/handoff
HANDOFF_LOGS  = $(BUILD)/logs/handoff
HANDOFF_MODES = func shift capture bist
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
liberty_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
liberty_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib)
liberty_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)

# A session's log is shown and the target stops when the session fails or warns
problems = grep $(1) -iE "^\[?(warning|error)" $(2)
run_logged = $(1) > $(2) 2>&1 && ! $(call problems,-q,$(2)) \
  || { $(call problems,-m5,$(2)) || tail -3 $(2); echo "HANDOFF FAIL: see $(2)"; exit 1; }

.PHONY: handoff handoff-check

handoff:
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/conduit_dps*
	for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(liberty_slow)";; typ) libs="$(liberty_typ)";; fast) libs="$(liberty_fast)";; esac; \
	  $(call run_logged,CORNER=$$corner LIBERTY="$$libs" DATABASE=$(RESULTS)/6_final.odb SDC=$(CURDIR)/flow/sdc/func.sdc \
	    HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/handoff.tcl,$(HANDOFF_LOGS)/$$corner.log); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call run_logged,MODE=$$mode LIBERTY="$(liberty_typ)" DATABASE=$(RESULTS)/6_final.odb SDC_DIR=$(CURDIR)/flow/sdc \
	    HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$$mode.log); \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/conduit_dps.gds
	$(MAKE) --no-print-directory pin-list PIN_LIST=$(HANDOFF_DIR)/conduit_dps.pins.csv
	$(MAKE) --no-print-directory scan-chains CHAIN_LIST=$(HANDOFF_DIR)/conduit_dps.chains
	$(MAKE) --no-print-directory check-spares SPARE_LIST=$(HANDOFF_DIR)/conduit_dps.spares
	$(MAKE) --no-print-directory handoff-check

# Each view read back as its user reads it: the LEF and the models in OpenROAD with their pins
# compared, the netlist in OpenSTA with each corner's SPEF and each mode's SDC
handoff-check:
	mkdir -p $(HANDOFF_LOGS)
	$(call run_logged,HANDOFF_DIR=$(HANDOFF_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(OPENROAD) -exit -no_init flow/scripts/handoff_abstract_check.tcl,$(HANDOFF_LOGS)/check_abstract.log)
	grep -E "^(LEF|slow|typ|fast)" $(HANDOFF_LOGS)/check_abstract.log
	for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(liberty_slow)";; typ) libs="$(liberty_typ)";; fast) libs="$(liberty_fast)";; esac; \
	  $(call run_logged,CORNER=$$corner LIBERTY="$$libs" HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) flow/scripts/handoff_netlist_check.tcl,$(HANDOFF_LOGS)/check_$$corner.log); \
	  grep -q "^READBACK END" $(HANDOFF_LOGS)/check_$$corner.log || { echo "HANDOFF FAIL: see $(HANDOFF_LOGS)/check_$$corner.log"; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call run_logged,MODE=$$mode LIBERTY="$(liberty_typ)" HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) flow/scripts/handoff_netlist_check.tcl,$(HANDOFF_LOGS)/check_$$mode.log); \
	  grep -q "^READBACK END" $(HANDOFF_LOGS)/check_$$mode.log || { echo "HANDOFF FAIL: see $(HANDOFF_LOGS)/check_$$mode.log"; exit 1; }; \
	  echo "$$mode $$(grep '^clocks:' $(HANDOFF_LOGS)/check_$$mode.log)"; \
	done
	$(PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF_DIR) --database $(RESULTS)/6_final.odb \
	  --commit "$(RUN_COMMIT)"

# The whole rebuild: synthesis to GDS and the hand-off views, then sign-off, the project's own
# checks on the final database and the documents' generated parts. Each part runs to the end, and
# the target fails if any failed.
.PHONY: signoff signoff-run

# The whole run records its main figures in runs/signoff.csv, which is committed with the run
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record

signoff:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory handoff
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k checks NETLIST=$(RESULTS)/6_final.odb ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory -k docs || status=1; \
	exit $$status

# The generated parts of the documents, from this build: the chain table and BIST run times of the
# test procedure, the pinout, and the tables and drop maps of both IR drop reports. Each names the
# run and the commit, and the regenerated files are committed with the run's record.
# RUN_NAME names the run without the word run, as in RUN_NAME="release 1.0".
RUN_NAME ?= make signoff
.PHONY: docs

docs:
	$(MAKE) --no-print-directory procedure-figures NETLIST=$(RESULTS)/6_final.odb \
	  FIGURES_RUN="$(RUN_NAME) run (commit $(RUN_COMMIT))"
	$(MAKE) --no-print-directory pinout-doc PINOUT_RUN="the $(RUN_NAME) run (commit $(RUN_COMMIT))"
	$(MAKE) --no-print-directory ir-report IR_RUN="$(RUN_NAME)" IR_COMMIT="$(RUN_COMMIT)"
