# -----------------------------------------------------------------------------
# backend.mk : clock tree, routing, GDS and hand-off views
# -----------------------------------------------------------------------------
# Included from the Makefile. Every stage reads the previous stage's
# database from $(BUILD_DIR) and reruns when its inputs change.

SDC_FILES := constraints/func.sdc constraints/common.sdc

# =============================================================================
# Clock tree
# =============================================================================
# Trunk, taps and branches are clock inverters, placed by the stage. The
# tree builder builds below the clock gates with the buffers listed here.
export CTS_TRUNK_CELL        ?= CKINVDCx20_ASAP7_75t_L
export CTS_BRANCH_CELL       ?= CKINVDCx12_ASAP7_75t_L
export CTS_TWIN_CELL         ?= BUFx4_ASAP7_75t_L
export CTS_DELAY_CELL        ?= BUFx2_ASAP7_75t_L
export CTS_BUF_LIST          ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF          ?= BUFx12f_ASAP7_75t_L
export CTS_ARGS              ?= -sink_clustering_buffer BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE      ?= 30
export CTS_CLUSTER_DIAMETER  ?= 50
export CTS_GATE_SINKS        ?= 320
export CTS_GATE_EXTENT       ?= 60
export CTS_BRANCH_GATES      ?= 8
export CTS_DELAY_STEP        ?= 15
export CTS_BALANCE_MARGIN    ?= 20
# Taps a lane channel holds, one for each band of its gates by height
export CTS_TAP_PARTS         ?= 2

# Clock wires are estimated at M6's default width (the platform's 11.9 ohm/um
# and 0.176 fF/um). Run 7 estimated them at the wide rule's third of that;
# its extracted trunk wires took the delay of default-width wires (38.8 ps
# over the 160 um from the west node to the centre at SS), and the tap and
# gate nets ran in part on M4 and M5.
export CTS_WIRE_RESISTANCE   ?= 0.0119
export CTS_WIRE_CAPACITANCE  ?= 0.176

# Repair after the tree
export TNS_END_PERCENT       ?= 100
export HOLD_SLACK_MARGIN     ?= 15

CTS_SETTINGS := CTS_TRUNK_CELL CTS_BRANCH_CELL CTS_TWIN_CELL CTS_DELAY_CELL CTS_BUF_LIST CTS_ROOT_BUF \
                CTS_ARGS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_SINKS CTS_GATE_EXTENT \
                CTS_BRANCH_GATES CTS_DELAY_STEP CTS_BALANCE_MARGIN CTS_TAP_PARTS CTS_WIRE_RESISTANCE CTS_WIRE_CAPACITANCE \
                TNS_END_PERCENT HOLD_SLACK_MARGIN

.PHONY: cts
cts: place
	@$(STAGE) --name 4_1_cts --outputs $(BUILD_DIR)/4_1_cts.odb \
	  --inputs flow/scripts/cts.tcl flow/scripts/scan_order.tcl $(VIEWS) $(BUILD_DIR)/3_3_resize.odb $(SDC_FILES) \
	  --settings $(CTS_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/cts.tcl
	@grep -E '^(balance|tap|csr_clk|wns|tns|worst)' $(BUILD_DIR)/logs/4_1_cts.log | tail -16

# =============================================================================
# Global route
# =============================================================================
# Adjustments by layer, chosen from the congestion of the first global route
export MIN_CLOCK_ROUTING_LAYER ?= M6
export GRT_LAYER_ADJUSTMENTS   ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25

.PHONY: grt
grt: cts
	@$(STAGE) --name 5_1_grt --outputs $(BUILD_DIR)/5_1_grt.odb \
	  --inputs flow/scripts/grt.tcl $(VIEWS) $(BUILD_DIR)/4_1_cts.odb $(SDC_FILES) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS \
	    $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/grt.tcl || \
	  { test -f $(BUILD_DIR)/5_1_grt_failed.odb && \
	    head -40 $(BUILD_DIR)/5_1_grt_congestion.rpt && \
	    openroad -python -no_splash -exit flow/scripts/congestion.py $(BUILD_DIR)/5_1_grt_failed.odb \
	      $(BUILD_DIR)/5_1_grt_congestion.rpt $(BUILD_DIR)/5_1_grt_congestion.png $(KLAYOUT_PACKAGES); \
	    exit 1; }

# =============================================================================
# Detailed route
# =============================================================================
export DETAILED_ROUTE_END_ITERATION ?= 64

.PHONY: route
route: grt
	@$(STAGE) --name 5_2_route --outputs $(BUILD_DIR)/5_2_route.odb \
	  --inputs flow/scripts/route.tcl $(VIEWS) $(BUILD_DIR)/5_1_grt.odb \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION \
	    $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/route.tcl
	@grep -E 'violations left' $(BUILD_DIR)/logs/5_2_route.log

# =============================================================================
# Repair on the routed database
# =============================================================================
# Setup and hold are repaired with parasitics extracted from the routed
# wires, and the nets of new, resized or moved cells are routed again.
.PHONY: repair
repair: route
	@$(STAGE) --name 5_3_repair --outputs $(BUILD_DIR)/5_3_repair.odb \
	  --inputs flow/scripts/repair.tcl flow/scripts/net_names.tcl $(VIEWS) $(BUILD_DIR)/5_2_route.odb $(SDC_FILES) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION \
	    TNS_END_PERCENT HOLD_SLACK_MARGIN $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/repair.tcl
	@grep -E '^(repair:|detailed route:)' $(BUILD_DIR)/logs/5_3_repair.log

# =============================================================================
# Fill, final checks, netlist and parasitics
# =============================================================================
export FILL_CELLS ?= FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

.PHONY: finish
finish: repair
	@$(STAGE) --name 6_final --outputs $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def \
	    $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef \
	  --inputs flow/scripts/finish.tcl flow/scripts/net_names.tcl $(VIEWS) $(BUILD_DIR)/5_3_repair.odb $(SDC_FILES) \
	  --settings FILL_CELLS $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/finish.tcl
	@head -4 $(BUILD_DIR)/6_final_timing.rpt

# =============================================================================
# GDS
# =============================================================================
.PHONY: gds
gds: finish
	@$(STAGE) --name 6_gds --outputs $(BUILD_DIR)/6_final.gds \
	  --inputs flow/scripts/gds.py $(BUILD_DIR)/6_final.def --settings $(FLOW_SETTINGS) -- \
	  $${PYTHON_EXE:-python3} flow/scripts/gds.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds

# =============================================================================
# Layout picture
# =============================================================================
# Cells, flops and macros of the final database, fillers left out. It reads
# the database as it stands and builds nothing.
.PHONY: layout-image
layout-image:
	openroad -python -no_splash -exit flow/scripts/image.py \
	  $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.png $(KLAYOUT_PACKAGES)
	convert $(BUILD_DIR)/6_final.png -resize 640x416 -colors 64 runs/layout.png

# =============================================================================
# Hand-off views
# =============================================================================
# Netlist, SPEF and GDS come from the stages above. The constraints of each
# mode, the LEF abstract and a timing model for each corner are written here,
# each in a session of its own.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

.PHONY: views
views: gds
	@$(STAGE) --name 6_views \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/brotli_verifier_$(corner).lib) \
	    $(foreach mode,$(VIEW_MODES),$(BUILD_DIR)/views/brotli_verifier_$(mode).sdc) \
	    $(BUILD_DIR)/views/brotli_verifier.lef \
	  --inputs flow/scripts/abstract.tcl $(VIEWS) $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef \
	    constraints/shift.sdc $(SDC_FILES) \
	  --settings $(FLOW_SETTINGS) -- \
	  bash -c '$(foreach mode,$(VIEW_MODES),VIEW_MODE=$(mode) $(OPENROAD) flow/scripts/abstract.tcl &&) \
	           $(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(OPENROAD) flow/scripts/abstract.tcl &&) true'
	@ls $(BUILD_DIR)/views

# =============================================================================
# Sign-off
# =============================================================================
# Builds every stage whose inputs changed, from a clean checkout all of
# them, then runs the signoff command and the project's own checks on the
# final database. Both run to the end, so one run lists every miss.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT   := build/signoff/full
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(BUILD_DIR)/6_final.odb \
	  CHECK_SPEF=$(BUILD_DIR)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status
