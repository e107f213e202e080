# ============================================================================
# synth.tcl : Yosys synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Flops keep their RTL names, which the equivalence proofs match on.
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# With CLOCK_GATE_SYNC_RESET = 1, a register whose synchronous reset acts
# whatever its enable is gated too. The clockgate pass leaves such
# $_SDFFE_ cells ungated; the map turns each into the $_SDFFCE_ cell whose
# enable also holds during the reset, with the same next state, and
# opt_merge joins the equal enables, so that registers that share an
# enable share a gate. In run 113, 2,321 such registers went ungated.
if {[env_var_equals CLOCK_GATE_SYNC_RESET 1]} {
  techmap -map [file join [file dirname $::env(SYNTH_SCRIPT)] sync_reset_enable_map.v] t:\$_SDFFE_*
  opt_merge
  opt_clean
}

# Every enable group gets an ICG. SE is tied low here and joined to scan_en
# by the scan stage, so that scan_en opens every gate.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
