# ==============================================================================
# spare_trial.changes
# STATUS.IDLE held low during the counter sweep
# ==============================================================================

# Names are those of the release 2.1 routed database (run H-L6). Pin B3 of
# _082802_ takes the complement of STATUS bit 1 into read_data[1], so it now
# gets !idle | sweep_busy in place of the idle register's QN (_006365_).
# net3897, the repair buffer after the AND4 of the four banks, carries
# !sweep_busy to the STATUS bit 0 term and passes island 00 on its way.

# Taps named by synthesis numbers
tap _006365_     SDFHx1_ASAP7_75t_R idle
tap _082802_/Y   OA332x1_ASAP7_75t_R idle u_csr_axil.error[1] u_csr_axil.read_address[0] u_csr_axil.read_address[10] u_csr_axil.read_address[11] u_csr_axil.read_address[1] u_csr_axil.read_address[2] u_csr_axil.read_address[3] u_csr_axil.read_address[4] u_csr_axil.read_address[5] u_csr_axil.read_address[6] u_csr_axil.read_address[7] u_csr_axil.read_address[8] u_csr_axil.read_address[9] u_csr_axil.spurious_info[1]

# New nets
net eco_sweep_busy
net eco_status_idle_n

# sweep_busy from island 00's inverter
disconnect spare_i00_inv_0 A
connect    spare_i00_inv_0 A net3897
connect    spare_i00_inv_0 Y eco_sweep_busy

# !idle | sweep_busy from its OR2
disconnect spare_i00_or2_0 A
disconnect spare_i00_or2_0 B
connect    spare_i00_or2_0 A _006365_
connect    spare_i00_or2_0 B eco_sweep_busy
connect    spare_i00_or2_0 Y eco_status_idle_n

# Read multiplexer of STATUS bit 1
disconnect _082802_ B3
connect    _082802_ B3 eco_status_idle_n
