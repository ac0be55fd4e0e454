# -----------------------------------------------------------------------------
# Makefile : build targets of brotli_verifier
# -----------------------------------------------------------------------------
SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME     ?= /opt/orfs/flow
PYTHON        ?= python3
NUM_CORES     := 8
LANES         ?= 4
BUILD         ?= build/flow
CI_BUILD      ?= build/flow/ci

RTL_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_PATHS     := $(abspath $(RTL_FILES))

export FLOW_HOME NUM_CORES LANES
export PROJECT_DIR := $(CURDIR)
export BUILD_DIR   := $(abspath $(BUILD))

include flow/config.mk

# The platform's own list is replaced on the command line, so it is repeated
# here. DFFHQx4 has no scan twin.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_SETTINGS := LANES DONT_USE ASAP7_USE_VT CORNER ABC_CLOCK_PERIOD_IN_PS SYNTH_HDL_FRONTEND \
                  SYNTH_ARGS ADDER_MAP_FILE VERILOG_TOP_PARAMS

ORFS_RESULTS  := $(BUILD_DIR)/results/asap7/brotli_verifier/base
ORFS          := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) \
                 RTL_FILES="$(RTL_PATHS)" DONT_USE_CELLS="$(DONT_USE)"
OPENROAD      := openroad -threads $(NUM_CORES) -no_init -no_splash -exit
STAGE         := $(PYTHON) flow/scripts/stage.py --log-dir $(BUILD_DIR)/logs

# Views and settings that every stage of the project's own flow reads
VIEWS         := flow/scripts/views.tcl
FLOW_SETTINGS := NUM_CORES FLOW_HOME

# =============================================================================
# Synthesis
# =============================================================================
.PHONY: synth
synth:
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files and RTL_FILES is empty"; exit 1; }
	@$(STAGE) --name 1_synth --outputs $(BUILD_DIR)/1_synth.v \
	  --inputs $(RTL_PATHS) \
	  --settings $(SYNTH_SETTINGS) $(FLOW_SETTINGS) -- \
	  bash -c '$(ORFS) clean_synth && $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v && cp $(BUILD_DIR)/reports/asap7/brotli_verifier/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt'

# =============================================================================
# Floorplan, macros, pins, taps, power grid and scan
# =============================================================================
.PHONY: floorplan macros pins taps pdn scan
floorplan: synth
	@$(STAGE) --name 2_1_floorplan --outputs $(BUILD_DIR)/2_1_floorplan.odb \
	  --inputs flow/scripts/floorplan.tcl $(VIEWS) $(BUILD_DIR)/1_synth.v \
	  --settings CORE_WIDTH CORE_HEIGHT CORE_MARGIN $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/floorplan.tcl

macros: floorplan
	@$(STAGE) --name 2_2_macros --outputs $(BUILD_DIR)/2_2_macros.odb \
	  --inputs flow/scripts/macros.tcl $(VIEWS) $(BUILD_DIR)/2_1_floorplan.odb \
	  --settings WEST_STRIP_WIDTH MACRO_HALO MACRO_STACK_GAP HOLD_ROOM_WIDTH HOLD_ROOM_DENSITY $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/macros.tcl

pins: macros
	@$(STAGE) --name 2_3_pins --outputs $(BUILD_DIR)/2_3_pins.odb \
	  --inputs flow/scripts/pins.tcl $(VIEWS) $(BUILD_DIR)/2_2_macros.odb \
	  --settings MACRO_HALO HOLD_ROOM_WIDTH $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/pins.tcl

taps: pins
	@$(STAGE) --name 2_4_taps --outputs $(BUILD_DIR)/2_4_taps.odb \
	  --inputs flow/scripts/taps.tcl $(VIEWS) $(BUILD_DIR)/2_3_pins.odb \
	  --settings TAP_DISTANCE MACRO_HALO $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/taps.tcl

pdn: taps
	@$(STAGE) --name 2_5_pdn --outputs $(BUILD_DIR)/2_5_pdn.odb \
	  --inputs flow/scripts/pdn.tcl $(VIEWS) $(BUILD_DIR)/2_4_taps.odb \
	  --settings MACRO_HALO $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/pdn.tcl

scan: pdn
	@$(STAGE) --name 2_6_scan --outputs $(BUILD_DIR)/2_6_scan.odb \
	  --inputs flow/scripts/scan.tcl $(VIEWS) $(BUILD_DIR)/2_5_pdn.odb \
	  --settings $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/scan.tcl

# =============================================================================
# Global placement and its timing report
# =============================================================================
.PHONY: global-place scan-chains resize place
global-place: scan
	@$(STAGE) --name 3_1_place --outputs $(BUILD_DIR)/3_1_place.odb \
	  --inputs flow/scripts/place.tcl $(VIEWS) $(BUILD_DIR)/2_6_scan.odb \
	    constraints/func.sdc constraints/common.sdc \
	  --settings PLACE_DENSITY PLACE_TIMING_REWEIGHT_OVERFLOW MIN_ROUTING_LAYER MAX_ROUTING_LAYER $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/place.tcl

scan-chains: global-place
	@$(STAGE) --name 3_2_scan_chains --outputs $(BUILD_DIR)/3_2_scan_chains.odb \
	  --inputs flow/scripts/scan_chains.tcl $(VIEWS) $(BUILD_DIR)/3_1_place.odb \
	  --settings $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/scan_chains.tcl

resize: scan-chains
	@$(STAGE) --name 3_3_resize --outputs $(BUILD_DIR)/3_3_resize.odb \
	  --inputs flow/scripts/resize.tcl $(VIEWS) $(BUILD_DIR)/3_2_scan_chains.odb \
	    constraints/func.sdc constraints/common.sdc \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_BUFFER_CELL SETUP_SLACK_MARGIN $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/resize.tcl

place: resize
	@$(STAGE) --name 3_4_timing --outputs $(BUILD_DIR)/3_3_resize_timing.rpt \
	  --inputs flow/scripts/timing.tcl $(VIEWS) $(BUILD_DIR)/3_3_resize.odb \
	    constraints/func.sdc constraints/common.sdc \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/timing.tcl
	@head -3 $(BUILD_DIR)/3_3_resize_timing.rpt

# KLayout's Python package draws the picture inside OpenROAD's Python.
KLAYOUT_PACKAGES = $(shell $${PYTHON_EXE:-python3} -c 'import klayout, os; print(os.path.dirname(os.path.dirname(klayout.__file__)))')

.PHONY: image
image: place
	openroad -python -no_splash -exit flow/scripts/image.py \
	  $(BUILD_DIR)/3_3_resize.odb $(BUILD_DIR)/3_3_resize.png $(KLAYOUT_PACKAGES)
	convert $(BUILD_DIR)/3_3_resize.png -resize 640x416 -colors 64 runs/placement.png

# =============================================================================
# Checks
# =============================================================================
.PHONY: check-floorplan ci-checks ci-flow
check-floorplan: place
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(BUILD_DIR)/3_2_scan_chains.odb --config flow/config.mk

ci-checks: place
	$(OPENROAD) flow/scripts/ci_checks.tcl

ci-flow:
	rm -rf $(CI_BUILD)
	$(MAKE) --no-print-directory check-floorplan ci-checks BUILD=$(CI_BUILD)

include scripts/checks.mk
include scripts/proofs.mk
include flow/backend.mk
include eco/eco.mk

# =============================================================================
# Continuous integration
# =============================================================================
# .ci/run calls `make ci`. The signoff command is installed on the machine and
# runs the sign-off checks; the project's own checks run beside it.
SIGNOFF_CONFIG := signoff/brotli_verifier.toml
PYTHON_TEST    ?= $(PYTHON)
CI_CORES       := 8

.PHONY: model-test function early ci
model-test:
	$(PYTHON_TEST) -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/function

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CI_BUILD)/3_3_resize.odb -j $(CI_CORES) --out build/signoff/early

# The function checks and the flow run side by side, each on 8 threads.
ci: model-test
	$(MAKE) --no-print-directory -j 2 --output-sync=target function early
	$(MAKE) --no-print-directory check-xstate
	$(MAKE) --no-print-directory proofs
	@echo "ci: model tests, function checks, flow with early sign-off, four-state reset and proofs passed"
