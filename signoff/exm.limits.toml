# exm: Villena-EXM top level (specification limits)

kind = "block"
kit  = "asap7"

# Planned 16,000 cells of the top's own; the ceiling is twice that, since
# synthesis settings alone move the count by half.
cells = 32000

[limits]
# 2% per rail across both levels: 1.6% at the top, 0.4% in each partition.
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Core clock 1.0625 GHz in functional mode.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

# Register ring at 200 MHz, asynchronous to clk.
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Lookup request and response.
[[timing.port]]
name      = "lkp_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Insert and its status.
[[timing.port]]
name      = "ins_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# 1 ms age tick.
[[timing.port]]
name      = "age_tick"
modes     = ["func"]
input_ns  = [0.0, 0.470]

# Register ring, at ring_clk.
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.5]

# Stated power of each 2048x39 macro for IR analysis.
[power]
macro_mw.fakeram7_2048x39 = 4.0

# One lookup every two cycles under the stated load.
[[goal]]
figure = "bench_lookups_per_cycle"
min    = 0.5

# An exact hit is answered within 14 cycles, in the same count for every bank.
[[goal]]
figure = "exact_hit_cycles_worst"
value  = "max(bench_exact_hit_cycles_bank0, bench_exact_hit_cycles_bank1, bench_exact_hit_cycles_bank2, bench_exact_hit_cycles_bank3)"
max    = 14

[[goal]]
figure = "exact_hit_cycles_spread"
value  = "max(bench_exact_hit_cycles_bank0, bench_exact_hit_cycles_bank1, bench_exact_hit_cycles_bank2, bench_exact_hit_cycles_bank3) - min(bench_exact_hit_cycles_bank0, bench_exact_hit_cycles_bank1, bench_exact_hit_cycles_bank2, bench_exact_hit_cycles_bank3)"
max    = 0

# Outline at RTL freeze: 352.08 x 330.48 um, from 52% utilization of the
# spine with the four partitions at the corners.
[[goal]]
figure = "die_area_um2"
max    = 116356
