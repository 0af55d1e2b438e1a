tests/xprop/xprop_tb.sv
