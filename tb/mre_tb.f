rtl/mre_pkg.sv
rtl/mre_chunk.sv
rtl/mre_chunk_ack.sv
rtl/mre_chunk_complete.sv
rtl/mre_chunk_pick.sv
rtl/mre_chunk_post.sv
rtl/mre_chunk_retire.sv
rtl/mre_chunk_slots.sv
rtl/mre_chunk_timer.sv
rtl/mre_clock_gate.sv
rtl/mre_ram_128x64.sv
rtl/mre_ram_256x32.sv
rtl/mre_ram_256x64.sv
rtl/mre_reset_sync.sv
rtl/mre_rf_64x64.sv
rtl/mre_slice.sv
rtl/mre_slice_ack.sv
rtl/mre_slice_dest.sv
rtl/mre_slice_expand.sv
rtl/mre_slice_issue.sv
rtl/mre_slice_pick.sv
rtl/mre_slice_retire.sv
rtl/mre_slice_walk.sv
rtl/mre_sync.sv
rtl/mre_top.sv
rtl/mre_top_apb.sv
rtl/mre_top_issue_queue.sv
rtl/mre_top_merge.sv
rtl/mre_top_regs.sv
rtl/mre_top_replica_fifo.sv
rtl/mre_top_skid.sv
models/fakeram7_128x64.sv
models/fakeram7_256x32.sv
models/fakeram_256x64.sv
models/fakeregfile_64x64.sv
tb/mre_icg_cell_model.sv
tb/mre_ref_model.sv
tb/mre_network.sv
tb/mre_tb.sv
