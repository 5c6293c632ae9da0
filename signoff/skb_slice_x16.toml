include = "signoff/skb_slice_x16.limits.toml"
design = "designs/skb_slice_x16.json"

[vars]
build = "build/x16"

[files]
synth = "$build/skb_slice/synth.v"
def = "$build/skb_slice/layout/final.def"
gds = "$build/skb_slice/layout/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/skb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skb_slice_shift.sdc"]

# PORT BUDGETS
# The top's side gets 60% of the period, except on the loop from sum_valid
# through the top's AND gates back to sum_pop.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["enc_*", "dec_*", "sum_data", "sum_last", "wseg_*", "wclose_*", "rseg_*", "rfree_*", "sp_*", "rx_*", "rst_n", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

[[timing.port]]
name = ["sum_valid"]
modes = ["func", "shift"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = ["sum_pop"]
modes = ["func", "shift"]
input_ns = [0.0, 0.660]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains, and the RTL declares the chain ports with the outputs tied low"
