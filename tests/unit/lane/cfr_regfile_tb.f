rtl/cfr_regfile_64x64.v
rtl/cfr_regfile_128x64.v
models/fakeregfile_64x64.v
models/fakeregfile_128x64.v
tests/unit/lane/cfr_regfile_tb.sv
