models/fakeram7_2048x39.v
rtl/cfr_sram_2048x39.v
rtl/cfr_secded_enc.v
rtl/cfr_secded_syn.v
rtl/cfr_secded_fix.v
rtl/cfr_seq_wbuf.v
rtl/cfr_seq_port.v
rtl/cfr_seq_input.v
rtl/cfr_seq_sched.v
rtl/cfr_seq_feed.v
rtl/cfr_seq_collect.v
rtl/cfr_out_merge.v
rtl/cfr_out_fifo.v
rtl/cfr_grid_seq.v
tests/unit/seq/seq_lane_model.sv
tests/unit/seq/seq_tb.sv
