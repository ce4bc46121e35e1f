# ============================================================================
# brv_top.toml : sign-off configuration of the block top
# ============================================================================

include = ["signoff/brv_top.limits.toml", "signoff/brv_top.bumps.toml"]
design  = "design.json"

[files]
synth = "build/brv_top/1_synth.v"
odb   = "build/brv_top/6_final.odb"
gds   = "build/brv_top/6_final.gds"

# bus inputs that a word-only slave does not need
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "every access is taken as a 32-bit word at a word address, and only NONSEQ and SEQ (htrans[1] high) start one (Interface, section 4.1)"

# timing modes
[[mode]]
name = "func"
sdc  = ["constraints/brv_top.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/brv_top.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brv_top.shift.sdc"]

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

# hardened engine partition
[[macro]]
name = "brv_engine"
lef  = "build/brv_engine/views/brv_engine.lef"
gds  = "build/brv_engine/6_final.gds"
lib  = { slow = "build/brv_engine/views/brv_engine_SS.lib", typical = "build/brv_engine/views/brv_engine_TT.lib", fast = "build/brv_engine/views/brv_engine_FF.lib" }

# peak workload: seven engines comparing while one writes
[[goal]]
figure = "bench_peak_compares_per_cycle"
min    = 7.0

# resets in scan shift, driven by the tester at 40% of the shift period
[[timing.port]]
name      = ["rst_n", "hresetn", "trst_n"]
modes     = ["shift"]
input_pct = [0.0, 40.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# unused state codes
[[coverage.exclude]]
module = "top_ahb"
text   = ["default: begin"]
reason = "the response state holds one of its five codes from reset on, so the arm for the three unused codes of its 3-bit register is never entered"

[[coverage.exclude]]
module = "top_bist"
text   = ["default: begin"]
reason = "the sequencer state holds one of its six codes from reset on, so the arm for the two unused codes of its 3-bit register is never entered"
