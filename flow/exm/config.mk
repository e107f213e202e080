# ============================================================================
# config.mk : exm top-level settings for synthesis and the own stages
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = exm
export DESIGN_NICKNAME = exm
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The partition comes in as the cell of its Liberty view, so its RTL is not
# read here.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/exm_pkg.sv \
                       $(PROJECT_DIR)/rtl/exm.sv \
                       $(PROJECT_DIR)/rtl/exm_core.sv \
                       $(PROJECT_DIR)/rtl/exm_core_age.sv \
                       $(PROJECT_DIR)/rtl/exm_core_arbiter.sv \
                       $(PROJECT_DIR)/rtl/exm_core_clear.sv \
                       $(PROJECT_DIR)/rtl/exm_core_context.sv \
                       $(PROJECT_DIR)/rtl/exm_core_insert.sv \
                       $(PROJECT_DIR)/rtl/exm_core_issue.sv \
                       $(PROJECT_DIR)/rtl/exm_core_locks.sv \
                       $(PROJECT_DIR)/rtl/exm_core_merge.sv \
                       $(PROJECT_DIR)/rtl/exm_core_queue.sv \
                       $(PROJECT_DIR)/rtl/exm_core_response.sv \
                       $(PROJECT_DIR)/rtl/exm_core_scanner.sv \
                       $(PROJECT_DIR)/rtl/exm_result_ram.sv \
                       $(PROJECT_DIR)/rtl/exm_regs.sv \
                       $(PROJECT_DIR)/rtl/exm_ring_node.sv \
                       $(PROJECT_DIR)/rtl/exm_ring_target.sv \
                       $(PROJECT_DIR)/rtl/exm_counters.sv \
                       $(PROJECT_DIR)/rtl/exm_clock_gate.sv \
                       $(PROJECT_DIR)/rtl/exm_sync.sv \
                       $(PROJECT_DIR)/rtl/exm_reset_sync.sv
export SDC_FILE       = $(PROJECT_DIR)/constraints/exm.func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/exm.shift.sdc

# ----------------------------------------------------------------------------
# Partition and result macros
# ----------------------------------------------------------------------------

# The partition views are written from its database by the abstract stage.
export BANK_VIEWS  ?= $(PROJECT_DIR)/build/flow/exm/bank_views
export BANK_MACRO   = exm_bank
export RESULT_MACRO = fakeram7_2048x39

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RESULT_MACRO).lef \
                         $(BANK_VIEWS)/$(BANK_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(RESULT_MACRO).lib \
                         $(BANK_VIEWS)/$(BANK_MACRO)_slow.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Same choices as the partition: LVT first, so flops, clock gates and tie
# cells are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(RESULT_MACRO).lib \
                        $(BANK_VIEWS)/$(BANK_MACRO)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(RESULT_MACRO).lib \
                        $(BANK_VIEWS)/$(BANK_MACRO)_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
# -nordff keeps the registers ahead of a memory read out of its read port:
# merged into the port, they came out as 11 registers without an RTL name
# ahead of the reads of the lock table and the replay queue, and the
# sign-off's RTL match could not pair the stage A registers that they feed.
export SYNTH_ARGS         = -noabc -nordff
export ABC_AREA           = 0
export ADDER_MAP_FILE     =
export CLOCK_GATE_CELL    = ICGx1_ASAP7_75t_R
export CLOCK_GATE_SYNC_RESET = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_MARGIN       = 2.16
export SPINE_UTILIZATION = 52
export PARTITION_CHANNEL = 10.8
export MACRO_HALO        = 1.08
export PIN_LAYER         = M5
export TAP_DISTANCE      = 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export STRAP_PITCH       = 5.4
export UPPER_STRAP_PITCH = 10.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine's cells fill only about a quarter of its free rows. At a target
# density of 0.60 global placement spread the held units over their whole
# region, and the 32-bit counter and reset trees grew long enough to miss
# setup. 0.80 keeps each unit compact.
#
# With the clock gates on the reset registers and the spine 2.16 um
# narrower (run 114), global placement diverged at an overflow of about 0.2
# at every density tried (the density penalty grew without bound). At 0.90
# the placer went back to a snapshot at an overflow of 0.15, and cells
# packed to 86% of the free rows at the mouth of a result macro gap, where
# detailed routing did not converge. A maximum step coefficient of 1.02
# (the placer's default is 1.04) let the first placement at 0.80 converge
# to an overflow of 0.10 in 1,089 iterations.

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY     = 0.70

# Rows kept free of cells beside each partition's port group (top_place.tcl),
# PIN_STRIP_WIDTH um wide and PIN_STRIP_MARGIN um beyond the group's ends.
# Run 148 kept 1.62 um of the 3.73 um of rows free: no net was routed
# beyond twice its span after the detailed route (59 in run 140), but the
# half columns took the cells and the ECO's legalisation moved path cells
# there by up to 30 um (record "Runs 148 to 150"). With a target density
# of 0.70 (run 150) the ECO's legalisation failed on 8 cells and held the
# rest, and the top closed (run 155, record "Runs 151 to 155").
export PIN_STRIP_WIDTH   = 1.62
export PIN_STRIP_MARGIN  = 5.4
export GPL_MAX_PHI_COEF  = 1.02
export UNIT_REGION_DEPTH = 32.4
export CORE_SCAN_CHAINS  = 16 17 18 19
export RING_SCAN_CHAIN   = 20

# Flops of the lookup units go north of the result macros, those of the
# insert, scanner, counter and ring units south. Flops on top-level nets
# are named after the net.
export NORTH_UNITS = u_core.u_context.* u_core.u_response.* lkp_rsp_*
export SOUTH_UNITS = u_core.u_insert.* u_core.u_scanner.* u_counters.* counter_value* \
                     u_ring_node.* ring_out_*

# No chain may end on a synchronizer's first stage (exm_sync).
export SYNC_FIRST_STAGE  = *.first_stage*
