# ==============================================================================
# fault_missing_name.changes
# Planted fault: a register name the database lacks
# ==============================================================================

# The trial change by query with the idle register put under the CSR block.
# It stands at the top level (idle), so u_csr_axil.idle finds nothing.

# Taps named by synthesis numbers
tap _082799_/A3  BUFx3_ASAP7_75t_R g_counter_bank[0].u_counter_bank.sweep_q g_counter_bank[1].u_counter_bank.sweep_q g_counter_bank[2].u_counter_bank.sweep_q g_counter_bank[3].u_counter_bank.sweep_q
tap _082802_/Y   OA332x1_ASAP7_75t_R idle u_csr_axil.error[1] u_csr_axil.read_address[0] u_csr_axil.read_address[10] u_csr_axil.read_address[11] u_csr_axil.read_address[1] u_csr_axil.read_address[2] u_csr_axil.read_address[3] u_csr_axil.read_address[4] u_csr_axil.read_address[5] u_csr_axil.read_address[6] u_csr_axil.read_address[7] u_csr_axil.read_address[8] u_csr_axil.read_address[9] u_csr_axil.spurious_info[1]

# New nets
net eco_sweep_busy
net eco_status_idle_n

# sweep_busy from island 00's inverter
disconnect spare_i00_inv_0 A
connect    spare_i00_inv_0 A _082799_/A3
connect    spare_i00_inv_0 Y eco_sweep_busy

# !idle | sweep_busy from its OR2
disconnect spare_i00_or2_0 A
disconnect spare_i00_or2_0 B
connect    spare_i00_or2_0 A u_csr_axil.idle/QN
connect    spare_i00_or2_0 B eco_sweep_busy
connect    spare_i00_or2_0 Y eco_status_idle_n

# Read multiplexer of STATUS bit 1
disconnect _082802_ B3
connect    _082802_ B3 eco_status_idle_n
