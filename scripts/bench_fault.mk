# ============================================================================
# bench_fault.mk : the top bench's latency run on a planted fault
# ============================================================================

.PHONY: bench-fault-bad

# The bench is built as the sign-off builds it (Verilator, --timing), with
# the macro and clock gate models of the own simulations, on a copy of the
# RTL whose insert read's wait counter is cleared while the read waits
# (tests/cases/bench_insert_wait.sed). The latency run must fail at the
# insert offered under a lookup in every cycle, at each of its 8 phases.
BENCH_FAULT      ?= build/bench-fault
BENCH_FAULT_JOBS ?= 2

bench-fault-bad:
	rm -rf $(BENCH_FAULT)
	mkdir -p $(BENCH_FAULT)/rtl
	cp rtl/*.sv $(BENCH_FAULT)/rtl
	sed -f tests/cases/bench_insert_wait.sed rtl/exm_core_insert.sv > $(BENCH_FAULT)/rtl/exm_core_insert.sv
	test $$(grep -c 'if (!(state != READ || read_grant))' $(BENCH_FAULT)/rtl/exm_core_insert.sv) -eq 1
	test $$(diff rtl/exm_core_insert.sv $(BENCH_FAULT)/rtl/exm_core_insert.sv | grep -c '^[<>]') -eq 2
	sh sim/clock_gate_cells.sh $$(grep -ho 'ICG[A-Za-z0-9_]*' rtl/*.sv | sort -u) > $(BENCH_FAULT)/cells.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module exm_tb \
	  -j $(BENCH_FAULT_JOBS) -Isim -Mdir $(BENCH_FAULT)/obj -o bench \
	  $(SIM_MODELS) $(BENCH_FAULT)/cells.v $(BENCH_FAULT)/rtl/exm_pkg.sv \
	  $$(ls $(BENCH_FAULT)/rtl/*.sv | grep -v '/exm_pkg.sv$$') tb/exm_tb_pkg.sv tb/exm_tb.sv \
	  > $(BENCH_FAULT)/build.log 2>&1 || { tail -n 40 $(BENCH_FAULT)/build.log; exit 1; }
	! $(BENCH_FAULT)/obj/bench +verilator+seed+1 +test=latency +period_ns=0.941 > $(BENCH_FAULT)/latency.log 2>&1
	grep '^BENCH FAIL: 8 mismatches in test latency' $(BENCH_FAULT)/latency.log
	for phase in 0 1 2 3 4 5 6 7; do \
	  grep -q "insert under a lookup in every cycle, phase $$phase: done in cycle 21, specified 29" \
	    $(BENCH_FAULT)/latency.log || { echo "bench-fault-bad: phase $$phase not caught"; exit 1; }; \
	done
	@echo "BENCH FAULT BAD PASS: the latency run fails on the insert read's cleared wait counter"
