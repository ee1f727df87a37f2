rtl/cls_pkg.sv
rtl/cls_lane.sv
tests/unit/lane_model_pkg.sv
tests/unit/cls_lane/cls_lane_tb.sv
