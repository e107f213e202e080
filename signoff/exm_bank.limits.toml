# exm_bank: one d-left bank partition of Villena-EXM (specification limits)

kind = "block"
kit  = "asap7"

# Planned 20,000 cells; the ceiling is twice that, since synthesis settings
# alone move the count by half.
cells = 40000

[limits]
# 2% per rail across both levels: 0.4% in the partition, 1.6% at the top.
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock 1.0625 GHz in functional mode.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Stated power of each 256x128 macro for IR analysis.
[power]
macro_mw.fakeram_256x128 = 5.0

# Outline at RTL freeze: 131.76 x 157.68 um, from 53% utilization of the
# partition's core.
[[goal]]
figure = "die_area_um2"
max    = 20776
