include = "signoff/skb_top.limits.toml"
design = "designs/skb_top.json"
# The constraint audit runs on one thread and searches from each of the
# top's 3,449 ports twice, once without and once with the path
# exceptions. On the current build machine one such search took 1.1 to
# 2.1 s in openroad alone on one core, about three hours in all, over the
# two hours that patience = 2 allowed. patience = 5 lets it end.
patience = 5

[vars]
build = "build"

[files]
synth = "$build/skb_top/synth.v"
def = "$build/skb_top/layout/final.def"
gds = "$build/skb_top/layout/final.gds"

# MACROS
[[macro]]
name = "skb_slice"
lef = "$build/skb_slice/layout/skb_slice.lef"
lib = { slow = "$build/skb_slice/layout/skb_slice_slow.lib", typical = "$build/skb_slice/layout/skb_slice_typical.lib", fast = "$build/skb_slice/layout/skb_slice_fast.lib" }
gds = "$build/skb_slice/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SHIFT MODE PORTS
# The specification's budgets are for functional mode. The shift SDC keeps
# them as written, and these entries hold it to that.
[[timing.port]]
name = ["enc_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["dec_*", "sum_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["dma_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["wb_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports are not in the specification's budgets. Both modes keep 300 ps
# outside the block, as the SDC sets it.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/skb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skb_top_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each into the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request*"]
reason = "register request, a level held through the four-phase handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ack*"]
reason = "register acknowledge, a level held until the request falls, back into reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ready*"]
reason = "core ready, low from rst_n until the core has seen the register request low, back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_*"]
reason = "register command, held in reg_clk registers from the edge that raises the request and loaded into clk only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_read_data*"]
reason = "read data, loaded a core cycle before the acknowledge and taken into reg_clk only under the synchronized acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-aligned, so the two low address bits select nothing, and no register has a writable bit above 27"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains, and the RTL declares the chain ports with the outputs tied low"
