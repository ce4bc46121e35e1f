# ============================================================================
# brv_engine.toml : sign-off configuration of the engine partition
# ============================================================================

include = "signoff/brv_engine.limits.toml"
design  = "designs/brv_engine.json"

[files]
synth = "build/brv_engine/1_synth.v"
odb   = "build/brv_engine/6_final.odb"
gds   = "build/brv_engine/6_final.gds"

# verdict bits that the format fixes
[[allow]]
what   = "constant_output"
names  = ["vrd_data[0]", "vrd_data[1]", "vrd_data[7]"]
reason = "bits 1:0 of a verdict are zero by its format, and bit 7 is the top bit of a status code whose largest value is 5"

# reset entry
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1_reg", "u_reset_sync.stage2_reg"]
modes  = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

# timing modes
[[mode]]
name = "func"
sdc  = ["constraints/brv_engine.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/brv_engine.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brv_engine.shift.sdc"]

# SRAM models with the bench's stuck-bit plan
[[macro]]
name  = "fakeram_256x128"
model = ["tb/brv_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

# peak workload, steady part only
[power]
workload = "test=peak"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# peak workload: seven engines compare while one writes, so 7.0 is the
# ceiling and the goal lies 1.5% below it
[[goal]]
figure = "bench_peak_compares_per_cycle"
min    = 6.9

# spine budgets: 450 ps of each cycle belong to the top's register and wire
[[timing.port]]
name    = ["clk", "rst_n"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# scan shift: the tester's 40% of the shift period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0
