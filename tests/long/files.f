tests/long/count_tb.sv
