rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/reset_stage.sv
rtl/sram_1r1w_128x64.sv
rtl/sram_1rw_256x32.sv
rtl/sram_1r1w_64x64.sv
rtl/skid_buffer.sv
rtl/cmd_intake.sv
rtl/range_walker.sv
rtl/issue_stage.sv
rtl/channel_queues.sv
rtl/return_port.sv
rtl/subop_bank.sv
rtl/return_xbar.sv
rtl/counter_bank.sv
rtl/completion_queue.sv
rtl/csr_axil.sv
rtl/winch_csa.sv
