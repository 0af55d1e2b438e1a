# ==============================================================================
# spare_trial.changes
# STATUS.IDLE held low during the counter sweep
# ==============================================================================

# Names are those of the release 2.1 routed database (run H-L6). Pin B3 of
# _082802_ takes the complement of STATUS bit 1 into read_data[1], so it now
# gets !idle | sweep_busy in place of the idle register's QN (_006365_).
# net3897, the repair buffer after the AND4 of the four banks, carries
# !sweep_busy to the STATUS bit 0 term and passes island 00 on its way.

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
