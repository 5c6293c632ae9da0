include = "signoff/skb_slice.limits.toml"
design = "designs/skb_slice.json"

[vars]
build = "build"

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

# POWER GRID FEED
# Each slice is fed where the top's M8 straps (10 um a rail) cross its M5
# supply straps. All four slices are placed unmirrored at the same height, so
# these points, in the slice's own coordinates, hold for every instance.
[power]
sources.VDD = [
  ["M5", 6.48, 2.66], ["M5", 11.88, 2.66], ["M5", 17.28, 2.66], ["M5", 22.68, 2.66], ["M5", 28.08, 2.66], ["M5", 33.48, 2.66], ["M5", 38.88, 2.66], ["M5", 44.28, 2.66], ["M5", 49.68, 2.66], ["M5", 55.08, 2.66], ["M5", 60.48, 2.66], ["M5", 65.88, 2.66], ["M5", 71.28, 2.66], ["M5", 76.68, 2.66], ["M5", 82.08, 2.66], ["M5", 87.48, 2.66], ["M5", 92.88, 2.66], ["M5", 98.28, 2.66], ["M5", 103.68, 2.66],
  ["M5", 6.48, 12.66], ["M5", 11.88, 12.66], ["M5", 17.28, 12.66], ["M5", 22.68, 12.66], ["M5", 28.08, 12.66], ["M5", 33.48, 12.66], ["M5", 38.88, 12.66], ["M5", 44.28, 12.66], ["M5", 49.68, 12.66], ["M5", 55.08, 12.66], ["M5", 60.48, 12.66], ["M5", 65.88, 12.66], ["M5", 71.28, 12.66], ["M5", 76.68, 12.66], ["M5", 82.08, 12.66], ["M5", 87.48, 12.66], ["M5", 92.88, 12.66], ["M5", 98.28, 12.66], ["M5", 103.68, 12.66],
  ["M5", 6.48, 22.66], ["M5", 11.88, 22.66], ["M5", 17.28, 22.66], ["M5", 22.68, 22.66], ["M5", 28.08, 22.66], ["M5", 33.48, 22.66], ["M5", 38.88, 22.66], ["M5", 44.28, 22.66], ["M5", 49.68, 22.66], ["M5", 55.08, 22.66], ["M5", 60.48, 22.66], ["M5", 65.88, 22.66], ["M5", 71.28, 22.66], ["M5", 76.68, 22.66], ["M5", 82.08, 22.66], ["M5", 87.48, 22.66], ["M5", 92.88, 22.66], ["M5", 98.28, 22.66], ["M5", 103.68, 22.66],
  ["M5", 6.48, 32.66], ["M5", 11.88, 32.66], ["M5", 17.28, 32.66], ["M5", 22.68, 32.66], ["M5", 28.08, 32.66], ["M5", 33.48, 32.66], ["M5", 38.88, 32.66], ["M5", 44.28, 32.66], ["M5", 49.68, 32.66], ["M5", 55.08, 32.66], ["M5", 60.48, 32.66], ["M5", 65.88, 32.66], ["M5", 71.28, 32.66], ["M5", 76.68, 32.66], ["M5", 82.08, 32.66], ["M5", 87.48, 32.66], ["M5", 92.88, 32.66], ["M5", 98.28, 32.66], ["M5", 103.68, 32.66],
  ["M5", 6.48, 42.66], ["M5", 11.88, 42.66], ["M5", 17.28, 42.66], ["M5", 22.68, 42.66], ["M5", 28.08, 42.66], ["M5", 33.48, 42.66], ["M5", 38.88, 42.66], ["M5", 44.28, 42.66], ["M5", 49.68, 42.66], ["M5", 55.08, 42.66], ["M5", 60.48, 42.66], ["M5", 65.88, 42.66], ["M5", 71.28, 42.66], ["M5", 76.68, 42.66], ["M5", 82.08, 42.66], ["M5", 87.48, 42.66], ["M5", 92.88, 42.66], ["M5", 98.28, 42.66], ["M5", 103.68, 42.66],
  ["M5", 6.48, 52.66], ["M5", 11.88, 52.66], ["M5", 17.28, 52.66], ["M5", 22.68, 52.66], ["M5", 28.08, 52.66], ["M5", 33.48, 52.66], ["M5", 38.88, 52.66], ["M5", 44.28, 52.66], ["M5", 49.68, 52.66], ["M5", 55.08, 52.66], ["M5", 60.48, 52.66], ["M5", 65.88, 52.66], ["M5", 71.28, 52.66], ["M5", 76.68, 52.66], ["M5", 82.08, 52.66], ["M5", 87.48, 52.66], ["M5", 92.88, 52.66], ["M5", 98.28, 52.66], ["M5", 103.68, 52.66],
  ["M5", 6.48, 62.66], ["M5", 11.88, 62.66], ["M5", 17.28, 62.66], ["M5", 22.68, 62.66], ["M5", 28.08, 62.66], ["M5", 33.48, 62.66], ["M5", 38.88, 62.66], ["M5", 44.28, 62.66], ["M5", 49.68, 62.66], ["M5", 55.08, 62.66], ["M5", 60.48, 62.66], ["M5", 65.88, 62.66], ["M5", 71.28, 62.66], ["M5", 76.68, 62.66], ["M5", 82.08, 62.66], ["M5", 87.48, 62.66], ["M5", 92.88, 62.66], ["M5", 98.28, 62.66], ["M5", 103.68, 62.66],
  ["M5", 6.48, 72.66], ["M5", 11.88, 72.66], ["M5", 17.28, 72.66], ["M5", 22.68, 72.66], ["M5", 28.08, 72.66], ["M5", 33.48, 72.66], ["M5", 38.88, 72.66], ["M5", 44.28, 72.66], ["M5", 49.68, 72.66], ["M5", 55.08, 72.66], ["M5", 60.48, 72.66], ["M5", 65.88, 72.66], ["M5", 71.28, 72.66], ["M5", 76.68, 72.66], ["M5", 82.08, 72.66], ["M5", 87.48, 72.66], ["M5", 92.88, 72.66], ["M5", 98.28, 72.66], ["M5", 103.68, 72.66],
  ["M5", 6.48, 82.66], ["M5", 11.88, 82.66], ["M5", 17.28, 82.66], ["M5", 22.68, 82.66], ["M5", 28.08, 82.66], ["M5", 33.48, 82.66], ["M5", 38.88, 82.66], ["M5", 44.28, 82.66], ["M5", 49.68, 82.66], ["M5", 55.08, 82.66], ["M5", 60.48, 82.66], ["M5", 65.88, 82.66], ["M5", 71.28, 82.66], ["M5", 76.68, 82.66], ["M5", 82.08, 82.66], ["M5", 87.48, 82.66], ["M5", 92.88, 82.66], ["M5", 98.28, 82.66], ["M5", 103.68, 82.66],
  ["M5", 6.48, 92.66], ["M5", 11.88, 92.66], ["M5", 17.28, 92.66], ["M5", 22.68, 92.66], ["M5", 28.08, 92.66], ["M5", 33.48, 92.66], ["M5", 38.88, 92.66], ["M5", 44.28, 92.66], ["M5", 49.68, 92.66], ["M5", 55.08, 92.66], ["M5", 60.48, 92.66], ["M5", 65.88, 92.66], ["M5", 71.28, 92.66], ["M5", 76.68, 92.66], ["M5", 82.08, 92.66], ["M5", 87.48, 92.66], ["M5", 92.88, 92.66], ["M5", 98.28, 92.66], ["M5", 103.68, 92.66],
  ["M5", 6.48, 102.66], ["M5", 11.88, 102.66], ["M5", 17.28, 102.66], ["M5", 22.68, 102.66], ["M5", 28.08, 102.66], ["M5", 33.48, 102.66], ["M5", 38.88, 102.66], ["M5", 44.28, 102.66], ["M5", 49.68, 102.66], ["M5", 55.08, 102.66], ["M5", 60.48, 102.66], ["M5", 65.88, 102.66], ["M5", 71.28, 102.66], ["M5", 76.68, 102.66], ["M5", 82.08, 102.66], ["M5", 87.48, 102.66], ["M5", 92.88, 102.66], ["M5", 98.28, 102.66], ["M5", 103.68, 102.66],
  ["M5", 6.48, 112.66], ["M5", 11.88, 112.66], ["M5", 17.28, 112.66], ["M5", 22.68, 112.66], ["M5", 28.08, 112.66], ["M5", 33.48, 112.66], ["M5", 38.88, 112.66], ["M5", 44.28, 112.66], ["M5", 49.68, 112.66], ["M5", 55.08, 112.66], ["M5", 60.48, 112.66], ["M5", 65.88, 112.66], ["M5", 71.28, 112.66], ["M5", 76.68, 112.66], ["M5", 82.08, 112.66], ["M5", 87.48, 112.66], ["M5", 92.88, 112.66], ["M5", 98.28, 112.66], ["M5", 103.68, 112.66],
  ["M5", 6.48, 122.66], ["M5", 11.88, 122.66], ["M5", 17.28, 122.66], ["M5", 22.68, 122.66], ["M5", 28.08, 122.66], ["M5", 33.48, 122.66], ["M5", 38.88, 122.66], ["M5", 44.28, 122.66], ["M5", 49.68, 122.66], ["M5", 55.08, 122.66], ["M5", 60.48, 122.66], ["M5", 65.88, 122.66], ["M5", 71.28, 122.66], ["M5", 76.68, 122.66], ["M5", 82.08, 122.66], ["M5", 87.48, 122.66], ["M5", 92.88, 122.66], ["M5", 98.28, 122.66], ["M5", 103.68, 122.66],
  ["M5", 6.48, 132.66], ["M5", 11.88, 132.66], ["M5", 17.28, 132.66], ["M5", 22.68, 132.66], ["M5", 28.08, 132.66], ["M5", 33.48, 132.66], ["M5", 38.88, 132.66], ["M5", 44.28, 132.66], ["M5", 49.68, 132.66], ["M5", 55.08, 132.66], ["M5", 60.48, 132.66], ["M5", 65.88, 132.66], ["M5", 71.28, 132.66], ["M5", 76.68, 132.66], ["M5", 82.08, 132.66], ["M5", 87.48, 132.66], ["M5", 92.88, 132.66], ["M5", 98.28, 132.66], ["M5", 103.68, 132.66],
  ["M5", 6.48, 142.66], ["M5", 11.88, 142.66], ["M5", 17.28, 142.66], ["M5", 22.68, 142.66], ["M5", 28.08, 142.66], ["M5", 33.48, 142.66], ["M5", 38.88, 142.66], ["M5", 44.28, 142.66], ["M5", 49.68, 142.66], ["M5", 55.08, 142.66], ["M5", 60.48, 142.66], ["M5", 65.88, 142.66], ["M5", 71.28, 142.66], ["M5", 76.68, 142.66], ["M5", 82.08, 142.66], ["M5", 87.48, 142.66], ["M5", 92.88, 142.66], ["M5", 98.28, 142.66], ["M5", 103.68, 142.66],
  ["M5", 6.48, 152.66], ["M5", 11.88, 152.66], ["M5", 17.28, 152.66], ["M5", 22.68, 152.66], ["M5", 28.08, 152.66], ["M5", 33.48, 152.66], ["M5", 38.88, 152.66], ["M5", 44.28, 152.66], ["M5", 49.68, 152.66], ["M5", 55.08, 152.66], ["M5", 60.48, 152.66], ["M5", 65.88, 152.66], ["M5", 71.28, 152.66], ["M5", 76.68, 152.66], ["M5", 82.08, 152.66], ["M5", 87.48, 152.66], ["M5", 92.88, 152.66], ["M5", 98.28, 152.66], ["M5", 103.68, 152.66],
  ["M5", 6.48, 162.66], ["M5", 11.88, 162.66], ["M5", 17.28, 162.66], ["M5", 22.68, 162.66], ["M5", 28.08, 162.66], ["M5", 33.48, 162.66], ["M5", 38.88, 162.66], ["M5", 44.28, 162.66], ["M5", 49.68, 162.66], ["M5", 55.08, 162.66], ["M5", 60.48, 162.66], ["M5", 65.88, 162.66], ["M5", 71.28, 162.66], ["M5", 76.68, 162.66], ["M5", 82.08, 162.66], ["M5", 87.48, 162.66], ["M5", 92.88, 162.66], ["M5", 98.28, 162.66], ["M5", 103.68, 162.66],
  ["M5", 6.48, 172.66], ["M5", 11.88, 172.66], ["M5", 17.28, 172.66], ["M5", 22.68, 172.66], ["M5", 28.08, 172.66], ["M5", 33.48, 172.66], ["M5", 38.88, 172.66], ["M5", 44.28, 172.66], ["M5", 49.68, 172.66], ["M5", 55.08, 172.66], ["M5", 60.48, 172.66], ["M5", 65.88, 172.66], ["M5", 71.28, 172.66], ["M5", 76.68, 172.66], ["M5", 82.08, 172.66], ["M5", 87.48, 172.66], ["M5", 92.88, 172.66], ["M5", 98.28, 172.66], ["M5", 103.68, 172.66],
  ["M5", 6.48, 182.66], ["M5", 11.88, 182.66], ["M5", 17.28, 182.66], ["M5", 22.68, 182.66], ["M5", 28.08, 182.66], ["M5", 33.48, 182.66], ["M5", 38.88, 182.66], ["M5", 44.28, 182.66], ["M5", 49.68, 182.66], ["M5", 55.08, 182.66], ["M5", 60.48, 182.66], ["M5", 65.88, 182.66], ["M5", 71.28, 182.66], ["M5", 76.68, 182.66], ["M5", 82.08, 182.66], ["M5", 87.48, 182.66], ["M5", 92.88, 182.66], ["M5", 98.28, 182.66], ["M5", 103.68, 182.66],
  ["M5", 6.48, 192.66], ["M5", 11.88, 192.66], ["M5", 17.28, 192.66], ["M5", 22.68, 192.66], ["M5", 28.08, 192.66], ["M5", 33.48, 192.66], ["M5", 38.88, 192.66], ["M5", 44.28, 192.66], ["M5", 49.68, 192.66], ["M5", 55.08, 192.66], ["M5", 60.48, 192.66], ["M5", 65.88, 192.66], ["M5", 71.28, 192.66], ["M5", 76.68, 192.66], ["M5", 82.08, 192.66], ["M5", 87.48, 192.66], ["M5", 92.88, 192.66], ["M5", 98.28, 192.66], ["M5", 103.68, 192.66],
  ["M5", 6.48, 202.66], ["M5", 11.88, 202.66], ["M5", 17.28, 202.66], ["M5", 22.68, 202.66], ["M5", 28.08, 202.66], ["M5", 33.48, 202.66], ["M5", 38.88, 202.66], ["M5", 44.28, 202.66], ["M5", 49.68, 202.66], ["M5", 55.08, 202.66], ["M5", 60.48, 202.66], ["M5", 65.88, 202.66], ["M5", 71.28, 202.66], ["M5", 76.68, 202.66], ["M5", 82.08, 202.66], ["M5", 87.48, 202.66], ["M5", 92.88, 202.66], ["M5", 98.28, 202.66], ["M5", 103.68, 202.66],
  ["M5", 6.48, 212.66], ["M5", 11.88, 212.66], ["M5", 17.28, 212.66], ["M5", 22.68, 212.66], ["M5", 28.08, 212.66], ["M5", 33.48, 212.66], ["M5", 38.88, 212.66], ["M5", 44.28, 212.66], ["M5", 49.68, 212.66], ["M5", 55.08, 212.66], ["M5", 60.48, 212.66], ["M5", 65.88, 212.66], ["M5", 71.28, 212.66], ["M5", 76.68, 212.66], ["M5", 82.08, 212.66], ["M5", 87.48, 212.66], ["M5", 92.88, 212.66], ["M5", 98.28, 212.66], ["M5", 103.68, 212.66],
]
sources.VSS = [
  ["M5", 3.78, 7.66], ["M5", 9.18, 7.66], ["M5", 14.58, 7.66], ["M5", 19.98, 7.66], ["M5", 25.38, 7.66], ["M5", 30.78, 7.66], ["M5", 36.18, 7.66], ["M5", 41.58, 7.66], ["M5", 46.98, 7.66], ["M5", 52.38, 7.66], ["M5", 57.78, 7.66], ["M5", 63.18, 7.66], ["M5", 68.58, 7.66], ["M5", 73.98, 7.66], ["M5", 79.38, 7.66], ["M5", 84.78, 7.66], ["M5", 90.18, 7.66], ["M5", 95.58, 7.66], ["M5", 100.98, 7.66],
  ["M5", 3.78, 17.66], ["M5", 9.18, 17.66], ["M5", 14.58, 17.66], ["M5", 19.98, 17.66], ["M5", 25.38, 17.66], ["M5", 30.78, 17.66], ["M5", 36.18, 17.66], ["M5", 41.58, 17.66], ["M5", 46.98, 17.66], ["M5", 52.38, 17.66], ["M5", 57.78, 17.66], ["M5", 63.18, 17.66], ["M5", 68.58, 17.66], ["M5", 73.98, 17.66], ["M5", 79.38, 17.66], ["M5", 84.78, 17.66], ["M5", 90.18, 17.66], ["M5", 95.58, 17.66], ["M5", 100.98, 17.66],
  ["M5", 3.78, 27.66], ["M5", 9.18, 27.66], ["M5", 14.58, 27.66], ["M5", 19.98, 27.66], ["M5", 25.38, 27.66], ["M5", 30.78, 27.66], ["M5", 36.18, 27.66], ["M5", 41.58, 27.66], ["M5", 46.98, 27.66], ["M5", 52.38, 27.66], ["M5", 57.78, 27.66], ["M5", 63.18, 27.66], ["M5", 68.58, 27.66], ["M5", 73.98, 27.66], ["M5", 79.38, 27.66], ["M5", 84.78, 27.66], ["M5", 90.18, 27.66], ["M5", 95.58, 27.66], ["M5", 100.98, 27.66],
  ["M5", 3.78, 37.66], ["M5", 9.18, 37.66], ["M5", 14.58, 37.66], ["M5", 19.98, 37.66], ["M5", 25.38, 37.66], ["M5", 30.78, 37.66], ["M5", 36.18, 37.66], ["M5", 41.58, 37.66], ["M5", 46.98, 37.66], ["M5", 52.38, 37.66], ["M5", 57.78, 37.66], ["M5", 63.18, 37.66], ["M5", 68.58, 37.66], ["M5", 73.98, 37.66], ["M5", 79.38, 37.66], ["M5", 84.78, 37.66], ["M5", 90.18, 37.66], ["M5", 95.58, 37.66], ["M5", 100.98, 37.66],
  ["M5", 3.78, 47.66], ["M5", 9.18, 47.66], ["M5", 14.58, 47.66], ["M5", 19.98, 47.66], ["M5", 25.38, 47.66], ["M5", 30.78, 47.66], ["M5", 36.18, 47.66], ["M5", 41.58, 47.66], ["M5", 46.98, 47.66], ["M5", 52.38, 47.66], ["M5", 57.78, 47.66], ["M5", 63.18, 47.66], ["M5", 68.58, 47.66], ["M5", 73.98, 47.66], ["M5", 79.38, 47.66], ["M5", 84.78, 47.66], ["M5", 90.18, 47.66], ["M5", 95.58, 47.66], ["M5", 100.98, 47.66],
  ["M5", 3.78, 57.66], ["M5", 9.18, 57.66], ["M5", 14.58, 57.66], ["M5", 19.98, 57.66], ["M5", 25.38, 57.66], ["M5", 30.78, 57.66], ["M5", 36.18, 57.66], ["M5", 41.58, 57.66], ["M5", 46.98, 57.66], ["M5", 52.38, 57.66], ["M5", 57.78, 57.66], ["M5", 63.18, 57.66], ["M5", 68.58, 57.66], ["M5", 73.98, 57.66], ["M5", 79.38, 57.66], ["M5", 84.78, 57.66], ["M5", 90.18, 57.66], ["M5", 95.58, 57.66], ["M5", 100.98, 57.66],
  ["M5", 3.78, 67.66], ["M5", 9.18, 67.66], ["M5", 14.58, 67.66], ["M5", 19.98, 67.66], ["M5", 25.38, 67.66], ["M5", 30.78, 67.66], ["M5", 36.18, 67.66], ["M5", 41.58, 67.66], ["M5", 46.98, 67.66], ["M5", 52.38, 67.66], ["M5", 57.78, 67.66], ["M5", 63.18, 67.66], ["M5", 68.58, 67.66], ["M5", 73.98, 67.66], ["M5", 79.38, 67.66], ["M5", 84.78, 67.66], ["M5", 90.18, 67.66], ["M5", 95.58, 67.66], ["M5", 100.98, 67.66],
  ["M5", 3.78, 77.66], ["M5", 9.18, 77.66], ["M5", 14.58, 77.66], ["M5", 19.98, 77.66], ["M5", 25.38, 77.66], ["M5", 30.78, 77.66], ["M5", 36.18, 77.66], ["M5", 41.58, 77.66], ["M5", 46.98, 77.66], ["M5", 52.38, 77.66], ["M5", 57.78, 77.66], ["M5", 63.18, 77.66], ["M5", 68.58, 77.66], ["M5", 73.98, 77.66], ["M5", 79.38, 77.66], ["M5", 84.78, 77.66], ["M5", 90.18, 77.66], ["M5", 95.58, 77.66], ["M5", 100.98, 77.66],
  ["M5", 3.78, 87.66], ["M5", 9.18, 87.66], ["M5", 14.58, 87.66], ["M5", 19.98, 87.66], ["M5", 25.38, 87.66], ["M5", 30.78, 87.66], ["M5", 36.18, 87.66], ["M5", 41.58, 87.66], ["M5", 46.98, 87.66], ["M5", 52.38, 87.66], ["M5", 57.78, 87.66], ["M5", 63.18, 87.66], ["M5", 68.58, 87.66], ["M5", 73.98, 87.66], ["M5", 79.38, 87.66], ["M5", 84.78, 87.66], ["M5", 90.18, 87.66], ["M5", 95.58, 87.66], ["M5", 100.98, 87.66],
  ["M5", 3.78, 97.66], ["M5", 9.18, 97.66], ["M5", 14.58, 97.66], ["M5", 19.98, 97.66], ["M5", 25.38, 97.66], ["M5", 30.78, 97.66], ["M5", 36.18, 97.66], ["M5", 41.58, 97.66], ["M5", 46.98, 97.66], ["M5", 52.38, 97.66], ["M5", 57.78, 97.66], ["M5", 63.18, 97.66], ["M5", 68.58, 97.66], ["M5", 73.98, 97.66], ["M5", 79.38, 97.66], ["M5", 84.78, 97.66], ["M5", 90.18, 97.66], ["M5", 95.58, 97.66], ["M5", 100.98, 97.66],
  ["M5", 3.78, 107.66], ["M5", 9.18, 107.66], ["M5", 14.58, 107.66], ["M5", 19.98, 107.66], ["M5", 25.38, 107.66], ["M5", 30.78, 107.66], ["M5", 36.18, 107.66], ["M5", 41.58, 107.66], ["M5", 46.98, 107.66], ["M5", 52.38, 107.66], ["M5", 57.78, 107.66], ["M5", 63.18, 107.66], ["M5", 68.58, 107.66], ["M5", 73.98, 107.66], ["M5", 79.38, 107.66], ["M5", 84.78, 107.66], ["M5", 90.18, 107.66], ["M5", 95.58, 107.66], ["M5", 100.98, 107.66],
  ["M5", 3.78, 117.66], ["M5", 9.18, 117.66], ["M5", 14.58, 117.66], ["M5", 19.98, 117.66], ["M5", 25.38, 117.66], ["M5", 30.78, 117.66], ["M5", 36.18, 117.66], ["M5", 41.58, 117.66], ["M5", 46.98, 117.66], ["M5", 52.38, 117.66], ["M5", 57.78, 117.66], ["M5", 63.18, 117.66], ["M5", 68.58, 117.66], ["M5", 73.98, 117.66], ["M5", 79.38, 117.66], ["M5", 84.78, 117.66], ["M5", 90.18, 117.66], ["M5", 95.58, 117.66], ["M5", 100.98, 117.66],
  ["M5", 3.78, 127.66], ["M5", 9.18, 127.66], ["M5", 14.58, 127.66], ["M5", 19.98, 127.66], ["M5", 25.38, 127.66], ["M5", 30.78, 127.66], ["M5", 36.18, 127.66], ["M5", 41.58, 127.66], ["M5", 46.98, 127.66], ["M5", 52.38, 127.66], ["M5", 57.78, 127.66], ["M5", 63.18, 127.66], ["M5", 68.58, 127.66], ["M5", 73.98, 127.66], ["M5", 79.38, 127.66], ["M5", 84.78, 127.66], ["M5", 90.18, 127.66], ["M5", 95.58, 127.66], ["M5", 100.98, 127.66],
  ["M5", 3.78, 137.66], ["M5", 9.18, 137.66], ["M5", 14.58, 137.66], ["M5", 19.98, 137.66], ["M5", 25.38, 137.66], ["M5", 30.78, 137.66], ["M5", 36.18, 137.66], ["M5", 41.58, 137.66], ["M5", 46.98, 137.66], ["M5", 52.38, 137.66], ["M5", 57.78, 137.66], ["M5", 63.18, 137.66], ["M5", 68.58, 137.66], ["M5", 73.98, 137.66], ["M5", 79.38, 137.66], ["M5", 84.78, 137.66], ["M5", 90.18, 137.66], ["M5", 95.58, 137.66], ["M5", 100.98, 137.66],
  ["M5", 3.78, 147.66], ["M5", 9.18, 147.66], ["M5", 14.58, 147.66], ["M5", 19.98, 147.66], ["M5", 25.38, 147.66], ["M5", 30.78, 147.66], ["M5", 36.18, 147.66], ["M5", 41.58, 147.66], ["M5", 46.98, 147.66], ["M5", 52.38, 147.66], ["M5", 57.78, 147.66], ["M5", 63.18, 147.66], ["M5", 68.58, 147.66], ["M5", 73.98, 147.66], ["M5", 79.38, 147.66], ["M5", 84.78, 147.66], ["M5", 90.18, 147.66], ["M5", 95.58, 147.66], ["M5", 100.98, 147.66],
  ["M5", 3.78, 157.66], ["M5", 9.18, 157.66], ["M5", 14.58, 157.66], ["M5", 19.98, 157.66], ["M5", 25.38, 157.66], ["M5", 30.78, 157.66], ["M5", 36.18, 157.66], ["M5", 41.58, 157.66], ["M5", 46.98, 157.66], ["M5", 52.38, 157.66], ["M5", 57.78, 157.66], ["M5", 63.18, 157.66], ["M5", 68.58, 157.66], ["M5", 73.98, 157.66], ["M5", 79.38, 157.66], ["M5", 84.78, 157.66], ["M5", 90.18, 157.66], ["M5", 95.58, 157.66], ["M5", 100.98, 157.66],
  ["M5", 3.78, 167.66], ["M5", 9.18, 167.66], ["M5", 14.58, 167.66], ["M5", 19.98, 167.66], ["M5", 25.38, 167.66], ["M5", 30.78, 167.66], ["M5", 36.18, 167.66], ["M5", 41.58, 167.66], ["M5", 46.98, 167.66], ["M5", 52.38, 167.66], ["M5", 57.78, 167.66], ["M5", 63.18, 167.66], ["M5", 68.58, 167.66], ["M5", 73.98, 167.66], ["M5", 79.38, 167.66], ["M5", 84.78, 167.66], ["M5", 90.18, 167.66], ["M5", 95.58, 167.66], ["M5", 100.98, 167.66],
  ["M5", 3.78, 177.66], ["M5", 9.18, 177.66], ["M5", 14.58, 177.66], ["M5", 19.98, 177.66], ["M5", 25.38, 177.66], ["M5", 30.78, 177.66], ["M5", 36.18, 177.66], ["M5", 41.58, 177.66], ["M5", 46.98, 177.66], ["M5", 52.38, 177.66], ["M5", 57.78, 177.66], ["M5", 63.18, 177.66], ["M5", 68.58, 177.66], ["M5", 73.98, 177.66], ["M5", 79.38, 177.66], ["M5", 84.78, 177.66], ["M5", 90.18, 177.66], ["M5", 95.58, 177.66], ["M5", 100.98, 177.66],
  ["M5", 3.78, 187.66], ["M5", 9.18, 187.66], ["M5", 14.58, 187.66], ["M5", 19.98, 187.66], ["M5", 25.38, 187.66], ["M5", 30.78, 187.66], ["M5", 36.18, 187.66], ["M5", 41.58, 187.66], ["M5", 46.98, 187.66], ["M5", 52.38, 187.66], ["M5", 57.78, 187.66], ["M5", 63.18, 187.66], ["M5", 68.58, 187.66], ["M5", 73.98, 187.66], ["M5", 79.38, 187.66], ["M5", 84.78, 187.66], ["M5", 90.18, 187.66], ["M5", 95.58, 187.66], ["M5", 100.98, 187.66],
  ["M5", 3.78, 197.66], ["M5", 9.18, 197.66], ["M5", 14.58, 197.66], ["M5", 19.98, 197.66], ["M5", 25.38, 197.66], ["M5", 30.78, 197.66], ["M5", 36.18, 197.66], ["M5", 41.58, 197.66], ["M5", 46.98, 197.66], ["M5", 52.38, 197.66], ["M5", 57.78, 197.66], ["M5", 63.18, 197.66], ["M5", 68.58, 197.66], ["M5", 73.98, 197.66], ["M5", 79.38, 197.66], ["M5", 84.78, 197.66], ["M5", 90.18, 197.66], ["M5", 95.58, 197.66], ["M5", 100.98, 197.66],
  ["M5", 3.78, 207.66], ["M5", 9.18, 207.66], ["M5", 14.58, 207.66], ["M5", 19.98, 207.66], ["M5", 25.38, 207.66], ["M5", 30.78, 207.66], ["M5", 36.18, 207.66], ["M5", 41.58, 207.66], ["M5", 46.98, 207.66], ["M5", 52.38, 207.66], ["M5", 57.78, 207.66], ["M5", 63.18, 207.66], ["M5", 68.58, 207.66], ["M5", 73.98, 207.66], ["M5", 79.38, 207.66], ["M5", 84.78, 207.66], ["M5", 90.18, 207.66], ["M5", 95.58, 207.66], ["M5", 100.98, 207.66],
  ["M5", 3.78, 217.66], ["M5", 9.18, 217.66], ["M5", 14.58, 217.66], ["M5", 19.98, 217.66], ["M5", 25.38, 217.66], ["M5", 30.78, 217.66], ["M5", 36.18, 217.66], ["M5", 41.58, 217.66], ["M5", 46.98, 217.66], ["M5", 52.38, 217.66], ["M5", 57.78, 217.66], ["M5", 63.18, 217.66], ["M5", 68.58, 217.66], ["M5", 73.98, 217.66], ["M5", 79.38, 217.66], ["M5", 84.78, 217.66], ["M5", 90.18, 217.66], ["M5", 95.58, 217.66], ["M5", 100.98, 217.66],
]
