rtl/cls_pkg.sv
rtl/cls_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_256x256.sv
rtl/cls_first_one.sv
rtl/cls_lane.sv
rtl/cls_sram_bucket.sv
rtl/cls_bucket_channel.sv
rtl/cls_row_encoder.sv
rtl/cls_row_combiner.sv
rtl/cls_result_fifo.sv
tests/unit/lane_model_pkg.sv
tests/unit/cls_bucket_channel/cls_bucket_channel_tb.sv
