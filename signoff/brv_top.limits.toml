# brv_top: limits of the block top, from the specification

kind = "block"
kit  = "asap7"

# planned size: about 15,000 placed instances of its own, ceiling at twice the estimate
cells = 30000

# 3% per rail at 1.25 times peak, 2.0% of it at the top; static drop
# scales with current, so the limit at the peak workload is 1.6%
[limits]
ir_drop_pct = 1.6

# the top routes to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# core clock, 900 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock, 450 MHz, asynchronous
[[timing.clock]]
name           = ["hclk"]
modes          = ["func", "bist"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.060]

# TAP clock, 100 MHz, asynchronous
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "bist", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift: every clock at the TAP clock's rate
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# west: payload and candidates, adjacent prefilter
[[timing.port]]
name      = ["pay_*", "cand_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# east: verdicts, distant match reporter
[[timing.port]]
name      = ["vrd_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# north: AHB-Lite
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# south: TAP, 40% of the TAP clock's period
[[timing.port]]
name       = ["tms", "tdi", "tdo*"]
modes      = ["func", "bist", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# south: scan, 40% of the shift period
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "bist", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# functional ports during scan shift, at the tester's shift period
[[timing.port]]
name       = ["pay_*", "cand_*", "vrd_*", "ahb_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# clocks and resets
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: one candidate a cycle, six compares each on average
[[goal]]
figure = "bench_min_compares_per_cycle"
min    = 6.0

# candidate in to verdict out, span up to 16 bytes, no contention
[[goal]]
figure = "bench_max_latency_cycles"
max    = 12

# parallel march of all 64 macros, under 50,000 cycles
[[goal]]
figure = "bench_max_bist_cycles"
max    = 49999

# outline from eight engine outlines in two rows of four, channels of at most
# 12 um and the central spine, about 5:2
[[goal]]
figure = "die_area_um2"
max    = 236000
