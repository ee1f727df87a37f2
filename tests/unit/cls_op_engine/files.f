../../../rtl/cls_pkg.sv
../../../rtl/cls_sync.sv
../../../rtl/cls_reset_sync.sv
../../../rtl/cls_clock_gate.sv
../../../rtl/cls_apb_slave.sv
../../../rtl/cls_op_engine.sv
../../../tb/models/ICGx1_ASAP7_75t_R.sv
cls_op_engine_tb.sv
