read_slang --top skb_top --ignore-assertions macro_boxes.sv rtl/common/skb_sizes.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sram_256x32.sv rtl/common/sram_256x64.sv rtl/common/sram_32x46.sv rtl/common/sync_cell.sv rtl/slice/bank_control.sv rtl/slice/compressor.sv rtl/slice/data_queue.sv rtl/slice/egress.sv rtl/slice/expander.sv rtl/slice/ingress.sv rtl/slice/ingress_space.sv rtl/slice/line_packer.sv rtl/slice/line_unpacker.sv rtl/slice/offset_table.sv rtl/slice/prefix_counter.sv rtl/slice/read_path.sv rtl/slice/read_sequencer.sv rtl/slice/requant_lane.sv rtl/slice/requant_lanes.sv rtl/slice/skb_slice.sv rtl/slice/slice_control.sv rtl/top/chain_reader.sv rtl/top/chain_writer.sv rtl/top/descriptor_table.sv rtl/top/dma_link.sv rtl/top/eviction_search.sv rtl/top/lifetime_table.sv rtl/top/passthrough.sv rtl/top/prefetch_scheduler.sv rtl/top/refetch_engine.sv rtl/top/register_port.sv rtl/top/residency_control.sv rtl/top/segment_table.sv rtl/top/skb_top.sv rtl/top/spill_engine.sv rtl/top/stream_control.sv
hierarchy -top skb_top
proc
flatten
memory -nomap
memory_map
opt_clean
techmap
opt_clean
write_json bytes_cone.json
