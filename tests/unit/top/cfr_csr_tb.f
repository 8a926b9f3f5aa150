rtl/cfr_reset_sync.v
rtl/cfr_csr.v
rtl/cfr_status.v
tests/unit/top/cfr_csr_tb.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
