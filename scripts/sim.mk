# ============================================================================
# sim.mk : own simulations: reset, latency, reset in traffic and scan
# ============================================================================

.PHONY: sim-reset sim-latency sim-scan sim-bad sim-all sim-latency-netlist sim-reset-traffic \
  sim-reset-traffic-netlist

SIM_BUILD ?= build/sim

# ----------------------------------------------------------------------------
# RTL benches under Icarus
# ----------------------------------------------------------------------------

IVERILOG   := iverilog -g2012 -gsupported-assertions -Isim
SIM_MODELS := sim/fakeram_256x128.v sim/fakeram7_2048x39.v sim/exm_sim_clock_gate.v

# Builds one bench: $(1) bench, $(2) RTL folder, $(3) output folder. Icarus
# skips the RTL's concurrent assertions.
define rtl_bench_build
	mkdir -p $(3)
	sh sim/clock_gate_cells.sh $$(grep -ho 'ICG[A-Za-z0-9_]*' $(2)/*.sv | sort -u) > $(3)/cells.v
	$(IVERILOG) -s $(1) -o $(3)/$(1).vvp $(2)/exm_pkg.sv $$(ls $(2)/*.sv | grep -v '/exm_pkg.sv$$') \
	  $(SIM_MODELS) $(3)/cells.v sim/$(1).sv > $(3)/$(1).compile.log 2>&1 \
	  || { cat $(3)/$(1).compile.log; exit 1; }
endef

sim-reset:
	$(call rtl_bench_build,exm_reset_tb,rtl,$(SIM_BUILD)/reset)
	vvp -n $(SIM_BUILD)/reset/exm_reset_tb.vvp 2>&1 | tee $(SIM_BUILD)/reset/exm_reset_tb.log
	grep -q '^SIM RESET PASS' $(SIM_BUILD)/reset/exm_reset_tb.log

sim-latency:
	$(call rtl_bench_build,exm_latency_tb,rtl,$(SIM_BUILD)/latency)
	vvp -n $(SIM_BUILD)/latency/exm_latency_tb.vvp 2>&1 | tee $(SIM_BUILD)/latency/exm_latency_tb.log
	grep -q '^SIM LATENCY PASS' $(SIM_BUILD)/latency/exm_latency_tb.log

sim-reset-traffic:
	$(call rtl_bench_build,exm_reset_traffic_tb,rtl,$(SIM_BUILD)/reset_traffic)
	vvp -n $(SIM_BUILD)/reset_traffic/exm_reset_traffic_tb.vvp 2>&1 | tee $(SIM_BUILD)/reset_traffic/exm_reset_traffic_tb.log
	grep -q '^SIM RESET TRAFFIC PASS' $(SIM_BUILD)/reset_traffic/exm_reset_traffic_tb.log

# ----------------------------------------------------------------------------
# Scan shift on the netlists under Verilator
# ----------------------------------------------------------------------------

# The top netlist holds exm_bank as a macro, and the partition's own netlist
# fills it. Netlists of the placed databases serve until the final ones
# exist, e.g.
#   make sim-scan BANK_NETLIST=build/sim/placed/exm_bank.v TOP_NETLIST=build/sim/placed/exm.v
BANK_NETLIST ?= build/flow/exm_bank/6_final.v
TOP_NETLIST  ?= build/flow/exm/6_final.v

# The databases are read as they stand, and the flow is never started from
# here. A netlist is written again when its database is newer.
$(SIM_BUILD)/placed/%.v: FORCE
	test -s build/flow/$*/3_place.odb || { echo "build/flow/$*/3_place.odb is missing"; exit 1; }
	mkdir -p $(@D)
	if [ ! $@ -nt build/flow/$*/3_place.odb ]; then \
	  NETLIST_ODB=build/flow/$*/3_place.odb NETLIST_OUT=$@ \
	    openroad -no_splash -threads 1 -exit sim/write_netlist.tcl > $@.log 2>&1; \
	fi
	test -s $@

# Cell models come from the kit's Liberty, one corner of every Vt. The
# clock gates and the cells without pins are added by netlist_cells.sh.
SCAN_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

$(SIM_BUILD)/scan/liberty_cells.v:
	mkdir -p $(@D)
	test $(words $(SCAN_LIBERTY)) -eq 15 || { echo "expected 15 Liberty files, found $(words $(SCAN_LIBERTY))"; exit 1; }
	yosys -q -l $(@D)/liberty_cells.log \
	  -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@.new'
	mv $@.new $@

VERILATOR := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module exm_scan_tb -CFLAGS -O1

# Builds and runs the scan bench: $(1) output folder, $(2) netlists, $(3)
# defines, $(4) expected flop count (shell), $(5) verdict line expected.
define scan_bench
	for netlist in $(2); do test -s $$netlist || { echo "netlist $$netlist is missing"; exit 1; }; done
	mkdir -p $(1)
	sh sim/netlist_cells.sh $(SIM_BUILD)/scan/liberty_cells.v $(2) > $(1)/netlist_cells.v
	$(VERILATOR) $(3) -Mdir $(1)/obj $(SIM_BUILD)/scan/liberty_cells.v $(1)/netlist_cells.v \
	  $(SIM_MODELS) $(2) sim/exm_scan_tb.sv > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
	$(1)/obj/Vexm_scan_tb +flops=$$(( $(4) )) > $(1)/scan.log 2>&1 || true
	cat $(1)/scan.log
	grep -q '^$(5)' $(1)/scan.log
endef

flop_count = $$(grep -c '^ *SDFH' $(1))

sim-scan: $(SIM_BUILD)/scan/liberty_cells.v $(filter $(SIM_BUILD)/%,$(BANK_NETLIST) $(TOP_NETLIST))
	$(call scan_bench,$(SIM_BUILD)/scan/bank,$(BANK_NETLIST),,$(call flop_count,$(BANK_NETLIST)),SIM SCAN PASS)
	$(call scan_bench,$(SIM_BUILD)/scan/top,$(BANK_NETLIST) $(TOP_NETLIST),-DSCAN_TOP, \
	  $(call flop_count,$(TOP_NETLIST)) + 4 * $(call flop_count,$(BANK_NETLIST)),SIM SCAN PASS)

# ----------------------------------------------------------------------------
# Latency and reset benches on the netlists under Verilator
# ----------------------------------------------------------------------------

# The partition's netlist fills the four exm_bank instances of the top's.
# Verilator has two states, so these runs cannot show an unknown.
VERILATOR_BENCH := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -CFLAGS -O1 -DNETLIST +incdir+sim

# Builds and runs one bench on both netlists: $(1) bench, $(2) output
# folder, $(3) verdict line expected
define netlist_bench
	for netlist in $(BANK_NETLIST) $(TOP_NETLIST); do test -s $$netlist || { echo "netlist $$netlist is missing"; exit 1; }; done
	mkdir -p $(2)
	sh sim/netlist_cells.sh $(SIM_BUILD)/scan/liberty_cells.v $(BANK_NETLIST) $(TOP_NETLIST) > $(2)/netlist_cells.v
	$(VERILATOR_BENCH) --top-module $(1) -Mdir $(2)/obj rtl/exm_pkg.sv $(SIM_BUILD)/scan/liberty_cells.v \
	  $(2)/netlist_cells.v $(SIM_MODELS) $(BANK_NETLIST) $(TOP_NETLIST) sim/$(1).sv > $(2)/build.log 2>&1 \
	  || { tail -n 40 $(2)/build.log; exit 1; }
	$(2)/obj/V$(1) > $(2)/$(1).log 2>&1 || true
	cat $(2)/$(1).log
	grep -q '^$(3)' $(2)/$(1).log
endef

sim-latency-netlist: $(SIM_BUILD)/scan/liberty_cells.v $(filter $(SIM_BUILD)/%,$(BANK_NETLIST) $(TOP_NETLIST))
	$(call netlist_bench,exm_latency_tb,$(SIM_BUILD)/latency_netlist,SIM LATENCY PASS)

sim-reset-traffic-netlist: $(SIM_BUILD)/scan/liberty_cells.v $(filter $(SIM_BUILD)/%,$(BANK_NETLIST) $(TOP_NETLIST))
	$(call netlist_bench,exm_reset_traffic_tb,$(SIM_BUILD)/reset_traffic_netlist,SIM RESET TRAFFIC PASS)

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------

# Every check must fail here, and for the reason that was planted.
SIM_BAD := $(SIM_BUILD)/bad

sim-bad: $(SIM_BUILD)/scan/liberty_cells.v $(filter $(SIM_BUILD)/%,$(BANK_NETLIST))
	rm -rf $(SIM_BAD)
	mkdir -p $(SIM_BAD)/reset/rtl $(SIM_BAD)/latency/rtl $(SIM_BAD)/scan

	cp rtl/*.sv $(SIM_BAD)/reset/rtl
	sed -f tests/cases/sim_bad_reset.sed rtl/exm_core_response.sv > $(SIM_BAD)/reset/rtl/exm_core_response.sv
	! cmp -s rtl/exm_core_response.sv $(SIM_BAD)/reset/rtl/exm_core_response.sv
	$(call rtl_bench_build,exm_reset_tb,$(SIM_BAD)/reset/rtl,$(SIM_BAD)/reset)
	! vvp -n $(SIM_BAD)/reset/exm_reset_tb.vvp > $(SIM_BAD)/reset/exm_reset_tb.log 2>&1
	grep '^SIM RESET FAIL' $(SIM_BAD)/reset/exm_reset_tb.log
	grep -E '^lkp_rsp_valid +control +yes +[0-9]+ +[1-9]' $(SIM_BAD)/reset/exm_reset_tb.log

	cp rtl/*.sv $(SIM_BAD)/latency/rtl
	sed -f tests/cases/sim_bad_latency.sed rtl/exm.sv > $(SIM_BAD)/latency/rtl/exm.sv
	test $$(grep -c 'res_hit_late\|res_hit_bank2' $(SIM_BAD)/latency/rtl/exm.sv) -eq 5
	$(call rtl_bench_build,exm_latency_tb,$(SIM_BAD)/latency/rtl,$(SIM_BAD)/latency)
	! vvp -n $(SIM_BAD)/latency/exm_latency_tb.vvp > $(SIM_BAD)/latency/exm_latency_tb.log 2>&1
	grep '^SIM LATENCY FAIL' $(SIM_BAD)/latency/exm_latency_tb.log
	grep '^bank 2: no merged hit' $(SIM_BAD)/latency/exm_latency_tb.log

	mkdir -p $(SIM_BAD)/latency_stage/rtl
	cp rtl/*.sv $(SIM_BAD)/latency_stage/rtl
	sed -f tests/cases/sim_bad_latency_stage.sed rtl/exm_result_ram.sv > $(SIM_BAD)/latency_stage/rtl/exm_result_ram.sv
	test $$(grep -c 'late_' $(SIM_BAD)/latency_stage/rtl/exm_result_ram.sv) -eq 11
	$(call rtl_bench_build,exm_latency_tb,$(SIM_BAD)/latency_stage/rtl,$(SIM_BAD)/latency_stage)
	! vvp -n $(SIM_BAD)/latency_stage/exm_latency_tb.vvp > $(SIM_BAD)/latency_stage/exm_latency_tb.log 2>&1
	grep '^SIM LATENCY FAIL' $(SIM_BAD)/latency_stage/exm_latency_tb.log
	grep '^bank 2: the ports give issue 2 and merge 10, stages I and M load at 2 and 9' \
	  $(SIM_BAD)/latency_stage/exm_latency_tb.log

	mkdir -p $(SIM_BAD)/reset_target/rtl
	cp rtl/*.sv $(SIM_BAD)/reset_target/rtl
	sed -f tests/cases/sim_bad_reset_target.sed rtl/exm_ring_target.sv > $(SIM_BAD)/reset_target/rtl/exm_ring_target.sv
	! cmp -s rtl/exm_ring_target.sv $(SIM_BAD)/reset_target/rtl/exm_ring_target.sv
	$(call rtl_bench_build,exm_reset_traffic_tb,$(SIM_BAD)/reset_target/rtl,$(SIM_BAD)/reset_target)
	! vvp -n $(SIM_BAD)/reset_target/exm_reset_traffic_tb.vvp > $(SIM_BAD)/reset_target/exm_reset_traffic_tb.log 2>&1
	grep '^SIM RESET TRAFFIC FAIL' $(SIM_BAD)/reset_target/exm_reset_traffic_tb.log
	grep 'frame B left as 0050 0003 0007, expected 0060 0003 0007' $(SIM_BAD)/reset_target/exm_reset_traffic_tb.log
	grep 'frame R2 left as 0010 0003 0007, expected 0010 0003 03e8' $(SIM_BAD)/reset_target/exm_reset_traffic_tb.log

	mkdir -p $(SIM_BAD)/reset_ring/rtl
	cp rtl/*.sv $(SIM_BAD)/reset_ring/rtl
	sed -f tests/cases/sim_bad_reset_ring.sed rtl/exm_ring_node.sv > $(SIM_BAD)/reset_ring/rtl/exm_ring_node.sv
	test $$(grep -c "delay_valid *<= '0;" $(SIM_BAD)/reset_ring/rtl/exm_ring_node.sv) -eq 0
	$(call rtl_bench_build,exm_reset_traffic_tb,$(SIM_BAD)/reset_ring/rtl,$(SIM_BAD)/reset_ring)
	! vvp -n $(SIM_BAD)/reset_ring/exm_reset_traffic_tb.vvp > $(SIM_BAD)/reset_ring/exm_reset_traffic_tb.log 2>&1
	grep '^SIM RESET TRAFFIC FAIL' $(SIM_BAD)/reset_ring/exm_reset_traffic_tb.log
	grep 'ring_out_valid high in ring cycle [0-9]*, [0-9]* after ring_rst_n went low' \
	  $(SIM_BAD)/reset_ring/exm_reset_traffic_tb.log

	test -s $(BANK_NETLIST) || { echo "netlist $(BANK_NETLIST) is missing"; exit 1; }
	tclsh tests/cases/sim_scan_swap.tcl $(BANK_NETLIST) $(SIM_BAD)/scan/exm_bank.v
	$(call scan_bench,$(SIM_BAD)/scan,$(SIM_BAD)/scan/exm_bank.v,,$(call flop_count,$(BANK_NETLIST)),SIM SCAN FAIL)

	@echo "SIM BAD PASS: the reset, latency, reset traffic and scan checks fail on their bad inputs"

sim-all: sim-reset sim-latency sim-reset-traffic sim-scan sim-latency-netlist sim-reset-traffic-netlist sim-bad
