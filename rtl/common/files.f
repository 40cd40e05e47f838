rtl/common/sync_bit.sv
rtl/common/tmr_vote.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/common/bram_tdp.sv
rtl/common/bram_sdp.sv
rtl/common/secded_enc.sv
rtl/common/secded_dec.sv
