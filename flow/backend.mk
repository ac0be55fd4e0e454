# -----------------------------------------------------------------------------
# backend.mk : clock tree, routing, GDS and hand-off views
# -----------------------------------------------------------------------------
# Included from the Makefile. Every stage reads the previous stage's
# database from $(BUILD_DIR) and reruns when its inputs change.

SDC_FILES := constraints/func.sdc constraints/common.sdc

# =============================================================================
# Clock tree
# =============================================================================
# Trunk, taps, branches and gates are placed by the stage, and the tree
# builder builds below the gates with the buffers listed here. BUFx12f
# repeaters every 120 um give the lowest trunk delay per micrometre on
# default-width M6 (0.35 ps/um at SS against 0.41 for the LVT cell) with a
# slew of 55 ps. Trunk, tap, branch and gate cells and the delay cells at
# the taps are SLVT, the delay cells ahead of the gates and the tree
# builder's buffers LVT.
export CTS_TRUNK_CELL        ?= BUFx12f_ASAP7_75t_SL
export CTS_TRUNK_SPACING     ?= 120
export CTS_TAP_CELL          ?= BUFx16f_ASAP7_75t_SL
export CTS_BRANCH_CELL       ?= BUFx16f_ASAP7_75t_SL
export CTS_GATE_CELL         ?= ICGx4_ASAP7_75t_SL
export CTS_TWIN_CELL         ?= BUFx4_ASAP7_75t_SL
export CTS_DELAY_CELL        ?= BUFx2_ASAP7_75t_L
export CTS_TAP_DELAY_CELL    ?= BUFx2_ASAP7_75t_SL
export CTS_BUF_LIST          ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF          ?= BUFx12f_ASAP7_75t_L
export CTS_ARGS              ?= -sink_clustering_buffer BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE      ?= 24
export CTS_CLUSTER_DIAMETER  ?= 40
export CTS_GATE_SINKS        ?= 96
export CTS_GATE_EXTENT       ?= 40
export CTS_BRANCH_GATES      ?= 8
export CTS_DELAY_STEP        ?= 15
export CTS_BALANCE_MARGIN    ?= 20
# Taps a lane channel holds, one for each band of its gates by height, and
# the distance from the trunk beyond which a band gets a feed buffer
export CTS_TAP_PARTS         ?= 3
export CTS_TAP_REACH         ?= 40

# Clock wires are estimated at M6's default width (the platform's 11.9 ohm/um
# and 0.176 fF/um). The extraction reads the wide rule's wires at about the
# default width's resistance, and the global router puts the nets that
# drive clock gates and registers on M2 to M5.
export CTS_WIRE_RESISTANCE   ?= 0.0119
export CTS_WIRE_CAPACITANCE  ?= 0.176

# Repair after the tree
export TNS_END_PERCENT       ?= 100
export HOLD_SLACK_MARGIN     ?= 15

CTS_SETTINGS := CTS_TRUNK_CELL CTS_TRUNK_SPACING CTS_TAP_CELL CTS_BRANCH_CELL CTS_GATE_CELL CTS_TWIN_CELL \
                CTS_DELAY_CELL CTS_TAP_DELAY_CELL CTS_BUF_LIST CTS_ROOT_BUF \
                CTS_ARGS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                CTS_GATE_SINKS CTS_GATE_EXTENT \
                CTS_BRANCH_GATES CTS_DELAY_STEP CTS_BALANCE_MARGIN CTS_TAP_PARTS CTS_TAP_REACH \
                CTS_WIRE_RESISTANCE CTS_WIRE_CAPACITANCE \
                TNS_END_PERCENT HOLD_SLACK_MARGIN

.PHONY: cts
cts: place
	@$(STAGE) --name 4_1_cts --outputs $(BUILD_DIR)/4_1_cts.odb \
	  --inputs flow/scripts/cts.tcl flow/scripts/scan_order.tcl $(VIEWS) $(BUILD_DIR)/3_3_resize.odb $(SDC_FILES) \
	  --settings $(CTS_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/cts.tcl
	@grep -E '^(trunk|balance|tap|csr_clk|wns|tns|worst)' $(BUILD_DIR)/logs/4_1_cts.log | tail -24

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
# Slew, capacitance, setup and hold are repaired in one round with parasitics
# extracted from the routed wires. Only the nets of new, resized, moved or
# reconnected cells lose their wires (eco_round.tcl). The round's detailed
# route runs in a stage of its own, since the router needs the memory of a
# first route besides the repair session's timing graph.
# The slew target is 15% under the limit because a changed net's Steiner
# estimate reads low. On run 17, a margin of 5% left a buffer of 90 loads
# 1.4 ps over the limit once its input net had been routed again.
export REPAIR_SLEW_MARGIN    ?= 15
export REPAIR_CAP_MARGIN     ?= 5

# Changed nets are estimated from Steiner trees until the next extraction.
# On run 10 the round met setup by +0.4 ps on that estimate alone, so the
# setup target keeps a margin for the new wires.
export REPAIR_SETUP_MARGIN   ?= 10

# The extraction runs in a session of its own, since the extractor orders
# every wire in place: the repair session reads the named copy that
# extract.tcl writes ahead of the extraction. ECO_ROUTE_SCOPE = changed
# routes only the round's nets around the other wires; on the ECO's first
# round it broke no net, but stopped twice on a register's scan enable pin
# without an access point (DRT-1231) after 15 minutes, so every net is
# routed again (all).
export ECO_ROUTE_SCOPE ?= all

.PHONY: repair reroute
repair: route
	@$(STAGE) --name 5_3_extract --outputs $(BUILD_DIR)/5_2_route_named.odb $(BUILD_DIR)/5_2_route.spef \
	  --inputs flow/scripts/extract.tcl flow/scripts/eco_round.tcl flow/scripts/net_names.tcl $(VIEWS) \
	    $(BUILD_DIR)/5_2_route.odb --settings $(FLOW_SETTINGS) -- \
	  env EXTRACT_DIR=$(BUILD_DIR) EXTRACT_NAME=5_2_route $(OPENROAD) flow/scripts/extract.tcl
	@$(STAGE) --name 5_3_repair --outputs $(BUILD_DIR)/5_3_repair_grt.odb $(BUILD_DIR)/5_3_repair_round.tcl \
	  --inputs flow/scripts/repair.tcl flow/scripts/eco_round.tcl flow/scripts/net_names.tcl $(VIEWS) \
	    $(BUILD_DIR)/5_2_route_named.odb $(BUILD_DIR)/5_2_route.spef $(SDC_FILES) \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
	    TNS_END_PERCENT HOLD_SLACK_MARGIN REPAIR_SETUP_MARGIN REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN $(FLOW_SETTINGS) -- \
	  $(OPENROAD) flow/scripts/repair.tcl
	@grep -E -A6 '^(eco round|timing after)' $(BUILD_DIR)/logs/5_3_repair.log

reroute: repair
	@$(STAGE) --name 5_4_reroute --outputs $(BUILD_DIR)/5_3_repair.odb \
	  --inputs flow/scripts/eco_route.tcl flow/scripts/eco_round.tcl flow/scripts/net_names.tcl $(VIEWS) \
	    $(BUILD_DIR)/5_3_repair_grt.odb $(BUILD_DIR)/5_3_repair_round.tcl \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION \
	    FILL_CELLS ECO_ROUTE_SCOPE $(FLOW_SETTINGS) -- \
	  env ECO_ROUTE_DIR=$(BUILD_DIR) ECO_ROUTE_NAME=5_3_repair $(OPENROAD) flow/scripts/eco_route.tcl
	@grep -E '^eco route' $(BUILD_DIR)/logs/5_4_reroute.log

# =============================================================================
# Fill, final checks, netlist and parasitics
# =============================================================================
export FILL_CELLS ?= FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Setup target of the final Vt swaps, in ps
export FINAL_SETUP_MARGIN ?= 5

.PHONY: finish
finish: reroute
	@$(STAGE) --name 6_final --outputs $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def \
	    $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef \
	  --inputs flow/scripts/finish.tcl flow/scripts/eco_round.tcl flow/scripts/vt_swap.tcl flow/scripts/vt_apply.tcl \
	    flow/scripts/net_names.tcl $(VIEWS) $(BUILD_DIR)/5_3_repair.odb $(SDC_FILES) \
	  --settings FILL_CELLS FINAL_SETUP_MARGIN $(FLOW_SETTINGS) -- \
	  bash -c '$(OPENROAD) flow/scripts/finish.tcl && $(OPENROAD) flow/scripts/vt_apply.tcl'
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
# The views of one revision are written from its routed database into a
# folder of their own. `make views` builds the base revision first. The ECO
# revision names its own inputs and calls the second target directly, as in
#   make revision-views VIEW_BUILD=build/eco VIEW_OUT=build/views/eco \
#     VIEW_FUNC_SDC=eco/func.sdc VIEW_PERIOD=1111
VIEW_BUILD      ?= $(BUILD_DIR)
VIEW_OUT        ?= build/views/base
VIEW_DATABASE   ?= $(VIEW_BUILD)/6_final.odb
VIEW_SPEF       ?= $(VIEW_BUILD)/6_final.spef
VIEW_GDS        ?= $(VIEW_BUILD)/6_final.gds
VIEW_FUNC_SDC   ?= constraints/func.sdc
VIEW_PERIOD     ?= 1149
VIEW_WORK       := $(abspath $(VIEW_BUILD))/handoff/$(notdir $(abspath $(VIEW_OUT)))

VIEW_CORNERS    := ss tt ff
VIEW_MODES      := func shift
VIEW_SDC_func    = $(VIEW_FUNC_SDC)
VIEW_SDC_shift   = constraints/shift.sdc
VIEW_VOLTAGE_ss := 0.63
VIEW_VOLTAGE_tt := 0.70
VIEW_VOLTAGE_ff := 0.77

VIEW_ENV         = VIEW_OUT=$(abspath $(VIEW_OUT)) VIEW_DATABASE=$(abspath $(VIEW_DATABASE)) \
                   VIEW_SPEF=$(abspath $(VIEW_SPEF))
VIEW_STAGE       = $(PYTHON) flow/scripts/stage.py --log-dir $(VIEW_WORK)/logs
VIEW_FILES       = $(addprefix $(VIEW_OUT)/brotli_verifier,.gds .lef .v .spef .pins \
                     $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views revision-views
views: gds
	@$(MAKE) --no-print-directory revision-views

revision-views:
	@mkdir -p $(VIEW_OUT) $(VIEW_WORK)

# Abstract, pin order and netlist
	@$(VIEW_STAGE) --name abstract \
	  --outputs $(addprefix $(VIEW_OUT)/brotli_verifier,.lef .pins .v) \
	  --inputs flow/scripts/abstract.tcl $(VIEWS) $(VIEW_DATABASE) --settings $(FLOW_SETTINGS) -- \
	  env $(VIEW_ENV) $(OPENROAD) flow/scripts/abstract.tcl

# Constraints of each mode
	@$(foreach mode,$(VIEW_MODES),$(VIEW_STAGE) --name sdc_$(mode) \
	  --outputs $(VIEW_OUT)/brotli_verifier_$(mode).sdc \
	  --inputs flow/scripts/mode_sdc.tcl $(VIEWS) $(VIEW_DATABASE) $(VIEW_SPEF) $(VIEW_SDC_$(mode)) \
	    constraints/common.sdc --settings CORE_CLK_PERIOD $(FLOW_SETTINGS) -- \
	  env $(VIEW_ENV) VIEW_MODE=$(mode) VIEW_SDC=$(abspath $(VIEW_SDC_$(mode))) \
	    $(OPENROAD) flow/scripts/mode_sdc.tcl;)

# The constraints must stand alone before a model is written from them.
	@for sdc in $(foreach mode,$(VIEW_MODES),$(VIEW_OUT)/brotli_verifier_$(mode).sdc); do \
	  status=0; grep -n -E '/opt/|/usr/local/|clock_arrival|(^|[[:space:]])source[[:space:]]' $$sdc || status=$$?; \
	  test $$status -eq 1 || { echo "views: $$sdc names an installed file or helper, or could not be read"; exit 1; }; \
	done
	@grep -q -E '^create_clock -name core_clk -period $(VIEW_PERIOD)(\.0+)? ' $(VIEW_OUT)/brotli_verifier_func.sdc || \
	  { echo "views: the func SDC does not clock core_clk at $(VIEW_PERIOD) ps"; exit 1; }

# Timing model of each corner
	grep -v '^set_driving_cell' $(VIEW_OUT)/brotli_verifier_func.sdc > $(VIEW_WORK)/model_func.sdc
	@$(foreach corner,$(VIEW_CORNERS),$(VIEW_STAGE) --name model_$(corner) \
	  --outputs $(VIEW_OUT)/brotli_verifier_$(corner).lib \
	  --inputs flow/scripts/timing_model.tcl $(VIEWS) $(VIEW_DATABASE) $(VIEW_SPEF) $(VIEW_WORK)/model_func.sdc \
	  --settings $(FLOW_SETTINGS) -- \
	  env $(VIEW_ENV) VIEW_CORNER=$(corner) VIEW_MODEL_SDC=$(VIEW_WORK)/model_func.sdc \
	    $(OPENROAD) flow/scripts/timing_model.tcl;)

# Layout and parasitics as the flow wrote them
	cp $(VIEW_GDS) $(VIEW_OUT)/brotli_verifier.gds
	cp $(VIEW_SPEF) $(VIEW_OUT)/brotli_verifier.spef

# Checks of the views
	@for view in $(VIEW_FILES); do \
	  test -f $$view -a -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@$(foreach corner,$(VIEW_CORNERS),grep -q -E 'nom_voltage[[:space:]]*: $(VIEW_VOLTAGE_$(corner));' $(VIEW_OUT)/brotli_verifier_$(corner).lib || \
	  { echo "views: brotli_verifier_$(corner).lib is not at $(VIEW_VOLTAGE_$(corner)) V"; exit 1; };)
	@pins=$$(grep -c -v '^#' $(VIEW_OUT)/brotli_verifier.pins); lef=$$(grep -c 'USE SIGNAL' $(VIEW_OUT)/brotli_verifier.lef); \
	  test $$pins -eq $$lef || { echo "views: $$pins pins in the pin order file, $$lef signal pins in the LEF"; exit 1; }
	@grep -h '^latency:' $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/logs/model_$(corner).log)
	@ls -l $(VIEW_FILES)

# =============================================================================
# Sign-off
# =============================================================================
# `make signoff` builds every stage whose inputs changed (from a clean
# checkout all of them), the base revision first and then the ECO revision
# on its routed database, and runs the signoff command and the project's own
# checks on both. Both revisions and their views are built before the first
# sign-off run, the base's views beside the ECO rounds, so that the builds
# (about 5.5 hours from a clean checkout) end before the sign-off runs
# (about 3 hours each; two at once do not fit in 47 GB). Every part runs to
# the end, so one run lists every miss.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT   := build/signoff/full
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-base
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 views eco-views || status=1; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

signoff-base: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-own CHECK_ODB=$(BUILD_DIR)/6_final.odb \
	  CHECK_SPEF=$(BUILD_DIR)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status
