+incdir+rtl
rtl/cfr_lane.v
rtl/cfr_fft.v
rtl/cfr_fft_stage.v
rtl/cfr_fft_delay.v
rtl/cfr_fft_delay_memory.v
rtl/cfr_fft_twiddle.v
rtl/cfr_clip.v
rtl/cfr_lane_booth_encode.v
rtl/cfr_lane_booth_rows.v
rtl/cfr_lane_csa.v
rtl/cfr_regfile_64x64.v
rtl/cfr_regfile_128x64.v
models/fakeregfile_64x64.v
models/fakeregfile_128x64.v
tests/unit/lane/cfr_lane_tb.sv
