# Zogno-RVU top level, strict build
include = "signoff/rvu_top.limits.toml"
design = "build/eco/design.json"
patience = 4

# The partition's views; the strict build changes only the top
[vars]
lane_views = "build/rvu_lane"

[files]
synth = "build/rvu_top_strict/synth.v"
odb = "build/rvu_top_strict/final.odb"
gds = "build/rvu_top_strict/final.gds"

# Metal-only change of the base top
[frozen]
start = "build/rvu_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "the strict build reconnects spare cells of the base top in metal, so its cells, their places and its pins stay as they are"

[[mode]]
name = "func"
sdc = ["flow/sdc/rvu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rvu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "rvu_lane"
lef = "$lane_views/rvu_lane.lef"
gds = "build/rvu_lane/final.gds"
lib = { slow = "$lane_views/rvu_lane_SS.lib", typical = "$lane_views/rvu_lane_TT.lib", fast = "$lane_views/rvu_lane_FF.lib" }

# Scan ports in functional mode, where scan enable is held low
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Inputs that the AHB-Lite slave never reads
[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]"]
reason = "every transfer is a word, so the byte bits of the address are ignored, and NONSEQ and SEQ are served alike"

# Crossings of the AHB bridge
[[crossing]]
scheme = "synchroniser"
from = ["answer_toggle_reg", "request_toggle_reg"]
reason = "the request and answer toggles of the bridge's handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin is asynchronous and enters a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["core_reset_reg", "fabric_running_reg"]
reason = "each domain's reset state enters a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["request_full_reg", "request_write_reg", "request_data[*]_reg", "request_word[*]_reg"]
reason = "the fabric's holding register is captured in the core domain when the synchronized request toggle shows a new request, and holds until the answer toggle returns"

[[crossing]]
scheme = "qualified"
from = ["answer_data[*]_reg"]
reason = "the core's answer is read in the fabric domain when the synchronized answer toggle returns, and holds until the next request"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en at 0, so no scan flop selects SI and the scan inputs are static; the constraints cut their setup there, scripts/scan_functional.py shows that every scan enable pin of both levels is driven from scan_en, and the chains are timed in shift mode"

[[coverage.exclude]]
module = "rvu_bridge_core"
text = ["default: begin"]
reason = "the bridge state register takes six of its eight codes, and no input leads to the other two"
