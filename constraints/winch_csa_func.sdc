# ==============================================================================
# winch_csa_func.sdc
# Functional mode constraints of Winch-CSA
# ==============================================================================

# Units are ps and fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name axil_clk -period 2222 -waveform {0 1111} [get_ports s_axil_aclk]

set_clock_uncertainty -setup 33 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axil_clk}]

# The controller divides axil_clk from the core clock, so the two are timed
# as synchronous. Paths between them carry the allowed skew of 40 ps between
# the two clock pins on top of the clock uncertainty.
set_clock_uncertainty -setup 73 -from core_clk -to axil_clk
set_clock_uncertainty -setup 73 -from axil_clk -to core_clk
set_clock_uncertainty -hold  48 -from core_clk -to axil_clk
set_clock_uncertainty -hold  48 -from axil_clk -to core_clk

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan shift and scan test off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have typical Liberty views only, so their delays and checks
# carry twice the design derate.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells
set_timing_derate -cell_check -early 1.10 $macro_cells
set_timing_derate -cell_check -late  1.10 $macro_cells

# ------------------------------------------------------------------------------
# Port reference
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers once the
# clock tree is built, and from the clock edge before it.
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# ------------------------------------------------------------------------------
# Lookup ports (core_clk)
# ------------------------------------------------------------------------------

set lookup_inputs  [get_ports {cmd_valid cmd_data[*] ext_valid ext_data[*]}]
set lookup_outputs [get_ports {cmd_ready ext_ready}]
set_input_delay  {*}$core_outside -max 445 $lookup_inputs
set_input_delay  {*}$core_outside -min 0   $lookup_inputs
set_output_delay {*}$core_outside -max 445 $lookup_outputs
set_output_delay {*}$core_outside -min 0   $lookup_outputs

# ------------------------------------------------------------------------------
# Completion port (core_clk)
# ------------------------------------------------------------------------------

set completion_inputs  [get_ports cpl_ready]
set completion_outputs [get_ports {cpl_valid cpl_data[*]}]
set_input_delay  {*}$core_outside -max 500 $completion_inputs
set_input_delay  {*}$core_outside -min 0   $completion_inputs
set_output_delay {*}$core_outside -max 500 $completion_outputs
set_output_delay {*}$core_outside -min 0   $completion_outputs

# ------------------------------------------------------------------------------
# Channel and return ports (core_clk)
# ------------------------------------------------------------------------------

set channel_inputs  [get_ports {chan_ready[*] rtn_valid[*] rtn_data[*]}]
set channel_outputs [get_ports {chan_valid[*] chan_data[*] rtn_ready[*]}]
set_input_delay  {*}$core_outside -max 555 $channel_inputs
set_input_delay  {*}$core_outside -min 0   $channel_inputs
set_output_delay {*}$core_outside -max 555 $channel_outputs
set_output_delay {*}$core_outside -min 0   $channel_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite port (axil_clk)
# ------------------------------------------------------------------------------

set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                            s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                            s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay  {*}$axil_outside -max 1110 $axil_inputs
set_input_delay  {*}$axil_outside -min 0    $axil_inputs
set_output_delay {*}$axil_outside -max 1110 $axil_outputs
set_output_delay {*}$axil_outside -min 0    $axil_outputs

# ------------------------------------------------------------------------------
# Scan ports (core_clk)
# ------------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core_outside -max 555 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 555 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asynchronous and enters through a reset synchroniser, so it is
# bounded by the port budget of the core edge instead of timed against a clock.
set_max_delay 555 -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchroniser is settled by its own two stages.
set_false_path -hold -from [get_ports rst_n]

# s_axil_aresetn is asynchronous and enters through a reset synchroniser, so it
# is bounded by the AXI4-Lite port budget instead of timed against a clock.
set_max_delay 1110 -ignore_clock_latency -from [get_ports s_axil_aresetn]
# Removal at the synchroniser is settled by its own two stages.
set_false_path -hold -from [get_ports s_axil_aresetn]
