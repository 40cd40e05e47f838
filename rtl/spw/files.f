rtl/spw/spw_rx.sv
rtl/spw/spw_tx.sv
rtl/spw/spw_link_fsm_copy.sv
rtl/spw/spw_link_fsm.sv
rtl/spw/spw_fifo.sv
rtl/spw/spw_codec.sv
rtl/spw/spw_rmap_pkg.sv
rtl/spw/spw_rmap_seq_copy.sv
rtl/spw/spw_rmap_reply.sv
rtl/spw/spw_rmap_buffer.sv
rtl/spw/spw_rmap_seq.sv
rtl/spw/spw_rmap.sv
