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

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# request and acknowledge handshakes between hclk, tck and clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.acknowledge_reg", "u_ahb.request_reg", "u_tap.start_acknowledge_reg", "u_tap.start_request_reg", "u_tap.status_acknowledge_reg", "u_tap.status_request_reg"]
reason = "each handshake level crosses through a two-stage synchronizer"

# held words behind the handshakes
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_word[*]_reg", "u_ahb.request_write_reg", "u_ahb.request_data[*]_reg"]
reason = "the request word, direction and data are held from before the request toggles until its acknowledge returns. A reset of either side clears them only while the core side is held in reset, and the core side takes a request only once its synchronizer shows the level that the reset left."

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.core_data[*]_reg"]
reason = "the core's answer is held from before the acknowledge rises until the next request"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.status_snapshot[*]_reg"]
to     = ["u_tap.status_copy[*]_reg"]
reason = "the status snapshot is held from before the status request's acknowledge until the next request"

# resets, released through their own synchronizers
[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_clkrst.u_tap_reset.stage1_reg", "u_clkrst.u_tap_reset.stage2_reg", "u_clkrst.u_tap_reset_core.stage1_reg", "u_clkrst.u_tap_reset_core.stage2_reg"]
modes  = ["func", "bist"]
reason = "trst_n asserts asynchronously and is released in tck and clk through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clkrst.u_core_reset.stage1_reg", "u_clkrst.u_core_reset.stage2_reg", "u_clkrst.u_core_reset_ahb.stage1_reg", "u_clkrst.u_core_reset_ahb.stage2_reg", "u_clkrst.u_core_reset_tap.stage1_reg", "u_clkrst.u_core_reset_tap.stage2_reg"]
modes  = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released in clk, hclk and tck through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_clkrst.u_ahb_reset.stage1_reg", "u_clkrst.u_ahb_reset.stage2_reg", "u_clkrst.u_ahb_reset_core.stage1_reg", "u_clkrst.u_ahb_reset_core.stage2_reg"]
modes  = ["func", "bist"]
reason = "hresetn asserts asynchronously and is released in hclk and clk through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_clkrst.core_up_reg"]
modes  = ["func", "bist"]
reason = "the core-out-of-reset flag reaches hclk and tck only through their synchronizers"

# taken on their reasons
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_eng_*.rst_n"]
reason = "each engine releases rst_n through its own two-stage synchronizer, listed in the engine's sign-off"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.early_valid_reg"]
reason = "the AHB-Lite fabric releases hresetn at an hclk edge, so the flag that keeps an early address phase samples a signal of its own clock"

[[crossing]]
scheme = "other"
from   = ["u_eng_*.vrd_data"]
to     = ["u_merge.g_queue[*].u_queue.entry[*]_reg"]
reason = "the engines' clk pins and the verdict queues are on the same core tree, and the paths are timed as one clock"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_eng_*.scan_in"]
reason = "scan_en is low in func and bist, so the scan inputs reach only the engines' deselected SI pins; the paths are bounded by set_max_delay"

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

# peak workload: seven engines compare while one writes, so 7.0 is the
# ceiling and the goal lies 1.5% below it
[[goal]]
figure = "bench_peak_compares_per_cycle"
min    = 6.9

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
