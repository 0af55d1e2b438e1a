# ==============================================================================
# fault_missing_name.changes
# Planted fault: a register name the database lacks
# ==============================================================================

# The trial change by query with the idle register put under the CSR block.
# It stands at the top level (idle), so u_csr_axil.idle finds nothing.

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
