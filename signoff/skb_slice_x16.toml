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

# POWER GRID FEED
# Each slice is fed where the top's M8 straps (5 um a rail) cross its M5
# supply straps, as in the base configuration. The table is written by
# scripts/slice_feed.py from the x16 top's DEF, and make check-slice-feed-x16
# compares it with the layout.
[power]
sources.VDD = [
  ["M5", 6.48, 3.91], ["M5", 11.88, 3.91], ["M5", 17.28, 3.91], ["M5", 22.68, 3.91], ["M5", 28.08, 3.91], ["M5", 33.48, 3.91], ["M5", 38.88, 3.91], ["M5", 44.28, 3.91], ["M5", 49.68, 3.91], ["M5", 55.08, 3.91], ["M5", 60.48, 3.91], ["M5", 65.88, 3.91], ["M5", 71.28, 3.91], ["M5", 76.68, 3.91], ["M5", 82.08, 3.91], ["M5", 87.48, 3.91], ["M5", 92.88, 3.91], ["M5", 98.28, 3.91], ["M5", 103.68, 3.91],
  ["M5", 6.48, 8.91], ["M5", 11.88, 8.91], ["M5", 17.28, 8.91], ["M5", 22.68, 8.91], ["M5", 28.08, 8.91], ["M5", 33.48, 8.91], ["M5", 38.88, 8.91], ["M5", 44.28, 8.91], ["M5", 49.68, 8.91], ["M5", 55.08, 8.91], ["M5", 60.48, 8.91], ["M5", 65.88, 8.91], ["M5", 71.28, 8.91], ["M5", 76.68, 8.91], ["M5", 82.08, 8.91], ["M5", 87.48, 8.91], ["M5", 92.88, 8.91], ["M5", 98.28, 8.91], ["M5", 103.68, 8.91],
  ["M5", 6.48, 13.91], ["M5", 11.88, 13.91], ["M5", 17.28, 13.91], ["M5", 22.68, 13.91], ["M5", 28.08, 13.91], ["M5", 33.48, 13.91], ["M5", 38.88, 13.91], ["M5", 44.28, 13.91], ["M5", 49.68, 13.91], ["M5", 55.08, 13.91], ["M5", 60.48, 13.91], ["M5", 65.88, 13.91], ["M5", 71.28, 13.91], ["M5", 76.68, 13.91], ["M5", 82.08, 13.91], ["M5", 87.48, 13.91], ["M5", 92.88, 13.91], ["M5", 98.28, 13.91], ["M5", 103.68, 13.91],
  ["M5", 6.48, 18.91], ["M5", 11.88, 18.91], ["M5", 17.28, 18.91], ["M5", 22.68, 18.91], ["M5", 28.08, 18.91], ["M5", 33.48, 18.91], ["M5", 38.88, 18.91], ["M5", 44.28, 18.91], ["M5", 49.68, 18.91], ["M5", 55.08, 18.91], ["M5", 60.48, 18.91], ["M5", 65.88, 18.91], ["M5", 71.28, 18.91], ["M5", 76.68, 18.91], ["M5", 82.08, 18.91], ["M5", 87.48, 18.91], ["M5", 92.88, 18.91], ["M5", 98.28, 18.91], ["M5", 103.68, 18.91],
  ["M5", 6.48, 23.91], ["M5", 11.88, 23.91], ["M5", 17.28, 23.91], ["M5", 22.68, 23.91], ["M5", 28.08, 23.91], ["M5", 33.48, 23.91], ["M5", 38.88, 23.91], ["M5", 44.28, 23.91], ["M5", 49.68, 23.91], ["M5", 55.08, 23.91], ["M5", 60.48, 23.91], ["M5", 65.88, 23.91], ["M5", 71.28, 23.91], ["M5", 76.68, 23.91], ["M5", 82.08, 23.91], ["M5", 87.48, 23.91], ["M5", 92.88, 23.91], ["M5", 98.28, 23.91], ["M5", 103.68, 23.91],
  ["M5", 6.48, 28.91], ["M5", 11.88, 28.91], ["M5", 17.28, 28.91], ["M5", 22.68, 28.91], ["M5", 28.08, 28.91], ["M5", 33.48, 28.91], ["M5", 38.88, 28.91], ["M5", 44.28, 28.91], ["M5", 49.68, 28.91], ["M5", 55.08, 28.91], ["M5", 60.48, 28.91], ["M5", 65.88, 28.91], ["M5", 71.28, 28.91], ["M5", 76.68, 28.91], ["M5", 82.08, 28.91], ["M5", 87.48, 28.91], ["M5", 92.88, 28.91], ["M5", 98.28, 28.91], ["M5", 103.68, 28.91],
  ["M5", 6.48, 33.91], ["M5", 11.88, 33.91], ["M5", 17.28, 33.91], ["M5", 22.68, 33.91], ["M5", 28.08, 33.91], ["M5", 33.48, 33.91], ["M5", 38.88, 33.91], ["M5", 44.28, 33.91], ["M5", 49.68, 33.91], ["M5", 55.08, 33.91], ["M5", 60.48, 33.91], ["M5", 65.88, 33.91], ["M5", 71.28, 33.91], ["M5", 76.68, 33.91], ["M5", 82.08, 33.91], ["M5", 87.48, 33.91], ["M5", 92.88, 33.91], ["M5", 98.28, 33.91], ["M5", 103.68, 33.91],
  ["M5", 6.48, 38.91], ["M5", 11.88, 38.91], ["M5", 17.28, 38.91], ["M5", 22.68, 38.91], ["M5", 28.08, 38.91], ["M5", 33.48, 38.91], ["M5", 38.88, 38.91], ["M5", 44.28, 38.91], ["M5", 49.68, 38.91], ["M5", 55.08, 38.91], ["M5", 60.48, 38.91], ["M5", 65.88, 38.91], ["M5", 71.28, 38.91], ["M5", 76.68, 38.91], ["M5", 82.08, 38.91], ["M5", 87.48, 38.91], ["M5", 92.88, 38.91], ["M5", 98.28, 38.91], ["M5", 103.68, 38.91],
  ["M5", 6.48, 43.91], ["M5", 11.88, 43.91], ["M5", 17.28, 43.91], ["M5", 22.68, 43.91], ["M5", 28.08, 43.91], ["M5", 33.48, 43.91], ["M5", 38.88, 43.91], ["M5", 44.28, 43.91], ["M5", 49.68, 43.91], ["M5", 55.08, 43.91], ["M5", 60.48, 43.91], ["M5", 65.88, 43.91], ["M5", 71.28, 43.91], ["M5", 76.68, 43.91], ["M5", 82.08, 43.91], ["M5", 87.48, 43.91], ["M5", 92.88, 43.91], ["M5", 98.28, 43.91], ["M5", 103.68, 43.91],
  ["M5", 6.48, 48.91], ["M5", 11.88, 48.91], ["M5", 17.28, 48.91], ["M5", 22.68, 48.91], ["M5", 28.08, 48.91], ["M5", 33.48, 48.91], ["M5", 38.88, 48.91], ["M5", 44.28, 48.91], ["M5", 49.68, 48.91], ["M5", 55.08, 48.91], ["M5", 60.48, 48.91], ["M5", 65.88, 48.91], ["M5", 71.28, 48.91], ["M5", 76.68, 48.91], ["M5", 82.08, 48.91], ["M5", 87.48, 48.91], ["M5", 92.88, 48.91], ["M5", 98.28, 48.91], ["M5", 103.68, 48.91],
  ["M5", 6.48, 53.91], ["M5", 11.88, 53.91], ["M5", 17.28, 53.91], ["M5", 22.68, 53.91], ["M5", 28.08, 53.91], ["M5", 33.48, 53.91], ["M5", 38.88, 53.91], ["M5", 44.28, 53.91], ["M5", 49.68, 53.91], ["M5", 55.08, 53.91], ["M5", 60.48, 53.91], ["M5", 65.88, 53.91], ["M5", 71.28, 53.91], ["M5", 76.68, 53.91], ["M5", 82.08, 53.91], ["M5", 87.48, 53.91], ["M5", 92.88, 53.91], ["M5", 98.28, 53.91], ["M5", 103.68, 53.91],
  ["M5", 6.48, 58.91], ["M5", 11.88, 58.91], ["M5", 17.28, 58.91], ["M5", 22.68, 58.91], ["M5", 28.08, 58.91], ["M5", 33.48, 58.91], ["M5", 38.88, 58.91], ["M5", 44.28, 58.91], ["M5", 49.68, 58.91], ["M5", 55.08, 58.91], ["M5", 60.48, 58.91], ["M5", 65.88, 58.91], ["M5", 71.28, 58.91], ["M5", 76.68, 58.91], ["M5", 82.08, 58.91], ["M5", 87.48, 58.91], ["M5", 92.88, 58.91], ["M5", 98.28, 58.91], ["M5", 103.68, 58.91],
  ["M5", 6.48, 63.91], ["M5", 11.88, 63.91], ["M5", 17.28, 63.91], ["M5", 22.68, 63.91], ["M5", 28.08, 63.91], ["M5", 33.48, 63.91], ["M5", 38.88, 63.91], ["M5", 44.28, 63.91], ["M5", 49.68, 63.91], ["M5", 55.08, 63.91], ["M5", 60.48, 63.91], ["M5", 65.88, 63.91], ["M5", 71.28, 63.91], ["M5", 76.68, 63.91], ["M5", 82.08, 63.91], ["M5", 87.48, 63.91], ["M5", 92.88, 63.91], ["M5", 98.28, 63.91], ["M5", 103.68, 63.91],
  ["M5", 6.48, 68.91], ["M5", 11.88, 68.91], ["M5", 17.28, 68.91], ["M5", 22.68, 68.91], ["M5", 28.08, 68.91], ["M5", 33.48, 68.91], ["M5", 38.88, 68.91], ["M5", 44.28, 68.91], ["M5", 49.68, 68.91], ["M5", 55.08, 68.91], ["M5", 60.48, 68.91], ["M5", 65.88, 68.91], ["M5", 71.28, 68.91], ["M5", 76.68, 68.91], ["M5", 82.08, 68.91], ["M5", 87.48, 68.91], ["M5", 92.88, 68.91], ["M5", 98.28, 68.91], ["M5", 103.68, 68.91],
  ["M5", 6.48, 73.91], ["M5", 11.88, 73.91], ["M5", 17.28, 73.91], ["M5", 22.68, 73.91], ["M5", 28.08, 73.91], ["M5", 33.48, 73.91], ["M5", 38.88, 73.91], ["M5", 44.28, 73.91], ["M5", 49.68, 73.91], ["M5", 55.08, 73.91], ["M5", 60.48, 73.91], ["M5", 65.88, 73.91], ["M5", 71.28, 73.91], ["M5", 76.68, 73.91], ["M5", 82.08, 73.91], ["M5", 87.48, 73.91], ["M5", 92.88, 73.91], ["M5", 98.28, 73.91], ["M5", 103.68, 73.91],
  ["M5", 6.48, 78.91], ["M5", 11.88, 78.91], ["M5", 17.28, 78.91], ["M5", 22.68, 78.91], ["M5", 28.08, 78.91], ["M5", 33.48, 78.91], ["M5", 38.88, 78.91], ["M5", 44.28, 78.91], ["M5", 49.68, 78.91], ["M5", 55.08, 78.91], ["M5", 60.48, 78.91], ["M5", 65.88, 78.91], ["M5", 71.28, 78.91], ["M5", 76.68, 78.91], ["M5", 82.08, 78.91], ["M5", 87.48, 78.91], ["M5", 92.88, 78.91], ["M5", 98.28, 78.91], ["M5", 103.68, 78.91],
  ["M5", 6.48, 83.91], ["M5", 11.88, 83.91], ["M5", 17.28, 83.91], ["M5", 22.68, 83.91], ["M5", 28.08, 83.91], ["M5", 33.48, 83.91], ["M5", 38.88, 83.91], ["M5", 44.28, 83.91], ["M5", 49.68, 83.91], ["M5", 55.08, 83.91], ["M5", 60.48, 83.91], ["M5", 65.88, 83.91], ["M5", 71.28, 83.91], ["M5", 76.68, 83.91], ["M5", 82.08, 83.91], ["M5", 87.48, 83.91], ["M5", 92.88, 83.91], ["M5", 98.28, 83.91], ["M5", 103.68, 83.91],
  ["M5", 6.48, 88.91], ["M5", 11.88, 88.91], ["M5", 17.28, 88.91], ["M5", 22.68, 88.91], ["M5", 28.08, 88.91], ["M5", 33.48, 88.91], ["M5", 38.88, 88.91], ["M5", 44.28, 88.91], ["M5", 49.68, 88.91], ["M5", 55.08, 88.91], ["M5", 60.48, 88.91], ["M5", 65.88, 88.91], ["M5", 71.28, 88.91], ["M5", 76.68, 88.91], ["M5", 82.08, 88.91], ["M5", 87.48, 88.91], ["M5", 92.88, 88.91], ["M5", 98.28, 88.91], ["M5", 103.68, 88.91],
  ["M5", 6.48, 93.91], ["M5", 11.88, 93.91], ["M5", 17.28, 93.91], ["M5", 22.68, 93.91], ["M5", 28.08, 93.91], ["M5", 33.48, 93.91], ["M5", 38.88, 93.91], ["M5", 44.28, 93.91], ["M5", 49.68, 93.91], ["M5", 55.08, 93.91], ["M5", 60.48, 93.91], ["M5", 65.88, 93.91], ["M5", 71.28, 93.91], ["M5", 76.68, 93.91], ["M5", 82.08, 93.91], ["M5", 87.48, 93.91], ["M5", 92.88, 93.91], ["M5", 98.28, 93.91], ["M5", 103.68, 93.91],
  ["M5", 6.48, 98.91], ["M5", 11.88, 98.91], ["M5", 17.28, 98.91], ["M5", 22.68, 98.91], ["M5", 28.08, 98.91], ["M5", 33.48, 98.91], ["M5", 38.88, 98.91], ["M5", 44.28, 98.91], ["M5", 49.68, 98.91], ["M5", 55.08, 98.91], ["M5", 60.48, 98.91], ["M5", 65.88, 98.91], ["M5", 71.28, 98.91], ["M5", 76.68, 98.91], ["M5", 82.08, 98.91], ["M5", 87.48, 98.91], ["M5", 92.88, 98.91], ["M5", 98.28, 98.91], ["M5", 103.68, 98.91],
  ["M5", 6.48, 103.91], ["M5", 11.88, 103.91], ["M5", 17.28, 103.91], ["M5", 22.68, 103.91], ["M5", 28.08, 103.91], ["M5", 33.48, 103.91], ["M5", 38.88, 103.91], ["M5", 44.28, 103.91], ["M5", 49.68, 103.91], ["M5", 55.08, 103.91], ["M5", 60.48, 103.91], ["M5", 65.88, 103.91], ["M5", 71.28, 103.91], ["M5", 76.68, 103.91], ["M5", 82.08, 103.91], ["M5", 87.48, 103.91], ["M5", 92.88, 103.91], ["M5", 98.28, 103.91], ["M5", 103.68, 103.91],
  ["M5", 6.48, 108.91], ["M5", 11.88, 108.91], ["M5", 17.28, 108.91], ["M5", 22.68, 108.91], ["M5", 28.08, 108.91], ["M5", 33.48, 108.91], ["M5", 38.88, 108.91], ["M5", 44.28, 108.91], ["M5", 49.68, 108.91], ["M5", 55.08, 108.91], ["M5", 60.48, 108.91], ["M5", 65.88, 108.91], ["M5", 71.28, 108.91], ["M5", 76.68, 108.91], ["M5", 82.08, 108.91], ["M5", 87.48, 108.91], ["M5", 92.88, 108.91], ["M5", 98.28, 108.91], ["M5", 103.68, 108.91],
  ["M5", 6.48, 113.91], ["M5", 11.88, 113.91], ["M5", 17.28, 113.91], ["M5", 22.68, 113.91], ["M5", 28.08, 113.91], ["M5", 33.48, 113.91], ["M5", 38.88, 113.91], ["M5", 44.28, 113.91], ["M5", 49.68, 113.91], ["M5", 55.08, 113.91], ["M5", 60.48, 113.91], ["M5", 65.88, 113.91], ["M5", 71.28, 113.91], ["M5", 76.68, 113.91], ["M5", 82.08, 113.91], ["M5", 87.48, 113.91], ["M5", 92.88, 113.91], ["M5", 98.28, 113.91], ["M5", 103.68, 113.91],
  ["M5", 6.48, 118.91], ["M5", 11.88, 118.91], ["M5", 17.28, 118.91], ["M5", 22.68, 118.91], ["M5", 28.08, 118.91], ["M5", 33.48, 118.91], ["M5", 38.88, 118.91], ["M5", 44.28, 118.91], ["M5", 49.68, 118.91], ["M5", 55.08, 118.91], ["M5", 60.48, 118.91], ["M5", 65.88, 118.91], ["M5", 71.28, 118.91], ["M5", 76.68, 118.91], ["M5", 82.08, 118.91], ["M5", 87.48, 118.91], ["M5", 92.88, 118.91], ["M5", 98.28, 118.91], ["M5", 103.68, 118.91],
  ["M5", 6.48, 123.91], ["M5", 11.88, 123.91], ["M5", 17.28, 123.91], ["M5", 22.68, 123.91], ["M5", 28.08, 123.91], ["M5", 33.48, 123.91], ["M5", 38.88, 123.91], ["M5", 44.28, 123.91], ["M5", 49.68, 123.91], ["M5", 55.08, 123.91], ["M5", 60.48, 123.91], ["M5", 65.88, 123.91], ["M5", 71.28, 123.91], ["M5", 76.68, 123.91], ["M5", 82.08, 123.91], ["M5", 87.48, 123.91], ["M5", 92.88, 123.91], ["M5", 98.28, 123.91], ["M5", 103.68, 123.91],
  ["M5", 6.48, 128.91], ["M5", 11.88, 128.91], ["M5", 17.28, 128.91], ["M5", 22.68, 128.91], ["M5", 28.08, 128.91], ["M5", 33.48, 128.91], ["M5", 38.88, 128.91], ["M5", 44.28, 128.91], ["M5", 49.68, 128.91], ["M5", 55.08, 128.91], ["M5", 60.48, 128.91], ["M5", 65.88, 128.91], ["M5", 71.28, 128.91], ["M5", 76.68, 128.91], ["M5", 82.08, 128.91], ["M5", 87.48, 128.91], ["M5", 92.88, 128.91], ["M5", 98.28, 128.91], ["M5", 103.68, 128.91],
  ["M5", 6.48, 133.91], ["M5", 11.88, 133.91], ["M5", 17.28, 133.91], ["M5", 22.68, 133.91], ["M5", 28.08, 133.91], ["M5", 33.48, 133.91], ["M5", 38.88, 133.91], ["M5", 44.28, 133.91], ["M5", 49.68, 133.91], ["M5", 55.08, 133.91], ["M5", 60.48, 133.91], ["M5", 65.88, 133.91], ["M5", 71.28, 133.91], ["M5", 76.68, 133.91], ["M5", 82.08, 133.91], ["M5", 87.48, 133.91], ["M5", 92.88, 133.91], ["M5", 98.28, 133.91], ["M5", 103.68, 133.91],
  ["M5", 6.48, 138.91], ["M5", 11.88, 138.91], ["M5", 17.28, 138.91], ["M5", 22.68, 138.91], ["M5", 28.08, 138.91], ["M5", 33.48, 138.91], ["M5", 38.88, 138.91], ["M5", 44.28, 138.91], ["M5", 49.68, 138.91], ["M5", 55.08, 138.91], ["M5", 60.48, 138.91], ["M5", 65.88, 138.91], ["M5", 71.28, 138.91], ["M5", 76.68, 138.91], ["M5", 82.08, 138.91], ["M5", 87.48, 138.91], ["M5", 92.88, 138.91], ["M5", 98.28, 138.91], ["M5", 103.68, 138.91],
  ["M5", 6.48, 143.91], ["M5", 11.88, 143.91], ["M5", 17.28, 143.91], ["M5", 22.68, 143.91], ["M5", 28.08, 143.91], ["M5", 33.48, 143.91], ["M5", 38.88, 143.91], ["M5", 44.28, 143.91], ["M5", 49.68, 143.91], ["M5", 55.08, 143.91], ["M5", 60.48, 143.91], ["M5", 65.88, 143.91], ["M5", 71.28, 143.91], ["M5", 76.68, 143.91], ["M5", 82.08, 143.91], ["M5", 87.48, 143.91], ["M5", 92.88, 143.91], ["M5", 98.28, 143.91], ["M5", 103.68, 143.91],
  ["M5", 6.48, 148.91], ["M5", 11.88, 148.91], ["M5", 17.28, 148.91], ["M5", 22.68, 148.91], ["M5", 28.08, 148.91], ["M5", 33.48, 148.91], ["M5", 38.88, 148.91], ["M5", 44.28, 148.91], ["M5", 49.68, 148.91], ["M5", 55.08, 148.91], ["M5", 60.48, 148.91], ["M5", 65.88, 148.91], ["M5", 71.28, 148.91], ["M5", 76.68, 148.91], ["M5", 82.08, 148.91], ["M5", 87.48, 148.91], ["M5", 92.88, 148.91], ["M5", 98.28, 148.91], ["M5", 103.68, 148.91],
  ["M5", 6.48, 153.91], ["M5", 11.88, 153.91], ["M5", 17.28, 153.91], ["M5", 22.68, 153.91], ["M5", 28.08, 153.91], ["M5", 33.48, 153.91], ["M5", 38.88, 153.91], ["M5", 44.28, 153.91], ["M5", 49.68, 153.91], ["M5", 55.08, 153.91], ["M5", 60.48, 153.91], ["M5", 65.88, 153.91], ["M5", 71.28, 153.91], ["M5", 76.68, 153.91], ["M5", 82.08, 153.91], ["M5", 87.48, 153.91], ["M5", 92.88, 153.91], ["M5", 98.28, 153.91], ["M5", 103.68, 153.91],
  ["M5", 6.48, 158.91], ["M5", 11.88, 158.91], ["M5", 17.28, 158.91], ["M5", 22.68, 158.91], ["M5", 28.08, 158.91], ["M5", 33.48, 158.91], ["M5", 38.88, 158.91], ["M5", 44.28, 158.91], ["M5", 49.68, 158.91], ["M5", 55.08, 158.91], ["M5", 60.48, 158.91], ["M5", 65.88, 158.91], ["M5", 71.28, 158.91], ["M5", 76.68, 158.91], ["M5", 82.08, 158.91], ["M5", 87.48, 158.91], ["M5", 92.88, 158.91], ["M5", 98.28, 158.91], ["M5", 103.68, 158.91],
  ["M5", 6.48, 163.91], ["M5", 11.88, 163.91], ["M5", 17.28, 163.91], ["M5", 22.68, 163.91], ["M5", 28.08, 163.91], ["M5", 33.48, 163.91], ["M5", 38.88, 163.91], ["M5", 44.28, 163.91], ["M5", 49.68, 163.91], ["M5", 55.08, 163.91], ["M5", 60.48, 163.91], ["M5", 65.88, 163.91], ["M5", 71.28, 163.91], ["M5", 76.68, 163.91], ["M5", 82.08, 163.91], ["M5", 87.48, 163.91], ["M5", 92.88, 163.91], ["M5", 98.28, 163.91], ["M5", 103.68, 163.91],
  ["M5", 6.48, 168.91], ["M5", 11.88, 168.91], ["M5", 17.28, 168.91], ["M5", 22.68, 168.91], ["M5", 28.08, 168.91], ["M5", 33.48, 168.91], ["M5", 38.88, 168.91], ["M5", 44.28, 168.91], ["M5", 49.68, 168.91], ["M5", 55.08, 168.91], ["M5", 60.48, 168.91], ["M5", 65.88, 168.91], ["M5", 71.28, 168.91], ["M5", 76.68, 168.91], ["M5", 82.08, 168.91], ["M5", 87.48, 168.91], ["M5", 92.88, 168.91], ["M5", 98.28, 168.91], ["M5", 103.68, 168.91],
  ["M5", 6.48, 173.91], ["M5", 11.88, 173.91], ["M5", 17.28, 173.91], ["M5", 22.68, 173.91], ["M5", 28.08, 173.91], ["M5", 33.48, 173.91], ["M5", 38.88, 173.91], ["M5", 44.28, 173.91], ["M5", 49.68, 173.91], ["M5", 55.08, 173.91], ["M5", 60.48, 173.91], ["M5", 65.88, 173.91], ["M5", 71.28, 173.91], ["M5", 76.68, 173.91], ["M5", 82.08, 173.91], ["M5", 87.48, 173.91], ["M5", 92.88, 173.91], ["M5", 98.28, 173.91], ["M5", 103.68, 173.91],
  ["M5", 6.48, 178.91], ["M5", 11.88, 178.91], ["M5", 17.28, 178.91], ["M5", 22.68, 178.91], ["M5", 28.08, 178.91], ["M5", 33.48, 178.91], ["M5", 38.88, 178.91], ["M5", 44.28, 178.91], ["M5", 49.68, 178.91], ["M5", 55.08, 178.91], ["M5", 60.48, 178.91], ["M5", 65.88, 178.91], ["M5", 71.28, 178.91], ["M5", 76.68, 178.91], ["M5", 82.08, 178.91], ["M5", 87.48, 178.91], ["M5", 92.88, 178.91], ["M5", 98.28, 178.91], ["M5", 103.68, 178.91],
  ["M5", 6.48, 183.91], ["M5", 11.88, 183.91], ["M5", 17.28, 183.91], ["M5", 22.68, 183.91], ["M5", 28.08, 183.91], ["M5", 33.48, 183.91], ["M5", 38.88, 183.91], ["M5", 44.28, 183.91], ["M5", 49.68, 183.91], ["M5", 55.08, 183.91], ["M5", 60.48, 183.91], ["M5", 65.88, 183.91], ["M5", 71.28, 183.91], ["M5", 76.68, 183.91], ["M5", 82.08, 183.91], ["M5", 87.48, 183.91], ["M5", 92.88, 183.91], ["M5", 98.28, 183.91], ["M5", 103.68, 183.91],
  ["M5", 6.48, 188.91], ["M5", 11.88, 188.91], ["M5", 17.28, 188.91], ["M5", 22.68, 188.91], ["M5", 28.08, 188.91], ["M5", 33.48, 188.91], ["M5", 38.88, 188.91], ["M5", 44.28, 188.91], ["M5", 49.68, 188.91], ["M5", 55.08, 188.91], ["M5", 60.48, 188.91], ["M5", 65.88, 188.91], ["M5", 71.28, 188.91], ["M5", 76.68, 188.91], ["M5", 82.08, 188.91], ["M5", 87.48, 188.91], ["M5", 92.88, 188.91], ["M5", 98.28, 188.91], ["M5", 103.68, 188.91],
  ["M5", 6.48, 193.91], ["M5", 11.88, 193.91], ["M5", 17.28, 193.91], ["M5", 22.68, 193.91], ["M5", 28.08, 193.91], ["M5", 33.48, 193.91], ["M5", 38.88, 193.91], ["M5", 44.28, 193.91], ["M5", 49.68, 193.91], ["M5", 55.08, 193.91], ["M5", 60.48, 193.91], ["M5", 65.88, 193.91], ["M5", 71.28, 193.91], ["M5", 76.68, 193.91], ["M5", 82.08, 193.91], ["M5", 87.48, 193.91], ["M5", 92.88, 193.91], ["M5", 98.28, 193.91], ["M5", 103.68, 193.91],
  ["M5", 6.48, 198.91], ["M5", 11.88, 198.91], ["M5", 17.28, 198.91], ["M5", 22.68, 198.91], ["M5", 28.08, 198.91], ["M5", 33.48, 198.91], ["M5", 38.88, 198.91], ["M5", 44.28, 198.91], ["M5", 49.68, 198.91], ["M5", 55.08, 198.91], ["M5", 60.48, 198.91], ["M5", 65.88, 198.91], ["M5", 71.28, 198.91], ["M5", 76.68, 198.91], ["M5", 82.08, 198.91], ["M5", 87.48, 198.91], ["M5", 92.88, 198.91], ["M5", 98.28, 198.91], ["M5", 103.68, 198.91],
  ["M5", 6.48, 203.91], ["M5", 11.88, 203.91], ["M5", 17.28, 203.91], ["M5", 22.68, 203.91], ["M5", 28.08, 203.91], ["M5", 33.48, 203.91], ["M5", 38.88, 203.91], ["M5", 44.28, 203.91], ["M5", 49.68, 203.91], ["M5", 55.08, 203.91], ["M5", 60.48, 203.91], ["M5", 65.88, 203.91], ["M5", 71.28, 203.91], ["M5", 76.68, 203.91], ["M5", 82.08, 203.91], ["M5", 87.48, 203.91], ["M5", 92.88, 203.91], ["M5", 98.28, 203.91], ["M5", 103.68, 203.91],
  ["M5", 6.48, 208.91], ["M5", 11.88, 208.91], ["M5", 17.28, 208.91], ["M5", 22.68, 208.91], ["M5", 28.08, 208.91], ["M5", 33.48, 208.91], ["M5", 38.88, 208.91], ["M5", 44.28, 208.91], ["M5", 49.68, 208.91], ["M5", 55.08, 208.91], ["M5", 60.48, 208.91], ["M5", 65.88, 208.91], ["M5", 71.28, 208.91], ["M5", 76.68, 208.91], ["M5", 82.08, 208.91], ["M5", 87.48, 208.91], ["M5", 92.88, 208.91], ["M5", 98.28, 208.91], ["M5", 103.68, 208.91],
  ["M5", 6.48, 213.91], ["M5", 11.88, 213.91], ["M5", 17.28, 213.91], ["M5", 22.68, 213.91], ["M5", 28.08, 213.91], ["M5", 33.48, 213.91], ["M5", 38.88, 213.91], ["M5", 44.28, 213.91], ["M5", 49.68, 213.91], ["M5", 55.08, 213.91], ["M5", 60.48, 213.91], ["M5", 65.88, 213.91], ["M5", 71.28, 213.91], ["M5", 76.68, 213.91], ["M5", 82.08, 213.91], ["M5", 87.48, 213.91], ["M5", 92.88, 213.91], ["M5", 98.28, 213.91], ["M5", 103.68, 213.91],
  ["M5", 6.48, 218.91], ["M5", 11.88, 218.91], ["M5", 17.28, 218.91], ["M5", 22.68, 218.91], ["M5", 28.08, 218.91], ["M5", 33.48, 218.91], ["M5", 38.88, 218.91], ["M5", 44.28, 218.91], ["M5", 49.68, 218.91], ["M5", 55.08, 218.91], ["M5", 60.48, 218.91], ["M5", 65.88, 218.91], ["M5", 71.28, 218.91], ["M5", 76.68, 218.91], ["M5", 82.08, 218.91], ["M5", 87.48, 218.91], ["M5", 92.88, 218.91], ["M5", 98.28, 218.91], ["M5", 103.68, 218.91],
]
sources.VSS = [
  ["M5", 3.78, 1.41], ["M5", 9.18, 1.41], ["M5", 14.58, 1.41], ["M5", 19.98, 1.41], ["M5", 25.38, 1.41], ["M5", 30.78, 1.41], ["M5", 36.18, 1.41], ["M5", 41.58, 1.41], ["M5", 46.98, 1.41], ["M5", 52.38, 1.41], ["M5", 57.78, 1.41], ["M5", 63.18, 1.41], ["M5", 68.58, 1.41], ["M5", 73.98, 1.41], ["M5", 79.38, 1.41], ["M5", 84.78, 1.41], ["M5", 90.18, 1.41], ["M5", 95.58, 1.41], ["M5", 100.98, 1.41], ["M5", 106.38, 1.41],
  ["M5", 3.78, 6.41], ["M5", 9.18, 6.41], ["M5", 14.58, 6.41], ["M5", 19.98, 6.41], ["M5", 25.38, 6.41], ["M5", 30.78, 6.41], ["M5", 36.18, 6.41], ["M5", 41.58, 6.41], ["M5", 46.98, 6.41], ["M5", 52.38, 6.41], ["M5", 57.78, 6.41], ["M5", 63.18, 6.41], ["M5", 68.58, 6.41], ["M5", 73.98, 6.41], ["M5", 79.38, 6.41], ["M5", 84.78, 6.41], ["M5", 90.18, 6.41], ["M5", 95.58, 6.41], ["M5", 100.98, 6.41], ["M5", 106.38, 6.41],
  ["M5", 3.78, 11.41], ["M5", 9.18, 11.41], ["M5", 14.58, 11.41], ["M5", 19.98, 11.41], ["M5", 25.38, 11.41], ["M5", 30.78, 11.41], ["M5", 36.18, 11.41], ["M5", 41.58, 11.41], ["M5", 46.98, 11.41], ["M5", 52.38, 11.41], ["M5", 57.78, 11.41], ["M5", 63.18, 11.41], ["M5", 68.58, 11.41], ["M5", 73.98, 11.41], ["M5", 79.38, 11.41], ["M5", 84.78, 11.41], ["M5", 90.18, 11.41], ["M5", 95.58, 11.41], ["M5", 100.98, 11.41], ["M5", 106.38, 11.41],
  ["M5", 3.78, 16.41], ["M5", 9.18, 16.41], ["M5", 14.58, 16.41], ["M5", 19.98, 16.41], ["M5", 25.38, 16.41], ["M5", 30.78, 16.41], ["M5", 36.18, 16.41], ["M5", 41.58, 16.41], ["M5", 46.98, 16.41], ["M5", 52.38, 16.41], ["M5", 57.78, 16.41], ["M5", 63.18, 16.41], ["M5", 68.58, 16.41], ["M5", 73.98, 16.41], ["M5", 79.38, 16.41], ["M5", 84.78, 16.41], ["M5", 90.18, 16.41], ["M5", 95.58, 16.41], ["M5", 100.98, 16.41], ["M5", 106.38, 16.41],
  ["M5", 3.78, 21.41], ["M5", 9.18, 21.41], ["M5", 14.58, 21.41], ["M5", 19.98, 21.41], ["M5", 25.38, 21.41], ["M5", 30.78, 21.41], ["M5", 36.18, 21.41], ["M5", 41.58, 21.41], ["M5", 46.98, 21.41], ["M5", 52.38, 21.41], ["M5", 57.78, 21.41], ["M5", 63.18, 21.41], ["M5", 68.58, 21.41], ["M5", 73.98, 21.41], ["M5", 79.38, 21.41], ["M5", 84.78, 21.41], ["M5", 90.18, 21.41], ["M5", 95.58, 21.41], ["M5", 100.98, 21.41], ["M5", 106.38, 21.41],
  ["M5", 3.78, 26.41], ["M5", 9.18, 26.41], ["M5", 14.58, 26.41], ["M5", 19.98, 26.41], ["M5", 25.38, 26.41], ["M5", 30.78, 26.41], ["M5", 36.18, 26.41], ["M5", 41.58, 26.41], ["M5", 46.98, 26.41], ["M5", 52.38, 26.41], ["M5", 57.78, 26.41], ["M5", 63.18, 26.41], ["M5", 68.58, 26.41], ["M5", 73.98, 26.41], ["M5", 79.38, 26.41], ["M5", 84.78, 26.41], ["M5", 90.18, 26.41], ["M5", 95.58, 26.41], ["M5", 100.98, 26.41], ["M5", 106.38, 26.41],
  ["M5", 3.78, 31.41], ["M5", 9.18, 31.41], ["M5", 14.58, 31.41], ["M5", 19.98, 31.41], ["M5", 25.38, 31.41], ["M5", 30.78, 31.41], ["M5", 36.18, 31.41], ["M5", 41.58, 31.41], ["M5", 46.98, 31.41], ["M5", 52.38, 31.41], ["M5", 57.78, 31.41], ["M5", 63.18, 31.41], ["M5", 68.58, 31.41], ["M5", 73.98, 31.41], ["M5", 79.38, 31.41], ["M5", 84.78, 31.41], ["M5", 90.18, 31.41], ["M5", 95.58, 31.41], ["M5", 100.98, 31.41], ["M5", 106.38, 31.41],
  ["M5", 3.78, 36.41], ["M5", 9.18, 36.41], ["M5", 14.58, 36.41], ["M5", 19.98, 36.41], ["M5", 25.38, 36.41], ["M5", 30.78, 36.41], ["M5", 36.18, 36.41], ["M5", 41.58, 36.41], ["M5", 46.98, 36.41], ["M5", 52.38, 36.41], ["M5", 57.78, 36.41], ["M5", 63.18, 36.41], ["M5", 68.58, 36.41], ["M5", 73.98, 36.41], ["M5", 79.38, 36.41], ["M5", 84.78, 36.41], ["M5", 90.18, 36.41], ["M5", 95.58, 36.41], ["M5", 100.98, 36.41], ["M5", 106.38, 36.41],
  ["M5", 3.78, 41.41], ["M5", 9.18, 41.41], ["M5", 14.58, 41.41], ["M5", 19.98, 41.41], ["M5", 25.38, 41.41], ["M5", 30.78, 41.41], ["M5", 36.18, 41.41], ["M5", 41.58, 41.41], ["M5", 46.98, 41.41], ["M5", 52.38, 41.41], ["M5", 57.78, 41.41], ["M5", 63.18, 41.41], ["M5", 68.58, 41.41], ["M5", 73.98, 41.41], ["M5", 79.38, 41.41], ["M5", 84.78, 41.41], ["M5", 90.18, 41.41], ["M5", 95.58, 41.41], ["M5", 100.98, 41.41], ["M5", 106.38, 41.41],
  ["M5", 3.78, 46.41], ["M5", 9.18, 46.41], ["M5", 14.58, 46.41], ["M5", 19.98, 46.41], ["M5", 25.38, 46.41], ["M5", 30.78, 46.41], ["M5", 36.18, 46.41], ["M5", 41.58, 46.41], ["M5", 46.98, 46.41], ["M5", 52.38, 46.41], ["M5", 57.78, 46.41], ["M5", 63.18, 46.41], ["M5", 68.58, 46.41], ["M5", 73.98, 46.41], ["M5", 79.38, 46.41], ["M5", 84.78, 46.41], ["M5", 90.18, 46.41], ["M5", 95.58, 46.41], ["M5", 100.98, 46.41], ["M5", 106.38, 46.41],
  ["M5", 3.78, 51.41], ["M5", 9.18, 51.41], ["M5", 14.58, 51.41], ["M5", 19.98, 51.41], ["M5", 25.38, 51.41], ["M5", 30.78, 51.41], ["M5", 36.18, 51.41], ["M5", 41.58, 51.41], ["M5", 46.98, 51.41], ["M5", 52.38, 51.41], ["M5", 57.78, 51.41], ["M5", 63.18, 51.41], ["M5", 68.58, 51.41], ["M5", 73.98, 51.41], ["M5", 79.38, 51.41], ["M5", 84.78, 51.41], ["M5", 90.18, 51.41], ["M5", 95.58, 51.41], ["M5", 100.98, 51.41], ["M5", 106.38, 51.41],
  ["M5", 3.78, 56.41], ["M5", 9.18, 56.41], ["M5", 14.58, 56.41], ["M5", 19.98, 56.41], ["M5", 25.38, 56.41], ["M5", 30.78, 56.41], ["M5", 36.18, 56.41], ["M5", 41.58, 56.41], ["M5", 46.98, 56.41], ["M5", 52.38, 56.41], ["M5", 57.78, 56.41], ["M5", 63.18, 56.41], ["M5", 68.58, 56.41], ["M5", 73.98, 56.41], ["M5", 79.38, 56.41], ["M5", 84.78, 56.41], ["M5", 90.18, 56.41], ["M5", 95.58, 56.41], ["M5", 100.98, 56.41], ["M5", 106.38, 56.41],
  ["M5", 3.78, 61.41], ["M5", 9.18, 61.41], ["M5", 14.58, 61.41], ["M5", 19.98, 61.41], ["M5", 25.38, 61.41], ["M5", 30.78, 61.41], ["M5", 36.18, 61.41], ["M5", 41.58, 61.41], ["M5", 46.98, 61.41], ["M5", 52.38, 61.41], ["M5", 57.78, 61.41], ["M5", 63.18, 61.41], ["M5", 68.58, 61.41], ["M5", 73.98, 61.41], ["M5", 79.38, 61.41], ["M5", 84.78, 61.41], ["M5", 90.18, 61.41], ["M5", 95.58, 61.41], ["M5", 100.98, 61.41], ["M5", 106.38, 61.41],
  ["M5", 3.78, 66.41], ["M5", 9.18, 66.41], ["M5", 14.58, 66.41], ["M5", 19.98, 66.41], ["M5", 25.38, 66.41], ["M5", 30.78, 66.41], ["M5", 36.18, 66.41], ["M5", 41.58, 66.41], ["M5", 46.98, 66.41], ["M5", 52.38, 66.41], ["M5", 57.78, 66.41], ["M5", 63.18, 66.41], ["M5", 68.58, 66.41], ["M5", 73.98, 66.41], ["M5", 79.38, 66.41], ["M5", 84.78, 66.41], ["M5", 90.18, 66.41], ["M5", 95.58, 66.41], ["M5", 100.98, 66.41], ["M5", 106.38, 66.41],
  ["M5", 3.78, 71.41], ["M5", 9.18, 71.41], ["M5", 14.58, 71.41], ["M5", 19.98, 71.41], ["M5", 25.38, 71.41], ["M5", 30.78, 71.41], ["M5", 36.18, 71.41], ["M5", 41.58, 71.41], ["M5", 46.98, 71.41], ["M5", 52.38, 71.41], ["M5", 57.78, 71.41], ["M5", 63.18, 71.41], ["M5", 68.58, 71.41], ["M5", 73.98, 71.41], ["M5", 79.38, 71.41], ["M5", 84.78, 71.41], ["M5", 90.18, 71.41], ["M5", 95.58, 71.41], ["M5", 100.98, 71.41], ["M5", 106.38, 71.41],
  ["M5", 3.78, 76.41], ["M5", 9.18, 76.41], ["M5", 14.58, 76.41], ["M5", 19.98, 76.41], ["M5", 25.38, 76.41], ["M5", 30.78, 76.41], ["M5", 36.18, 76.41], ["M5", 41.58, 76.41], ["M5", 46.98, 76.41], ["M5", 52.38, 76.41], ["M5", 57.78, 76.41], ["M5", 63.18, 76.41], ["M5", 68.58, 76.41], ["M5", 73.98, 76.41], ["M5", 79.38, 76.41], ["M5", 84.78, 76.41], ["M5", 90.18, 76.41], ["M5", 95.58, 76.41], ["M5", 100.98, 76.41], ["M5", 106.38, 76.41],
  ["M5", 3.78, 81.41], ["M5", 9.18, 81.41], ["M5", 14.58, 81.41], ["M5", 19.98, 81.41], ["M5", 25.38, 81.41], ["M5", 30.78, 81.41], ["M5", 36.18, 81.41], ["M5", 41.58, 81.41], ["M5", 46.98, 81.41], ["M5", 52.38, 81.41], ["M5", 57.78, 81.41], ["M5", 63.18, 81.41], ["M5", 68.58, 81.41], ["M5", 73.98, 81.41], ["M5", 79.38, 81.41], ["M5", 84.78, 81.41], ["M5", 90.18, 81.41], ["M5", 95.58, 81.41], ["M5", 100.98, 81.41], ["M5", 106.38, 81.41],
  ["M5", 3.78, 86.41], ["M5", 9.18, 86.41], ["M5", 14.58, 86.41], ["M5", 19.98, 86.41], ["M5", 25.38, 86.41], ["M5", 30.78, 86.41], ["M5", 36.18, 86.41], ["M5", 41.58, 86.41], ["M5", 46.98, 86.41], ["M5", 52.38, 86.41], ["M5", 57.78, 86.41], ["M5", 63.18, 86.41], ["M5", 68.58, 86.41], ["M5", 73.98, 86.41], ["M5", 79.38, 86.41], ["M5", 84.78, 86.41], ["M5", 90.18, 86.41], ["M5", 95.58, 86.41], ["M5", 100.98, 86.41], ["M5", 106.38, 86.41],
  ["M5", 3.78, 91.41], ["M5", 9.18, 91.41], ["M5", 14.58, 91.41], ["M5", 19.98, 91.41], ["M5", 25.38, 91.41], ["M5", 30.78, 91.41], ["M5", 36.18, 91.41], ["M5", 41.58, 91.41], ["M5", 46.98, 91.41], ["M5", 52.38, 91.41], ["M5", 57.78, 91.41], ["M5", 63.18, 91.41], ["M5", 68.58, 91.41], ["M5", 73.98, 91.41], ["M5", 79.38, 91.41], ["M5", 84.78, 91.41], ["M5", 90.18, 91.41], ["M5", 95.58, 91.41], ["M5", 100.98, 91.41], ["M5", 106.38, 91.41],
  ["M5", 3.78, 96.41], ["M5", 9.18, 96.41], ["M5", 14.58, 96.41], ["M5", 19.98, 96.41], ["M5", 25.38, 96.41], ["M5", 30.78, 96.41], ["M5", 36.18, 96.41], ["M5", 41.58, 96.41], ["M5", 46.98, 96.41], ["M5", 52.38, 96.41], ["M5", 57.78, 96.41], ["M5", 63.18, 96.41], ["M5", 68.58, 96.41], ["M5", 73.98, 96.41], ["M5", 79.38, 96.41], ["M5", 84.78, 96.41], ["M5", 90.18, 96.41], ["M5", 95.58, 96.41], ["M5", 100.98, 96.41], ["M5", 106.38, 96.41],
  ["M5", 3.78, 101.41], ["M5", 9.18, 101.41], ["M5", 14.58, 101.41], ["M5", 19.98, 101.41], ["M5", 25.38, 101.41], ["M5", 30.78, 101.41], ["M5", 36.18, 101.41], ["M5", 41.58, 101.41], ["M5", 46.98, 101.41], ["M5", 52.38, 101.41], ["M5", 57.78, 101.41], ["M5", 63.18, 101.41], ["M5", 68.58, 101.41], ["M5", 73.98, 101.41], ["M5", 79.38, 101.41], ["M5", 84.78, 101.41], ["M5", 90.18, 101.41], ["M5", 95.58, 101.41], ["M5", 100.98, 101.41], ["M5", 106.38, 101.41],
  ["M5", 3.78, 106.41], ["M5", 9.18, 106.41], ["M5", 14.58, 106.41], ["M5", 19.98, 106.41], ["M5", 25.38, 106.41], ["M5", 30.78, 106.41], ["M5", 36.18, 106.41], ["M5", 41.58, 106.41], ["M5", 46.98, 106.41], ["M5", 52.38, 106.41], ["M5", 57.78, 106.41], ["M5", 63.18, 106.41], ["M5", 68.58, 106.41], ["M5", 73.98, 106.41], ["M5", 79.38, 106.41], ["M5", 84.78, 106.41], ["M5", 90.18, 106.41], ["M5", 95.58, 106.41], ["M5", 100.98, 106.41], ["M5", 106.38, 106.41],
  ["M5", 3.78, 111.41], ["M5", 9.18, 111.41], ["M5", 14.58, 111.41], ["M5", 19.98, 111.41], ["M5", 25.38, 111.41], ["M5", 30.78, 111.41], ["M5", 36.18, 111.41], ["M5", 41.58, 111.41], ["M5", 46.98, 111.41], ["M5", 52.38, 111.41], ["M5", 57.78, 111.41], ["M5", 63.18, 111.41], ["M5", 68.58, 111.41], ["M5", 73.98, 111.41], ["M5", 79.38, 111.41], ["M5", 84.78, 111.41], ["M5", 90.18, 111.41], ["M5", 95.58, 111.41], ["M5", 100.98, 111.41], ["M5", 106.38, 111.41],
  ["M5", 3.78, 116.41], ["M5", 9.18, 116.41], ["M5", 14.58, 116.41], ["M5", 19.98, 116.41], ["M5", 25.38, 116.41], ["M5", 30.78, 116.41], ["M5", 36.18, 116.41], ["M5", 41.58, 116.41], ["M5", 46.98, 116.41], ["M5", 52.38, 116.41], ["M5", 57.78, 116.41], ["M5", 63.18, 116.41], ["M5", 68.58, 116.41], ["M5", 73.98, 116.41], ["M5", 79.38, 116.41], ["M5", 84.78, 116.41], ["M5", 90.18, 116.41], ["M5", 95.58, 116.41], ["M5", 100.98, 116.41], ["M5", 106.38, 116.41],
  ["M5", 3.78, 121.41], ["M5", 9.18, 121.41], ["M5", 14.58, 121.41], ["M5", 19.98, 121.41], ["M5", 25.38, 121.41], ["M5", 30.78, 121.41], ["M5", 36.18, 121.41], ["M5", 41.58, 121.41], ["M5", 46.98, 121.41], ["M5", 52.38, 121.41], ["M5", 57.78, 121.41], ["M5", 63.18, 121.41], ["M5", 68.58, 121.41], ["M5", 73.98, 121.41], ["M5", 79.38, 121.41], ["M5", 84.78, 121.41], ["M5", 90.18, 121.41], ["M5", 95.58, 121.41], ["M5", 100.98, 121.41], ["M5", 106.38, 121.41],
  ["M5", 3.78, 126.41], ["M5", 9.18, 126.41], ["M5", 14.58, 126.41], ["M5", 19.98, 126.41], ["M5", 25.38, 126.41], ["M5", 30.78, 126.41], ["M5", 36.18, 126.41], ["M5", 41.58, 126.41], ["M5", 46.98, 126.41], ["M5", 52.38, 126.41], ["M5", 57.78, 126.41], ["M5", 63.18, 126.41], ["M5", 68.58, 126.41], ["M5", 73.98, 126.41], ["M5", 79.38, 126.41], ["M5", 84.78, 126.41], ["M5", 90.18, 126.41], ["M5", 95.58, 126.41], ["M5", 100.98, 126.41], ["M5", 106.38, 126.41],
  ["M5", 3.78, 131.41], ["M5", 9.18, 131.41], ["M5", 14.58, 131.41], ["M5", 19.98, 131.41], ["M5", 25.38, 131.41], ["M5", 30.78, 131.41], ["M5", 36.18, 131.41], ["M5", 41.58, 131.41], ["M5", 46.98, 131.41], ["M5", 52.38, 131.41], ["M5", 57.78, 131.41], ["M5", 63.18, 131.41], ["M5", 68.58, 131.41], ["M5", 73.98, 131.41], ["M5", 79.38, 131.41], ["M5", 84.78, 131.41], ["M5", 90.18, 131.41], ["M5", 95.58, 131.41], ["M5", 100.98, 131.41], ["M5", 106.38, 131.41],
  ["M5", 3.78, 136.41], ["M5", 9.18, 136.41], ["M5", 14.58, 136.41], ["M5", 19.98, 136.41], ["M5", 25.38, 136.41], ["M5", 30.78, 136.41], ["M5", 36.18, 136.41], ["M5", 41.58, 136.41], ["M5", 46.98, 136.41], ["M5", 52.38, 136.41], ["M5", 57.78, 136.41], ["M5", 63.18, 136.41], ["M5", 68.58, 136.41], ["M5", 73.98, 136.41], ["M5", 79.38, 136.41], ["M5", 84.78, 136.41], ["M5", 90.18, 136.41], ["M5", 95.58, 136.41], ["M5", 100.98, 136.41], ["M5", 106.38, 136.41],
  ["M5", 3.78, 141.41], ["M5", 9.18, 141.41], ["M5", 14.58, 141.41], ["M5", 19.98, 141.41], ["M5", 25.38, 141.41], ["M5", 30.78, 141.41], ["M5", 36.18, 141.41], ["M5", 41.58, 141.41], ["M5", 46.98, 141.41], ["M5", 52.38, 141.41], ["M5", 57.78, 141.41], ["M5", 63.18, 141.41], ["M5", 68.58, 141.41], ["M5", 73.98, 141.41], ["M5", 79.38, 141.41], ["M5", 84.78, 141.41], ["M5", 90.18, 141.41], ["M5", 95.58, 141.41], ["M5", 100.98, 141.41], ["M5", 106.38, 141.41],
  ["M5", 3.78, 146.41], ["M5", 9.18, 146.41], ["M5", 14.58, 146.41], ["M5", 19.98, 146.41], ["M5", 25.38, 146.41], ["M5", 30.78, 146.41], ["M5", 36.18, 146.41], ["M5", 41.58, 146.41], ["M5", 46.98, 146.41], ["M5", 52.38, 146.41], ["M5", 57.78, 146.41], ["M5", 63.18, 146.41], ["M5", 68.58, 146.41], ["M5", 73.98, 146.41], ["M5", 79.38, 146.41], ["M5", 84.78, 146.41], ["M5", 90.18, 146.41], ["M5", 95.58, 146.41], ["M5", 100.98, 146.41], ["M5", 106.38, 146.41],
  ["M5", 3.78, 151.41], ["M5", 9.18, 151.41], ["M5", 14.58, 151.41], ["M5", 19.98, 151.41], ["M5", 25.38, 151.41], ["M5", 30.78, 151.41], ["M5", 36.18, 151.41], ["M5", 41.58, 151.41], ["M5", 46.98, 151.41], ["M5", 52.38, 151.41], ["M5", 57.78, 151.41], ["M5", 63.18, 151.41], ["M5", 68.58, 151.41], ["M5", 73.98, 151.41], ["M5", 79.38, 151.41], ["M5", 84.78, 151.41], ["M5", 90.18, 151.41], ["M5", 95.58, 151.41], ["M5", 100.98, 151.41], ["M5", 106.38, 151.41],
  ["M5", 3.78, 156.41], ["M5", 9.18, 156.41], ["M5", 14.58, 156.41], ["M5", 19.98, 156.41], ["M5", 25.38, 156.41], ["M5", 30.78, 156.41], ["M5", 36.18, 156.41], ["M5", 41.58, 156.41], ["M5", 46.98, 156.41], ["M5", 52.38, 156.41], ["M5", 57.78, 156.41], ["M5", 63.18, 156.41], ["M5", 68.58, 156.41], ["M5", 73.98, 156.41], ["M5", 79.38, 156.41], ["M5", 84.78, 156.41], ["M5", 90.18, 156.41], ["M5", 95.58, 156.41], ["M5", 100.98, 156.41], ["M5", 106.38, 156.41],
  ["M5", 3.78, 161.41], ["M5", 9.18, 161.41], ["M5", 14.58, 161.41], ["M5", 19.98, 161.41], ["M5", 25.38, 161.41], ["M5", 30.78, 161.41], ["M5", 36.18, 161.41], ["M5", 41.58, 161.41], ["M5", 46.98, 161.41], ["M5", 52.38, 161.41], ["M5", 57.78, 161.41], ["M5", 63.18, 161.41], ["M5", 68.58, 161.41], ["M5", 73.98, 161.41], ["M5", 79.38, 161.41], ["M5", 84.78, 161.41], ["M5", 90.18, 161.41], ["M5", 95.58, 161.41], ["M5", 100.98, 161.41], ["M5", 106.38, 161.41],
  ["M5", 3.78, 166.41], ["M5", 9.18, 166.41], ["M5", 14.58, 166.41], ["M5", 19.98, 166.41], ["M5", 25.38, 166.41], ["M5", 30.78, 166.41], ["M5", 36.18, 166.41], ["M5", 41.58, 166.41], ["M5", 46.98, 166.41], ["M5", 52.38, 166.41], ["M5", 57.78, 166.41], ["M5", 63.18, 166.41], ["M5", 68.58, 166.41], ["M5", 73.98, 166.41], ["M5", 79.38, 166.41], ["M5", 84.78, 166.41], ["M5", 90.18, 166.41], ["M5", 95.58, 166.41], ["M5", 100.98, 166.41], ["M5", 106.38, 166.41],
  ["M5", 3.78, 171.41], ["M5", 9.18, 171.41], ["M5", 14.58, 171.41], ["M5", 19.98, 171.41], ["M5", 25.38, 171.41], ["M5", 30.78, 171.41], ["M5", 36.18, 171.41], ["M5", 41.58, 171.41], ["M5", 46.98, 171.41], ["M5", 52.38, 171.41], ["M5", 57.78, 171.41], ["M5", 63.18, 171.41], ["M5", 68.58, 171.41], ["M5", 73.98, 171.41], ["M5", 79.38, 171.41], ["M5", 84.78, 171.41], ["M5", 90.18, 171.41], ["M5", 95.58, 171.41], ["M5", 100.98, 171.41], ["M5", 106.38, 171.41],
  ["M5", 3.78, 176.41], ["M5", 9.18, 176.41], ["M5", 14.58, 176.41], ["M5", 19.98, 176.41], ["M5", 25.38, 176.41], ["M5", 30.78, 176.41], ["M5", 36.18, 176.41], ["M5", 41.58, 176.41], ["M5", 46.98, 176.41], ["M5", 52.38, 176.41], ["M5", 57.78, 176.41], ["M5", 63.18, 176.41], ["M5", 68.58, 176.41], ["M5", 73.98, 176.41], ["M5", 79.38, 176.41], ["M5", 84.78, 176.41], ["M5", 90.18, 176.41], ["M5", 95.58, 176.41], ["M5", 100.98, 176.41], ["M5", 106.38, 176.41],
  ["M5", 3.78, 181.41], ["M5", 9.18, 181.41], ["M5", 14.58, 181.41], ["M5", 19.98, 181.41], ["M5", 25.38, 181.41], ["M5", 30.78, 181.41], ["M5", 36.18, 181.41], ["M5", 41.58, 181.41], ["M5", 46.98, 181.41], ["M5", 52.38, 181.41], ["M5", 57.78, 181.41], ["M5", 63.18, 181.41], ["M5", 68.58, 181.41], ["M5", 73.98, 181.41], ["M5", 79.38, 181.41], ["M5", 84.78, 181.41], ["M5", 90.18, 181.41], ["M5", 95.58, 181.41], ["M5", 100.98, 181.41], ["M5", 106.38, 181.41],
  ["M5", 3.78, 186.41], ["M5", 9.18, 186.41], ["M5", 14.58, 186.41], ["M5", 19.98, 186.41], ["M5", 25.38, 186.41], ["M5", 30.78, 186.41], ["M5", 36.18, 186.41], ["M5", 41.58, 186.41], ["M5", 46.98, 186.41], ["M5", 52.38, 186.41], ["M5", 57.78, 186.41], ["M5", 63.18, 186.41], ["M5", 68.58, 186.41], ["M5", 73.98, 186.41], ["M5", 79.38, 186.41], ["M5", 84.78, 186.41], ["M5", 90.18, 186.41], ["M5", 95.58, 186.41], ["M5", 100.98, 186.41], ["M5", 106.38, 186.41],
  ["M5", 3.78, 191.41], ["M5", 9.18, 191.41], ["M5", 14.58, 191.41], ["M5", 19.98, 191.41], ["M5", 25.38, 191.41], ["M5", 30.78, 191.41], ["M5", 36.18, 191.41], ["M5", 41.58, 191.41], ["M5", 46.98, 191.41], ["M5", 52.38, 191.41], ["M5", 57.78, 191.41], ["M5", 63.18, 191.41], ["M5", 68.58, 191.41], ["M5", 73.98, 191.41], ["M5", 79.38, 191.41], ["M5", 84.78, 191.41], ["M5", 90.18, 191.41], ["M5", 95.58, 191.41], ["M5", 100.98, 191.41], ["M5", 106.38, 191.41],
  ["M5", 3.78, 196.41], ["M5", 9.18, 196.41], ["M5", 14.58, 196.41], ["M5", 19.98, 196.41], ["M5", 25.38, 196.41], ["M5", 30.78, 196.41], ["M5", 36.18, 196.41], ["M5", 41.58, 196.41], ["M5", 46.98, 196.41], ["M5", 52.38, 196.41], ["M5", 57.78, 196.41], ["M5", 63.18, 196.41], ["M5", 68.58, 196.41], ["M5", 73.98, 196.41], ["M5", 79.38, 196.41], ["M5", 84.78, 196.41], ["M5", 90.18, 196.41], ["M5", 95.58, 196.41], ["M5", 100.98, 196.41], ["M5", 106.38, 196.41],
  ["M5", 3.78, 201.41], ["M5", 9.18, 201.41], ["M5", 14.58, 201.41], ["M5", 19.98, 201.41], ["M5", 25.38, 201.41], ["M5", 30.78, 201.41], ["M5", 36.18, 201.41], ["M5", 41.58, 201.41], ["M5", 46.98, 201.41], ["M5", 52.38, 201.41], ["M5", 57.78, 201.41], ["M5", 63.18, 201.41], ["M5", 68.58, 201.41], ["M5", 73.98, 201.41], ["M5", 79.38, 201.41], ["M5", 84.78, 201.41], ["M5", 90.18, 201.41], ["M5", 95.58, 201.41], ["M5", 100.98, 201.41], ["M5", 106.38, 201.41],
  ["M5", 3.78, 206.41], ["M5", 9.18, 206.41], ["M5", 14.58, 206.41], ["M5", 19.98, 206.41], ["M5", 25.38, 206.41], ["M5", 30.78, 206.41], ["M5", 36.18, 206.41], ["M5", 41.58, 206.41], ["M5", 46.98, 206.41], ["M5", 52.38, 206.41], ["M5", 57.78, 206.41], ["M5", 63.18, 206.41], ["M5", 68.58, 206.41], ["M5", 73.98, 206.41], ["M5", 79.38, 206.41], ["M5", 84.78, 206.41], ["M5", 90.18, 206.41], ["M5", 95.58, 206.41], ["M5", 100.98, 206.41], ["M5", 106.38, 206.41],
  ["M5", 3.78, 211.41], ["M5", 9.18, 211.41], ["M5", 14.58, 211.41], ["M5", 19.98, 211.41], ["M5", 25.38, 211.41], ["M5", 30.78, 211.41], ["M5", 36.18, 211.41], ["M5", 41.58, 211.41], ["M5", 46.98, 211.41], ["M5", 52.38, 211.41], ["M5", 57.78, 211.41], ["M5", 63.18, 211.41], ["M5", 68.58, 211.41], ["M5", 73.98, 211.41], ["M5", 79.38, 211.41], ["M5", 84.78, 211.41], ["M5", 90.18, 211.41], ["M5", 95.58, 211.41], ["M5", 100.98, 211.41], ["M5", 106.38, 211.41],
  ["M5", 3.78, 216.41], ["M5", 9.18, 216.41], ["M5", 14.58, 216.41], ["M5", 19.98, 216.41], ["M5", 25.38, 216.41], ["M5", 30.78, 216.41], ["M5", 36.18, 216.41], ["M5", 41.58, 216.41], ["M5", 46.98, 216.41], ["M5", 52.38, 216.41], ["M5", 57.78, 216.41], ["M5", 63.18, 216.41], ["M5", 68.58, 216.41], ["M5", 73.98, 216.41], ["M5", 79.38, 216.41], ["M5", 84.78, 216.41], ["M5", 90.18, 216.41], ["M5", 95.58, 216.41], ["M5", 100.98, 216.41], ["M5", 106.38, 216.41],
]
