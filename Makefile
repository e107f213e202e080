# ============================================================================
# Makefile : flow stages and checks of Villena-EXM
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
PYTHON_EXE ?= python3
export TMPDIR ?= /tmp

BUILD := build/flow
BANK  := $(BUILD)/exm_bank

BANK_CONFIG := flow/exm_bank/config.mk

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's
# command line. DFFHQx4 is left out because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_BANK := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) \
  WORK_HOME=$(abspath $(BANK)/orfs) \
  FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

OPENROAD := openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan pdn place check-floorplan check-floorplan-bad check-flow-bad ir-estimate \
        early-bank ci-flow image model clean-flow FORCE

all: gds top-views top-gds

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------

# ORFS evaluates the bank configuration once, and every stage, ORFS
# synthesis and the own Tcl stages alike, reads the result from stage.env.
SYNTH_VARS := VERILOG_FILES SDC_FILE ADDITIONAL_LIBS ASAP7_USE_VT CORNER \
  SYNTH_HDL_FRONTEND SYNTH_SCRIPT SYNTH_HIERARCHICAL SYNTH_ARGS ABC_AREA \
  ADDER_MAP_FILE CLOCK_GATE_CELL DONT_USE_CELLS
KIT_VARS := DESIGN_NAME PLATFORM_DIR PLATFORM_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS \
  SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL MAKE_TRACKS PLACE_SITE TAP_CELL_NAME
FLOORPLAN_VARS := SDC_FILE SHIFT_SDC_FILE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN \
  LOGIC_STRIP WAY_MACRO MACRO_CHANNEL MACRO_HALO PIN_LAYERS PIN_GROUP_HEIGHT \
  TAP_DISTANCE
PDN_VARS := WAY_MACRO MACRO_HALO POWER_PIN_LAYER M5_STRAP_PITCH M6_STRAP_PITCH
PLACE_VARS := SDC_FILE DONT_USE_CELLS PIN_LAYERS PIN_GROUP_HEIGHT \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAINS

STAGE_VARS := $(sort $(SYNTH_VARS) $(KIT_VARS) $(FLOORPLAN_VARS) $(PDN_VARS) $(PLACE_VARS))

empty :=
space := $(empty) $(empty)

$(BANK)/env.stamp: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE) $(STAGE_VARS)'; sha256sum $(BANK_CONFIG); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BANK)/stage.env: $(BANK)/env.stamp
	$(ORFS_BANK) $(addprefix print-,$(STAGE_VARS)) \
	  | sed -n 's/^\([A-Z_0-9]*\): *\(.*\)$$/export \1="\2"/p' | sed 's/ *"$$/"/' > $@.new
	test $$(wc -l < $@.new) -eq $(words $(STAGE_VARS))
	mv $@.new $@

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not their dates: $(1)
# lists its files (shell words, so $$VERILOG_FILES serves) and $(2) its
# settings. Each stamp is rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@set -a && . $(BANK)/stage.env && set +a && \
	  { grep -E '^export ($(subst $(space),|,$(strip $(2) $(KIT_VARS))))=' $(BANK)/stage.env; \
	    sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one own stage: $(1) script, $(2) log name, then NAME=value pairs.
define openroad_stage
	mkdir -p $(BANK)/logs $(BANK)/reports
	set -a && . $(BANK)/stage.env && set +a && \
	  env $(3) REPORTS=$(BANK)/reports STAGE_ODB=$@ \
	  $(OPENROAD) $(1) 2>&1 | tee $(BANK)/logs/$(2).log
	test -s $@
endef

SCRIPTS := flow/scripts

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BANK)/synth.stamp: $(BANK)/stage.env FORCE
	$(call stamp,$$VERILOG_FILES $$SDC_FILE $$SYNTH_SCRIPT,$(SYNTH_VARS))

$(BANK)/1_synth.v: $(BANK)/synth.stamp
	mkdir -p $(BANK)/logs $(BANK)/reports
	$(ORFS_BANK) clean_synth
	$(ORFS_BANK) do-yosys-canonicalize do-yosys
	cp $(BANK)/orfs/results/asap7/exm_bank/base/1_2_yosys.v $@
	cp $(BANK)/orfs/reports/asap7/exm_bank/base/synth_stat.txt $(BANK)/reports/synth_stat.txt
	cp $(BANK)/orfs/logs/asap7/exm_bank/base/1_2_yosys.log $(BANK)/logs/1_synth.log

synth: $(BANK)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(BANK)/floorplan.stamp: $(BANK)/1_synth.v $(BANK)/stage.env FORCE
	$(call stamp,$(BANK)/1_synth.v $$SDC_FILE $(SCRIPTS)/floorplan.tcl \
	  $(SCRIPTS)/open.tcl $(SCRIPTS)/scan.tcl,$(FLOORPLAN_VARS))

$(BANK)/2_1_floorplan.odb: $(BANK)/floorplan.stamp
	$(call openroad_stage,$(SCRIPTS)/floorplan.tcl,2_1_floorplan,SYNTH_NETLIST=$(BANK)/1_synth.v)

$(BANK)/pdn.stamp: $(BANK)/2_1_floorplan.odb FORCE
	$(call stamp,$(BANK)/2_1_floorplan.odb $(SCRIPTS)/pdn.tcl $(SCRIPTS)/open.tcl,$(PDN_VARS))

$(BANK)/2_floorplan.odb: $(BANK)/pdn.stamp
	$(call openroad_stage,$(SCRIPTS)/pdn.tcl,2_2_pdn,FLOOR_ODB=$(BANK)/2_1_floorplan.odb)

$(BANK)/place.stamp: $(BANK)/2_floorplan.odb FORCE
	$(call stamp,$(BANK)/2_floorplan.odb $$SDC_FILE $(SCRIPTS)/place.tcl \
	  $(SCRIPTS)/open.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/flow_checks.tcl,$(PLACE_VARS))

$(BANK)/3_place.odb: $(BANK)/place.stamp
	$(call openroad_stage,$(SCRIPTS)/place.tcl,3_place,PDN_ODB=$(BANK)/2_floorplan.odb)

floorplan: $(BANK)/2_1_floorplan.odb
pdn: $(BANK)/2_floorplan.odb
place: $(BANK)/3_place.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

.PHONY: cts grt route eco finish gds route-image

# Settings of the later stages live here and reach the scripts as
# environment variables. Each stage hashes its own list, so that a change
# reruns that stage and those after it.
define settings_file
	@mkdir -p $(@D)
	@echo '$(1)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The macros are clocked 10 ps ahead of the mean flop. With them 30 ps
# behind it, the B4 read path had 62 ps of setup slack and the B3 address
# path 139 ps after the tree, and -10 ps sits near the middle. An earlier
# macro clock also eases the macros' hold of about 50 ps at FF.
CTS_SETTINGS := MIN_CLOCK_LAYER=M4 CLOCK_WIRE_LAYER=M5 CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
  MACRO_CLOCK_OFFSET=-10 SETUP_MARGIN=10 HOLD_MARGIN=15

$(BANK)/cts.settings: FORCE
	$(call settings_file,$(CTS_SETTINGS))

$(BANK)/cts.stamp: $(BANK)/3_place.odb $(BANK)/cts.settings FORCE
	$(call stamp,$(BANK)/3_place.odb $(BANK)/cts.settings $$SDC_FILE $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_tree.tcl \
	  $(SCRIPTS)/open.tcl $(SCRIPTS)/flow_checks.tcl,SDC_FILE DONT_USE_CELLS \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(BANK)/4_cts.odb: $(BANK)/cts.stamp
	$(call openroad_stage,$(SCRIPTS)/cts.tcl,4_cts,PLACE_ODB=$(BANK)/3_place.odb $(CTS_SETTINGS))

cts: $(BANK)/4_cts.odb

# The platform's layer adjustment of 0.25 is kept.
ROUTE_SETTINGS := MIN_CLOCK_LAYER=M4 LAYER_ADJUSTMENT=0.25 SETUP_MARGIN=10 HOLD_MARGIN=15 \
  DETAILED_ROUTE_ITERATIONS=64

$(BANK)/route.settings: FORCE
	$(call settings_file,$(ROUTE_SETTINGS))

$(BANK)/grt.stamp: $(BANK)/4_cts.odb $(BANK)/route.settings FORCE
	$(call stamp,$(BANK)/4_cts.odb $(BANK)/route.settings $$SDC_FILE $(SCRIPTS)/route.tcl \
	  $(SCRIPTS)/open.tcl,SDC_FILE DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(BANK)/5_1_grt.odb: $(BANK)/grt.stamp
	$(call openroad_stage,$(SCRIPTS)/route.tcl,5_1_grt,INPUT_ODB=$(BANK)/4_cts.odb \
	  ROUTE_STAGE=global $(ROUTE_SETTINGS))

$(BANK)/route.stamp: $(BANK)/5_1_grt.odb FORCE
	$(call stamp,$(BANK)/5_1_grt.odb $(BANK)/route.settings $(SCRIPTS)/route.tcl \
	  $(SCRIPTS)/open.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(BANK)/5_route.odb: $(BANK)/route.stamp
	$(call openroad_stage,$(SCRIPTS)/route.tcl,5_2_route,INPUT_ODB=$(BANK)/5_1_grt.odb \
	  ROUTE_STAGE=detailed $(ROUTE_SETTINGS))

grt: $(BANK)/5_1_grt.odb
route: $(BANK)/5_route.odb

# The ECO stage repairs what the extracted route misses and reroutes only
# the nets that it touched. A clean route passes through unchanged.
ECO_SETTINGS := MIN_CLOCK_LAYER=M4 LAYER_ADJUSTMENT=0.25 SETUP_MARGIN=5 HOLD_MARGIN=5 \
  DETAILED_ROUTE_ITERATIONS=64 \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(BANK)/eco.settings: FORCE
	$(call settings_file,$(ECO_SETTINGS))

$(BANK)/eco.stamp: $(BANK)/5_route.odb $(BANK)/eco.settings FORCE
	$(call stamp,$(BANK)/5_route.odb $(BANK)/eco.settings $$SDC_FILE $(SCRIPTS)/eco.tcl \
	  $(SCRIPTS)/open.tcl,SDC_FILE DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(BANK)/5_3_eco.odb: $(BANK)/eco.stamp
	$(call openroad_stage,$(SCRIPTS)/eco.tcl,5_3_eco,ROUTE_ODB=$(BANK)/5_route.odb $(ECO_SETTINGS))

eco: $(BANK)/5_3_eco.odb

# Fillers of every flavour. The filler placer matches each gap to the
# threshold voltage of its neighbours, and stops when one is missing.
FINISH_SETTINGS := FILL_CELLS="FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL" \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(BANK)/finish.settings: FORCE
	$(call settings_file,$(FINISH_SETTINGS))

$(BANK)/finish.stamp: $(BANK)/5_3_eco.odb $(BANK)/finish.settings FORCE
	$(call stamp,$(BANK)/5_3_eco.odb $(BANK)/finish.settings $$SDC_FILE $(SCRIPTS)/finish.tcl \
	  $(SCRIPTS)/open.tcl $(SCRIPTS)/flow_checks.tcl,SDC_FILE)

$(BANK)/6_final.odb: $(BANK)/finish.stamp
	$(call openroad_stage,$(SCRIPTS)/finish.tcl,6_final,ROUTE_ODB=$(BANK)/5_3_eco.odb \
	  FINAL_DEF=$(BANK)/6_final.def FINAL_NETLIST=$(BANK)/6_final.v $(FINISH_SETTINGS))

# The GDS is streamed by the flow's own KLayout merge from a DEF in its
# results folder, because the generated .lyt finds its LEFs relative to the
# DEF. The way macros have no layout and stay empty cells.
ORFS_BANK_RESULTS := $(BANK)/orfs/results/asap7/exm_bank/base

$(BANK)/6_final.gds: $(BANK)/6_final.odb
	mkdir -p $(ORFS_BANK_RESULTS)
	cp $(BANK)/6_final.def $(ORFS_BANK_RESULTS)/6_final.def
	rm -f $(ORFS_BANK_RESULTS)/6_1_merged.gds $(ORFS_BANK_RESULTS)/6_final.gds
	$(ORFS_BANK) GDS_ALLOW_EMPTY='fakeram.*' do-gds 2>&1 | tee $(BANK)/logs/6_gds.log
	cp $(ORFS_BANK_RESULTS)/6_final.gds $@

finish: $(BANK)/6_final.odb
gds: $(BANK)/6_final.gds

# The picture in runs/ is generated by this rule.
runs/exm_bank_route.png: $(BANK)/6_final.odb flow/scripts/layout_image.py
	$(CHECK_ENV) && $(PYTHON_EXE) flow/scripts/layout_image.py $(BANK)/6_final.def $@ \
	  $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

route-image: runs/exm_bank_route.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_ENV = set -a && . $(BANK)/stage.env && set +a

check-floorplan: $(BANK)/3_place.odb
	$(CHECK_ENV) && CHECK_ODB=$< CHECK_CONFIG=$(BANK_CONFIG) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BANK)/logs/check_floorplan.log

# The bad case holds one fault per check group, and each must be reported.
BAD_FAILS := settings/MAX_ROUTING_LAYER utilization vt/slvt_share orientation ports/edge \
             keepouts scan/chain1 scan/all_chained

check-floorplan-bad: $(BANK)/3_place.odb
	mkdir -p $(BUILD)/check_bad
	$(CHECK_ENV) && GOOD_ODB=$< BAD_ODB=$(BUILD)/check_bad/bad.odb \
	  $(OPENROAD) tests/cases/floorplan_bad.tcl > $(BUILD)/check_bad/damage.log 2>&1
	$(CHECK_ENV) && CHECK_ODB=$(BUILD)/check_bad/bad.odb CHECK_CONFIG=tests/cases/floorplan_bad.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_bad/check.log 2>&1 \
	  && { echo "check_floorplan passed a bad floorplan"; exit 1; } || true
	grep -q "^CHECK FLOORPLAN FAIL" $(BUILD)/check_bad/check.log
	for item in $(BAD_FAILS); do \
	  grep -q "^FAIL .*$$item" $(BUILD)/check_bad/check.log \
	    || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	grep "^FAIL" $(BUILD)/check_bad/check.log
	@echo "check_floorplan fails on tests/cases as it should"

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

$(BANK)/3_place.def: $(BANK)/3_place.odb
	echo 'read_db $<; write_def $@' > $(BANK)/write_def.tcl
	$(OPENROAD) $(BANK)/write_def.tcl > $(BANK)/logs/write_def.log 2>&1

# The picture in runs/ is generated by this rule.
runs/exm_bank_place.png: $(BANK)/3_place.def flow/scripts/layout_image.py
	$(CHECK_ENV) && $(PYTHON_EXE) flow/scripts/layout_image.py $< $@ $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

image: runs/exm_bank_place.png

# ----------------------------------------------------------------------------
# Early sign-off and CI
# ----------------------------------------------------------------------------

early-bank: $(BANK)/3_place.odb
	signoff run signoff/exm_bank.toml --early $< --out $(BUILD)/so_early_bank

# CI: synthesis and the bank flow through global placement, the floorplan
# check and its bad case, and the early sign-off of the bank.
ci-flow: place check-floorplan check-floorplan-bad check-flow-bad early-bank ci-sim

# The reset and latency simulations, and every own simulation on its bad
# input, with the placed partition's netlist for the scan case.
.PHONY: ci-sim
ci-sim: place
	$(MAKE) --no-print-directory sim-reset sim-latency sim-reset-traffic sim-wrap sim-race \
	  sim-bad sim-directed-bad bench-fault-bad signoff-bad view-merge-check view-clock-slew-bad \
	  BANK_NETLIST=build/sim/placed/exm_bank.v

# Function checks of both levels run beside the flow, four cores each, and
# their logs are printed at the end.
.PHONY: ci ci-function-top ci-function-bank

CI           := build/ci
SIGNOFF_JOBS ?= 4

ci-function-top:
	signoff run signoff/exm.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/exm

ci-function-bank:
	signoff run signoff/exm_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/exm_bank

ci:
	mkdir -p $(CI)
	$(MAKE) --no-print-directory ci-function-top > $(CI)/function_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-function-bank > $(CI)/function_bank.log 2>&1 & bank=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-flow early-top BANK_VIEW_SOURCE=$(BANK)/3_place.odb \
	  BANK_VIEW_SPEF= || status=1; \
	$(MAKE) --no-print-directory mutant-proofs mutant-proofs-bad || status=1; \
	wait $$top || status=1; \
	wait $$bank || status=1; \
	tail -n 25 $(CI)/function_top.log $(CI)/function_bank.log; \
	grep -h "^SIGNOFF" $(CI)/function_top.log $(CI)/function_bank.log; \
	if [ $$status -eq 0 ]; then echo "CI PASS"; else echo "CI FAIL"; fi; \
	exit $$status

model:
	$(MAKE) -C model model

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------

ir-estimate: $(BANK)/3_place.odb
	$(CHECK_ENV) && PLACE_ODB=$< REPORTS=$(BANK)/reports \
	  $(OPENROAD) $(SCRIPTS)/ir_estimate.tcl 2>&1 | tee $(BANK)/logs/ir_estimate.log

# ----------------------------------------------------------------------------
# Flow checks on bad inputs
# ----------------------------------------------------------------------------

# Each case must stop the flow checks with its own message.
FLOW_BAD_CASES := names:objects.that.do.not.exist unconstrained:check_setup \
                  macro:outside.the.core supply:supply.pins.are.not.connected

check-flow-bad: $(BANK)/3_place.odb
	mkdir -p $(BUILD)/check_bad
	for entry in $(FLOW_BAD_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; \
	  $(CHECK_ENV) && GOOD_ODB=$< FLOW_CASE=$$case REPORTS=$(BUILD)/check_bad \
	    $(OPENROAD) tests/cases/flow_bad.tcl > $(BUILD)/check_bad/flow_$$case.log 2>&1 \
	    && { echo "flow checks passed the bad case $$case"; exit 1; }; \
	  grep -E "$$(echo $$message | tr . ' ')" $(BUILD)/check_bad/flow_$$case.log \
	    || { echo "flow checks stopped on $$case without its message"; exit 1; }; \
	done
	@echo "flow checks fail on tests/cases as they should"
include flow/exm/rules.mk
include scripts/sim.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/sim_directed.mk
include scripts/bench_fault.mk
include scripts/signoff.mk
include formal/rules.mk
