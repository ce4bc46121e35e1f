# brv_engine: limits of the engine partition, from the specification

kind = "block"
kit  = "asap7"

# planned size: about 27,000 placed instances, ceiling at twice the estimate
cells = 54000

# 3% per rail at 1.25 times peak, 1.0% of it in the engine; static drop
# scales with current, so the limit at the peak workload is 0.8%
[limits]
ir_drop_pct = 0.8

# engines route to M6
[routing]
top_layer = "M6"

# SRAM power at peak, the specification's estimates
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x28  = 0.8

# core clock, 900 MHz; setup 30 ps, hold 8 ps
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift on the TAP clock, 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at the specification's 52% utilization, 3:2: cells and macros of
# the frozen RTL (about 10,650 um2 with taps at SLOTS 32) over 0.52, plus the
# core margin and the logic that the window and ordering rules add
[[goal]]
figure = "die_area_um2"
max    = 22300
