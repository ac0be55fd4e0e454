# -----------------------------------------------------------------------------
# config.mk : flow settings of brotli_verifier, by stage
# -----------------------------------------------------------------------------
# Read by the ORFS makefile for synthesis and by the project's own stages,
# which take these values from the environment.

export PROJECT_DIR      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# =============================================================================
# Design
# =============================================================================
export PLATFORM         = asap7
export DESIGN_NAME      = brotli_verifier
export DESIGN_NICKNAME  = brotli_verifier
export VERILOG_FILES    = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# =============================================================================
# Synthesis
# =============================================================================
# LVT is the base flavor. SLVT is left to timing repair, which keeps it
# under the specification's share of cells.
export ASAP7_USE_VT          = LVT
export CORNER                = WC
export ABC_CLOCK_PERIOD_IN_PS = 1149
export SYNTH_HDL_FRONTEND    = slang
# The flow's own ABC run maps for delay afterwards, so the quick ABC pass
# inside Yosys' synth is skipped.
export SYNTH_ARGS            = -noabc

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE        =

# =============================================================================
# Floorplan
# =============================================================================
# Outline frozen at RTL freeze (54% starting utilization, 1.6:1), derived in
# the specification's section on the outline
export CORE_WIDTH            = 332.208
export CORE_HEIGHT           = 207.900
export CORE_MARGIN           = 2.16
export WEST_STRIP_WIDTH      = 20.0

# =============================================================================
# Macros
# =============================================================================
export MACRO_HALO            = 1.08
# Two rows between the stacked u_aux_table and u_lit_table (M4 spacing at the
# lowest read pin of u_lit_table, run 7)
export MACRO_STACK_GAP       = 0.54
export HOLD_ROOM_WIDTH       = 4.32
export HOLD_ROOM_DENSITY     = 0.40

# =============================================================================
# Power grid and taps
# =============================================================================
export TAP_DISTANCE          = 25

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY         = 0.62

# Overflows (percent) at which timing-driven placement reweights the worst
# nets. At 179,000 cells it took 6 to 7 minutes on four threads and left the
# resize stage 10 failing endpoints where wire-length placement left 2,947.
export PLACE_TIMING_REWEIGHT_OVERFLOW = 64 40 21

# Setup repair before the tree aims at this slack (ps) instead of zero. On
# endpoints within 50 ps of failing, the wire estimate scatters about the
# routed slack by 22 ps (one standard deviation), and the worst lane paths
# read up to 42 ps worse at global route than at the estimate.
export SETUP_SLACK_MARGIN    = 50

# Buffer between an input port and the logic that it meets
export PORT_BUFFER_CELL      = BUFx4_ASAP7_75t_L

# =============================================================================
# Routing layers
# =============================================================================
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
