rtl/cls_first_one.sv
tests/unit/cls_first_one/cls_first_one_tb.sv
