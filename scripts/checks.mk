# ============================================================================
# checks.mk : own physical checks across both levels
# ============================================================================

.PHONY: flat-timing check-levels idle-power checks-bad

CHECKS      ?= build/checks
SIGNOFF_OUT ?= build/signoff
TOP_FLOW    := $(BUILD)/exm
STA         := sta -no_splash -threads 1 -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Final netlists and parasitics as sign-off writes them for each level. An
# empty SPEF folder times that level's wires as ideal, and the check then
# fails.
FLAT_TOP_NETLIST  ?= $(SIGNOFF_OUT)/exm/layout/final.v
FLAT_BANK_NETLIST ?= $(SIGNOFF_OUT)/exm_bank/layout/final.v
FLAT_TOP_SPEFS    ?= $(SIGNOFF_OUT)/exm/parasitics
FLAT_BANK_SPEFS   ?= $(SIGNOFF_OUT)/exm_bank/parasitics

LEVEL_BANK_FLOOR ?= $(BANK)/2_1_floorplan.odb
LEVEL_TOP_FLOOR  ?= $(TOP_FLOW)/2_1_floorplan.odb
LEVEL_BANK_FINAL ?= $(BANK)/6_final.odb
LEVEL_TOP_FINAL  ?= $(TOP_FLOW)/6_final.odb

# Liberty of one corner (SS, FF or TT) for both levels. The flow settings
# list only SS and FF, so the typical files take the slow ones' names with
# TT in place of SS.
corner_libs = $$( \
  for env in $(BANK)/stage.env $(TOP_FLOW)/stage.env; do \
    test -s $$env || { echo "missing $$env" >&2; exit 1; }; \
    ( . $$env; \
      case $(1) in \
        SS) echo $$SLOW_LIB_FILES ;; \
        FF) echo $$FAST_LIB_FILES ;; \
        TT) echo $$SLOW_LIB_FILES | sed 's/_SS_/_TT_/g' ;; \
      esac ); \
  done)

# Environment of one flat session: $(1) corner, $(2) mode, $(3) reports.
flat_env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORTS=$(3) \
  FLAT_LIBS="$(call corner_libs,$(1))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEFS),$(FLAT_TOP_SPEFS)/$(1).spef) \
  FLAT_BANK_SPEF=$(if $(FLAT_BANK_SPEFS),$(FLAT_BANK_SPEFS)/$(1).spef) \
  FLAT_SDC=constraints/exm.$(2).sdc FLAT_BANK_SDC=constraints/exm_bank.$(2).sdc

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One sta session per mode and corner, two at a time on one thread each.
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF

flat-timing:
	mkdir -p $(CHECKS)/flat
	status=0; \
	for pair in "func:SS func:FF" "shift:SS shift:FF"; do \
	  pids=""; \
	  for session in $$pair; do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    log=$(CHECKS)/flat/$${mode}_$$corner.log; \
	    ( env $(call flat_env,$$corner,$$mode,$(CHECKS)/flat/$${mode}_$$corner) \
	      /usr/bin/time -f "flat $$mode $$corner: %e s elapsed, %M KB peak" \
	      $(STA) scripts/flat_timing.tcl > $$log 2>&1 ) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(CHECKS)/flat/$${session%%:*}_$${session#*:}.log; \
	  grep -hE "^(PASS|FAIL|FLAT TIMING|flat)" $$log || { echo "FAIL $$log has no result"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Level checks
# ----------------------------------------------------------------------------

# The geometry and SLVT items read the databases in openroad, and the skew
# items time both levels flat in sta, in mode func at SS and FF.
check-levels:
	mkdir -p $(CHECKS)/levels
	status=0; \
	env LEVEL_BANK_FLOOR=$(LEVEL_BANK_FLOOR) LEVEL_TOP_FLOOR=$(LEVEL_TOP_FLOOR) \
	  LEVEL_BANK_FINAL=$(LEVEL_BANK_FINAL) LEVEL_TOP_FINAL=$(LEVEL_TOP_FINAL) \
	  openroad -no_splash -threads 1 -exit scripts/level_checks.tcl \
	  > $(CHECKS)/levels/layout.log 2>&1 || status=1; \
	pids=""; \
	for corner in SS FF; do \
	  ( env $(call flat_env,$$corner,func,$(CHECKS)/levels) \
	    $(STA) scripts/level_skew.tcl > $(CHECKS)/levels/skew_$$corner.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in layout skew_SS skew_FF; do \
	  grep -hE "^(PASS|FAIL|LEVEL|level_checks:)" $(CHECKS)/levels/$$log.log \
	    || { echo "FAIL $(CHECKS)/levels/$$log.log has no result"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "CHECK LEVELS PASS"; else echo "CHECK LEVELS FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The testbench runs on both final netlists with cell models made from the
# typical Liberty. The first run of each case finds its window in the
# bench's FIGURE lines, and the second dumps that window alone.
#
# Most cells and nets of the netlists are named _123_, which Verilator
# leaves out of a dump unless told otherwise. The internal wires of the
# cell models are named so too, and are kept out of the dump by comment,
# because OpenSTA reads only the cells' pins.
POWER       := $(CHECKS)/power
POWER_RUNS  := idle workload
POWER_SCOPE := exm_tb/exm_tb/dut
POWER_JOBS  ?= 2
POWER_BENCH := rtl/exm_pkg.sv tb/exm_tb_pkg.sv tb/exm_tb.sv

$(POWER)/cells.v: scripts/idle_power_models.v
	mkdir -p $(POWER)/liberty
	read=""; \
	for lib in $$(echo $(call corner_libs,TT) | tr ' ' '\n' | sort -u); do \
	  case $$lib in */fakeram* | */exm_bank*) continue ;; esac; \
	  copy=$(POWER)/liberty/$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib > $$copy ;; *) cp $$lib $$copy ;; esac; \
	  read="$$read read_liberty -ignore_miss_func $$copy;"; \
	done; \
	yosys -q -p "$$read write_verilog -noattr $@.yosys" > $(POWER)/cells.log 2>&1
	sed -E 's#^(\s*)(wire|reg)( \[[0-9:]+\])? (_[0-9]+_);#\1/*verilator tracing_off*/ \2\3 \4; /*verilator tracing_on*/#' \
	  $@.yosys > $@.new && rm $@.yosys
	for cell in $$(grep -ho "cell (ICG[^)]*)" $(POWER)/liberty/*.lib | sed 's/cell (\(.*\))/\1/' | sort -u); do \
	  echo "module $$cell (output GCLK, input ENA, input SE, input CLK);"; \
	  echo "  idle_power_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"; \
	  echo "endmodule"; \
	done >> $@.new
	mv $@.new $@

# Taps, fillers and decaps have no function, and a final netlist holds some
# hundred thousand of them, so the copies that Verilator compiles leave them
# out.
$(POWER)/exm.v: $(FLAT_TOP_NETLIST)
	mkdir -p $(@D)
	grep -vE "^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$$" $< > $@

$(POWER)/exm_bank.v: $(FLAT_BANK_NETLIST)
	mkdir -p $(@D)
	grep -vE "^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$$" $< > $@

$(POWER)/power_sim: $(POWER)/cells.v $(POWER)/exm.v $(POWER)/exm_bank.v $(POWER_BENCH) \
                    scripts/idle_power_main.cpp scripts/idle_power.vlt
	verilator --cc --exe --build --hierarchical --timing -Wno-fatal -Wno-lint -Wno-style \
	  --trace --trace-underscore --top-module exm_tb --timescale 1ns/1ps -j $(POWER_JOBS) \
	  -Mdir $(POWER)/obj -o ../power_sim scripts/idle_power.vlt \
	  $(POWER)/cells.v scripts/idle_power_models.v $(POWER)/exm_bank.v $(POWER)/exm.v \
	  $(POWER_BENCH) scripts/idle_power_main.cpp > $(POWER)/build.log 2>&1

# Each case runs once to pass and to print its window, then again to dump.
$(POWER)/%.vcd: $(POWER)/power_sim
	$(POWER)/power_sim +test=$* > $(POWER)/$*_run.log 2>&1 || true
	grep -q "^BENCH PASS" $(POWER)/$*_run.log \
	  || { echo "FAIL bench/$*: the $* run fails on the netlists, see $(POWER)/$*_run.log"; exit 1; }
	from=$$(sed -n 's/^FIGURE $*_from_ns //p' $(POWER)/$*_run.log); \
	to=$$(sed -n 's/^FIGURE $*_to_ns //p' $(POWER)/$*_run.log); \
	test -n "$$from" -a -n "$$to" || { echo "FAIL bench/$*: no window in $(POWER)/$*_run.log"; exit 1; }; \
	$(POWER)/power_sim +test=$* +dump_from_ns=$$from +dump_to_ns=$$to +dump_file=$@.new \
	  > $(POWER)/$*_dump.log 2>&1
	grep "^POWER WINDOW" $(POWER)/$*_dump.log
	mv $@.new $@

idle-power: $(addprefix $(POWER)/,$(addsuffix .vcd,$(POWER_RUNS)))
	status=0; pids=""; \
	for corner in TT SS; do \
	  ( env $(call flat_env,$$corner,func,$(POWER)) POWER_SCOPE=$(POWER_SCOPE) \
	    POWER_IDLE_VCD=$(POWER)/idle.vcd POWER_WORKLOAD_VCD=$(POWER)/workload.vcd \
	    $(STA) scripts/idle_power.tcl > $(POWER)/power_$$corner.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in TT SS; do \
	  grep -hE "^(PASS|FAIL|IDLE POWER|power)" $(POWER)/power_$$corner.log \
	    || { echo "FAIL $(POWER)/power_$$corner.log has no result"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "IDLE POWER PASS"; else echo "IDLE POWER FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

# Every case must make its check fail with the items listed for it. Most
# flat cases stop at their input, so they take a minute each. The clock
# cases read the shift constraints, whose timing is quick: once in a session
# named func, which keeps every clock gate closed, and once with the top's
# synthesized netlist, which has no tree. The late clock adds nets that no
# SPEF holds, so that case is timed without parasitics. The power case
# reads the dumps of the last idle-power run under a scope that is too
# high.
BAD := $(CHECKS)/bad

# $(1) log, $(2) lines that must appear in it.
define expect_fail
	for line in $(2); do \
	  grep -q -- "^$$line" $(1) || { echo "checks-bad: $(1) lacks '$$line'"; exit 1; }; \
	done; \
	grep -hE "^FAIL" $(1) | head -n 12
endef

LEVEL_BAD_ITEMS := "FAIL utilization/exm_bank" "FAIL utilization/spine" "FAIL slvt/exm_bank" \
                   "FAIL slvt/all" "FAIL channel/west/width" "FAIL channel/east/plain" "FAIL aspect" \
                   "LEVEL CHECKS FAIL"

checks-bad:
	mkdir -p $(BAD)
	env LEVEL_BANK_FLOOR=$(LEVEL_BANK_FLOOR) LEVEL_TOP_FLOOR=$(LEVEL_TOP_FLOOR) \
	  LEVEL_BANK_FINAL=$(LEVEL_BANK_FINAL) LEVEL_TOP_FINAL=$(LEVEL_TOP_FINAL) BAD_DIR=$(BAD) \
	  openroad -no_splash -threads 1 -exit tests/cases/checks_levels_bad.tcl > $(BAD)/levels_damage.log 2>&1
	env LEVEL_BANK_FLOOR=$(BAD)/bank_floor.odb LEVEL_TOP_FLOOR=$(BAD)/top_floor.odb \
	  LEVEL_BANK_FINAL=$(BAD)/bank_final.odb LEVEL_TOP_FINAL=$(BAD)/top_final.odb \
	  openroad -no_splash -threads 1 -exit scripts/level_checks.tcl > $(BAD)/levels.log 2>&1 \
	  && { echo "level_checks passed damaged databases"; exit 1; } || true
	$(call expect_fail,$(BAD)/levels.log,$(LEVEL_BAD_ITEMS))

	python3 tests/cases/checks_damage.py short_spef $(FLAT_BANK_SPEFS)/SS.spef $(BAD)/short.spef
	python3 tests/cases/checks_damage.py unknown_cell $(FLAT_BANK_NETLIST) $(BAD)/unknown_cell.v
	python3 tests/cases/checks_damage.py late_clock $(FLAT_BANK_NETLIST) $(BAD)/late_clock.v
	env $(call flat_env,SS,func,$(BAD)/flat) FLAT_BANK_SPEF=$(BAD)/missing.spef \
	  $(STA) scripts/flat_timing.tcl > $(BAD)/flat_missing.log 2>&1 \
	  && { echo "flat_timing passed without the partition's SPEF"; exit 1; } || true
	$(call expect_fail,$(BAD)/flat_missing.log,"FAIL flat_timing: FLAT_BANK_SPEF" "FLAT TIMING FAIL")
	env $(call flat_env,SS,func,$(BAD)/flat) FLAT_BANK_SPEF=$(BAD)/short.spef \
	  $(STA) scripts/flat_timing.tcl > $(BAD)/flat_short.log 2>&1 \
	  && { echo "flat_timing passed a SPEF short of nets"; exit 1; } || true
	$(call expect_fail,$(BAD)/flat_short.log,"FAIL parasitics/exm_bank" "FLAT TIMING FAIL")
	env $(call flat_env,SS,func,$(BAD)/flat) FLAT_BANK_NETLIST=$(BAD)/unknown_cell.v \
	  $(STA) scripts/flat_timing.tcl > $(BAD)/flat_unlinked.log 2>&1 \
	  && { echo "flat_timing passed an unlinked instance"; exit 1; } || true
	$(call expect_fail,$(BAD)/flat_unlinked.log,"FAIL link/unlinked" "FLAT TIMING FAIL")
	env $(call flat_env,SS,func,$(BAD)/flat) FLAT_SDC=constraints/exm.shift.sdc \
	  $(STA) scripts/flat_timing.tcl > $(BAD)/flat_gates.log 2>&1 \
	  && { echo "flat_timing passed registers behind closed clock gates"; exit 1; } || true
	$(call expect_fail,$(BAD)/flat_gates.log,"FAIL clocks/edges" "FLAT TIMING FAIL")
	env $(call flat_env,SS,func,$(BAD)/flat) FLAT_BANK_SDC=constraints/exm.func.sdc \
	  $(STA) scripts/flat_timing.tcl > $(BAD)/flat_derate.log 2>&1 \
	  && { echo "flat_timing passed way macros without their 10% derate"; exit 1; } || true
	$(call expect_fail,$(BAD)/flat_derate.log,"FAIL derate/macros" "FLAT TIMING FAIL")
	env $(call flat_env,SS,shift,$(BAD)/flat) FLAT_TOP_NETLIST=$(TOP_FLOW)/1_synth.v FLAT_TOP_SPEF= \
	  $(STA) scripts/flat_timing.tcl > $(BAD)/flat_tree.log 2>&1 \
	  && { echo "flat_timing passed a top without its clock tree"; exit 1; } || true
	$(call expect_fail,$(BAD)/flat_tree.log,"FAIL clocks/tree" "FLAT TIMING FAIL")

	env $(call flat_env,SS,func,$(BAD)/skew) FLAT_BANK_NETLIST=$(BAD)/late_clock.v \
	  FLAT_TOP_SPEF= FLAT_BANK_SPEF= \
	  $(STA) scripts/level_skew.tcl > $(BAD)/skew.log 2>&1 \
	  && { echo "level_skew passed a late partition clock"; exit 1; } || true
	$(call expect_fail,$(BAD)/skew.log,"FAIL skew/SS/u_bank0/into" "FAIL skew/SS/u_bank3/out_of" "LEVEL SKEW FAIL")

	env $(call flat_env,TT,func,$(BAD)/power) POWER_SCOPE=exm_tb/exm_tb \
	  POWER_IDLE_VCD=$(POWER)/idle.vcd POWER_WORKLOAD_VCD=$(POWER)/workload.vcd \
	  $(STA) scripts/idle_power.tcl > $(BAD)/power.log 2>&1 \
	  && { echo "idle_power passed activity of the wrong scope"; exit 1; } || true
	$(call expect_fail,$(BAD)/power.log,"FAIL activity/idle" "IDLE POWER FAIL")
	@echo "CHECKS BAD PASS: every check fails on its bad inputs"
