// Sizes shared by the slice and the top.
package skb_sizes;

  // Requantizing lanes a slice, 8 or 16
`ifdef SKB_LANES
  localparam int LANES = `SKB_LANES;
`else
  localparam int LANES = 8;
`endif

  // Scan chains of at most 600 flops
  localparam int SLICE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 20;   // the last is the reg_clk domain's

endpackage
