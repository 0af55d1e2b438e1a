# ==============================================================================
# cpl_error.paths
# New paths of the completion error flag ECO
# ==============================================================================

# Name, then -from, -through and -to. Brackets are escaped for the timer.
accept_to_error        -from cpl_ready -to spare_i00_sdff_0/D
code_to_error          -through spare_i00_nand2_0/Y -to spare_i00_sdff_0/D
clear_to_error         -through spare_i00_or2_0/Y -to spare_i00_sdff_0/D
error_loop             -from spare_i00_sdff_0 -through spare_i00_inv_0/Y -to spare_i00_sdff_0/D
wdata_to_write_data3   -from s_axil_wdata\[3\] -to spare_i01_sdff_0/D
wfire_to_write_data3   -through spare_i01_inv_1/Y -to spare_i01_sdff_0/D
read_to_read_data3     -through spare_i00_aoi21_0/Y -to u_csr_axil.read_data\[3\]$_DFFE_PP_/D
read_data3_to_rdata    -from u_csr_axil.read_data\[3\]$_DFFE_PP_ -to u_csr_axil.s_axil_rdata\[3\]$_DFFE_PP_/D
rdata_to_port          -from u_csr_axil.s_axil_rdata\[3\]$_DFFE_PP_ -to s_axil_rdata\[3\]
