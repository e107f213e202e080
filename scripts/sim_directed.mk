# ============================================================================
# sim_directed.mk : directed counter wrap and sweep copy race
# ============================================================================

.PHONY: sim-wrap sim-race sim-directed-bad

# The benches are built by rtl_bench_build of sim.mk, with its macro models
DIRECTED_BUILD ?= build/sim-directed

sim-wrap:
	$(call rtl_bench_build,exm_wrap_tb,rtl,$(DIRECTED_BUILD)/wrap)
	vvp -n $(DIRECTED_BUILD)/wrap/exm_wrap_tb.vvp 2>&1 | tee $(DIRECTED_BUILD)/wrap/exm_wrap_tb.log
	grep -q '^SIM WRAP PASS' $(DIRECTED_BUILD)/wrap/exm_wrap_tb.log

sim-race:
	$(call rtl_bench_build,exm_race_tb,rtl,$(DIRECTED_BUILD)/race)
	vvp -n $(DIRECTED_BUILD)/race/exm_race_tb.vvp 2>&1 | tee $(DIRECTED_BUILD)/race/exm_race_tb.log
	grep -q '^SIM RACE PASS' $(DIRECTED_BUILD)/race/exm_race_tb.log

# ----------------------------------------------------------------------------
# Each bench on a planted fault
# ----------------------------------------------------------------------------

DIRECTED_BAD := $(DIRECTED_BUILD)/bad

sim-directed-bad:
	rm -rf $(DIRECTED_BAD)
	mkdir -p $(DIRECTED_BAD)/wrap/rtl $(DIRECTED_BAD)/race/rtl

	cp rtl/*.sv $(DIRECTED_BAD)/wrap/rtl
	sed -f tests/cases/sim_directed_wrap.sed rtl/exm_counters.sv > $(DIRECTED_BAD)/wrap/rtl/exm_counters.sv
	test $$(grep -c "32'hFFFF_FFFF :" $(DIRECTED_BAD)/wrap/rtl/exm_counters.sv) -eq 1
	$(call rtl_bench_build,exm_wrap_tb,$(DIRECTED_BAD)/wrap/rtl,$(DIRECTED_BAD)/wrap)
	! vvp -n $(DIRECTED_BAD)/wrap/exm_wrap_tb.vvp > $(DIRECTED_BAD)/wrap/exm_wrap_tb.log 2>&1
	grep '^SIM WRAP FAIL' $(DIRECTED_BAD)/wrap/exm_wrap_tb.log
	grep '^FAIL: PROBES0 reads ffffffff after 3 events from fffffffe' $(DIRECTED_BAD)/wrap/exm_wrap_tb.log

	cp rtl/*.sv $(DIRECTED_BAD)/race/rtl
	sed -f tests/cases/sim_directed_race.sed rtl/exm_regs.sv > $(DIRECTED_BAD)/race/rtl/exm_regs.sv
	test $$(grep -c 'clear_apply_late' $(DIRECTED_BAD)/race/rtl/exm_regs.sv) -eq 4
	$(call rtl_bench_build,exm_race_tb,$(DIRECTED_BAD)/race/rtl,$(DIRECTED_BAD)/race)
	! vvp -n $(DIRECTED_BAD)/race/exm_race_tb.vvp > $(DIRECTED_BAD)/race/exm_race_tb.log 2>&1
	grep '^SIM RACE FAIL' $(DIRECTED_BAD)/race/exm_race_tb.log
	grep '^FAIL: offset 0, after the sweep: the mask new is active' $(DIRECTED_BAD)/race/exm_race_tb.log
	grep '^FAIL: offset 0, after the sweep: the seed new is active' $(DIRECTED_BAD)/race/exm_race_tb.log

	@echo "SIM DIRECTED BAD PASS: the wrap and race benches fail on their planted faults"
