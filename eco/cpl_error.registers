# ==============================================================================
# cpl_error.registers
# RTL registers of the spare flops that the ECO uses
# ==============================================================================

spare_i00_sdff_0  u_csr_axil.error[3]$_DFF_P_
spare_i01_sdff_0  u_csr_axil.write_data[3]$_DFFE_PP_
