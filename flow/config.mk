# ============================================================================
# config.mk    ORFS settings for the ctx_cache block
# ============================================================================

BLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BLOCK_ROOT

export PLATFORM        = asap7
export DESIGN_NAME     = ctx_cache
export DESIGN_NICKNAME = ctx_cache

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. SLVT is added last
# and only if timing needs it, because it is capped at 25% of the cells.
export ASAP7_USE_VT = LVT RVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(wildcard $(BLOCK_ROOT)/rtl/*.sv))
export SDC_FILE               = $(BLOCK_ROOT)/flow/ctx_cache_flow.sdc
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_TOP_PARAMS     = WAYS 4
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock adder map (FAx1, HAxp5) and the synth pass's own ABC give slower
# logic at this clock, so adders are left to the later ABC run on gates.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export MACRO_ROWS_HALO_X       = 2
export MACRO_ROWS_HALO_Y       = 2
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export POST_FLOORPLAN_TCL      = $(BLOCK_ROOT)/flow/scan_swap.tcl
export PDN_TCL                 = $(BLOCK_ROOT)/flow/pdn.tcl

# Drop the ABC buffers instead of the stock floorplan repair, which stalled
# for over ten minutes at about -190 ps with no wires to size for.
export REMOVE_ABC_BUFFERS      = 1

# Die and core, frozen at RTL freeze. The core is the one that floorplan.py
# derived from the synthesized area of the RTL of commit cc0ce97, and the die
# around it is exactly 1.5 times as high as it is wide. The core keeps the
# cell rows on the M2 track pattern and the north macro row on the M4 tracks.
# The script still writes its derived outline to the build folder, for
# comparison only.
export DIE_AREA  = 0 0 226.800 340.200
export CORE_AREA = 1.512 2.160 225.288 336.960

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL        = $(BLOCK_ROOT)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(BLOCK_ROOT)/flow/connect_supplies.tcl
export SKIP_REPORT_METRICS    = 1

# Repairs aim 20% under the slew and capacitance limits, because the
# placement estimate of long nets fell short of extraction at SS.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20


# Settings from the clock tree on, kept apart so that a change there does not
# start synthesis again
include $(BLOCK_ROOT)/flow/config_layout.mk
