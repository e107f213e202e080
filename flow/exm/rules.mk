# ============================================================================
# rules.mk : exm top-level stages from partition views to placement
# ============================================================================

TOP        := $(BUILD)/exm
TOP_CONFIG := flow/exm/config.mk
TOP_VIEWS  := $(TOP)/bank_views

# Thread counts of the top's stages. Results repeat exactly only at the
# same count: run 122 was placed on 8 threads and routed on 12, and the ECO
# rounds of runs 141 and 144 ran on 6.
TOP_PLACE_CORES ?= 8
TOP_ROUTE_CORES ?= 12
TOP_ECO_CORES   ?= 6
top_cores = $(if $(filter 1_% 2_% 3_%,$(1)),$(TOP_PLACE_CORES),$(if $(filter 5_3_% 5_4_% 5_5_%,$(1)),$(TOP_ECO_CORES),$(TOP_ROUTE_CORES)))

ORFS_TOP := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP)/orfs) \
  FLOW_VARIANT=base \
  NUM_CORES=$(TOP_PLACE_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  BANK_VIEWS=$(abspath $(TOP_VIEWS))

.PHONY: top-views top-synth top-floorplan top-pdn top-place top-image

top_space := $(subst x, ,x)

# A stage reruns when the hash of its inputs changes: $(1) lists its files,
# $(2) settings given here and $(3) the names of its settings in stage.env.
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; \
	   $(if $(3),grep -E '^export ($(subst $(top_space),|,$(strip $(3))))=' $(TOP)/stage.env;) \
	   sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one top stage: $(1) script, $(2) log name, then NAME=value pairs.
define top_stage
	mkdir -p $(TOP)/logs $(TOP)/reports
	set -a && . $(TOP)/stage.env && set +a && \
	  env $(3) REPORTS=$(TOP)/reports STAGE_ODB=$@ \
	  /usr/bin/time -f '$(2): %e s elapsed, %M KB peak' \
	  openroad -no_splash -threads $(call top_cores,$(2)) -exit $(1) 2>&1 | tee $(TOP)/logs/$(2).log
	test -s $@
endef

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The views come from the finished partition and its extracted SPEF. CI
# and early trials take an earlier stage without SPEF, e.g.
#   make top-place BANK_VIEW_SOURCE=build/flow/exm_bank/3_place.odb BANK_VIEW_SPEF=
BANK_VIEW_SOURCE ?= $(BANK)/6_final.odb
BANK_VIEW_SPEF   ?= $(BANK)/reports/6_final.spef

VIEW_INPUTS := $(BANK_VIEW_SOURCE) $(BANK_VIEW_SPEF) $(BANK)/stage.env \
               $(SCRIPTS)/top_abstract.tcl $(SCRIPTS)/view_constraints.tcl $(SCRIPTS)/view_ocv.tcl \
               $(SCRIPTS)/open.tcl \
               $(SCRIPTS)/split_power_pins.py constraints/exm_bank.func.sdc

# The abstract gives each M6 supply strap in pieces of two of the
# partition's M5 pitches, so that the top's drop analysis, which draws a
# block's current at the centre of each pin rectangle, draws it along the
# strap where the partition's grid takes it (see split_power_pins.py).
POWER_PIN_PIECE := 5.4

$(TOP)/views.stamp: $(BANK_VIEW_SOURCE) $(BANK)/stage.env FORCE
	$(call top_stamp,$(VIEW_INPUTS),POWER_PIN_PIECE=$(POWER_PIN_PIECE) VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) VIEW_OCV=$(VIEW_OCV) VIEW_CLOCK_SLEW_PS=$(VIEW_CLOCK_SLEW_PS))

# One openroad session per corner. The inputs take half the kit's slew
# limit, at which their setup constraints are characterised.
VIEW_INPUT_SLEW_PS := 160

# VIEW_OCV=1 writes the partition's OCV derates into the views' setup and
# hold constraints. The closing top (run 144) was built on views without
# them; runs 148 to 155 were built on such views (records "Runs 148 to
# 150" and "Runs 151 to 155").
VIEW_OCV ?= 1

# VIEW_CLOCK_SLEW_PS drives the views' clock port at the slew that the top's
# bank clock gates deliver (corner:ps pairs), in place of an ideal edge.
# The top of run 156 was built on views with the ideal edge, whose
# clock-to-output tables read 6 to 12 ps short at SS (record "Run 159:
# clock slew in the partition views"). The hand-off views take it.
VIEW_CLOCK_SLEW_PS ?=

define bank_view
	mkdir -p $(TOP)/logs $(TOP_VIEWS)
	set -a && . $(BANK)/stage.env && set +a && \
	  env VIEW_CORNER=$(1) VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) VIEW_OCV=$(VIEW_OCV) \
	  VIEW_CLOCK_SLEW_PS='$(VIEW_CLOCK_SLEW_PS)' \
	  BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) \
	  BANK_VIEW_SPEF=$(BANK_VIEW_SPEF) BANK_VIEWS=$(TOP_VIEWS) \
	  /usr/bin/time -f 'bank view $(1): %e s elapsed, %M KB peak' \
	  $(OPENROAD) $(SCRIPTS)/top_abstract.tcl 2>&1 | tee $(TOP)/logs/0_bank_view_$(1).log
	test -s $@
endef

$(TOP_VIEWS)/exm_bank_slow.lib: $(TOP)/views.stamp
	$(call bank_view,slow)
	test -s $(TOP_VIEWS)/exm_bank.lef
	python3 $(SCRIPTS)/split_power_pins.py $(TOP_VIEWS)/exm_bank.lef M6 $(POWER_PIN_PIECE)

$(TOP_VIEWS)/exm_bank_fast.lib: $(TOP)/views.stamp
	$(call bank_view,fast)

# Sign-off wants a typical view too; synthesis and placement do not read it.
$(TOP_VIEWS)/exm_bank_typical.lib: $(TOP)/views.stamp
	$(call bank_view,typical)

$(TOP_VIEWS)/exm_bank.lef: $(TOP_VIEWS)/exm_bank_slow.lib
	test -s $@

$(TOP_VIEWS)/exm_bank_slow.latency: $(TOP_VIEWS)/exm_bank_slow.lib
	test -s $@

BANK_VIEW_FILES := $(TOP_VIEWS)/exm_bank.lef $(TOP_VIEWS)/exm_bank_slow.lib \
                   $(TOP_VIEWS)/exm_bank_fast.lib

# Sign-off of the top reads the partition's GDS and its typical view from
# the same folder.
$(TOP_VIEWS)/exm_bank.gds: $(BANK)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

TOP_SIGNOFF_VIEWS := $(BANK_VIEW_FILES) $(TOP_VIEWS)/exm_bank_typical.lib $(TOP_VIEWS)/exm_bank.gds

top-views: $(TOP_SIGNOFF_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TOP_RTL := rtl/exm_pkg.sv rtl/exm.sv $(sort $(wildcard rtl/exm_core*.sv)) \
           rtl/exm_result_ram.sv rtl/exm_regs.sv rtl/exm_ring_node.sv \
           rtl/exm_ring_target.sv rtl/exm_counters.sv rtl/exm_clock_gate.sv \
           rtl/exm_sync.sv rtl/exm_reset_sync.sv

# Synthesis and the floorplan read the partition as a black box and an
# outline, so a new timing view alone reruns placement, not them.
TOP_SYNTH_INPUTS := $(TOP_RTL) $(SCRIPTS)/synth.tcl $(SCRIPTS)/sync_reset_enable_map.v \
                    constraints/exm.func.sdc \
                    $(TOP_VIEWS)/exm_bank.lef

$(TOP)/synth.stamp: $(BANK_VIEW_FILES) $(TOP)/stage.env FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(DONT_USE),$(TOP_SYNTH_VARS))

# This netlist is what CI's early sign-off of the top reads.
$(TOP)/1_synth.v: $(TOP)/synth.stamp
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) do-yosys-canonicalize do-yosys
	cp $(TOP)/orfs/results/asap7/exm/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/exm/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	cp $(TOP)/orfs/logs/asap7/exm/base/1_2_yosys.log $(TOP)/logs/1_synth.log

top-synth: $(TOP)/1_synth.v

# ----------------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------------

TOP_SYNTH_VARS := VERILOG_FILES ASAP7_USE_VT CORNER SYNTH_HDL_FRONTEND SYNTH_SCRIPT \
  SYNTH_HIERARCHICAL SYNTH_ARGS ABC_AREA ADDER_MAP_FILE CLOCK_GATE_CELL CLOCK_GATE_SYNC_RESET ADDITIONAL_LIBS
TOP_KIT_VARS := DESIGN_NAME PLATFORM_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS \
  SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE SET_RC_TCL MAKE_TRACKS PLACE_SITE \
  TAP_CELL_NAME BANK_MACRO RESULT_MACRO
TOP_FLOORPLAN_VARS := CORE_MARGIN SPINE_UTILIZATION PARTITION_CHANNEL MACRO_HALO \
  PIN_LAYER TAP_DISTANCE
TOP_PDN_VARS := MACRO_HALO STRAP_PITCH UPPER_STRAP_PITCH
TOP_PLACE_VARS := DONT_USE_CELLS PIN_LAYER MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PLACE_DENSITY PIN_STRIP_WIDTH PIN_STRIP_MARGIN GPL_MAX_PHI_COEF UNIT_REGION_DEPTH CORE_SCAN_CHAINS RING_SCAN_CHAIN SYNC_FIRST_STAGE \
  NORTH_UNITS SOUTH_UNITS

TOP_STAGE_VARS := $(sort $(TOP_SYNTH_VARS) $(TOP_KIT_VARS) $(TOP_FLOORPLAN_VARS) \
  $(TOP_PDN_VARS) $(TOP_PLACE_VARS))

$(TOP)/env.stamp: FORCE
	$(call top_stamp,$(TOP_CONFIG),$(DONT_USE) $(TOP_STAGE_VARS))

$(TOP)/stage.env: $(TOP)/env.stamp
	$(ORFS_TOP) $(addprefix print-,$(TOP_STAGE_VARS)) \
	  | sed -n 's/^\([A-Z_0-9]*\): *\(.*\)$$/export \1="\2"/p' | sed 's/ *"$$/"/' > $@.new
	test $$(wc -l < $@.new) -eq $(words $(TOP_STAGE_VARS))
	mv $@.new $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(TOP)/stage.env FORCE
	$(call top_stamp,$(TOP)/1_synth.v $(TOP_VIEWS)/exm_bank.lef constraints/exm.func.sdc \
	  $(SCRIPTS)/top_floorplan.tcl $(SCRIPTS)/top_common.tcl $(SCRIPTS)/open.tcl \
	  $(SCRIPTS)/scan.tcl,,$(TOP_KIT_VARS) $(TOP_FLOORPLAN_VARS))

$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.stamp
	$(call top_stage,$(SCRIPTS)/top_floorplan.tcl,2_1_floorplan,SYNTH_NETLIST=$(TOP)/1_synth.v)

$(TOP)/pdn.stamp: $(TOP)/2_1_floorplan.odb FORCE
	$(call top_stamp,$(TOP)/2_1_floorplan.odb $(SCRIPTS)/top_pdn.tcl $(SCRIPTS)/open.tcl,, \
	  $(TOP_KIT_VARS) $(TOP_PDN_VARS))

$(TOP)/2_floorplan.odb: $(TOP)/pdn.stamp
	$(call top_stage,$(SCRIPTS)/top_pdn.tcl,2_2_pdn,FLOOR_ODB=$(TOP)/2_1_floorplan.odb)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call top_stamp,$(TOP)/2_floorplan.odb $(BANK_VIEW_FILES) constraints/exm.func.sdc $(SCRIPTS)/top_place.tcl $(SCRIPTS)/flow_checks.tcl \
	  $(SCRIPTS)/top_scan.tcl $(SCRIPTS)/top_common.tcl $(SCRIPTS)/open.tcl \
	  $(SCRIPTS)/scan.tcl,,$(TOP_KIT_VARS) $(TOP_PLACE_VARS))

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call top_stage,$(SCRIPTS)/top_place.tcl,3_place,PDN_ODB=$(TOP)/2_floorplan.odb)

top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

.PHONY: top-cts top-grt top-route top-eco top-trim top-finish top-gds

# The result macros are clocked 10 ps ahead of the mean flop, as in the
# partition, and each partition gate leads by the partition's own latency.
# The branches to the set-aside pins are built from the fastest buffer, and
# the partition gates are the strongest ICG of the same flavour: run 113's
# BUFx12 (LVT) stages took 38 ps each and its ICGx2 75 ps.
#
# Clock gates at the leaves (run 122): each gate, cloned to at most 24
# registers within a 30 um half perimeter, drives its registers without a
# subtree, sized first by its sink count and then, from the ladder, to the
# size that brings its registers nearest the mean arrival with a slew of at
# most 50 ps at SS. The tree builder gets only the clock ports' nets, and a
# chain of root delay stages, counted at 24 ps each, lets the far
# partition gates meet their target.
# CLOCK_GATE_TO_REGISTERS=1 moves a gate that the cloning left whole to its
# registers when its leaf spans more than CLOCK_GATE_SPAN (top_cts.tcl;
# run 148; records "Runs 148 to 150" and "Runs 151 to 155").
CLOCK_GATE_TO_REGISTERS ?= 1
TOP_CTS_SETTINGS := MIN_CLOCK_LAYER=M4 CLOCK_WIRE_LAYER=M5 CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
  CLOCK_PORT=clk CLOCK_ROOT_BUFFER=BUFx16f_ASAP7_75t_SL CLOCK_BRANCH_BUFFER=BUFx12f_ASAP7_75t_SL \
  PARTITION_GATE_CELL=ICGx5_ASAP7_75t_SL \
  CLOCK_GATE_SINKS=24 CLOCK_GATE_CLONE_CELL=ICGx3_ASAP7_75t_R CLOCK_GATE_SPAN=30 \
  CLOCK_GATE_TO_REGISTERS=$(CLOCK_GATE_TO_REGISTERS) \
  CLOCK_GATE_SIZES=8:ICGx2_ASAP7_75t_L,16:ICGx3_ASAP7_75t_L,24:ICGx4_ASAP7_75t_L \
  CLOCK_GATE_LADDER=ICGx1_ASAP7_75t_L,ICGx2_ASAP7_75t_L,ICGx3_ASAP7_75t_L,ICGx4_ASAP7_75t_L,ICGx5_ASAP7_75t_L \
  CLOCK_GATE_SLEW_PS=50 CLOCK_TREE_PORTS=clk,ring_clk CLOCK_ROOT_STAGE_PS=24 \
  EARLY_CLOCK_REGISTERS=u_core_reset_sync.*,core_rst* EARLY_CLOCK_LEAD_PS=140 EARLY_CLOCK_BUFFER_PS=20 \
  EARLY_CLOCK_RADIUS_UM=40 CLOCK_BUFFER_CENTROID_UM=30 \
  CLOCK_REPEATER_SPACING=80 MACRO_CLOCK_OFFSET=-10 SETUP_MARGIN=10 HOLD_MARGIN=15 \
  BANK_VIEWS=$(TOP_VIEWS)

$(TOP)/cts.settings: FORCE
	$(call settings_file,$(TOP_CTS_SETTINGS))

$(TOP)/cts.stamp: $(TOP)/3_place.odb $(TOP)/cts.settings FORCE
	$(call top_stamp,$(TOP)/3_place.odb $(TOP)/cts.settings $(TOP_VIEWS)/exm_bank_slow.latency \
	  $(BANK_VIEW_FILES) constraints/exm.func.sdc $(SCRIPTS)/top_cts.tcl $(SCRIPTS)/clock_tree.tcl \
	  $(SCRIPTS)/top_common.tcl $(SCRIPTS)/open.tcl $(SCRIPTS)/flow_checks.tcl \
	  $(SCRIPTS)/scan.tcl $(SCRIPTS)/top_scan.tcl,, \
	  $(TOP_KIT_VARS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	  CORE_SCAN_CHAINS RING_SCAN_CHAIN SYNC_FIRST_STAGE)

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call top_stage,$(SCRIPTS)/top_cts.tcl,4_cts,PLACE_ODB=$(TOP)/3_place.odb $(TOP_CTS_SETTINGS))

# Global route derates every layer by LAYER_ADJUSTMENT. Run 113 routed at
# 0.15. On run 114's placement 0.15 took 13 extra iterations to clear the
# overflow (600,378 um of wire), and the incremental route after repair had
# not ended after 50 minutes; 0.10 took 4 iterations and 553,287 um.
TOP_ROUTE_SETTINGS := MIN_CLOCK_LAYER=M4 LAYER_ADJUSTMENT=0.10 SETUP_MARGIN=10 HOLD_MARGIN=15 \
  DETAILED_ROUTE_ITERATIONS=64

$(TOP)/route.settings: FORCE
	$(call settings_file,$(TOP_ROUTE_SETTINGS))

$(TOP)/grt.stamp: $(TOP)/4_cts.odb $(TOP)/route.settings FORCE
	$(call top_stamp,$(TOP)/4_cts.odb $(TOP)/route.settings constraints/exm.func.sdc \
	  $(SCRIPTS)/route.tcl $(SCRIPTS)/open.tcl,,$(TOP_KIT_VARS) DONT_USE_CELLS \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	$(call top_stage,$(SCRIPTS)/route.tcl,5_1_grt,INPUT_ODB=$(TOP)/4_cts.odb \
	  ROUTE_STAGE=global $(TOP_ROUTE_SETTINGS))

$(TOP)/route.stamp: $(TOP)/5_1_grt.odb FORCE
	$(call top_stamp,$(TOP)/5_1_grt.odb $(TOP)/route.settings $(SCRIPTS)/route.tcl \
	  $(SCRIPTS)/open.tcl,,MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(call top_stage,$(SCRIPTS)/route.tcl,5_2_route,INPUT_ODB=$(TOP)/5_1_grt.odb \
	  ROUTE_STAGE=detailed $(TOP_ROUTE_SETTINGS))

$(TOP)/eco.stamp: $(TOP)/5_route.odb $(BANK)/eco.settings FORCE
	$(call top_stamp,$(TOP)/5_route.odb $(BANK)/eco.settings constraints/exm.func.sdc \
	  $(SCRIPTS)/eco.tcl $(SCRIPTS)/top_eco.tcl $(SCRIPTS)/open.tcl,$(TOP_ECO_SETTINGS), \
	  $(TOP_KIT_VARS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

# The top's ECO routes globally at the top's own layer adjustment, which
# follows the partition's settings in the command line and so replaces them.
# Its margins cover the drift of the full reroute after the repair, which in
# run 116 took 38 ps of setup and 5 ps of hold from the repair's estimate.
# Run 116's ECO split every leaf over 75 ps at SS, and sign-off still found
# 19 register clock pins over 60 ps at TT, the worst at 69.8 ps: the bar
# at SS stands at 62 ps, near the TT limit, since SS reads slower than TT.
# Every net is routed again (ECO_REROUTE=all, see eco.tcl): in run 119 the
# partial reroute of changed nets met over a million violations in its
# first iteration, against 20,127 for the full route, and was stopped. The
# full route converged in 12 iterations there, so 30 bound the stage's time.
# The reroute follows the guides of the repair's incremental global route
# (ECO_GUIDES=keep), so that every unchanged net keeps its old path. The
# same repair ended at +30.7 ps of setup and +10.1 ps of hold on its
# estimate in runs 136 and 141. On a new global route (run 136) the
# extraction after the reroute read +0.8 ps, -16.1 ps and 60 slew misses,
# on the kept guides (run 141) -4.5 ps, -9.1 ps and 3, converging in 16
# iterations.
#
# The first round builds the global route again after the repair
# (ECO_GUIDES=new), moves each new cell off the blocks onto the nearest
# free row spot before the legalisation (ECO_OFF_BLOCK_ROUNDS=2), and a
# failed legalisation first frees only the cells near the ones that it
# could not place (ECO_FREE_FAILED=1): on run 150's route (-40.7 ps, +2.3
# ps, 167 misses) the legalisation failed on 5 cells and freed 331 (26,321
# near every change in the first try), and the reroute read -20.1 ps,
# -0.7 ps and 13 (run 151, record "Runs 151 to 155").
TOP_ECO_SETTINGS := ECO_SLEW_MARGIN=20 ECO_CLOCK_SLEW_PS=62 ECO_CLOCK_ROUNDS=2 \
  ECO_CLOCK_LEAF_BUFFER=BUFx12_ASAP7_75t_L LAYER_ADJUSTMENT=0.10 \
  SETUP_MARGIN=30 HOLD_MARGIN=10 ECO_REROUTE=all ECO_GUIDES=new DETAILED_ROUTE_ITERATIONS=30 \
  ECO_HOLD_UNCHANGED=1 ECO_FREE_RADIUS_UM=10 ECO_OFF_BLOCK_ROUNDS=2 ECO_FREE_FAILED=1

$(TOP)/5_3_eco.odb: $(TOP)/eco.stamp
	$(call top_stage,$(SCRIPTS)/top_eco.tcl,5_3_eco,ROUTE_ODB=$(TOP)/5_route.odb $(ECO_SETTINGS) \
	  $(TOP_ECO_SETTINGS) ECO_BOUNDARY_HOLD_PS=)

# A second round on the ECO's database repairs what the first round's
# reroute left: run 122's full reroute on a new global route moved setup
# from the repair's +30.2 ps to -30.0 ps. In the trial on run 122 (run
# 125), taking up only the changed nets stopped the router on a broken
# port net (checkConnectivity, then a crash), and a full reroute on the
# incremental route's guides still had 5,902 violations after seven
# iterations, where a new global route's had 250 after four. Run 134's
# second round, routed as the first on a new global route, moved run 133's
# figures from +0.8 ps setup, -16.1 ps hold and 60 slew misses to -20.3 ps,
# -3.9 ps and 83: each full reroute takes back what its repair gained.
# Taking up only the changed nets, with the legalizer now holding every
# cell beyond 10 um of a change, still left the router with 1,689,092
# violations in its first iteration on run 136, and with 515,756 once the
# kept wires had no guides (run 137). The round therefore routes as the
# first does, on the kept guides, with a setup margin of 10 ps, and the
# registers that capture partition outputs get the hold margin that flat
# timing asks for. On run 141's database (-4.5 ps, -9.1 ps, 3 slew or
# capacitance misses) it gave +13.2 ps, +6.5 ps and 17 (run 144).
# After its reroute the round reads the route's extraction in the same
# session and repairs what still misses, with only the changed nets routed
# again by the router that holds the routes (ECO_ROUTED_PASSES, top_eco.tcl):
# on run 151's database the reroute read -14.5 ps, +7.2 ps and no slew
# miss, and one pass of 3 changed cells gave +15.9 ps and +7.2 ps (run
# 155, record "Runs 151 to 155").
# The round also clocks the top's registers that launch into the
# partitions with the most skew later, by a buffer of their own
# (late_clock_registers.txt, chosen on the first round of run 161, where
# check-levels read up to 47.5 ps against 47), and gives the registers behind input ports the hold margin
# that flat timing of both levels asks for (ECO_PORT_HOLD_PS: -2.8 ps at
# FF in shift mode on run 155, where sign-off read +13.5 ps).
TOP_ECO2_SETTINGS := ECO_REROUTE=all ECO_GUIDES=keep SETUP_MARGIN=10 HOLD_MARGIN=10 \
  ECO_BOUNDARY_HOLD_PS=20 ECO_ROUTED_PASSES=2 ECO_PORT_HOLD_PS=24 \
  ECO_LATE_CLOCK_FILE=flow/exm/late_clock_registers.txt ECO_LATE_CLOCK_BUFFER=BUFx12_ASAP7_75t_L

$(TOP)/eco2.stamp: $(TOP)/5_3_eco.odb FORCE
	$(call top_stamp,$(TOP)/5_3_eco.odb $(BANK)/eco.settings constraints/exm.func.sdc \
	  $(SCRIPTS)/eco.tcl $(SCRIPTS)/top_eco.tcl $(SCRIPTS)/open.tcl flow/exm/late_clock_registers.txt,$(TOP_ECO_SETTINGS) $(TOP_ECO2_SETTINGS), \
	  $(TOP_KIT_VARS) DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(TOP)/5_4_eco.odb: $(TOP)/eco2.stamp
	$(call top_stage,$(SCRIPTS)/top_eco.tcl,5_4_eco,ROUTE_ODB=$(TOP)/5_3_eco.odb $(ECO_SETTINGS) \
	  $(TOP_ECO_SETTINGS) $(TOP_ECO2_SETTINGS))

# The finish stage takes the ECO's database. With TOP_ECO=0 it takes the
# routed one and the ECO stage is left out, as in run 114, whose detailed
# route alone took most of the session.
TOP_ECO ?= 1

# The second ECO round stopped in run 128 on GRT-0703 (no routing segment
# at a pin) in its repair's incremental global route on the first round's
# database, and ran through in run 134 without gain on a new global route.
# On the kept guides it closes setup and hold (run 144), and the finish
# takes its database unless TOP_ECO_ROUNDS is 1.
TOP_ECO_ROUNDS ?= 2
TOP_ECO_LAST := $(if $(filter 2,$(TOP_ECO_ROUNDS)),$(TOP)/5_4_eco.odb,$(TOP)/5_3_eco.odb)

# The partition clock branches are trimmed on the last ECO round's database
# (top_trim.tcl): a branch that ends more than TRIM_TOLERANCE_PS ahead of
# its target at SS takes slower flavours of its own cells, as long as the
# partition's clock pin stays within the tree stage's gate slew bar. A
# trim costs the paths out of its partition as much setup, so branches
# within the tolerance keep their cells. Run 161, finished without the
# stage, missed check-levels by 0.3 ps out of u_bank3, whose clock pin was
# 21.5 ps ahead of its target.
# TOP_TRIM=0 leaves the stage out.
TOP_TRIM ?= 1
TOP_TRIM_SETTINGS := TRIM_TOLERANCE_PS=10 TRIM_CLOCK_SLEW_PS=50 BANK_VIEWS=$(TOP_VIEWS) \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(TOP)/trim.stamp: $(TOP_ECO_LAST) FORCE
	$(call top_stamp,$(TOP_ECO_LAST) constraints/exm.func.sdc $(TOP_VIEWS)/exm_bank_slow.latency \
	  $(SCRIPTS)/top_trim.tcl $(SCRIPTS)/top_common.tcl $(SCRIPTS)/open.tcl,$(TOP_TRIM_SETTINGS), \
	  $(TOP_KIT_VARS) DONT_USE_CELLS)

$(TOP)/5_5_trim.odb: $(TOP)/trim.stamp
	$(call top_stage,$(SCRIPTS)/top_trim.tcl,5_5_trim,ROUTE_ODB=$(TOP_ECO_LAST) $(TOP_TRIM_SETTINGS))

TOP_ROUTED := $(if $(filter 0,$(TOP_TRIM)),$(TOP_ECO_LAST),$(TOP)/5_5_trim.odb)
TOP_FINISH_INPUT := $(if $(filter 0,$(TOP_ECO)),$(TOP)/5_route.odb,$(TOP_ROUTED))

$(TOP)/finish.stamp: $(TOP_FINISH_INPUT) $(BANK)/finish.settings FORCE
	$(call top_stamp,$(TOP_FINISH_INPUT) $(BANK)/finish.settings constraints/exm.func.sdc \
	  $(SCRIPTS)/finish.tcl $(SCRIPTS)/top_finish.tcl $(SCRIPTS)/open.tcl $(SCRIPTS)/flow_checks.tcl,,SDC_FILE)

$(TOP)/6_final.odb: $(TOP)/finish.stamp
	$(call top_stage,$(SCRIPTS)/top_finish.tcl,6_final,ROUTE_ODB=$(TOP_FINISH_INPUT) \
	  FINAL_DEF=$(TOP)/6_final.def FINAL_NETLIST=$(TOP)/6_final.v $(FINISH_SETTINGS))

# The top's GDS takes the partition's and streams the result macros empty,
# as the partition does its way macros.
ORFS_TOP_RESULTS := $(TOP)/orfs/results/asap7/exm/base

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(BANK)/6_final.gds
	mkdir -p $(ORFS_TOP_RESULTS)
	cp $(TOP)/6_final.def $(ORFS_TOP_RESULTS)/6_final.def
	rm -f $(ORFS_TOP_RESULTS)/6_1_merged.gds $(ORFS_TOP_RESULTS)/6_final.gds
	$(ORFS_TOP) GDS_ALLOW_EMPTY='fakeram.*' ADDITIONAL_GDS=$(abspath $(BANK)/6_final.gds) \
	  do-gds 2>&1 | tee $(TOP)/logs/6_gds.log
	cp $(ORFS_TOP_RESULTS)/6_final.gds $@

top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP_ECO_LAST)
top-trim: $(TOP)/5_5_trim.odb
top-finish: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds $(TOP_SIGNOFF_VIEWS)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

$(TOP)/3_place.def: $(TOP)/3_place.odb
	echo 'read_db $<; write_def $@' > $(TOP)/write_def.tcl
	$(OPENROAD) $(TOP)/write_def.tcl > $(TOP)/logs/write_def.log 2>&1

# The picture in runs/ is generated by this rule.
runs/exm_place.png: $(TOP)/3_place.def flow/scripts/layout_image.py
	set -a && . $(TOP)/stage.env && set +a && \
	  $(PYTHON_EXE) flow/scripts/layout_image.py $< $@ $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

top-image: runs/exm_place.png

# The picture of the routed top in runs/ is generated by this rule.
runs/exm_route.png: $(TOP)/6_final.odb flow/scripts/layout_image.py
	set -a && . $(TOP)/stage.env && set +a && \
	  $(PYTHON_EXE) flow/scripts/layout_image.py $(TOP)/6_final.def $@ $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

.PHONY: top-route-image
top-route-image: runs/exm_route.png

# ----------------------------------------------------------------------------
# Early sign-off of the top
# ----------------------------------------------------------------------------

.PHONY: early-top

# CI holds the top's SDC to its limits on the synthesized netlist, with the
# partition's views from the placed partition.
early-top: $(TOP)/1_synth.v $(TOP_VIEWS)/exm_bank_typical.lib
	signoff run signoff/exm.toml --early $< --out $(BUILD)/so_early_top

# ----------------------------------------------------------------------------
# Bump feed points for sign-off
# ----------------------------------------------------------------------------

.PHONY: bump-sources

# The committed signoff/exm_bumps.toml is generated by this rule.
signoff/exm_bumps.toml: $(TOP)/2_floorplan.odb flow/scripts/bump_sources.py
	$(PYTHON_EXE) flow/scripts/bump_sources.py $(TOP)/reports/bump_feeds.txt $@

bump-sources: signoff/exm_bumps.toml

# ----------------------------------------------------------------------------
# Estimate against extraction
# ----------------------------------------------------------------------------

.PHONY: top-correlation

# The worst ends at SS on the extraction of the detailed route, each with
# its slack on the global route's estimate of the same netlist.
CORRELATE_COUNT ?= 20
CORRELATE_ENV := RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  MIN_CLOCK_LAYER=M4 LAYER_ADJUSTMENT=0.10 CORRELATE_COUNT=$(CORRELATE_COUNT)

$(TOP)/reports/correlation.txt: $(TOP)/5_1_grt.odb $(TOP)/5_route.odb flow/scripts/correlate.tcl
	mkdir -p $(TOP)/correlation
	set -a && . $(TOP)/stage.env && set +a && \
	  env $(CORRELATE_ENV) CORRELATE_ODB=$(TOP)/5_route.odb CORRELATE_SOURCE=extracted \
	  CORRELATE_OUT=$(TOP)/correlation/extracted.txt \
	  $(OPENROAD) flow/scripts/correlate.tcl > $(TOP)/correlation/extracted.log 2>&1
	set -a && . $(TOP)/stage.env && set +a && \
	  env $(CORRELATE_ENV) CORRELATE_ODB=$(TOP)/5_1_grt.odb CORRELATE_SOURCE=global \
	  CORRELATE_ENDS=$(TOP)/correlation/extracted.txt CORRELATE_OUT=$(TOP)/correlation/global.txt \
	  $(OPENROAD) flow/scripts/correlate.tcl > $(TOP)/correlation/global.log 2>&1
	test $$(wc -l < $(TOP)/correlation/extracted.txt) -eq $(CORRELATE_COUNT)
	paste $(TOP)/correlation/global.txt $(TOP)/correlation/extracted.txt | \
	  awk 'BEGIN { printf "%-60s %9s %9s %9s\n", "endpoint", "estimate", "extracted", "drift" } \
	       $$1 != $$3 { print "correlate: ends differ: " $$1 " " $$3 > "/dev/stderr"; exit 1 } \
	       { printf "%-60s %9.1f %9.1f %9.1f\n", $$1, $$2, $$4, $$4 - $$2 }' > $@.new
	mv $@.new $@

top-correlation: $(TOP)/reports/correlation.txt
