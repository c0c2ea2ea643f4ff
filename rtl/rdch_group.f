# rdch_group sources
rtl/rdch_agc.v
rtl/rdch_clock_gate.v
rtl/rdch_equalizer.v
rtl/rdch_group.v
rtl/rdch_interp.v
rtl/rdch_loop_filter.v
rtl/rdch_reset_exchange.v
rtl/rdch_reset_sync.v
rtl/rdch_sample_fifo.v
rtl/rdch_sync.v
rtl/rdch_ted.v
rtl/rdch_track_ring.v
